# Top level flow targets

ifndef flow_stage
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

TOP := expt_top
TOP_BUILD := build/$(TOP)
TOP_PARTITIONS := expt_slice expt_update
TOP_CORNERS := SS TT FF

# The top reads only the routed partitions' views. Each partition's view
# folder gets its GDS last, so that file marks a complete set.
TOP_VIEWS := $(foreach part,$(TOP_PARTITIONS),build/$(part)/views/$(part).gds)

.PHONY: synth-$(TOP) floorplan-$(TOP) global-place-$(TOP) place-$(TOP) clean-place-$(TOP) \
	scan-$(TOP) cts-$(TOP) global-route-$(TOP) route-$(TOP) preeco-$(TOP) final-$(TOP) eco-$(TOP) clock-vt-$(TOP) \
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

# Stages, each restartable from the database before it. Every stage reads
# the partitions' timing views and the floorplan their abstracts, so all
# of them are in each stamp.
TOP_VIEW_FILES := $(foreach part,$(TOP_PARTITIONS),$(addprefix build/$(part)/views/$(part),.lef _SS.lib _FF.lib))

# Top stages: script, file read, file written
TOP_STAGES := top_floorplan:1_synth.v:2_floorplan.odb \
	scan:2_floorplan.odb:3_scan.odb \
	top_grid:3_scan.odb:4_grid.odb \
	top_global_place:4_grid.odb:5_global_place.odb \
	detail_place:5_global_place.odb:6_detail_place.odb \
	top_scan_stitch:6_detail_place.odb:7_scan_stitch.odb \
	top_cts:7_scan_stitch.odb:8_cts.odb \
	top_global_route:8_cts.odb:9_global_route.odb \
	top_route:9_global_route.odb:10_route.odb

$(call flow_stamped_stages,$(TOP),$(TOP_STAGES),$(TOP_VIEW_FILES))

$(TOP_BUILD)/stamps/top_floorplan.hash: $(TOP_VIEWS)

floorplan-$(TOP): $(TOP_BUILD)/2_floorplan.odb
global-place-$(TOP): $(TOP_BUILD)/5_global_place.odb

# Placed design, its report and picture
place-$(TOP): $(TOP_BUILD)/6_detail_place.odb
	$(call flow_stage,$(TOP),top_report)

clean-place-$(TOP):
	rm -f $(TOP_BUILD)/[2-6]_*.odb

# The final stage's database, DEF, netlist and parasitics are kept as
# 6_final_preeco.*, and the ECO writes 6_final.* from them, which is what
# sign-off reads.
TOP_FINAL_FILES := odb def v spef

$(eval $(call flow_stamp_rule,$(TOP),$(TOP_BUILD)/stamps/top_final.hash,$(TOP_BUILD)/6_final_preeco.odb,\
	$$(call flow_stage_reads,$(TOP),top_final,$(TOP_BUILD)/10_route.odb $(TOP_VIEW_FILES)),$$(FLOW_STAMP_SETTINGS),\
	$(TOP_BUILD)/10_route.odb))

$(TOP_BUILD)/6_final_preeco.odb: $(TOP_BUILD)/stamps/top_final.hash
	$(call flow_stage,$(TOP),top_final)
	cd $(TOP_BUILD) && for ext in $(TOP_FINAL_FILES); do mv 6_final.$$ext 6_final_preeco.$$ext; done
	$(call flow_built,$<)

# The ECO's database, DEF, netlist and parasitics are kept as 6_final_eco.*,
# and the partition clocks are set again by Vt from them (top_clock_vt.tcl),
# which writes 6_final.*.
$(eval $(call flow_stamp_rule,$(TOP),$(TOP_BUILD)/stamps/eco.hash,$(TOP_BUILD)/6_final_eco.odb,\
	$$(call flow_stage_reads,$(TOP),eco,$(addprefix $(TOP_BUILD)/6_final_preeco,.odb .spef) $(TOP_VIEW_FILES)),$$(FLOW_STAMP_SETTINGS),\
	$(TOP_BUILD)/6_final_preeco.odb))

$(TOP_BUILD)/6_final_eco.odb: $(TOP_BUILD)/stamps/eco.hash
	$(call flow_stage,$(TOP),eco)
	cd $(TOP_BUILD) && for ext in $(TOP_FINAL_FILES); do mv 6_final.$$ext 6_final_eco.$$ext; done
	$(call flow_built,$<)

$(eval $(call flow_stamp_rule,$(TOP),$(TOP_BUILD)/stamps/top_clock_vt.hash,$(TOP_BUILD)/6_final.odb,\
	$$(call flow_stage_reads,$(TOP),top_clock_vt,$(addprefix $(TOP_BUILD)/6_final_eco,.odb .spef) $(TOP_VIEW_FILES)),$$(FLOW_STAMP_SETTINGS),\
	$(TOP_BUILD)/6_final_eco.odb))

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/stamps/top_clock_vt.hash
	$(call flow_stage,$(TOP),top_clock_vt)
	$(call flow_built,$<)

# GDS with the partitions' own GDS merged in. The partitions write theirs
# into their view folders with their final views.
TOP_PARTITION_LEFS := $(foreach part,$(TOP_PARTITIONS),$(FLOW_ROOT)/build/$(part)/views/$(part).lef)
TOP_PARTITION_GDS := $(foreach part,$(TOP_PARTITIONS),$(FLOW_ROOT)/build/$(part)/views/$(part).gds)

$(eval $(call flow_stamp_rule,$(TOP),$(TOP_BUILD)/stamps/gds.hash,$(TOP_BUILD)/6_final.gds,\
	$(TOP_BUILD)/6_final.def $(TOP_VIEWS) $(patsubst $(FLOW_ROOT)/%,%,$(TOP_PARTITION_LEFS)),'platform $$(FLOW_HOME)',\
	$(TOP_BUILD)/6_final.odb $(TOP_VIEWS)))

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/stamps/gds.hash
	cd $(FLOW_ROOT)/$(TOP_BUILD) && $(FLOW_RUN) python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_PLATFORM)/KLayout/asap7.lyt --output klayout.lyt \
	  --lef-files $(FLOW_LEFS) $(TOP_PARTITION_LEFS) --reference-dir .
	cd $(FLOW_ROOT)/$(TOP_BUILD) && GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen $(FLOW_RUN) klayout -zz \
	  -rd design_name=$(TOP) -rd in_def=6_final.def -rd in_files="$(FLOW_GDS) $(TOP_PARTITION_GDS)" -rd seal_file= \
	  -rd out_file=6_final.tmp.gds -rd tech_file=klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > logs/gds.log 2>&1 || { tail -n 20 logs/gds.log; exit 1; }
	grep -E '^\[(INFO|WARNING|ERROR)\]' $(FLOW_ROOT)/$(TOP_BUILD)/logs/gds.log | grep -v "^\[INFO\] '" | sort | uniq -c
	mv $(FLOW_ROOT)/$(TOP_BUILD)/6_final.tmp.gds $(FLOW_ROOT)/$(TOP_BUILD)/6_final.gds
	$(call flow_built,$<)

scan-$(TOP): $(TOP_BUILD)/7_scan_stitch.odb
cts-$(TOP): $(TOP_BUILD)/8_cts.odb
global-route-$(TOP): $(TOP_BUILD)/9_global_route.odb
route-$(TOP): $(TOP_BUILD)/10_route.odb
preeco-$(TOP): $(TOP_BUILD)/6_final_preeco.odb
eco-$(TOP): $(TOP_BUILD)/6_final_eco.odb
clock-vt-$(TOP): $(TOP_BUILD)/6_final.odb
gds-$(TOP): $(TOP_BUILD)/6_final.gds
final-$(TOP): $(TOP_BUILD)/6_final.gds

# Sign-off of the whole top, a run of several minutes
signoff-$(TOP): $(TOP_BUILD)/6_final.gds
	cd $(FLOW_ROOT) && signoff run signoff/$(TOP).toml -j 4 --out build/signoff/$(TOP)

clean-route-$(TOP):
	rm -f $(TOP_BUILD)/7_*.odb $(TOP_BUILD)/8_*.odb $(TOP_BUILD)/9_*.odb $(TOP_BUILD)/10_*.odb $(TOP_BUILD)/6_final.*
