# Project checks beside the sign-off

CHECKS_BUILD := build/checks
FLOW_HOME ?= /opt/orfs/flow
FOURSTATE_RTL ?= rtl

.PHONY: fourstate fourstate-bad

# Four-state reset check
fourstate:
	bash scripts/fourstate.sh $(FOURSTATE_RTL) $(CHECKS_BUILD)/fourstate

# The check must fail on the patched copy, and on cpl_valid
fourstate-bad:
	rm -rf $(CHECKS_BUILD)/fourstate_bad
	mkdir -p $(CHECKS_BUILD)/fourstate_bad
	cp -r $(FOURSTATE_RTL) $(CHECKS_BUILD)/fourstate_bad/rtl
	patch -s -d $(CHECKS_BUILD)/fourstate_bad -p1 < tests/cases/fourstate_bad.patch
	bash scripts/fourstate.sh $(CHECKS_BUILD)/fourstate_bad/rtl $(CHECKS_BUILD)/fourstate_bad \
	  > $(CHECKS_BUILD)/fourstate_bad/result.txt; \
	status=$$?; cat $(CHECKS_BUILD)/fourstate_bad/result.txt; test $$status -eq 1
	@grep -q '^  cpl_valid: ' $(CHECKS_BUILD)/fourstate_bad/result.txt || \
	  { echo "FAIL fourstate-bad: the check did not fail on cpl_valid"; exit 1; }
	@echo "PASS fourstate-bad: the check rejected the patched copy on cpl_valid"

# Layout measurements
MEASURE_STAGE ?= 6_detail_place
checks_openroad = openroad -exit -no_init -no_splash

.PHONY: measure measure-slvt measure-bad measure-placed-bad measure-slvt-bad

# Floorplan, routing layers and latency at MEASURE_STAGE. The SLVT share is only listed here,
# because the clock tree, route, ECO and Vt stages after placement change it.
measure:
	MEASURE_STAGE=$(MEASURE_STAGE) MEASURE_ITEMS=layout $(checks_openroad) scripts/measure.tcl

# SLVT share of every level and B0 on the final databases that their sign-off runs read
MEASURE_FINAL ?= expt_slice=build/expt_slice/6_final.odb expt_update=build/expt_update/6_final.odb \
	expt_top=build/expt_top/6_final.odb expt_top_b0=build/expt_top_b0/6_final.odb
measure_slvt = MEASURE_ITEMS=slvt MEASURE_INPUTS="$(1)" $(checks_openroad) scripts/measure.tcl

measure-slvt:
	$(call measure_slvt,$(MEASURE_FINAL))

measure-bad: measure-placed-bad measure-slvt-bad

# Spoil a copy of the placed top, with the slices packed west
MEASURE_BAD := $(CHECKS_BUILD)/measure_bad

measure-placed-bad:
	mkdir -p $(MEASURE_BAD)/placed
	MEASURE_BAD_SOURCE=build/expt_top/$(MEASURE_STAGE).odb MEASURE_BAD_OUTPUT=$(MEASURE_BAD)/placed/expt_top.odb \
	  $(checks_openroad) tests/cases/measure_bad.tcl
	MEASURE_ITEMS=layout MEASURE_INPUTS="expt_top=$(MEASURE_BAD)/placed/expt_top.odb" $(checks_openroad) scripts/measure.tcl \
	  > $(MEASURE_BAD)/placed/result.txt; \
	status=$$?; cat $(MEASURE_BAD)/placed/result.txt; test $$status -eq 1
	@grep -q "^FAIL expt_top/channel u_slice1 east to merge strip:" $(MEASURE_BAD)/placed/result.txt || \
	  { echo "FAIL measure-placed-bad: the check missed the channel before the merge strip"; exit 1; }
	@echo "PASS measure-placed-bad: the check rejected the spoiled top on channel width"

# Spoil a copy of B0's final database, with cells swapped to SLVT, and name a final database
# that does not exist. Both must fail.
MEASURE_BAD_LEVEL ?= expt_top_b0
MEASURE_BAD_FINAL ?= build/$(MEASURE_BAD_LEVEL)/6_final.odb

measure-slvt-bad:
	rm -rf $(MEASURE_BAD)/slvt
	mkdir -p $(MEASURE_BAD)/slvt
	SLVT_BAD_SOURCE=$(MEASURE_BAD_FINAL) SLVT_BAD_OUTPUT=$(MEASURE_BAD)/slvt/$(MEASURE_BAD_LEVEL).odb \
	  $(checks_openroad) tests/cases/slvt_bad.tcl
	$(call measure_slvt,$(MEASURE_BAD_LEVEL)=$(MEASURE_BAD)/slvt/$(MEASURE_BAD_LEVEL).odb) > $(MEASURE_BAD)/slvt/result.txt; \
	status=$$?; cat $(MEASURE_BAD)/slvt/result.txt; test $$status -eq 1
	@grep -Eq "^SLVT level=$(MEASURE_BAD_LEVEL) cells=[1-9][0-9]* slvt=[0-9]+ percent=[0-9.]+ limit=28 result=FAIL " \
	  $(MEASURE_BAD)/slvt/result.txt && grep -q "^FAIL $(MEASURE_BAD_LEVEL)/slvt:" $(MEASURE_BAD)/slvt/result.txt || \
	  { echo "FAIL measure-slvt-bad: the check did not fail on the SLVT share of $(MEASURE_BAD_LEVEL)"; exit 1; }
	$(call measure_slvt,$(MEASURE_BAD_LEVEL)=$(MEASURE_BAD)/slvt/missing/6_final.odb) > $(MEASURE_BAD)/slvt/missing.txt; \
	status=$$?; cat $(MEASURE_BAD)/slvt/missing.txt; test $$status -eq 1
	@grep -q "^SLVT level=$(MEASURE_BAD_LEVEL) cells=- .* result=FAIL " $(MEASURE_BAD)/slvt/missing.txt && \
	  grep -q "^FAIL $(MEASURE_BAD_LEVEL)/input: .* not found" $(MEASURE_BAD)/slvt/missing.txt || \
	  { echo "FAIL measure-slvt-bad: the check did not fail on the missing database"; exit 1; }
	@echo "PASS measure-slvt-bad: the check rejected $(MEASURE_BAD_LEVEL) with cells swapped to SLVT and a missing final database"

# Scan shift simulation of the stitched levels
# The top reads the partitions' netlists of the same stage. SCAN_SLICE_NETLIST,
# SCAN_UPDATE_NETLIST, SCAN_SLICE_CHAINS and SCAN_UPDATE_CHAINS in the
# environment point it at copies.
SCAN_STAGE ?= 6_final
SCAN_LEVELS := expt_slice expt_update expt_top
SCAN_SMALL := $(CHECKS_BUILD)/scan_small
SCAN_TOP_BAD := $(CHECKS_BUILD)/scan_top_bad
scan_input = build/$(1)/$(SCAN_STAGE).$(if $(filter 6_final,$(SCAN_STAGE)),v,odb)

.PHONY: scan-shift $(addprefix scan-shift-,$(SCAN_LEVELS)) scan-shift-small scan-shift-bad scan-shift-top-bad

scan-shift: $(addprefix scan-shift-,$(SCAN_LEVELS))

$(addprefix scan-shift-,$(SCAN_LEVELS)): scan-shift-%:
	bash scripts/scan_shift.sh $* $(call scan_input,$*) build/$*/reports/scan_chains.txt

# The command queue, stitched into two chains, must pass
scan-shift-small:
	bash tests/cases/scan_small.sh $(SCAN_SMALL)/good
	bash scripts/scan_shift.sh expt_update_queue $(SCAN_SMALL)/good/expt_update_queue.v \
	  $(SCAN_SMALL)/good/scan_chains.txt $(SCAN_SMALL)/good/run

# The same with one link of chain 1 skipping a flop must fail on that chain
scan-shift-bad:
	bash tests/cases/scan_small.sh $(SCAN_SMALL)/broken break
	bash scripts/scan_shift.sh expt_update_queue $(SCAN_SMALL)/broken/expt_update_queue.v \
	  $(SCAN_SMALL)/broken/scan_chains.txt $(SCAN_SMALL)/broken/run > $(SCAN_SMALL)/broken/result.txt; \
	status=$$?; cat $(SCAN_SMALL)/broken/result.txt; test $$status -eq 1
	@grep -q 'chain 1: the pattern comes out after 306 edges' $(SCAN_SMALL)/broken/result.txt || \
	  { echo "FAIL scan-shift-bad: the check did not find the short chain"; exit 1; }
	@echo "PASS scan-shift-bad: the check found chain 1 one flop short"

# The top with flop 600 of chain 10 fed from the SI net of flop 599 must fail on that chain
SCAN_TOP_NETLIST ?= $(call scan_input,expt_top)
SCAN_TOP_CHAINS ?= build/expt_top/reports/scan_chains.txt

scan-shift-top-bad:
	rm -rf $(SCAN_TOP_BAD)
	bash tests/cases/scan_top_break.sh $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_TOP_BAD) 10 600
	bash scripts/scan_shift.sh expt_top $(SCAN_TOP_BAD)/expt_top.v $(SCAN_TOP_CHAINS) $(SCAN_TOP_BAD)/run \
	  > $(SCAN_TOP_BAD)/result.txt; \
	status=$$?; cat $(SCAN_TOP_BAD)/result.txt; test $$status -eq 1
	@while read -r line; do \
	  grep -qF "$$line" $(SCAN_TOP_BAD)/result.txt || \
	  { echo "FAIL scan-shift-top-bad: no line with '$$line'"; exit 1; }; \
	done < $(SCAN_TOP_BAD)/expect.txt
	@echo "PASS scan-shift-top-bad: the check found chain 10 one flop short from index 600"

# Flat timing of the routed levels from their sign-off outputs
checks_sta = sta -exit -no_init -no_splash

.PHONY: flat-timing flat-timing-b0 flat-timing-early flat-timing-placed flat-timing-small flat-timing-bad \
	flat-timing-skew-bad flat-timing-rc-bad flat-timing-share-bad flat-timing-inputs-bad

flat-timing:
	$(checks_sta) scripts/flat_timing.tcl

# B0 on the same partitions, its partition clk pins against the last A0 run
flat-timing-b0:
	FLAT_TIMING_TOP=expt_top_b0 FLAT_TIMING_WORK=$(CHECKS_BUILD)/flat_timing_b0 \
	FLAT_TIMING_REFERENCE=$(CHECKS_BUILD)/flat_timing $(checks_sta) scripts/flat_timing.tcl

# Trials on the netlists of the early sign-off runs, which have no parasitics, and on the
# placed databases with estimated parasitics. Neither has a clock tree, so both fail on slack and skew.
flat-timing-early:
	FLAT_TIMING_RUN=.early $(checks_sta) scripts/flat_timing.tcl

FLAT_PLACED := $(CHECKS_BUILD)/flat_timing/placed

flat-timing-placed:
	for level in expt_slice expt_top; do \
	  FLOW_HOME=$(FLOW_HOME) FLOW_ROOT=$(CURDIR) FLAT_PLACED_LEVEL=$$level FLAT_PLACED_DB=build/$$level/6_detail_place.odb \
	  FLAT_PLACED_OUT=$(FLAT_PLACED) $(checks_openroad) tests/cases/flat_timing_placed.tcl || exit 1; \
	done
	FLAT_TIMING_OUTPUTS=$(FLAT_PLACED) $(checks_sta) scripts/flat_timing.tcl

# Small flat designs written by tests/cases/flat_timing_small.tcl, in the layout of the sign-off outputs
FLAT_SMALL := $(CHECKS_BUILD)/flat_small

flat_small = tclsh tests/cases/flat_timing_small.tcl $(FLAT_SMALL)/$(1) $(1) && \
	for level in expt_slice expt_update; do for corner in SS FF; do \
	  FLOW_HOME=$(FLOW_HOME) SMALL_DIR=$(FLAT_SMALL)/$(1) SMALL_LEVEL=$$level SMALL_CORNER=$$corner \
	  $(checks_sta) tests/cases/flat_timing_small_views.tcl > $(FLAT_SMALL)/$(1)/views_$${level}_$$corner.log 2>&1 || exit 1; \
	done; done && \
	FLAT_TIMING_OUTPUTS=$(FLAT_SMALL)/$(1) FLAT_TIMING_CONSTRAINTS=$(FLAT_SMALL)/$(1)/constraints FLAT_TIMING_VIEWS=$(FLAT_SMALL)/$(1) \
	FLAT_TIMING_WORK=$(FLAT_SMALL)/$(1)/work $(checks_sta) scripts/flat_timing.tcl > $(FLAT_SMALL)/$(1)/result.txt; \
	status=$$?; cat $(FLAT_SMALL)/$(1)/result.txt

# The balanced design, with every loaded net extracted, must pass
flat-timing-small:
	$(call flat_small,good); test $$status -eq 0

# With the update partition behind four more buffers, core skew must fail at SS and only there,
# and the update partition's balance with it
flat-timing-skew-bad:
	$(call flat_small,skew); test $$status -eq 1
	@grep -Eq '^FAIL SS func: core skew [0-9.]+ ps, over 100 ps$$' $(FLAT_SMALL)/skew/result.txt || \
	  { echo "FAIL flat-timing-skew-bad: the check did not fail on core skew at SS"; exit 1; }
	@grep -Eq '^  SS func +[0-9.]+ ps, from .* to [0-9.]+ ps at u_update/' $(FLAT_SMALL)/skew/result.txt || \
	  { echo "FAIL flat-timing-skew-bad: the latest clock pin is not in u_update"; exit 1; }
	@grep -Eq '^SS +func +u_slice0 +3 ' $(FLAT_SMALL)/skew/result.txt || \
	  { echo "FAIL flat-timing-skew-bad: the slice should count its three flops and not its clock gate"; exit 1; }
	@! grep -Eq '^FAIL (FF [a-z]+: core skew|.*parasitics|.*own window|.*flow to sign-off|.* u_slice)' $(FLAT_SMALL)/skew/result.txt || \
	  { echo "FAIL flat-timing-skew-bad: the check failed on more than core skew at SS and the update partition's balance"; exit 1; }
	@echo "PASS flat-timing-skew-bad: the check failed on core skew at SS, latest at u_update"

# With the net of one loaded driver missing from the slice's SPEF, every slice copy must fail on it
flat-timing-rc-bad:
	$(call flat_small,no_rc); test $$status -eq 1
	@grep -q '^FAIL SS func: 4 loaded drivers without parasitics$$' $(FLAT_SMALL)/no_rc/result.txt || \
	  { echo "FAIL flat-timing-rc-bad: the check did not count the four drivers"; exit 1; }
	@grep -qF 'e.g. u_slice0/payload_3[88]$$_DFF_P_/QN on u_slice0/payload_q' $(FLAT_SMALL)/no_rc/work/SS_func.log || \
	  { echo "FAIL flat-timing-rc-bad: the log does not name the driver and its net"; exit 1; }
	@! grep -q '^FAIL .*core skew' $(FLAT_SMALL)/no_rc/result.txt || \
	  { echo "FAIL flat-timing-rc-bad: the balanced design failed on core skew"; exit 1; }
	@echo "PASS flat-timing-rc-bad: the check failed on the drivers without parasitics"

# Each share of the core skew budget must fail on its own while core skew stays within 100 ps:
# the balance with the update partition behind two more buffers, the own window with one
# slice flop clocked ahead of the slice's root buffer, and the flow to sign-off with the
# update partition's pin on a weak driver
flat-timing-share-bad:
	$(call flat_small,balance); test $$status -eq 1
	@grep -Eq '^FAIL SS func u_update: balance [0-9.]+ ps after the top.s registers, over 15 ps$$' $(FLAT_SMALL)/balance/result.txt || \
	  { echo "FAIL flat-timing-share-bad: the check did not fail on the update partition's balance at SS"; exit 1; }
	@grep -Eq '^SS +func +total +[0-9.]+ +PASS$$' $(FLAT_SMALL)/balance/result.txt || \
	  { echo "FAIL flat-timing-share-bad: core skew of the balance case is not within 100 ps at SS"; exit 1; }
	@! grep -Eq '^FAIL (.*core skew|.*parasitics|.*own window|.*flow to sign-off|.* u_slice|.* top:)' $(FLAT_SMALL)/balance/result.txt || \
	  { echo "FAIL flat-timing-share-bad: the balance case failed on more than the update partition's balance"; exit 1; }
	$(call flat_small,window); test $$status -eq 1
	@grep -Eq '^FAIL SS func u_slice0: own window [0-9.]+ ps before the mean, over 30 ps$$' $(FLAT_SMALL)/window/result.txt || \
	  { echo "FAIL flat-timing-share-bad: the check did not fail on the slice's own window at SS"; exit 1; }
	@grep -Eq '^SS +func +total +[0-9.]+ +PASS$$' $(FLAT_SMALL)/window/result.txt || \
	  { echo "FAIL flat-timing-share-bad: core skew of the window case is not within 100 ps at SS"; exit 1; }
	@! grep -Eq '^FAIL (.*core skew|.*parasitics|.*balance|.*flow to sign-off|.* u_update|.* top:)' $(FLAT_SMALL)/window/result.txt || \
	  { echo "FAIL flat-timing-share-bad: the window case failed on more than the slices' own window"; exit 1; }
	$(call flat_small,flow); test $$status -eq 1
	@grep -Eq '^FAIL SS func u_update: flow to sign-off [0-9.]+ ps, over 10 ps$$' $(FLAT_SMALL)/flow/result.txt || \
	  { echo "FAIL flat-timing-share-bad: the check did not fail on the update partition's flow to sign-off at SS"; exit 1; }
	@grep -Eq '^SS +func +total +[0-9.]+ +PASS$$' $(FLAT_SMALL)/flow/result.txt || \
	  { echo "FAIL flat-timing-share-bad: core skew of the flow case is not within 100 ps at SS"; exit 1; }
	@! grep -Eq '^FAIL (.*core skew|.*parasitics|.*own window|.*balance|.* u_slice|.* top:)' $(FLAT_SMALL)/flow/result.txt || \
	  { echo "FAIL flat-timing-share-bad: the flow case failed on more than the update partition's flow to sign-off"; exit 1; }
	@echo "PASS flat-timing-share-bad: the check failed on the balance, the own window and the flow to sign-off, each with core skew within 100 ps"

# Without the partitions' views the check must fail before timing, and with a reference run
# that left no logs the pin table must fail on every pin
flat-timing-inputs-bad:
	tclsh tests/cases/flat_timing_small.tcl $(FLAT_SMALL)/inputs good
	FLAT_TIMING_OUTPUTS=$(FLAT_SMALL)/inputs FLAT_TIMING_CONSTRAINTS=$(FLAT_SMALL)/inputs/constraints \
	FLAT_TIMING_VIEWS=$(FLAT_SMALL)/inputs/missing FLAT_TIMING_WORK=$(FLAT_SMALL)/inputs/work \
	  $(checks_sta) scripts/flat_timing.tcl > $(FLAT_SMALL)/inputs/no_views.txt; \
	status=$$?; cat $(FLAT_SMALL)/inputs/no_views.txt; test $$status -eq 1
	@grep -q '^FAIL flat_timing: no view or clock arrivals of the partitions' $(FLAT_SMALL)/inputs/no_views.txt || \
	  { echo "FAIL flat-timing-inputs-bad: the check did not stop on the missing views"; exit 1; }
	for level in expt_slice expt_update; do for corner in SS FF; do \
	  FLOW_HOME=$(FLOW_HOME) SMALL_DIR=$(FLAT_SMALL)/inputs SMALL_LEVEL=$$level SMALL_CORNER=$$corner \
	  $(checks_sta) tests/cases/flat_timing_small_views.tcl > $(FLAT_SMALL)/inputs/views_$${level}_$$corner.log 2>&1 || exit 1; \
	done; done
	FLAT_TIMING_OUTPUTS=$(FLAT_SMALL)/inputs FLAT_TIMING_CONSTRAINTS=$(FLAT_SMALL)/inputs/constraints \
	FLAT_TIMING_VIEWS=$(FLAT_SMALL)/inputs FLAT_TIMING_WORK=$(FLAT_SMALL)/inputs/work \
	FLAT_TIMING_REFERENCE=$(FLAT_SMALL)/inputs/missing $(checks_sta) scripts/flat_timing.tcl > $(FLAT_SMALL)/inputs/no_reference.txt; \
	status=$$?; cat $(FLAT_SMALL)/inputs/no_reference.txt; test $$status -eq 1
	@test $$(grep -c '^FAIL [SF][SF] [a-z]*: no arrival at u_[a-z0-9]*/clk in the logs of ' $(FLAT_SMALL)/inputs/no_reference.txt) -eq 20 || \
	  { echo "FAIL flat-timing-inputs-bad: the check did not fail on each of the 20 pins without a reference"; exit 1; }
	@! grep -Eq '^FAIL [SF][SF] [a-z]+ (top|u_)' $(FLAT_SMALL)/inputs/no_reference.txt || \
	  { echo "FAIL flat-timing-inputs-bad: the balanced design failed on a share"; exit 1; }
	@echo "PASS flat-timing-inputs-bad: the check stopped without views and failed on every pin without a reference"

# With no sign-off outputs to read the check must fail at once, and the small bad designs must fail
flat-timing-bad: flat-timing-skew-bad flat-timing-rc-bad flat-timing-share-bad flat-timing-inputs-bad
	mkdir -p $(CHECKS_BUILD)
	FLAT_TIMING_RUN=.missing $(checks_sta) scripts/flat_timing.tcl > $(CHECKS_BUILD)/flat_timing_bad.txt; \
	status=$$?; cat $(CHECKS_BUILD)/flat_timing_bad.txt; test $$status -eq 1
	@grep -q '^FAIL flat_timing: no final netlist' $(CHECKS_BUILD)/flat_timing_bad.txt || \
	  { echo "FAIL flat-timing-bad: the check did not stop on the missing netlists"; exit 1; }
	@echo "PASS flat-timing-bad: the check failed on the missing sign-off outputs"

# Hand-off views of the top against its netlist and layout, and its SDC
# against the sign-off's constraints as read
HANDOFF_REVISION ?= A0
HANDOFF_CHECK_INPUT ?= build/handoff
HANDOFF_CHECK_SLICE_VIEWS ?= build/expt_slice/views
HANDOFF_CHECK_UPDATE_VIEWS ?= build/expt_update/views
HANDOFF_CHECK_CORNERS ?= SS TT FF
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_LAYER_MAP := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
HANDOFF_BAD := $(CHECKS_BUILD)/handoff_bad

handoff_timing = FLOW_HOME=$(FLOW_HOME) HANDOFF_CHECK_REVISION=$(1) HANDOFF_CHECK_VIEWS=$(2) HANDOFF_CHECK_WORK=$(3) \
	HANDOFF_CHECK_SLICE_VIEWS=$(HANDOFF_CHECK_SLICE_VIEWS) HANDOFF_CHECK_UPDATE_VIEWS=$(HANDOFF_CHECK_UPDATE_VIEWS) \
	HANDOFF_CHECK_CORNERS='$(4)' $(checks_sta) scripts/handoff_check.tcl
handoff_layout = $(HANDOFF_PYTHON) scripts/handoff_check.py $(1)/expt_top.lef $(1)/expt_top.gds $(HANDOFF_LAYER_MAP)

.PHONY: handoff-check handoff-check-b0 handoff-check-bad handoff-check-arc-bad handoff-check-view-arc-bad \
	handoff-check-sdc-small handoff-check-sdc-bad

handoff-check:
	status=0; \
	$(call handoff_timing,$(HANDOFF_REVISION),$(HANDOFF_CHECK_INPUT)/$(HANDOFF_REVISION),$(CHECKS_BUILD)/handoff/$(HANDOFF_REVISION),$(HANDOFF_CHECK_CORNERS)) || status=1; \
	$(call handoff_layout,$(HANDOFF_CHECK_INPUT)/$(HANDOFF_REVISION)) || status=1; \
	exit $$status

handoff-check-b0:
	$(MAKE) --no-print-directory handoff-check HANDOFF_REVISION=B0

# Spoil a copy of the A0 views, with res_hit moved in the abstract and the SS setup of key_valid 50 ps later.
# Only SS is timed, since the other models are links to the good ones.
handoff-check-bad:
	bash tests/cases/handoff_bad.sh $(HANDOFF_CHECK_INPUT)/A0 $(HANDOFF_BAD)/views
	ln -s $(abspath $(HANDOFF_CHECK_INPUT)/A0)/expt_top_func_SS.sdc $(HANDOFF_BAD)/views/
	HANDOFF_CHECK_PARTS=timing $(call handoff_timing,bad,$(HANDOFF_BAD)/views,$(HANDOFF_BAD)/timing,SS) > $(HANDOFF_BAD)/timing.txt; \
	status=$$?; cat $(HANDOFF_BAD)/timing.txt; test $$status -eq 1
	$(call handoff_layout,$(HANDOFF_BAD)/views) > $(HANDOFF_BAD)/layout.txt; \
	status=$$?; cat $(HANDOFF_BAD)/layout.txt; test $$status -eq 1
	@grep -q '^FAIL SS: key_valid setup to clk differs by -50.0 ps' $(HANDOFF_BAD)/timing/failures.txt || \
	  { echo "FAIL handoff-check-bad: the check missed the key_valid arc"; exit 1; }
	@grep -q '^FAIL pin res_hit M4 (.*) has no pin shape in the layout' $(HANDOFF_BAD)/layout.txt || \
	  { echo "FAIL handoff-check-bad: the check missed the moved res_hit pin"; exit 1; }
	@echo "PASS handoff-check-bad: the check rejected the key_valid arc and the moved res_hit pin"

# Move one clock tree arc at SS: the A0 model's latest clk arrival 30 ps
# early, or the slice view's earliest 30 ps late. The check must fail on
# that arc and on nothing else.
HANDOFF_ARC_BAD := $(CHECKS_BUILD)/handoff_arc_bad
HANDOFF_ARC_BAD_SLICE_SOURCE ?= build/expt_slice/views
handoff_arc_failure = grep -q '^FAIL $(2)' $(1)/failures.txt && test $$(wc -l < $(1)/failures.txt) -eq 1

handoff-check-arc-bad:
	bash tests/cases/clock_arc_bad.sh $(HANDOFF_CHECK_INPUT)/A0 $(HANDOFF_ARC_BAD)/top/views \
	  expt_top_SS.lib clk max_clock_tree_path rise -30
	HANDOFF_CHECK_PARTS=timing $(call handoff_timing,arc_bad,$(HANDOFF_ARC_BAD)/top/views,$(HANDOFF_ARC_BAD)/top/timing,SS) \
	  > $(HANDOFF_ARC_BAD)/top/timing.txt; status=$$?; cat $(HANDOFF_ARC_BAD)/top/timing.txt; test $$status -eq 1
	@$(call handoff_arc_failure,$(HANDOFF_ARC_BAD)/top/timing,SS: expt_top clk max_clock_tree_path rise differs by ) || \
	  { echo "FAIL handoff-check-arc-bad: the check did not fail on the clk arc alone"; exit 1; }
	@echo "PASS handoff-check-arc-bad: the check rejected the model's max_clock_tree_path of clk and nothing else"

handoff-check-view-arc-bad: HANDOFF_CHECK_SLICE_VIEWS = $(HANDOFF_ARC_BAD)/slice/views
handoff-check-view-arc-bad:
	bash tests/cases/clock_arc_bad.sh $(HANDOFF_ARC_BAD_SLICE_SOURCE) $(HANDOFF_ARC_BAD)/slice/views \
	  expt_slice_SS.lib clk min_clock_tree_path rise 30
	HANDOFF_CHECK_PARTS=timing $(call handoff_timing,A0,$(HANDOFF_CHECK_INPUT)/A0,$(HANDOFF_ARC_BAD)/slice/timing,SS) \
	  > $(HANDOFF_ARC_BAD)/slice/timing.txt; status=$$?; cat $(HANDOFF_ARC_BAD)/slice/timing.txt; test $$status -eq 1
	@$(call handoff_arc_failure,$(HANDOFF_ARC_BAD)/slice/timing,SS: expt_slice clk min_clock_tree_path rise differs by -30.0 ps) || \
	  { echo "FAIL handoff-check-view-arc-bad: the check did not fail on the slice view's arc alone"; exit 1; }
	@echo "PASS handoff-check-view-arc-bad: the check rejected the slice view's min_clock_tree_path and nothing else"

# Small top for the SDC part: its netlist, parasitics, partition views and
# SDC in the project's style, the constraints as the sign-off reads them,
# and its hand-off SDC from the hand-off script
HANDOFF_SDC_SMALL := $(CHECKS_BUILD)/handoff_sdc_small
handoff_sdc = FLOW_HOME=$(FLOW_HOME) HANDOFF_CHECK_PARTS=sdc HANDOFF_CHECK_REVISION=$(1) HANDOFF_CHECK_VIEWS=$(2) \
	HANDOFF_CHECK_WORK=$(3) HANDOFF_CHECK_CORNERS='$(4)' HANDOFF_CHECK_MODES='$(5)' HANDOFF_CHECK_SIGNOFF=$(HANDOFF_SDC_SMALL)/signoff \
	HANDOFF_CHECK_SLICE_VIEWS=$(HANDOFF_SDC_SMALL)/root/build/expt_slice/views \
	HANDOFF_CHECK_UPDATE_VIEWS=$(HANDOFF_SDC_SMALL)/root/build/expt_update/views $(checks_sta) scripts/handoff_check.tcl

$(HANDOFF_SDC_SMALL)/handoff/expt_top.v: tests/cases/handoff_sdc_small.tcl scripts/handoff.tcl
	rm -rf $(HANDOFF_SDC_SMALL)
	mkdir -p $(HANDOFF_SDC_SMALL)
	SMALL_DIR=$(HANDOFF_SDC_SMALL) FLOW_HOME=$(FLOW_HOME) $(checks_openroad) -threads 2 tests/cases/handoff_sdc_small.tcl \
	  > $(HANDOFF_SDC_SMALL)/small.log || { tail -n 20 $(HANDOFF_SDC_SMALL)/small.log; exit 1; }
	grep -E '^(Wrote|FAIL) ' $(HANDOFF_SDC_SMALL)/small.log
	for corner in SS TT FF; do \
	  FLOW_LEVEL=expt_top FLOW_ROOT=$(abspath $(HANDOFF_SDC_SMALL)/root) \
	  FLOW_SDC=$(abspath $(HANDOFF_SDC_SMALL)/root/constraints/expt_top_func.sdc) FLOW_DONT_USE= FLOW_HOME=$(FLOW_HOME) \
	  VIEW_CORNER=$$corner HANDOFF_DIR=$(abspath $(HANDOFF_SDC_SMALL)/handoff) HANDOFF_SDC_ONLY=1 \
	  $(checks_openroad) -threads 2 -log $(HANDOFF_SDC_SMALL)/handoff_$$corner.log scripts/handoff.tcl > /dev/null || exit 1; \
	  grep '^Wrote ' $(HANDOFF_SDC_SMALL)/handoff_$$corner.log; \
	done
	cp $(HANDOFF_SDC_SMALL)/root/build/expt_top/6_final.spef $(HANDOFF_SDC_SMALL)/handoff/expt_top.spef
	cp $(HANDOFF_SDC_SMALL)/root/build/expt_top/6_final.v $(HANDOFF_SDC_SMALL)/handoff/expt_top.v

# The small top's hand-off SDC must pass in both modes at every corner
handoff-check-sdc-small: $(HANDOFF_SDC_SMALL)/handoff/expt_top.v
	$(call handoff_sdc,small,$(HANDOFF_SDC_SMALL)/handoff,$(HANDOFF_SDC_SMALL)/check,SS TT FF,func shift)

# A copy with the SS -max delay of scan_out 25 ps later must fail on that delay
# alone, and one that sources the sign-off's helper must fail on that line.
# Only the func SDC at SS is read.
handoff-check-sdc-bad: $(HANDOFF_SDC_SMALL)/handoff/expt_top.v
	bash tests/cases/handoff_sdc_bad.sh $(HANDOFF_SDC_SMALL)/handoff $(HANDOFF_SDC_SMALL)/delay/views \
	  expt_top_func_SS.sdc delay scan_out 25
	$(call handoff_sdc,delay_bad,$(HANDOFF_SDC_SMALL)/delay/views,$(HANDOFF_SDC_SMALL)/delay/check,SS,func) \
	  > $(HANDOFF_SDC_SMALL)/delay/result.txt; status=$$?; cat $(HANDOFF_SDC_SMALL)/delay/result.txt; test $$status -eq 1
	@grep -q '^FAIL SS func: scan_out output max delay to clk differs by 25.000 ps ' $(HANDOFF_SDC_SMALL)/delay/check/failures.txt && \
	  test $$(wc -l < $(HANDOFF_SDC_SMALL)/delay/check/failures.txt) -eq 1 || \
	  { echo "FAIL handoff-check-sdc-bad: the check did not fail on the scan_out delay alone"; exit 1; }
	bash tests/cases/handoff_sdc_bad.sh $(HANDOFF_SDC_SMALL)/handoff $(HANDOFF_SDC_SMALL)/helper/views \
	  expt_top_func_SS.sdc helper
	$(call handoff_sdc,helper_bad,$(HANDOFF_SDC_SMALL)/helper/views,$(HANDOFF_SDC_SMALL)/helper/check,SS,func) \
	  > $(HANDOFF_SDC_SMALL)/helper/result.txt; status=$$?; cat $(HANDOFF_SDC_SMALL)/helper/result.txt; test $$status -eq 1
	@grep -q '^FAIL SS func: expt_top_func_SS.sdc line [0-9]* reads outside the hand-off: source /opt/signoff/sdc.tcl$$' \
	  $(HANDOFF_SDC_SMALL)/helper/check/failures.txt || \
	  { echo "FAIL handoff-check-sdc-bad: the check did not fail on the helper's source line"; exit 1; }
	@echo "PASS handoff-check-sdc-bad: the check rejected the scan_out delay 25 ps late and the SDC that sources the sign-off's helper"

# Top parasitics against sign-off's extraction
RC_FLOW ?= build/expt_top/6_final
RC_SIGNOFF ?= build/signoff/expt_top/parasitics
RC_SLICE_VIEW ?= build/expt_slice/views/expt_slice_SS.lib
RC_UPDATE_VIEW ?= build/expt_update/views/expt_update_SS.lib
RC_BAD := $(CHECKS_BUILD)/rc_correlation_bad

rc_correlation = FLOW_HOME=$(FLOW_HOME) RC_DB=$(RC_FLOW).odb RC_PREECO_SPEF=$(RC_FLOW)_preeco.spef \
	RC_SIGNOFF_SPEF=$(RC_SIGNOFF)/SS.spef RC_SLICE_VIEW=$(RC_SLICE_VIEW) RC_UPDATE_VIEW=$(RC_UPDATE_VIEW) \
	$(checks_openroad) scripts/rc_correlation.tcl

.PHONY: rc-correlation rc-correlation-bad

rc-correlation:
	RC_FLOW_SPEF=$(RC_FLOW).spef $(rc_correlation)

# The flow's parasitics with every capacitance 30% heavier must fail. Only the two extractions are timed.
rc-correlation-bad:
	mkdir -p $(RC_BAD)
	awk '/^\*D_NET/ {$$3 *= 1.3} /^\*CAP/ {cap = 1; print; next} /^\*(RES|END)/ {cap = 0} cap && NF >= 3 {$$NF *= 1.3} {print}' \
	  $(RC_FLOW).spef > $(RC_BAD)/heavy.spef
	RC_SOURCES="signoff flow" RC_WORK=$(RC_BAD) RC_FLOW_SPEF=$(RC_BAD)/heavy.spef $(rc_correlation) > $(RC_BAD)/result.txt; \
	status=$$?; cat $(RC_BAD)/result.txt; test $$status -eq 1
	@grep -q '^FAIL rc_correlation: the flow extraction differs' $(RC_BAD)/result.txt || \
	  { echo "FAIL rc-correlation-bad: the check did not catch the heavier capacitance"; exit 1; }
	@echo "PASS rc-correlation-bad: the check rejected the flow's parasitics with 30% more capacitance"

# Every check and bad case
.PHONY: checks checks-bad ci-checks
checks: fourstate measure measure-slvt scan-shift flat-timing
checks-bad: fourstate-bad bench-bad measure-bad scan-shift-bad scan-shift-top-bad flat-timing-bad handoff-check-bad \
	handoff-check-arc-bad handoff-check-view-arc-bad handoff-check-sdc-bad rc-correlation-bad

# The ECO's slew split (flow/scripts/slew_split.tcl) on a small placed
# block with an SRAM: it must split a one-load net, a four-load net and a
# port net that cross the SRAM, and take them under its threshold. A copy
# that passes over nets of one load, as the split did before, must fail.
SLEW_SMALL := $(CHECKS_BUILD)/slew_split
.PHONY: slew-split-small slew-split-bad

slew-split-small:
	rm -rf $(SLEW_SMALL)/good
	mkdir -p $(SLEW_SMALL)
	SLEW_SMALL_DIR=$(SLEW_SMALL)/good FLOW_HOME=$(FLOW_HOME) \
	  $(checks_openroad) tests/cases/slew_split_small.tcl > $(SLEW_SMALL)/good.log 2>&1; \
	status=$$?; cat $(SLEW_SMALL)/good/result.txt 2>/dev/null || tail -n 20 $(SLEW_SMALL)/good.log; exit $$status

slew-split-bad:
	rm -rf $(SLEW_SMALL)/bad
	mkdir -p $(SLEW_SMALL)/bad/flow/scripts
	cp flow/scripts/slew_split.tcl $(SLEW_SMALL)/bad/flow/scripts/
	patch -s -d $(SLEW_SMALL)/bad -p1 < tests/cases/slew_split_bad.patch
	SLEW_SMALL_DIR=$(SLEW_SMALL)/bad SLEW_SPLIT_SCRIPT=$(SLEW_SMALL)/bad/flow/scripts/slew_split.tcl FLOW_HOME=$(FLOW_HOME) \
	  $(checks_openroad) tests/cases/slew_split_small.tcl > $(SLEW_SMALL)/bad.log 2>&1; \
	status=$$?; cat $(SLEW_SMALL)/bad/result.txt; test $$status -eq 1
	@grep -q '^FAIL u_one_load is driven by a new buffer' $(SLEW_SMALL)/bad/result.txt || \
	  { echo "FAIL slew-split-bad: the test did not fail on the one-load net"; exit 1; }
	@echo "PASS slew-split-bad: the test rejected the split that passes over one-load nets"

# What CI runs: the checks that need no layout from the flow
ci-checks: fourstate fourstate-bad bench-bad scan-shift-small scan-shift-bad flat-timing-bad flat-timing-small handoff-check-sdc-bad \
	slew-split-small slew-split-bad

# Pictures of the slice and the top after their ECO, for the run records
# (the update partition's picture is over 1 MB)
.PHONY: pictures
pictures:
	for level in expt_slice expt_top; do \
	  PICTURE_LEVEL=$$level FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash -threads 2 scripts/layout_picture.tcl > build/$$level/logs/picture.log 2>&1 || exit 1; \
	  grep '^Wrote' build/$$level/logs/picture.log; \
	done

# Bench bad cases: each patched copy of the RTL must fail the named run on a
# read of the register that the patch spoils
BENCH_BAD_RUN_fail_count := test=kicks
BENCH_BAD_REGISTER_fail_count := 064
BENCH_BAD_RUN_parity_count := test=ring
BENCH_BAD_REGISTER_parity_count := 067

.PHONY: bench-bad

bench-bad: bench-bad-fail_count bench-bad-parity_count

bench-bad-%:
	rm -rf $(CHECKS_BUILD)/bench_bad_$*
	mkdir -p $(CHECKS_BUILD)/bench_bad_$*
	cp -r rtl $(CHECKS_BUILD)/bench_bad_$*/rtl
	patch -s -d $(CHECKS_BUILD)/bench_bad_$* -p1 < tests/cases/bench_$*_bad.patch
	BENCH_RTL=$(CHECKS_BUILD)/bench_bad_$*/rtl BENCH_BUILD=$(CHECKS_BUILD)/bench_bad_$* BENCH_ONLY="$(BENCH_BAD_RUN_$*) " \
	  bash tests/run_bench.sh > $(CHECKS_BUILD)/bench_bad_$*/result.txt; \
	status=$$?; cat $(CHECKS_BUILD)/bench_bad_$*/result.txt; test $$status -eq 1
	@grep -q "^FAIL +$(BENCH_BAD_RUN_$*) .*BENCH FAIL: ring  *read of $(BENCH_BAD_REGISTER_$*) " $(CHECKS_BUILD)/bench_bad_$*/result.txt || \
	  { echo "FAIL bench-bad-$*: the run did not fail on a read of register $(BENCH_BAD_REGISTER_$*)"; exit 1; }
	@echo "PASS bench-bad-$*: $(BENCH_BAD_RUN_$*) rejected the patched copy on a read of register $(BENCH_BAD_REGISTER_$*)"
