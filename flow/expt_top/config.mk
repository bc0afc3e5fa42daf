# Top level synthesis

export DESIGN_NAME = expt_top
export DESIGN_NICKNAME = expt_top

include $(dir $(DESIGN_CONFIG))/../synth.mk

# Keep the RTL's state encodings. Yosys recodes enumerated state registers
# one-hot (the engine's 17 states), and sign-off's register comparison with
# the RTL then finds no partner for them.
export SYNTH_ARGS = -nofsm

# The partitions' RTL is read for their ports only, since both are black boxes
export SYNTH_BLACKBOXES = expt_slice expt_update

export VERILOG_FILES = $(SHARED_RTL) \
                       $(PROJECT_ROOT)/rtl/expt_hash.sv \
                       $(PROJECT_ROOT)/rtl/expt_bank_control.sv \
                       $(PROJECT_ROOT)/rtl/expt_slice_regs.sv \
                       $(PROJECT_ROOT)/rtl/expt_slice.sv \
                       $(PROJECT_ROOT)/rtl/expt_update_queue.sv \
                       $(PROJECT_ROOT)/rtl/expt_update_regs.sv \
                       $(PROJECT_ROOT)/rtl/expt_update_stash.sv \
                       $(PROJECT_ROOT)/rtl/expt_update_sweep.sv \
                       $(PROJECT_ROOT)/rtl/expt_update_engine.sv \
                       $(PROJECT_ROOT)/rtl/expt_update.sv \
                       $(PROJECT_ROOT)/rtl/expt_reset_sync.sv \
                       $(PROJECT_ROOT)/rtl/expt_async_fifo.sv \
                       $(PROJECT_ROOT)/rtl/expt_ring_node.sv \
                       $(PROJECT_ROOT)/rtl/expt_top_access.sv \
                       $(PROJECT_ROOT)/rtl/expt_response.sv \
                       $(PROJECT_ROOT)/rtl/expt_merge.sv \
                       $(PROJECT_ROOT)/rtl/expt_top.sv

# The slice body still names the SRAM, which must be known to the front end
export ADDITIONAL_LIBS = $(PLATFORM_HOME)/asap7/lib/NLDM/fakeram_256x128.lib
