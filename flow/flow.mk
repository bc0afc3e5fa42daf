# Partition flow targets

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 6
FLOW_LEVELS := expt_slice expt_update

# The platform overwrites DONT_USE_CELLS unless it comes from the command line.
# DFFHQx4 is kept out because it has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The committed functional SDC wins over an interim one under build/
flow_sdc = $(firstword $(wildcard $(FLOW_ROOT)/constraints/$(1)_func.sdc) $(FLOW_ROOT)/build/$(1)/interim_func.sdc)

flow_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(FLOW_ROOT)/build/$(1)/orfs \
	NUM_CORES=$(FLOW_THREADS) \
	SDC_FILE=$(call flow_sdc,$(1)) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

flow_stage = cd $(FLOW_ROOT) && mkdir -p build/$(1)/logs build/$(1)/reports && \
	FLOW_LEVEL=$(1) FLOW_ROOT=$(FLOW_ROOT) FLOW_SDC=$(call flow_sdc,$(1)) \
	FLOW_DONT_USE='$(FLOW_DONT_USE)' FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) \
	-log build/$(1)/logs/$(2).log flow/scripts/$(2).tcl

flow_check = cd $(FLOW_ROOT) && CHECK_LEVEL=$(1) CHECK_INPUT=$(2) FLOW_HOME=$(FLOW_HOME) \
	openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

FLOW_SETUP := $(FLOW_ROOT)/flow/scripts/setup.tcl

.PHONY: $(addprefix synth-,$(FLOW_LEVELS)) $(addprefix floorplan-,$(FLOW_LEVELS)) \
	$(addprefix global-place-,$(FLOW_LEVELS)) $(addprefix place-,$(FLOW_LEVELS)) \
	$(addprefix check-floorplan-,$(FLOW_LEVELS)) $(addprefix clean-place-,$(FLOW_LEVELS)) \
	check-floorplan-bad flow-partitions

# Synthesis
$(addprefix synth-,$(FLOW_LEVELS)): synth-%: build/%/1_synth.v

# Synthesis inputs of a level: its RTL files, its settings and the cells kept out
flow_synth_inputs = flow/synth.mk flow/$(1)/config.mk \
	$(sort $(shell cd $(FLOW_ROOT) && grep -ho 'rtl/[A-Za-z0-9_]*\.s\?v' flow/synth.mk flow/$(1)/config.mk))

# The stamp is rewritten only when the hash of the inputs changes, so a
# checkout or a touch of the RTL alone does not redo the level.
.PHONY: flow-always
.PRECIOUS: build/%/synth.hash
build/%/synth.hash: flow-always
	@mkdir -p $(FLOW_ROOT)/build/$*
	@cd $(FLOW_ROOT) && { sha256sum $(call flow_synth_inputs,$*); echo 'DONT_USE $(FLOW_DONT_USE)'; } > build/$*/synth.hash.new
	@cd $(FLOW_ROOT) && if cmp -s build/$*/synth.hash.new build/$*/synth.hash; then rm build/$*/synth.hash.new; \
	  else mv build/$*/synth.hash.new build/$*/synth.hash; echo "Synthesis inputs of $* changed"; fi

# ORFS judges its own results by date, so they are removed to force a rerun.
build/%/1_synth.v: build/%/synth.hash
	rm -f $(FLOW_ROOT)/build/$*/orfs/results/asap7/$*/base/1_*
	$(call flow_orfs,$*) $(FLOW_ROOT)/build/$*/orfs/results/asap7/$*/base/1_2_yosys.v
	mkdir -p $(FLOW_ROOT)/build/$*/reports
	cp $(FLOW_ROOT)/build/$*/orfs/results/asap7/$*/base/1_2_yosys.v $(FLOW_ROOT)/build/$*/1_synth.v
	cp $(FLOW_ROOT)/build/$*/orfs/reports/asap7/$*/base/synth_stat.txt $(FLOW_ROOT)/build/$*/reports/synth_stat.txt

# Stages, each restartable from the database before it. Make would delete
# the chained databases as intermediates, so they are kept.
.PRECIOUS: build/%/1_synth.v build/%/2_floorplan.odb build/%/3_scan.odb build/%/4_grid.odb \
	build/%/5_global_place.odb build/%/6_detail_place.odb build/%/7_scan_stitch.odb \
	build/%/8_cts.odb build/%/9_global_route.odb build/%/10_route.odb build/%/slew_swaps.tcl build/%/6_final_preeco.odb build/%/6_final.odb

build/%/2_floorplan.odb: build/%/1_synth.v $(FLOW_ROOT)/flow/scripts/floorplan.tcl $(FLOW_ROOT)/flow/%/settings.tcl \
		$(wildcard $(FLOW_ROOT)/flow/*/macros.tcl) $(FLOW_SETUP)
	$(call flow_stage,$*,floorplan)

build/%/3_scan.odb: build/%/2_floorplan.odb $(FLOW_ROOT)/flow/scripts/scan.tcl
	$(call flow_stage,$*,scan)

build/%/4_grid.odb: build/%/3_scan.odb $(FLOW_ROOT)/flow/scripts/grid.tcl
	$(call flow_stage,$*,grid)

build/%/5_global_place.odb: build/%/4_grid.odb $(FLOW_ROOT)/flow/scripts/global_place.tcl
	$(call flow_stage,$*,global_place)

build/%/6_detail_place.odb: build/%/5_global_place.odb $(FLOW_ROOT)/flow/scripts/detail_place.tcl
	$(call flow_stage,$*,detail_place)

build/%/7_scan_stitch.odb: build/%/6_detail_place.odb $(FLOW_ROOT)/flow/scripts/scan_stitch.tcl
	$(call flow_stage,$*,scan_stitch)

FLOW_CORNERS := $(FLOW_ROOT)/flow/scripts/corners.tcl

build/%/8_cts.odb: build/%/7_scan_stitch.odb $(FLOW_ROOT)/flow/scripts/cts.tcl $(FLOW_ROOT)/flow/scripts/clock_balance.tcl $(FLOW_CORNERS)
	$(call flow_stage,$*,cts)

build/%/9_global_route.odb: build/%/8_cts.odb $(FLOW_ROOT)/flow/scripts/global_route.tcl
	$(call flow_stage,$*,global_route)

build/%/10_route.odb: build/%/9_global_route.odb $(FLOW_ROOT)/flow/scripts/route.tcl
	$(call flow_stage,$*,route)

# Drivers over the slew limit on routed parasitics, as a list for the final stage
build/%/slew_swaps.tcl: build/%/10_route.odb $(FLOW_ROOT)/flow/scripts/slew.tcl
	$(call flow_stage,$*,slew)

# The final stage's database, DEF, netlist and parasitics are kept as
# 6_final_preeco.*, and the ECO writes 6_final.* from them, which is what
# sign-off reads.
FLOW_FINAL_FILES := odb def v spef

build/%/6_final_preeco.odb: build/%/10_route.odb build/%/slew_swaps.tcl $(FLOW_ROOT)/flow/scripts/final.tcl
	$(call flow_stage,$*,final)
	cd $(FLOW_ROOT)/build/$* && for ext in $(FLOW_FINAL_FILES); do mv 6_final.$$ext 6_final_preeco.$$ext; done

build/%/6_final.odb: build/%/6_final_preeco.odb $(FLOW_ROOT)/flow/scripts/eco.tcl $(FLOW_CORNERS)
	$(call flow_stage,$*,eco)

# KLayout reads the LEF paths of the .lyt relative to the DEF, so both are
# in the level's build folder.
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_LEFS := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_PLATFORM)/lef/fakeram_256x128.lef
FLOW_GDS := $(foreach vt,L R SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

build/%/6_final.gds: build/%/6_final.odb
	cd $(FLOW_ROOT)/build/$* && python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_PLATFORM)/KLayout/asap7.lyt --output klayout.lyt \
	  --lef-files $(FLOW_LEFS) --reference-dir .
	cd $(FLOW_ROOT)/build/$* && GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz \
	  -rd design_name=$* -rd in_def=6_final.def -rd in_files="$(FLOW_GDS)" -rd seal_file= \
	  -rd out_file=6_final.tmp.gds -rd tech_file=klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > logs/gds.log 2>&1 || { tail -n 20 logs/gds.log; exit 1; }
	grep -E '^\[(INFO|WARNING|ERROR)\]' $(FLOW_ROOT)/build/$*/logs/gds.log | grep -v "^\[INFO\] '" | sort | uniq -c
	mv $(FLOW_ROOT)/build/$*/6_final.tmp.gds $(FLOW_ROOT)/build/$*/6_final.gds

# Views for the top, one corner a session
flow_view = cd $(FLOW_ROOT) && FLOW_LEVEL=$(1) FLOW_ROOT=$(FLOW_ROOT) FLOW_SDC=$(call flow_sdc,$(1)) \
	FLOW_DONT_USE='$(FLOW_DONT_USE)' FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$(2) \
	openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) \
	-log build/$(1)/logs/final_views_$(2).log flow/scripts/views.tcl

$(addprefix floorplan-,$(FLOW_LEVELS)): floorplan-%: build/%/2_floorplan.odb
$(addprefix global-place-,$(FLOW_LEVELS)): global-place-%: build/%/5_global_place.odb

# Placed design, its report, picture and check
$(addprefix place-,$(FLOW_LEVELS)): place-%: build/%/6_detail_place.odb
	$(call flow_stage,$*,report)
	$(call flow_check,$*,build/$*/6_detail_place.odb) > build/$*/reports/check_floorplan.txt; \
	status=$$?; cat build/$*/reports/check_floorplan.txt; exit $$status

$(addprefix check-floorplan-,$(FLOW_LEVELS)): check-floorplan-%:
	$(call flow_check,$*,build/$*/6_detail_place.odb)

# The check must reject this layout with the failures listed beside it, so
# a crash or a missed failure stops the target.
FLOW_BAD_CASE := tests/cases/floorplan_bad_slice
check-floorplan-bad:
	mkdir -p build/expt_slice/reports
	$(call flow_check,expt_slice,$(FLOW_BAD_CASE).def) > build/expt_slice/reports/check_floorplan_bad.txt; \
	status=$$?; cat build/expt_slice/reports/check_floorplan_bad.txt; test $$status -eq 1
	grep -q '^Floorplan check failed' build/expt_slice/reports/check_floorplan_bad.txt
	for item in $$(cat $(FLOW_BAD_CASE).expect); do \
	  grep -q "^FAIL $$item:" build/expt_slice/reports/check_floorplan_bad.txt || \
	  { echo "The check missed $$item"; exit 1; }; \
	done
	@echo "Floorplan check rejected the bad case as expected"

$(addprefix clean-place-,$(FLOW_LEVELS)): clean-place-%:
	rm -f build/$*/[2-6]_*.odb

flow-partitions: place-expt_slice place-expt_update

# Clock tree, routing, final database, GDS and views
.PHONY: $(addprefix cts-,$(FLOW_LEVELS)) $(addprefix global-route-,$(FLOW_LEVELS)) \
	$(addprefix route-,$(FLOW_LEVELS)) $(addprefix final-,$(FLOW_LEVELS)) \
	$(addprefix views-,$(FLOW_LEVELS)) $(addprefix clean-route-,$(FLOW_LEVELS)) route-partitions

$(addprefix cts-,$(FLOW_LEVELS)): cts-%: build/%/8_cts.odb
$(addprefix global-route-,$(FLOW_LEVELS)): global-route-%: build/%/9_global_route.odb
$(addprefix route-,$(FLOW_LEVELS)): route-%: build/%/10_route.odb
$(addprefix final-,$(FLOW_LEVELS)): final-%: build/%/6_final.gds views-%

$(addprefix views-,$(FLOW_LEVELS)): views-%: build/%/views/%.gds

build/%/views/%.gds: build/%/6_final.gds $(FLOW_ROOT)/flow/scripts/views.tcl $(FLOW_CORNERS)
	for corner in SS TT FF; do $(call flow_view,$*,$$corner) > /dev/null || exit 1; \
	  grep '^Wrote' build/$*/logs/final_views_$$corner.log; done
	cp build/$*/6_final.gds build/$*/views/$*.gds
	@echo "Wrote build/$*/views/$*.gds"

$(addprefix clean-route-,$(FLOW_LEVELS)): clean-route-%:
	rm -f build/$*/7_*.odb build/$*/8_*.odb build/$*/9_*.odb build/$*/10_*.odb build/$*/slew_swaps.tcl build/$*/6_final.*

route-partitions: final-expt_slice final-expt_update
