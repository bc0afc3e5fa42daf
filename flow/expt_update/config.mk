# Update partition synthesis

export DESIGN_NAME = expt_update
export DESIGN_NICKNAME = expt_update

include $(dir $(DESIGN_CONFIG))/../synth.mk

# Keep the RTL's state encodings. Yosys recodes enumerated state registers
# one-hot (the engine's 17 states), and sign-off's register comparison with
# the RTL then finds no partner for them.
export SYNTH_ARGS = -nofsm

export VERILOG_FILES = $(SHARED_RTL) \
                       $(PROJECT_ROOT)/rtl/expt_update_queue.sv \
                       $(PROJECT_ROOT)/rtl/expt_update_regs.sv \
                       $(PROJECT_ROOT)/rtl/expt_update_stash.sv \
                       $(PROJECT_ROOT)/rtl/expt_update_sweep.sv \
                       $(PROJECT_ROOT)/rtl/expt_update_engine.sv \
                       $(PROJECT_ROOT)/rtl/expt_update.sv
