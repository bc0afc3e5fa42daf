# Top level flow targets

ifndef flow_stage
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

TOP := expt_top
TOP_BUILD := build/$(TOP)
TOP_PARTITIONS := expt_slice expt_update
TOP_CORNERS := SS TT FF
TOP_SCRIPTS := $(FLOW_SETUP) $(FLOW_ROOT)/flow/scripts/top_setup.tcl $(FLOW_ROOT)/flow/$(TOP)/settings.tcl

# The top reads only the routed partitions' views. Each partition's view
# folder gets its GDS last, so that file marks a complete set.
TOP_VIEWS := $(foreach part,$(TOP_PARTITIONS),build/$(part)/views/$(part).gds)

.PHONY: synth-$(TOP) floorplan-$(TOP) global-place-$(TOP) place-$(TOP) clean-place-$(TOP) \
	scan-$(TOP) cts-$(TOP) global-route-$(TOP) route-$(TOP) preeco-$(TOP) final-$(TOP) eco-$(TOP) \
	gds-$(TOP) signoff-$(TOP) clean-route-$(TOP)

# Synthesis with the partitions as black boxes
# The black boxes carry the partitions' local parameters, which OpenSTA can't
# read, so they are stripped from the netlist.
synth-$(TOP):
	$(call flow_orfs,$(TOP)) $(FLOW_ROOT)/$(TOP_BUILD)/orfs/results/asap7/$(TOP)/base/1_2_yosys.v
	mkdir -p $(TOP_BUILD)/reports
	perl -0pe 's/\b(expt_slice|expt_update) #\(.*?\n\s*\) (u_\w+)/$$1 $$2/gs' \
	  $(TOP_BUILD)/orfs/results/asap7/$(TOP)/base/1_2_yosys.v > $(TOP_BUILD)/1_synth.v.tmp
	cmp -s $(TOP_BUILD)/1_synth.v.tmp $(TOP_BUILD)/1_synth.v || mv $(TOP_BUILD)/1_synth.v.tmp $(TOP_BUILD)/1_synth.v
	rm -f $(TOP_BUILD)/1_synth.v.tmp
	cp $(TOP_BUILD)/orfs/reports/asap7/$(TOP)/base/synth_stat.txt $(TOP_BUILD)/reports/synth_stat.txt

$(TOP_BUILD)/1_synth.v:
	$(MAKE) -f $(FLOW_ROOT)/flow/top.mk synth-$(TOP)

# Stages, each restartable from the database before it
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TOP_VIEWS) $(FLOW_ROOT)/flow/scripts/top_floorplan.tcl $(TOP_SCRIPTS)
	$(call flow_stage,$(TOP),top_floorplan)

$(TOP_BUILD)/3_scan.odb: $(TOP_BUILD)/2_floorplan.odb $(FLOW_ROOT)/flow/scripts/scan.tcl
	$(call flow_stage,$(TOP),scan)

$(TOP_BUILD)/4_grid.odb: $(TOP_BUILD)/3_scan.odb $(FLOW_ROOT)/flow/scripts/top_grid.tcl
	$(call flow_stage,$(TOP),top_grid)

$(TOP_BUILD)/5_global_place.odb: $(TOP_BUILD)/4_grid.odb $(FLOW_ROOT)/flow/scripts/top_global_place.tcl
	$(call flow_stage,$(TOP),top_global_place)

$(TOP_BUILD)/6_detail_place.odb: $(TOP_BUILD)/5_global_place.odb $(FLOW_ROOT)/flow/scripts/detail_place.tcl
	$(call flow_stage,$(TOP),detail_place)

floorplan-$(TOP): $(TOP_BUILD)/2_floorplan.odb
global-place-$(TOP): $(TOP_BUILD)/5_global_place.odb

# Placed design, its report and picture
place-$(TOP): $(TOP_BUILD)/6_detail_place.odb
	$(call flow_stage,$(TOP),top_report)

clean-place-$(TOP):
	rm -f $(TOP_BUILD)/[2-6]_*.odb

# Scan chains, clock tree and routing
TOP_CORNER_SCRIPTS := $(FLOW_ROOT)/flow/scripts/top_corners.tcl

$(TOP_BUILD)/7_scan_stitch.odb: $(TOP_BUILD)/6_detail_place.odb $(FLOW_ROOT)/flow/scripts/top_scan_stitch.tcl
	$(call flow_stage,$(TOP),top_scan_stitch)

$(TOP_BUILD)/8_cts.odb: $(TOP_BUILD)/7_scan_stitch.odb $(FLOW_ROOT)/flow/scripts/top_cts.tcl $(FLOW_ROOT)/flow/scripts/clock_balance.tcl $(TOP_CORNER_SCRIPTS)
	$(call flow_stage,$(TOP),top_cts)

$(TOP_BUILD)/9_global_route.odb: $(TOP_BUILD)/8_cts.odb $(FLOW_ROOT)/flow/scripts/top_global_route.tcl
	$(call flow_stage,$(TOP),top_global_route)

$(TOP_BUILD)/10_route.odb: $(TOP_BUILD)/9_global_route.odb $(FLOW_ROOT)/flow/scripts/top_route.tcl
	$(call flow_stage,$(TOP),top_route)

# The final stage's database, DEF, netlist and parasitics are kept as
# 6_final_preeco.*, and the ECO writes 6_final.* from them, which is what
# sign-off reads.
TOP_FINAL_FILES := odb def v spef

$(TOP_BUILD)/6_final_preeco.odb: $(TOP_BUILD)/10_route.odb $(FLOW_ROOT)/flow/scripts/top_final.tcl
	$(call flow_stage,$(TOP),top_final)
	cd $(TOP_BUILD) && for ext in $(TOP_FINAL_FILES); do mv 6_final.$$ext 6_final_preeco.$$ext; done

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/6_final_preeco.odb $(FLOW_ROOT)/flow/scripts/eco.tcl $(TOP_CORNER_SCRIPTS)
	$(call flow_stage,$(TOP),eco)

# GDS with the partitions' own GDS merged in. The partitions write theirs
# into their view folders with their final views.
TOP_PARTITION_LEFS := $(foreach part,$(TOP_PARTITIONS),$(FLOW_ROOT)/build/$(part)/views/$(part).lef)
TOP_PARTITION_GDS := $(foreach part,$(TOP_PARTITIONS),$(FLOW_ROOT)/build/$(part)/views/$(part).gds)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(TOP_PARTITION_GDS)
	cd $(FLOW_ROOT)/$(TOP_BUILD) && python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_PLATFORM)/KLayout/asap7.lyt --output klayout.lyt \
	  --lef-files $(FLOW_LEFS) $(TOP_PARTITION_LEFS) --reference-dir .
	cd $(FLOW_ROOT)/$(TOP_BUILD) && GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz \
	  -rd design_name=$(TOP) -rd in_def=6_final.def -rd in_files="$(FLOW_GDS) $(TOP_PARTITION_GDS)" -rd seal_file= \
	  -rd out_file=6_final.tmp.gds -rd tech_file=klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > logs/gds.log 2>&1 || { tail -n 20 logs/gds.log; exit 1; }
	grep -E '^\[(INFO|WARNING|ERROR)\]' $(FLOW_ROOT)/$(TOP_BUILD)/logs/gds.log | grep -v "^\[INFO\] '" | sort | uniq -c
	mv $(FLOW_ROOT)/$(TOP_BUILD)/6_final.tmp.gds $(FLOW_ROOT)/$(TOP_BUILD)/6_final.gds

scan-$(TOP): $(TOP_BUILD)/7_scan_stitch.odb
cts-$(TOP): $(TOP_BUILD)/8_cts.odb
global-route-$(TOP): $(TOP_BUILD)/9_global_route.odb
route-$(TOP): $(TOP_BUILD)/10_route.odb
preeco-$(TOP): $(TOP_BUILD)/6_final_preeco.odb
eco-$(TOP): $(TOP_BUILD)/6_final.odb
gds-$(TOP): $(TOP_BUILD)/6_final.gds
final-$(TOP): $(TOP_BUILD)/6_final.gds

# Sign-off of the whole top, a run of several minutes
signoff-$(TOP): $(TOP_BUILD)/6_final.gds
	cd $(FLOW_ROOT) && signoff run signoff/$(TOP).toml -j 4 --out build/signoff/$(TOP)

clean-route-$(TOP):
	rm -f $(TOP_BUILD)/7_*.odb $(TOP_BUILD)/8_*.odb $(TOP_BUILD)/9_*.odb $(TOP_BUILD)/10_*.odb $(TOP_BUILD)/6_final.*
