# Partition flow targets

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 6
# Detailed routing is most of the slice's build: in a release 1.1 build at
# six threads its route took 4 h 5 min, its first four iterations 2 h 11 min
# with about six threads busy. Its route and ECO stages run at nine, so
# that with the update partition at six beside them the machine's 15
# cores are busy.
FLOW_ROUTE_THREADS_expt_slice ?= 9
# threads of a level's stage
flow_threads = $(if $(filter route eco,$(2)),$(or $(FLOW_ROUTE_THREADS_$(1)),$(FLOW_THREADS)),$(FLOW_THREADS))
FLOW_LEVELS := expt_slice expt_update

# The platform overwrites DONT_USE_CELLS unless it comes from the command line.
# DFFHQx4 is kept out because it has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The committed functional SDC wins over an interim one under build/
flow_sdc = $(firstword $(wildcard $(FLOW_ROOT)/constraints/$(1)_func.sdc) $(FLOW_ROOT)/build/$(1)/interim_func.sdc)

# Every tool of a stage is called through FLOW_RUN, which is empty in a
# real run. The stamp test sets it to a stand-in that writes the outputs.
FLOW_RUN ?=

flow_orfs = $(FLOW_RUN) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(FLOW_ROOT)/build/$(1)/orfs \
	NUM_CORES=$(FLOW_THREADS) \
	SDC_FILE=$(call flow_sdc,$(1)) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

flow_stage = cd $(FLOW_ROOT) && mkdir -p build/$(1)/logs build/$(1)/reports && \
	FLOW_LEVEL=$(1) FLOW_ROOT=$(FLOW_ROOT) FLOW_SDC=$(call flow_sdc,$(1)) \
	FLOW_DONT_USE='$(FLOW_DONT_USE)' FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	$(FLOW_RUN) openroad -exit -no_init -no_splash -threads $(call flow_threads,$(1),$(2)) \
	-log build/$(1)/logs/$(2).log flow/scripts/$(2).tcl

flow_check = cd $(FLOW_ROOT) && CHECK_LEVEL=$(1) CHECK_INPUT=$(2) FLOW_HOME=$(FLOW_HOME) \
	openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

.PHONY: $(addprefix synth-,$(FLOW_LEVELS)) $(addprefix floorplan-,$(FLOW_LEVELS)) \
	$(addprefix global-place-,$(FLOW_LEVELS)) $(addprefix place-,$(FLOW_LEVELS)) \
	$(addprefix check-floorplan-,$(FLOW_LEVELS)) $(addprefix clean-place-,$(FLOW_LEVELS)) \
	check-floorplan-bad flow-partitions

# Stage stamps
# A stamp lists the sha256 of every file that a stage reads and the
# settings that reach it, and STAGE.built keeps the list that the outputs
# were built from. While the two agree, the stamp takes the output's date,
# so make reruns a stage for a change of content, not of dates.
.PHONY: flow-always

FLOW_STAMP_SETTINGS = 'threads $(FLOW_THREADS)' 'dont_use $(FLOW_DONT_USE)' 'platform $(FLOW_HOME)'
flow_stamp_settings = 'threads $(call flow_threads,$(1),$(2))' 'dont_use $(FLOW_DONT_USE)' 'platform $(FLOW_HOME)'

flow_path = $(if $(filter /%,$(1)),$(1),$(FLOW_ROOT)/$(1))

# Follow the sourced files down
flow_sourced = $(foreach file,$(shell sed -n \
	-e 's|^ *source \[file join \[file dirname \[info script\]\] \([A-Za-z0-9_.]*\)\].*|$(dir $(1))\1|p' \
	-e 's|^ *source \(/[^ ]*\) *$$|\1|p' $(call flow_path,$(1))),$(file) $(call flow_sourced,$(file)))

# eco.tcl sources the top's corner setup only at the top, so the
# partitions leave the top's scripts out of their stamps.
flow_scripts = $(if $(filter $(2),$(FLOW_LEVELS)),$(filter-out flow/scripts/top_%,$(1) $(call flow_sourced,$(1))),$(1) $(call flow_sourced,$(1)))

# Find the level files that the scripts source
flow_level_files = $(patsubst $(FLOW_ROOT)/%,%,$(wildcard $(addprefix $(FLOW_ROOT)/flow/$(1)/,\
	$(shell sed -n 's|.*\$$root/flow/\$$level/\([A-Za-z0-9_.]*\).*|\1|p' $(addprefix $(FLOW_ROOT)/,$(2))))))

flow_sdc_files = $(patsubst $(FLOW_ROOT)/%,%,$(call flow_sdc,$(1))) \
	$(call flow_sourced,$(patsubst $(FLOW_ROOT)/%,%,$(call flow_sdc,$(1))))

# Collect the repository files that a stage reads
flow_reads = $(call flow_scripts,$(1),$(2)) \
	$(call flow_level_files,$(2),$(call flow_scripts,$(1),$(2))) $(call flow_sdc_files,$(2))

# Write a stamp: stamp, output, files read, settings.
# The record is emptied when a stage is due and written when it finishes,
# so a stage that failed after writing its output runs again. A stage with
# no record at all was built before the stamps existed, and it is kept
# where make would have kept it by the dates.
define flow_stamp_files
@cd $(FLOW_ROOT) && mkdir -p $(dir $(1)) && { sha256sum $(3) && printf '%s\n' $(4); } > $(1).new
@cd $(FLOW_ROOT) && record=$(basename $(1)).built; current=0; \
	if test ! -e $(2); then \
	  echo "$(2) is missing"; \
	elif cmp -s $(1).new $$record; then \
	  current=1; \
	elif test -s $$record; then \
	  changed=$$(grep -vxFf $$record $(1).new | sed 's/^[0-9a-f]\{64\}  //' | paste -sd ' ' -); \
	  echo "$(2) is out of date, changed: $${changed:-an input was dropped}"; \
	elif test -e $$record; then \
	  echo "$(2) is from a run that did not finish"; \
	elif { cmp -s $(1).new $(1) && test ! $(1) -nt $(2); } || \
	  { test ! -e $(1) && test -z "$$(find $(3) -newer $(2))"; }; then \
	  echo "$(2) has no record and is current by the dates, so it is kept"; \
	  cp $(1).new $$record; current=1; \
	else \
	  echo "$(2) has no record and is out of date by the dates"; \
	fi; \
	if test $$current = 0; then : > $$record; fi; \
	mv $(1).new $(1) && if test $$current = 1; then touch -r $(2) $(1); fi
endef

# Files read by a stage run by flow/scripts/STAGE.tcl: level, stage, build files read
flow_stage_reads = $(sort $(call flow_reads,flow/scripts/$(2).tcl,$(1)) $(3))

# Adopt a stage: stamp, output, files read, settings.
# The stamp and its record are written from the files as they are, so the
# output counts as built from them. Nothing is run.
define flow_adopt_files
@cd $(FLOW_ROOT) && record=$(basename $(1)).built; \
	missing=$$(for file in $(3); do test -e $$file || echo $$file; done | paste -sd ' ' -); \
	if test ! -e $(2); then \
	  echo "Skipped $(2), which is missing"; \
	elif test -n "$$missing"; then \
	  echo "Skipped $(2), missing input: $$missing"; \
	else \
	  mkdir -p $(dir $(1)) && { sha256sum $(3) && printf '%s\n' $(4); } > $(1).new || exit 1; \
	  if cmp -s $(1).new $$record; then echo "$(2) is current"; \
	  elif test -e $$record; then echo "Adopted $(2), replacing its record"; \
	  else echo "Adopted $(2)"; fi; \
	  cp $(1).new $$record && mv $(1).new $(1) && touch -r $(2) $(1); \
	fi
endef

# Stamp rule of a stage: level, stamp, output, files read, settings, build
# files that the stamp waits for. The same arguments adopt the stage, and
# stamps-adopt takes a level's stages in the order of their rules.
define flow_stamp_rule
$(2): $(6) flow-always
	$$(call flow_stamp_files,$(2),$(3),$(4),$(5))

FLOW_ADOPT_$(1) += $(2)
flow_output_$(2) := $(3)
flow_adopt_$(2) = $$(call flow_adopt_files,$(2),$(3),$(4),$(5))
endef

# Adoption of a build
# LEVELS from the command line picks the levels, because the Makefile's own
# LEVELS leaves B0 out.
.PHONY: stamps-adopt

flow_adopt_order = $(FLOW_LEVELS) $(TOP) $(B0)
flow_adopt_levels = $(if $(filter command line,$(origin LEVELS)),$(LEVELS),$(flow_adopt_order))
flow_adopt_walk = $(foreach level,$(filter $(flow_adopt_levels),$(flow_adopt_order)),$(FLOW_ADOPT_$(level)))

define flow_newline


endef

# An empty record marks a run that did not finish, and the stages after it
# may have read its output. Adoption stops before it writes anything, so
# that make reruns the stage and judges the ones after it as before.
stamps-adopt:
	$(foreach level,$(filter-out $(flow_adopt_order),$(flow_adopt_levels)),$(error No stamps for level $(level)))
	$(if $(flow_adopt_walk),,$(error No level to adopt))
	@cd $(FLOW_ROOT) && for stage in $(foreach stamp,$(flow_adopt_walk),$(basename $(stamp)).built:$(flow_output_$(stamp))); do \
	  if test -e $${stage%%:*} && test ! -s $${stage%%:*}; then \
	    echo "$${stage#*:} is from a run that did not finish, so nothing is adopted"; exit 1; \
	  fi; \
	done
	$(foreach stamp,$(flow_adopt_walk),$(flow_adopt_$(stamp))$(flow_newline))

# Record a finished stage
flow_built = @cp $(1) $(basename $(1)).built

flow_each = $(foreach level,$(FLOW_LEVELS),build/$(level)/$(1))

# Synthesis
$(addprefix synth-,$(FLOW_LEVELS)): synth-%: build/%/1_synth.v

# Synthesis inputs of a level: its RTL files, its settings and the cells kept out
flow_synth_inputs = flow/synth.mk flow/$(1)/config.mk \
	$(sort $(shell cd $(FLOW_ROOT) && grep -ho 'rtl/[A-Za-z0-9_]*\.s\?v' flow/synth.mk flow/$(1)/config.mk))

# Yosys takes no thread count from ORFS, so the stamp leaves it out.
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_stamp_rule,$(level),build/$(level)/synth.hash,build/$(level)/1_synth.v,\
	$$(call flow_synth_inputs,$(level)),'DONT_USE $$(FLOW_DONT_USE)')))

# ORFS judges its own results by date, so they are removed to force a rerun.
$(call flow_each,1_synth.v): build/%/1_synth.v: build/%/synth.hash
	rm -f $(FLOW_ROOT)/build/$*/orfs/results/asap7/$*/base/1_*
	$(call flow_orfs,$*) $(FLOW_ROOT)/build/$*/orfs/results/asap7/$*/base/1_2_yosys.v
	mkdir -p $(FLOW_ROOT)/build/$*/reports
	cp $(FLOW_ROOT)/build/$*/orfs/results/asap7/$*/base/1_2_yosys.v $(FLOW_ROOT)/build/$*/1_synth.v
	cp $(FLOW_ROOT)/build/$*/orfs/reports/asap7/$*/base/synth_stat.txt $(FLOW_ROOT)/build/$*/reports/synth_stat.txt
	$(call flow_built,$<)

# Stages, each restartable from the database before it. The databases
# stay when make is interrupted.
.PRECIOUS: build/%/1_synth.v build/%/2_floorplan.odb build/%/3_scan.odb build/%/4_grid.odb \
	build/%/5_global_place.odb build/%/6_detail_place.odb build/%/7_scan_stitch.odb \
	build/%/8_cts.odb build/%/9_global_route.odb build/%/10_route.odb build/%/slew_swaps.tcl build/%/6_final_preeco.odb build/%/6_final.odb \
	build/%/6_final.gds

# Stamp and run of a stage that reads one build file and writes the next:
# level, stage, file read, file written, other build files read
define flow_stamped_stage
$(call flow_stamp_rule,$(1),build/$(1)/stamps/$(2).hash,build/$(1)/$(4),\
	$$(call flow_stage_reads,$(1),$(2),build/$(1)/$(3) $(5)),$$(call flow_stamp_settings,$(1),$(2)),build/$(1)/$(3))

build/$(1)/$(4): build/$(1)/stamps/$(2).hash
	$$(call flow_stage,$(1),$(2))
	$$(call flow_built,$$<)
endef

flow_field = $(word $(2),$(subst :, ,$(1)))
flow_stamped_stages = $(foreach stage,$(2),$(eval $(call flow_stamped_stage,$(1),$(call flow_field,$(stage),1),$(call flow_field,$(stage),2),$(call flow_field,$(stage),3),$(3))))

# Partition stages: script, file read, file written
FLOW_STAGES := floorplan:1_synth.v:2_floorplan.odb \
	scan:2_floorplan.odb:3_scan.odb \
	grid:3_scan.odb:4_grid.odb \
	global_place:4_grid.odb:5_global_place.odb \
	detail_place:5_global_place.odb:6_detail_place.odb \
	scan_stitch:6_detail_place.odb:7_scan_stitch.odb \
	cts:7_scan_stitch.odb:8_cts.odb \
	global_route:8_cts.odb:9_global_route.odb \
	route:9_global_route.odb:10_route.odb \
	slew:10_route.odb:slew_swaps.tcl

$(foreach level,$(FLOW_LEVELS),$(call flow_stamped_stages,$(level),$(FLOW_STAGES)))

# The final stage's database, DEF, netlist and parasitics are kept as
# 6_final_preeco.*, and the ECO writes 6_final.* from them, which is what
# sign-off reads.
FLOW_FINAL_FILES := odb def v spef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_stamp_rule,$(level),build/$(level)/stamps/final.hash,build/$(level)/6_final_preeco.odb,\
	$$(call flow_stage_reads,$(level),final,build/$(level)/10_route.odb build/$(level)/slew_swaps.tcl),$$(FLOW_STAMP_SETTINGS),\
	build/$(level)/10_route.odb build/$(level)/slew_swaps.tcl)))

$(call flow_each,6_final_preeco.odb): build/%/6_final_preeco.odb: build/%/stamps/final.hash
	$(call flow_stage,$*,final)
	cd $(FLOW_ROOT)/build/$* && for ext in $(FLOW_FINAL_FILES); do mv 6_final.$$ext 6_final_preeco.$$ext; done
	$(call flow_built,$<)

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_stamp_rule,$(level),build/$(level)/stamps/eco.hash,build/$(level)/6_final.odb,\
	$$(call flow_stage_reads,$(level),eco,build/$(level)/6_final_preeco.odb build/$(level)/6_final_preeco.spef),$$(call flow_stamp_settings,$(level),eco),\
	build/$(level)/6_final_preeco.odb)))

$(call flow_each,6_final.odb): build/%/6_final.odb: build/%/stamps/eco.hash
	$(call flow_stage,$*,eco)
	$(call flow_built,$<)

# KLayout reads the LEF paths of the .lyt relative to the DEF, so both are
# in the level's build folder.
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_LEFS := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_PLATFORM)/lef/fakeram_256x128.lef
FLOW_GDS := $(foreach vt,L R SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_stamp_rule,$(level),build/$(level)/stamps/gds.hash,build/$(level)/6_final.gds,\
	build/$(level)/6_final.def,'platform $$(FLOW_HOME)',build/$(level)/6_final.odb)))

$(call flow_each,6_final.gds): build/%/6_final.gds: build/%/stamps/gds.hash
	cd $(FLOW_ROOT)/build/$* && $(FLOW_RUN) python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_PLATFORM)/KLayout/asap7.lyt --output klayout.lyt \
	  --lef-files $(FLOW_LEFS) --reference-dir .
	cd $(FLOW_ROOT)/build/$* && GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen $(FLOW_RUN) klayout -zz \
	  -rd design_name=$* -rd in_def=6_final.def -rd in_files="$(FLOW_GDS)" -rd seal_file= \
	  -rd out_file=6_final.tmp.gds -rd tech_file=klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > logs/gds.log 2>&1 || { tail -n 20 logs/gds.log; exit 1; }
	grep -E '^\[(INFO|WARNING|ERROR)\]' $(FLOW_ROOT)/build/$*/logs/gds.log | grep -v "^\[INFO\] '" | sort | uniq -c
	mv $(FLOW_ROOT)/build/$*/6_final.tmp.gds $(FLOW_ROOT)/build/$*/6_final.gds
	$(call flow_built,$<)

# Views for the top, one corner a session
flow_view = cd $(FLOW_ROOT) && FLOW_LEVEL=$(1) FLOW_ROOT=$(FLOW_ROOT) FLOW_SDC=$(call flow_sdc,$(1)) \
	FLOW_DONT_USE='$(FLOW_DONT_USE)' FLOW_HOME=$(FLOW_HOME) VIEW_CORNER=$(2) \
	$(FLOW_RUN) openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) \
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

# The views and the GDS copy for the top, which marks a complete set
flow_views = for corner in SS TT FF; do $(call flow_view,$(1),$$corner) > /dev/null || exit 1; \
	  grep -E '^(Wrote|Set) ' build/$(1)/logs/final_views_$$corner.log; done
define flow_views_rules
views-$(1): build/$(1)/views/$(1).gds

$(call flow_stamp_rule,$(1),build/$(1)/stamps/views.hash,build/$(1)/views/$(1).gds,\
	$$(call flow_stage_reads,$(1),views,$(addprefix build/$(1)/,6_final.odb 6_final.spef 6_final.gds)),$$(FLOW_STAMP_SETTINGS),\
	build/$(1)/6_final.gds)

build/$(1)/views/$(1).gds: build/$(1)/stamps/views.hash
	$$(call flow_views,$(1))
	cp build/$(1)/6_final.gds build/$(1)/views/$(1).gds
	@echo "Wrote build/$(1)/views/$(1).gds"
	$$(call flow_built,$$<)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_views_rules,$(level))))

$(addprefix clean-route-,$(FLOW_LEVELS)): clean-route-%:
	rm -f build/$*/7_*.odb build/$*/8_*.odb build/$*/9_*.odb build/$*/10_*.odb build/$*/slew_swaps.tcl build/$*/6_final.*

route-partitions: final-expt_slice final-expt_update
