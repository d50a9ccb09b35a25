# Kpalime-DM: model, testbench, synthesis, layout and sign-off runs

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.SECONDEXPANSION:
.SECONDARY:
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
SIGNOFF ?= signoff
VERILATOR ?= verilator
BUILD := build
FLOW_CORES ?= 4
export TMPDIR := /tmp

include tools/tools.mk

PARTITION := shaping_partition
TOP := kpalime_dm
LEVELS := $(PARTITION) $(TOP)

# sources, as the levels' design files list them
json_value = $(shell $(PYTHON) -c 'import json, sys; value = json.load(open(sys.argv[1])); [value := value[key] for key in sys.argv[2:]]; print(" ".join(value) if isinstance(value, list) else value)' $(1) $(2))
PARTITION_FILES := $(call json_value,designs/$(PARTITION).json,files)
TOP_FILES := $(call json_value,design.json,files)
BENCH_TOP := $(call json_value,design.json,bench top)
BENCH_FILES := $(call json_value,design.json,bench files)
SIM_MODELS := rtl/sim/fakeram_256x64.sv rtl/sim/fakeram7_128x64.sv rtl/sim/icg_cell.sv

# SRAM views without their power groups, for synthesis and sign-off
SRAMS := fakeram_256x64 fakeram7_128x64
SRAM_LIBS := $(foreach sram,$(SRAMS),$(BUILD)/synth/macros/$(sram).lib)

# The partition's timing views, once its flow has written them. Until then the top is synthesized
# with the partition as a black box, whose ports synthesis times by a share of the period.
FLOW_WORK ?= $(BUILD)/flow
flow_results = $(FLOW_WORK)/$(1)/results/asap7/$(1)/base
PARTITION_SLOW_VIEW := $(wildcard $(call flow_results,$(PARTITION))/$(PARTITION)_slow.lib)

.PHONY: all ci model-test bench synth synth-partition synth-top sram-libs signoff-checks early views-partition FORCE
all: synth

# A stamp holds the sha256 of a stage's inputs and settings, and is rewritten only when they
# change, so a stage is redone when the content of its inputs changes, whatever their dates.
# stamp(file, inputs, settings)
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) /dev/null; echo '$(strip $(3))'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

$(BUILD):
	mkdir -p $@

# reference model
model-test:
	$(PYTHON) model/test_shaping_model.py

# our own Verilator build of the testbench, and every run of tb/runs.txt
BENCH_DIR := $(BUILD)/bench
BENCH_SOURCES := $(TOP_FILES) $(SIM_MODELS) $(BENCH_FILES)

$(BENCH_DIR)/inputs.sha: FORCE | $(BUILD)
	$(call stamp,$@,$(BENCH_SOURCES),$(VERILATOR) $(BENCH_TOP))

$(BENCH_DIR)/$(BENCH_TOP): $(BENCH_DIR)/inputs.sha
	$(VERILATOR) --binary --timing -j $(FLOW_CORES) -Wno-fatal --top-module $(BENCH_TOP) \
	  -Mdir $(BENCH_DIR)/obj -o ../$(BENCH_TOP) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_DIR)/$(BENCH_TOP)
	@passed=0; failed=0; number=0; \
	while read -r plusargs; do \
	  [[ -z "$$plusargs" || "$$plusargs" == \#* ]] && continue; \
	  number=$$((number + 1)); log=$(BENCH_DIR)/run$$number.log; \
	  timeout 600 $(BENCH_DIR)/$(BENCH_TOP) $$plusargs +period_ns=0.709 > $$log 2>&1; \
	  if [[ "$$(grep -v '^- ' $$log | tail -n 1)" == "BENCH PASS" ]] && ! grep -q "BENCH FAIL\|%Error" $$log; then \
	    passed=$$((passed + 1)); echo "pass $$plusargs"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$plusargs ($$log)"; \
	  fi; \
	done < tb/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	[[ $$number -gt 0 && $$failed -eq 0 ]]

# SRAM views
sram-libs: $(SRAM_LIBS)

$(BUILD)/synth/macros/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib flow/scripts/strip_sram_power.py | $(BUILD)
	$(PYTHON) flow/scripts/strip_sram_power.py $< $@

# synthesis
synth: synth-partition synth-top
synth-partition: $(BUILD)/synth/$(PARTITION)/$(PARTITION).v
synth-top: $(BUILD)/synth/$(TOP)/$(TOP).v

SYNTH_INPUTS := $(SYNTH_SCRIPT) tools/tools.mk $(SRAM_LIBS)

$(BUILD)/synth/$(PARTITION)/inputs.sha: FORCE | $(SRAM_LIBS)
	$(call stamp,$@,$(PARTITION_FILES) constraints/$(PARTITION).sdc $(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(BUILD)/synth/$(PARTITION)/$(PARTITION).v: $(BUILD)/synth/$(PARTITION)/inputs.sha
	$(call synthesize,$(PARTITION),$(@D),$(PARTITION_FILES),,$(SRAM_LIBS),constraints/$(PARTITION).sdc)
	mv $(@D)/netlist.v $@

$(BUILD)/synth/$(TOP)/inputs.sha: FORCE | $(SRAM_LIBS)
	$(call stamp,$@,$(TOP_FILES) constraints/$(TOP).sdc $(SYNTH_INPUTS) $(PARTITION_SLOW_VIEW),$(SYNTH_SETTINGS))

$(BUILD)/synth/$(TOP)/$(TOP).v: $(BUILD)/synth/$(TOP)/inputs.sha
	$(call synthesize,$(TOP),$(@D),$(TOP_FILES),$(if $(PARTITION_SLOW_VIEW),,$(PARTITION)),$(SRAM_LIBS) $(PARTITION_SLOW_VIEW),constraints/$(TOP).sdc)
	mv $(@D)/netlist.v $@

# Layout, by the stock flow with the settings and hooks in flow/DESIGN. A stage's stamp holds the
# netlist, the constraints, the flow's scripts (and at the top the partition's views), and the
# stamp of the stage before, so any change redoes the stages from the floorplan on. The ECO
# scripts are left out of it, so that a change to one redoes only the ECO and the finish, and so
# are the hand-off and picture scripts, which only read a finished layout, and the trunk's stage
# calculation, which reads no layout.
FLOW_STAGES := floorplan place cts route eco finish
PARTITION_VIEWS = $(wildcard $(addprefix $(call flow_results,$(PARTITION))/,$(PARTITION).lef $(PARTITION)_*.lib 6_final.gds))
ECO_SCRIPT_$(PARTITION) := flow/scripts/route_eco.tcl
ECO_SCRIPT_$(TOP) := flow/scripts/route_eco_top.tcl
ECO_SCRIPTS := $(ECO_SCRIPT_$(PARTITION)) $(ECO_SCRIPT_$(TOP))
PICTURE_SCRIPTS := flow/scripts/layout_picture.py flow/scripts/placement_picture.py
ANALYSIS_SCRIPTS := flow/scripts/trunk_stage.py
flow_inputs = $(BUILD)/synth/$(1)/$(1).v constraints/$(1).sdc tools/tools.mk \
  $(filter-out $(ECO_SCRIPTS) $(VIEW_SCRIPTS) $(PICTURE_SCRIPTS) $(ANALYSIS_SCRIPTS) %/__pycache__,$(sort $(wildcard flow/*.mk flow/$(1)/* flow/scripts/*))) \
  $(if $(filter $(TOP),$(1)),$(PARTITION_VIEWS))
flow_run = $(FLOW_MAKE) DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath $(FLOW_WORK)/$(1)) \
  SYNTH_NETLIST_FILES=$(abspath $(BUILD)/synth/$(1)/$(1).v) NUM_CORES=$(FLOW_CORES)

# The stock flow copies the netlist with its old date, so each later stage would start again from
# synthesis. Every stage after the floorplan therefore holds the copied netlist as it is; the
# floorplan stage copies it afresh. The finish stage also holds the routed database that the ECO
# wrote, which the stock flow would otherwise route again wherever a script is newer than it.
flow_hold = $(if $(filter-out floorplan,$(2)),$(foreach file,1_2_yosys.v 1_2_yosys.sdc $(if $(filter finish,$(2)),5_route.odb 5_route.sdc),-o $(abspath $(call flow_results,$(1))/$(file))))

# flow_stage(stage, stage before)
define flow_stage
$(FLOW_WORK)/%/stamps/$(1).sha: $(if $(2),$(FLOW_WORK)/%/stamps/$(2).done,$$$$(BUILD)/synth/$$$$*/$$$$*.v) FORCE
	$$(call stamp,$$@,$$(call flow_inputs,$$*) $(if $(2),$$<),$(1) $$(FLOW_SETTINGS))

$(FLOW_WORK)/%/stamps/$(1).done: $(FLOW_WORK)/%/stamps/$(1).sha
	rm -f $$@
	$$(call flow_run,$$*) $$(call flow_hold,$$*,$(1)) clean_$(1) > /dev/null
	$$(call flow_run,$$*) $$(call flow_hold,$$*,$(1)) $(1) 2>&1 | tail -n 20
	cp $$< $$@

$(1)-partition: $(FLOW_WORK)/$(PARTITION)/stamps/$(1).done
$(1)-top: $(FLOW_WORK)/$(TOP)/stamps/$(1).done
.PHONY: $(1)-partition $(1)-top
endef
$(eval $(call flow_stage,floorplan,))
$(eval $(call flow_stage,place,floorplan))
$(eval $(call flow_stage,cts,place))
$(eval $(call flow_stage,route,cts))
$(eval $(call flow_stage,finish,eco))

# Post-route ECO on the routed database. Its result takes the place of 5_route.odb, which the
# finish stage reads, and its constraints, where it writes them, take the place of 5_route.sdc.
# It always starts again from the route stage's own 5_3_fillcell.odb. A level without an ECO
# script passes its routed database on as it is.
$(FLOW_WORK)/%/stamps/eco.sha: $(FLOW_WORK)/%/stamps/route.done FORCE
	$(call stamp,$@,$(call flow_inputs,$*) $(ECO_SCRIPT_$*) $<,eco $(FLOW_SETTINGS))

$(FLOW_WORK)/%/stamps/eco.done: $(FLOW_WORK)/%/stamps/eco.sha
	rm -f $@ $(addprefix $(call flow_results,$*)/5_4_eco.,odb sdc)
	$(if $(ECO_SCRIPT_$*),$(call flow_run,$*) $(call flow_hold,$*,eco) run RUN_SCRIPT=$(abspath $(ECO_SCRIPT_$*)) \
	  RUN_LOG_NAME_STEM=5_4_eco 2>&1 | tail -n 20)
	$(if $(ECO_SCRIPT_$*),cp $(call flow_results,$*)/5_4_eco.odb $(call flow_results,$*)/5_route.odb)
	if [ -f $(call flow_results,$*)/5_4_eco.sdc ]; then cp $(call flow_results,$*)/5_4_eco.sdc $(call flow_results,$*)/5_route.sdc; fi
	cp $< $@

eco-partition: $(FLOW_WORK)/$(PARTITION)/stamps/eco.done
eco-top: $(FLOW_WORK)/$(TOP)/stamps/eco.done
.PHONY: eco-partition eco-top

gds-partition: finish-partition
gds-top: finish-top
.PHONY: gds-partition gds-top

# Timing views of a level, in one session a corner, by the flow's own view script, from the layout
# of VIEW_STAGE: the finished one, or an earlier one while the partition goes no further. The top's
# flow reads the partition's. The top's own are for hand-off only, and its typical corner, which its
# flow does not time, takes the kit's typical cells and the partition's typical view.
VIEW_CORNERS := slow fast typ
VIEW_STAGE ?= finish
view_source_place := 3_place
view_source_cts := 4_cts
view_source_route := 5_route
view_source_finish := 6_final
VIEW_SETTINGS_$(TOP) = TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(abspath $(call flow_results,$(PARTITION)))/$(PARTITION)_typ.lib'
VIEW_SESSION_LOCK = flock $(abspath $(BUILD))/view-session.lock
views-partition: $(FLOW_WORK)/$(PARTITION)/stamps/views.done
views-top: $(FLOW_WORK)/$(TOP)/stamps/views.done
.PHONY: views-top

$(FLOW_WORK)/%/stamps/views.sha: $(FLOW_WORK)/%/stamps/$(VIEW_STAGE).done FORCE
	$(call stamp,$@,$< flow/scripts/write_views.tcl constraints/$*.sdc $(if $(filter $(TOP),$*),$(PARTITION_VIEWS)),$(VIEW_STAGE) $(VIEW_CORNERS))

$(FLOW_WORK)/$(TOP)/stamps/views.sha: $(FLOW_WORK)/$(PARTITION)/stamps/views.done

$(FLOW_WORK)/%/stamps/views.done: $(FLOW_WORK)/%/stamps/views.sha
	rm -f $@
	for corner in $(VIEW_CORNERS); do \
	  $(VIEW_SESSION_LOCK) $(call flow_run,$*) $(call flow_hold,$*,views) run RUN_SCRIPT=$(abspath flow/scripts/write_views.tcl) \
	    VIEW_SOURCE=$(view_source_$(VIEW_STAGE)) RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner $(VIEW_SETTINGS_$*) \
	    | tail -n 3 || exit 1; \
	done
	cp $< $@

# Hand-off views of each level in build/views/LEVEL, from the finished layout: the GDS, the abstract,
# the timing views of the three corners, the routed netlist without and with supply pins, the
# parasitics, and the constraints of each mode. build/views/manifest.tsv lists every file with its
# hash, the commit and the database that it came from. The kit has one set of extraction rules, so
# the one SPEF serves every corner.
VIEWS := $(BUILD)/views
VIEW_WORK := $(BUILD)/views-work
VIEW_MODES := func shift bist
VIEW_SCRIPTS := flow/scripts/write_netlists.tcl flow/scripts/write_mode_sdc.tcl flow/scripts/plain_sdc.py \
  flow/scripts/view_manifest.py
VIEW_DATABASES = $(foreach level,$(LEVELS),$(call flow_results,$(level))/6_final.odb)
views: $(VIEWS)/manifest.tsv
handoff-partition: $(VIEW_WORK)/$(PARTITION)/done
handoff-top: $(VIEW_WORK)/$(TOP)/done
.PHONY: views handoff-partition handoff-top

$(VIEW_WORK)/%/inputs.sha: $(FLOW_WORK)/%/stamps/views.done FORCE
	@[[ $(VIEW_STAGE) == finish ]] || { echo "hand-off views come from the finished layout, not VIEW_STAGE=$(VIEW_STAGE)"; exit 1; }
	$(call stamp,$@,$(addprefix $(call flow_results,$*)/,6_final.odb 6_final.gds 6_final.spef) $< $(VIEW_SCRIPTS) \
	  constraints/$*.sdc,$(VIEW_MODES) $(FLOW_SETTINGS))

# handoff_row(file, source, note)
handoff_row = printf '%s\t%s\t%s\n' "$(1)" "$(2)" "$(3)" >> $(VIEW_WORK)/$*/sources.tsv

$(VIEW_WORK)/%/done: $(VIEW_WORK)/%/inputs.sha
	rm -rf $@ $(VIEWS)/$* $(VIEW_WORK)/$*/sources.tsv
	mkdir -p $(VIEWS)/$* $(VIEW_WORK)/$*
	$(PYTHON) flow/scripts/view_manifest.py commit > $(VIEW_WORK)/$*/sources.tsv
	cp $(call flow_results,$*)/6_final.gds $(VIEWS)/$*/$*.gds
	$(call handoff_row,$*.gds,$(call flow_results,$*)/6_final.gds,the flow's GDS with every cell and macro layout merged)
	cp $(call flow_results,$*)/$*.lef $(VIEWS)/$*/$*.lef
	$(call handoff_row,$*.lef,$(call flow_results,$*)/6_final.odb,abstract by flow/scripts/write_views.tcl)
	for corner in $(VIEW_CORNERS); do \
	  cp $(call flow_results,$*)/$*_$$corner.lib $(VIEWS)/$*/ && \
	  $(call handoff_row,$*_$$corner.lib,$(call flow_results,$*)/6_final.odb,$$corner corner alone in its session; flow/scripts/write_views.tcl) || exit 1; \
	done
	cp $(call flow_results,$*)/6_final.spef $(VIEWS)/$*/$*.spef
	$(call handoff_row,$*.spef,$(call flow_results,$*)/6_final.odb,the flow's extraction with the kit's one rules file (rcx_patterns.rules) for every corner)
	$(VIEW_SESSION_LOCK) $(call flow_run,$*) $(call flow_hold,$*,views) run RUN_SCRIPT=$(abspath flow/scripts/write_netlists.tcl) \
	  RUN_LOG_NAME_STEM=handoff_netlists CORNERS=slow VIEW_DIR=$(abspath $(VIEWS)/$*) | tail -n 3
	$(call handoff_row,$*.v,$(call flow_results,$*)/6_final.odb,routed netlist without supply pins; cells without signal pins left out)
	$(call handoff_row,$*.pg.v,$(call flow_results,$*)/6_final.odb,routed netlist with supply pins; cells without signal pins left out)
	for mode in $(VIEW_MODES); do \
	  $(VIEW_SESSION_LOCK) $(call flow_run,$*) $(call flow_hold,$*,views) run RUN_SCRIPT=$(abspath flow/scripts/write_mode_sdc.tcl) \
	    RUN_LOG_NAME_STEM=handoff_sdc_$$mode SIGNOFF_MODE=$$mode VIEW_SDC=$(abspath $(VIEW_WORK)/$*)/$${mode}_written.sdc \
	    | tail -n 3 && \
	  $(PYTHON) flow/scripts/plain_sdc.py $(VIEW_WORK)/$*/$${mode}_written.sdc --netlist $(VIEWS)/$*/$*.v \
	    --title "$* constraints, mode $$mode, from constraints/$*.sdc on the routed layout (ps, fF)" \
	    --out $(VIEWS)/$*/$*_$$mode.sdc && \
	  $(call handoff_row,$*_$$mode.sdc,$(call flow_results,$*)/6_final.odb,constraints/$*.sdc in mode $$mode; flow/scripts/write_mode_sdc.tcl) \
	  || exit 1; \
	done
	cp $< $@

$(VIEWS)/manifest.tsv: $(foreach level,$(LEVELS),$(VIEW_WORK)/$(level)/done)
	$(PYTHON) flow/scripts/view_manifest.py write --views $(VIEWS) --sources $(VIEW_WORK) --levels $(LEVELS) \
	  --databases $(VIEW_DATABASES) --out $@

# The early sign-off run reads a level's placed layout, which the flow writes as DEF after
# placement. Before a level is placed, its synthesized netlist stands in.
placed_def = $(call flow_results,$(1))/3_place.def
early_input = $(if $(wildcard $(FLOW_WORK)/$(1)/stamps/place.done),$(call placed_def,$(1)),$(BUILD)/synth/$(1)/$(1).v)

# Sign-off runs of our own, never a whole one. Each level is a target of its own, so make -j runs
# the two side by side. SIGNOFF_CORES_LEVEL gives a level its own share of the cores.
signoff_cores = $(or $(SIGNOFF_CORES_$(1)),$(FLOW_CORES))
signoff-checks: $(foreach level,$(LEVELS),signoff-checks-$(level))
signoff-checks-%: FORCE | $(BUILD)
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,mutants,coverage -j $(call signoff_cores,$*) \
	  --out $(BUILD)/signoff-check/$*

EARLY_CORES ?= $(FLOW_CORES)
early: $(foreach level,$(LEVELS),early-$(level))
early-%: FORCE
	$(if $(wildcard $(FLOW_WORK)/$*/stamps/place.done),,$(MAKE) --no-print-directory $(BUILD)/synth/$*/$*.v)
	$(SIGNOFF) run signoff/$*.toml --early $(call early_input,$*) -j $(EARLY_CORES) --out $(BUILD)/signoff-check/$*.early

# The whole sign-off: both levels from the sources to GDS, the partition's views before the top,
# the sign-off command at each level, the partition first, and the project's own checks. It runs
# outside CI. A level's run writes build/signoff/LEVEL. SIGNOFF_RUN_FLAGS goes to both runs:
# --release makes them the release runs, with the release bars and nothing open.
# SIGNOFF_CORES_LEVEL sets a level's cores, as for the checks above.
SIGNOFF_RUN_FLAGS ?=
signoff: | $(BUILD)
	$(MAKE) --no-print-directory gds-partition
	$(MAKE) --no-print-directory views-partition
	$(MAKE) --no-print-directory gds-top
	$(SIGNOFF) run signoff/$(PARTITION).toml -j $(call signoff_cores,$(PARTITION)) $(SIGNOFF_RUN_FLAGS); \
	partition=$$?; \
	$(SIGNOFF) run signoff/$(TOP).toml -j $(call signoff_cores,$(TOP)) $(SIGNOFF_RUN_FLAGS); \
	top=$$?; \
	$(MAKE) --no-print-directory checks; \
	own=$$?; \
	[[ $$partition -eq 0 && $$top -eq 0 && $$own -eq 0 ]]
.PHONY: signoff flow-results flow-results-bad

# Continuous integration. The flow takes each level as far as it goes, and must reach the stage
# that CI_REACH names for that level. Every other step must pass.
CI_REACH_$(PARTITION) ?= finish
CI_REACH_$(TOP) ?= finish
FLOORPLAN_CHECK ?= flow/check_floorplan.py

# The parts of CI run side by side under make -j, on the machine's 15 cores and 47 GB. The layout
# chain (partition flow, its views, the top's synthesis, the top's flow, then the checks of both
# layouts) is the longest, and the flows keep FLOW_CORES. The sign-off command's RTL checks and the
# early runs go beside it at a lower priority, so that the flows keep their cores. Each level's
# early run starts once that level is placed. Make keeps going past a failed part, and CI fails
# when any part fails.
CI_JOBS ?= 12
CI_SETTINGS ?= SIGNOFF_CORES_$(PARTITION)=3 SIGNOFF_CORES_$(TOP)=5 EARLY_CORES=4 CHECK_THREADS=4
CI_NICE ?= nice -n 10
CI_PARTS := model-test ci-signoff-$(PARTITION) ci-signoff-$(TOP) ci-early-$(PARTITION) ci-early-$(TOP) \
  ci-floorplan ci-flow-results ci-checks

ci: | $(BUILD)
	$(MAKE) --no-print-directory tools-present
	$(MAKE) --no-print-directory -j $(CI_JOBS) -k --output-sync=recurse $(CI_PARTS) $(CI_SETTINGS)

$(foreach level,$(LEVELS),ci-signoff-$(level)): ci-signoff-%: | $(BUILD)
	$(CI_NICE) $(MAKE) --no-print-directory signoff-checks-$*

# The top's first synthesis, with the partition as the views of the last partition flow or as a
# black box, goes beside the partition's flow. The SRAM views come first, since both read them.
ci-synth-partition ci-synth-top: ci-synth-%: sram-libs
	$(MAKE) --no-print-directory synth-$*

# Each level is placed first, so that its early run can start, and then taken on from there. A
# level that stopped before placement is not tried again.
ci-placed-$(PARTITION): ci-synth-partition
	$(MAKE) --no-print-directory flow-reach-$(PARTITION) FLOW_REACH_LAST=place

ci-routed-$(PARTITION): ci-placed-$(PARTITION) ci-synth-top
	[[ $$(cat $(FLOW_WORK)/$(PARTITION)/stamps/reached) != place ]] || $(MAKE) --no-print-directory flow-reach-$(PARTITION)
	reached=$$(cat $(FLOW_WORK)/$(PARTITION)/stamps/reached); \
	if [[ $$reached != synth && $$reached != floorplan ]]; then \
	  $(MAKE) --no-print-directory views-partition VIEW_STAGE=$$reached && $(MAKE) --no-print-directory synth-top; \
	fi

ci-placed-$(TOP): ci-routed-$(PARTITION)
	$(MAKE) --no-print-directory flow-reach-$(TOP) FLOW_REACH_LAST=place

ci-routed-$(TOP): ci-placed-$(TOP)
	[[ $$(cat $(FLOW_WORK)/$(TOP)/stamps/reached) != place ]] || $(MAKE) --no-print-directory flow-reach-$(TOP)

$(foreach level,$(LEVELS),ci-early-$(level)): ci-early-%: ci-placed-%
	$(CI_NICE) $(MAKE) --no-print-directory early-$*

ci-floorplan: ci-placed-$(TOP)
	$(PYTHON) $(FLOORPLAN_CHECK)

ci-flow-results: ci-routed-$(PARTITION) ci-routed-$(TOP)
	$(MAKE) --no-print-directory flow-results

ci-checks: ci-routed-$(PARTITION) ci-routed-$(TOP)
	$(MAKE) --no-print-directory checks-all

.PHONY: $(CI_PARTS) ci-synth-partition ci-synth-top $(foreach level,$(LEVELS),ci-placed-$(level) ci-routed-$(level))

# flow-reach-LEVEL runs the stages up to FLOW_REACH_LAST and stops at the first that fails. It
# passes when it reached FLOW_REACH_LAST or the level's CI_REACH.
FLOW_REACH_LAST ?= finish
flow-reach-%: FORCE
	@mkdir -p $(FLOW_WORK)/$*/stamps; \
	reached=synth; \
	for stage in $(FLOW_STAGES); do \
	  $(MAKE) --no-print-directory $(FLOW_WORK)/$*/stamps/$$stage.done || break; \
	  reached=$$stage; \
	  [[ $$stage != $(FLOW_REACH_LAST) ]] || break; \
	done; \
	echo $$reached > $(FLOW_WORK)/$*/stamps/reached; \
	echo "$*: the flow reached $$reached of the stages up to $(FLOW_REACH_LAST), and must reach $(CI_REACH_$*)"; \
	order=" synth $(FLOW_STAGES) "; \
	later=" $${order#* $(CI_REACH_$*) } "; \
	[[ $$reached == $(CI_REACH_$*) || $$reached == $(FLOW_REACH_LAST) || "$$later" == *" $$reached "* ]]

# Negative slack or a router violation in a level's last flow report fails unless signoff/pending
# lists it (LEVEL:slack, LEVEL:routing), and so do, in the finished layout, a constraint of any mode
# that matches nothing, an unconstrained endpoint, an illegal macro or cell, an unconnected supply
# and an unrouted net (integrity:LEVEL:ITEM).
INTEGRITY_MODES := func shift bist
INTEGRITY_LIBS_$(PARTITION) = $(SYNTH_CELL_LIBS) $(SRAM_LIBS)
INTEGRITY_LIBS_$(TOP) = $(SYNTH_CELL_LIBS) $(SRAM_LIBS) $(call flow_results,$(PARTITION))/$(PARTITION)_slow.lib
integrity_logs = $(foreach mode,$(INTEGRITY_MODES),$(mode)=$(1)/$(mode).log)

flow-results:
	@status=0; \
	for level in $(LEVELS); do \
	  reports=$(FLOW_WORK)/$$level/reports/asap7/$$level/base; \
	  drc=$$reports/5_route_drc.rpt; \
	  if [[ -f $$reports/5_4_eco_drc.rpt ]]; then drc=$$reports/5_4_eco_drc.rpt; fi; \
	  $(PYTHON) checks/flow_result.py --level $$level --report $$reports/6_finish.rpt --drc $$drc || status=1; \
	  $(MAKE) --no-print-directory flow-integrity-$$level || status=1; \
	done; \
	exit $$status

flow-integrity-%: FORCE
	$(call layout_integrity,$(call flow_results,$*)/6_final.odb,constraints/$*.sdc,$(INTEGRITY_MODES),$(CHECKS)/integrity/$*,$(INTEGRITY_LIBS_$*))
	$(PYTHON) checks/layout_integrity.py --level $* --logs $(call integrity_logs,$(CHECKS)/integrity/$*) --scan-off func bist

flow-results-bad:
	$(PYTHON) checks/flow_result.py --level bad --report tests/cases/checks/flow_result/6_finish.rpt \
	  --drc tests/cases/checks/flow_result/5_route_drc.rpt --pending tests/cases/checks/flow_result/pending

# the partition's layout under constraints that name what it lacks, and the log of a broken layout
check-integrity-bad:
	$(call layout_integrity,$(call flow_results,$(PARTITION))/6_final.odb,$(CHECK_CASES)/integrity/unmatched.sdc,func,$(CHECKS)/integrity-bad,$(INTEGRITY_LIBS_$(PARTITION)))
	$(PYTHON) checks/layout_integrity.py --level bad --logs func=$(CHECKS)/integrity-bad/func.log \
	  --pending $(CHECK_CASES)/flow_result/pending

check-layout-bad:
	$(PYTHON) checks/layout_integrity.py --level bad --logs func=$(CHECK_CASES)/integrity/broken_layout.log \
	  --pending $(CHECK_CASES)/flow_result/pending

check-rows-bad:
	$(PYTHON) checks/layout_integrity.py --level bad --logs func=$(CHECK_CASES)/integrity/empty_rows.log \
	  --pending $(CHECK_CASES)/flow_result/pending

FORCE:

# ---------------------------------------------------------------------------------------------
# Own checks: the targets that the sign-off command does not measure, one script each in checks/.
# Each runs on the current build, and its -bad twin runs it on an input of tests/cases/checks that
# it must fail. Utilization against the starting 62% is held by the floorplan check above.

CHECKS := $(BUILD)/checks
CHECK_CASES := tests/cases/checks
OWN_CHECKS := check-slvt check-gating check-known check-scan check-scan-top check-bist equiv equiv-layout check-flat \
  check-mutants check-engine check-tap check-dematcher check-top-smoke check-power check-sram-enable

# a level's latest layout as DEF or database, or its synthesized netlist before it is placed
layout_or_netlist = $(firstword $(wildcard $(addprefix $(call flow_results,$(1))/,6_final.def 3_place.def)) \
  $(BUILD)/synth/$(1)/$(1).v)
latest_database = $(firstword $(wildcard $(addprefix $(call flow_results,$(1))/,6_final.odb 5_route.odb \
  4_cts.odb 3_place.odb 2_floorplan.odb)) $(call flow_results,$(1))/3_place.odb)

# each level's sources, black boxes and clocks, for the equivalence runs
CHECK_FILES_$(PARTITION) := $(PARTITION_FILES)
CHECK_FILES_$(TOP) := $(TOP_FILES)
CHECK_BOXES_$(TOP) := $(PARTITION)
CHECK_CLOCKS_$(PARTITION) := core_clk
CHECK_CLOCKS_$(TOP) := core_clk tck

# Each check and each bad-input run is a target of its own (own-CHECK, bad-CHECK), so make -j runs
# them side by side. Their shared inputs (the layouts' netlists and parasitics, the SRAM views) are
# written once beforehand, and CHECK_INPUTS_MADE then keeps the runs from writing them again. Each
# run leaves its verdict in VERDICTS, and the summary fails on any verdict that is not a pass and on
# a run that left none.
VERDICTS := $(CHECKS)/verdicts
BAD_CHECKS := slvt gating known scan scan-top bist equiv flow integrity layout rows flat engine tap dematcher top-smoke power \
  sram-enable
OWN_RUNS := $(addprefix own-,$(OWN_CHECKS))
BAD_RUNS := $(addprefix bad-,$(BAD_CHECKS))
CHECK_INPUTS = $(SRAM_LIBS) $(foreach level,$(LEVELS),$(CHECKS)/layout/$(level).v $(CHECKS)/final/$(level).v $(FLAT)/$(level).v)
check_input_force = $(if $(CHECK_INPUTS_MADE),,FORCE)

# One netlist simulation at a time, and one session that loads both levels' routed netlists with
# their parasitics, whatever runs beside them. Each takes several GB (6.5 GB was seen for one netlist
# run of the whole design).
NETLIST_SIM_LOCK = flock $(abspath $(BUILD))/netlist-sim.lock
FLAT_SESSION_LOCK = flock $(abspath $(BUILD))/flat-session.lock
check-inputs: $$(CHECK_INPUTS)

# run_checks(runs)
define run_checks
	@mkdir -p $(VERDICTS) && rm -f $(addprefix $(VERDICTS)/,$(1))
	-+$(MAKE) --no-print-directory -k check-inputs
	-+$(MAKE) --no-print-directory -k --output-sync=recurse $(1) CHECK_INPUTS_MADE=1
	@passed=0; failed=0; \
	for run in $(1); do \
	  verdict=$$(cat $(VERDICTS)/$$run 2> /dev/null); \
	  case "$$verdict" in \
	    "pass "* | "listed miss "* | "caught "*) passed=$$((passed + 1));; \
	    *) failed=$$((failed + 1)); echo "$$run: $${verdict:-no verdict}";; \
	  esac; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[[ $$failed -eq 0 ]]
endef

# A check that fails passes here only while signoff/pending lists it under its own name.
checks:
	$(call run_checks,$(OWN_RUNS))

checks-all:
	$(call run_checks,$(OWN_RUNS) $(BAD_RUNS))

$(OWN_RUNS): own-%: FORCE
	@mkdir -p $(VERDICTS)
	@if $(MAKE) --no-print-directory $*; then \
	  verdict="pass $*"; \
	elif grep -q "^$*[[:space:]]" signoff/pending; then \
	  verdict="listed miss $*: $$(grep "^$*[[:space:]]" signoff/pending | head -n 1)"; \
	else \
	  verdict="FAIL $*"; \
	fi; \
	echo "$$verdict" | tee $(VERDICTS)/own-$*

# Runs that make the same power files go one after the other.
own-check-sram-enable: own-check-power
bad-sram-enable: bad-power
ifneq ($(filter own-check-sram-enable,$(MAKECMDGOALS)),)
bad-power: own-check-sram-enable
endif

.PHONY: checks checks-bad checks-all check-inputs $(OWN_CHECKS) $(OWN_RUNS) $(BAD_RUNS) $(foreach check,$(BAD_CHECKS),check-$(check)-bad) \
  equiv-partition equiv-top equiv-layout-partition equiv-layout-top synth-top-boxed case-unknown-select

# gate-level netlist of a level's latest layout database
$(CHECKS)/layout/%.v: $(check_input_force)
	rm -f $@
	$(call layout_netlist,$(call latest_database,$*),$@)

# Surviving mutants of the partition's and the top's draws, proved unreachable on their units.
# The script then runs each proof on a bad input, which must fail.
check-mutants:
	sh tests/units/mutants/run.sh

# One engine against the model's vectors, with its clock gate closed while the engine is disabled
# and empty. The top's testbench reads ports only and cannot see that gate; the bad input is the
# engine with its gate's test enable held high, the survivor of the sign-off command's top draw.
check-engine:
	sh tests/units/engine/run.sh $(CHECKS)/engine

check-engine-bad:
	sh tests/units/engine/run.sh $(CHECKS)/engine-bad gate-open

# TAP and BIST sequencer driven as a 1149.1 host. The bad input clears the sequencer's last
# request value in a core reset, so a request still high after the reset starts BIST again.
check-tap:
	sh tests/units/tap/run.sh $(CHECKS)/tap

check-tap-bad:
	sh tests/units/tap/run.sh $(CHECKS)/tap-bad seen-cleared

# Dematcher with its SRAMs against the model's cases. The bad input flags a first half of
# exactly 14, which is legal.
check-dematcher:
	sh tests/units/dematcher/run.sh $(CHECKS)/dematcher

check-dematcher-bad:
	sh tests/units/dematcher/run.sh $(CHECKS)/dematcher-bad half-limit

# Smoke run of the whole top RTL, about two minutes of build on four cores. The bad input is a
# mask check that skips partition 7.
check-top-smoke:
	sh tests/units/top/run.sh $(CHECKS)/top-smoke

check-top-smoke-bad:
	sh tests/units/top/run.sh $(CHECKS)/top-smoke-bad mask-seven

# SLVT share of standard-cell instances
SLVT_INPUTS ?= $(call layout_or_netlist,$(PARTITION)) $(call layout_or_netlist,$(TOP))
check-slvt:
	$(PYTHON) checks/slvt_share.py $(SLVT_INPUTS)

check-slvt-bad:
	$(MAKE) --no-print-directory check-slvt SLVT_INPUTS="$(CHECK_CASES)/small_partition.v $(CHECK_CASES)/small_top.v"

# flops behind clock gates, and the gates' levels
GATING_INPUTS ?= $(BUILD)/synth/$(PARTITION)/$(PARTITION).v $(BUILD)/synth/$(TOP)/$(TOP).v
check-gating:
	$(PYTHON) checks/gated_flops.py $(GATING_INPUTS)

check-gating-bad:
	$(MAKE) --no-print-directory check-gating GATING_INPUTS="$(CHECK_CASES)/small_partition.v $(CHECK_CASES)/small_top.v"

# four-state run of the top RTL: no control output unknown after reset
KNOWN_FILES ?= $(TOP_FILES)
KNOWN_WORK ?= $(CHECKS)/known
check-known:
	mkdir -p $(KNOWN_WORK)
	printf '%s\n' $(KNOWN_FILES) $(SIM_MODELS) checks/known_outputs_tb.sv > $(KNOWN_WORK)/files.f
	$(call simulate,$(KNOWN_WORK)/files.f,known_outputs_tb,$(KNOWN_WORK)/run.log,)
	@grep -v "^ *Time:" $(KNOWN_WORK)/run.log | tail -n 2
	@[[ "$$(tail -n 1 $(KNOWN_WORK)/run.log)" == "KNOWN PASS" ]]

check-known-bad:
	$(MAKE) --no-print-directory check-known KNOWN_WORK=$(CHECKS)/known-bad \
	  KNOWN_FILES="rtl/kpalime_pkg.sv $(CHECK_CASES)/unknown_ready_top.sv"

# The root search's address select from an unknown word register, in RTL and in the kit's cells. It
# passes while the cells lose the address that the RTL keeps, which is why the power runs hold one
# bit of that register.
UNKNOWN_SELECT_WORK := $(CHECKS)/unknown-select
UNKNOWN_SELECT_FILES := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v) \
  $(addprefix tests/cases/unknowns/,address_select.sv address_select_gates.v address_select_tb.sv)
case-unknown-select:
	mkdir -p $(UNKNOWN_SELECT_WORK)
	printf '%s\n' $(UNKNOWN_SELECT_FILES) > $(UNKNOWN_SELECT_WORK)/files.f
	$(call simulate,$(UNKNOWN_SELECT_WORK)/files.f,address_select_tb,$(UNKNOWN_SELECT_WORK)/run.log,$(NETLIST_SIM_OPTIONS))
	@grep -v "^ *Time:" $(UNKNOWN_SELECT_WORK)/run.log
	@grep -q "^UNKNOWN SELECT SHOWN" $(UNKNOWN_SELECT_WORK)/run.log

# scan shift through every chain of the partition's latest layout
SCAN_NETLIST ?= $(CHECKS)/layout/$(PARTITION).v
SCAN_WORK ?= $(CHECKS)/scan
check-scan: $(SCAN_NETLIST)
	$(PYTHON) checks/scan_chains.py $(SCAN_NETLIST) --out $(SCAN_WORK) --sram-models $(filter rtl/sim/fakeram%,$(SIM_MODELS))
	cd $(SCAN_WORK) && $(NETLIST_SIM_LOCK) $(call simulate,files.f,scan_tb,sim.log,$(NETLIST_SIM_OPTIONS))
	@grep -E "flops,|chains shift|SCAN PASS" $(SCAN_WORK)/sim.log
	@[[ "$$(tail -n 1 $(SCAN_WORK)/sim.log)" == "SCAN PASS" ]]

check-scan-bad:
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(CHECK_CASES)/scan_gate_closed.v SCAN_WORK=$(CHECKS)/scan-bad

# The final layouts' netlists, for the checks that simulate both levels together. A final layout
# kept elsewhere is named by FINAL_DATABASE_LEVEL.
FINAL_DATABASE_$(PARTITION) ?= $(call latest_database,$(PARTITION))
FINAL_DATABASE_$(TOP) ?= $(call latest_database,$(TOP))
$(CHECKS)/final/%.v: $(check_input_force)
	rm -f $@
	$(call layout_netlist,$(FINAL_DATABASE_$*),$@)

# Scan shift through every chain of the top with the partition's netlist in every partition: the
# partitions' chains on the first ports, the top's own core chains, and the tck chain on the last.
# The plan is the specification's Size section, with at most 2,000 flops a chain.
SCAN_TOP_NETLIST ?= $(CHECKS)/final/$(TOP).v
SCAN_TOP_PARTITION ?= $(CHECKS)/final/$(PARTITION).v
SCAN_TOP_PLAN ?= --partitions 8 --partition-chains 12 --own-chains 7 --clock-chains tck --limit 2000
SCAN_TOP_WORK ?= $(CHECKS)/scan-top
check-scan-top: $(SCAN_TOP_NETLIST) $(SCAN_TOP_PARTITION)
	$(PYTHON) checks/scan_top.py $(SCAN_TOP_NETLIST) --partition $(SCAN_TOP_PARTITION) --out $(SCAN_TOP_WORK) \
	  $(SCAN_TOP_PLAN) --sram-models $(filter rtl/sim/fakeram%,$(SIM_MODELS))
	cd $(SCAN_TOP_WORK) && $(NETLIST_SIM_LOCK) $(call simulate,files.f,scan_top_tb,sim.log,$(NETLIST_SIM_OPTIONS))
	$(PYTHON) checks/scan_top.py --out $(SCAN_TOP_WORK) --verdict

check-scan-top-bad:
	$(MAKE) --no-print-directory check-scan-top SCAN_TOP_NETLIST=$(CHECK_CASES)/scan_top/small_top.v \
	  SCAN_TOP_PARTITION=$(CHECK_CASES)/scan_top/small_partition.v SCAN_TOP_WORK=$(CHECKS)/scan-top-bad \
	  SCAN_TOP_PLAN="--partitions 2 --partition-chains 2 --own-chains 1 --clock-chains tck --limit 2000"

# BIST started and read through the TAP on the top's final netlist with the partition's in every
# partition. It fails unless every partition finishes and passes, and every word of the 120 SRAMs
# is written and read back as zeros and as ones.
BIST_NETLIST ?= $(CHECKS)/final/$(TOP).v
BIST_PARTITION ?= $(CHECKS)/final/$(PARTITION).v
BIST_SRAM_MODELS ?= $(filter rtl/sim/fakeram%,$(SIM_MODELS))
BIST_CYCLES ?= 200000
BIST_WORK ?= $(CHECKS)/bist
check-bist: $(BIST_NETLIST) $(BIST_PARTITION)
	$(PYTHON) checks/bist_netlist.py $(BIST_NETLIST) --partition $(BIST_PARTITION) --out $(BIST_WORK) \
	  --package rtl/kpalime_pkg.sv --sram-models $(BIST_SRAM_MODELS)
	cd $(BIST_WORK) && $(NETLIST_SIM_LOCK) $(call simulate,files.f,bist_netlist_tb,sim.log,$(NETLIST_SIM_OPTIONS) +cycles=$(BIST_CYCLES))
	@grep -E "^BIST|SRAMs watched" $(BIST_WORK)/sim.log
	@[[ "$$(tail -n 1 $(BIST_WORK)/sim.log)" == "BIST PASS" ]]

check-bist-bad:
	$(MAKE) --no-print-directory check-bist BIST_WORK=$(CHECKS)/bist-bad \
	  BIST_SRAM_MODELS="rtl/sim/fakeram_256x64.sv $(CHECK_CASES)/bist/ram_stuck.sv"

# Equivalence of each level's synthesized netlist with the RTL, the top with the partition as a
# black box. EQUIV_TOP_SYNTH may name the top's own synthesis with the partition boxed
# (synth-top-boxed), for when the partition's timing view is older than its RTL.
EQUIV_PARTITION_SYNTH ?= $(BUILD)/synth/$(PARTITION)
EQUIV_TOP_SYNTH ?= $(BUILD)/synth/$(TOP)
equiv:
	@status=0; \
	for level in partition top; do \
	  $(MAKE) --no-print-directory equiv-$$level || status=1; \
	done; \
	exit $$status

equiv-partition:
	$(call equivalence,$(PARTITION),$(EQUIV_PARTITION_SYNTH)/$(PARTITION).v,$(EQUIV_PARTITION_SYNTH),$(PARTITION_FILES),,core_clk,$(CHECKS)/equiv/$(PARTITION),,)

equiv-top:
	$(call equivalence,$(TOP),$(EQUIV_TOP_SYNTH)/$(TOP).v,$(EQUIV_TOP_SYNTH),$(TOP_FILES),$(PARTITION),core_clk tck,$(CHECKS)/equiv/$(TOP),,)

synth-top-boxed: SYNTH_THREADS := $(CHECK_THREADS)
synth-top-boxed:
	$(call synthesize,$(TOP),$(CHECKS)/synth/$(TOP),$(TOP_FILES),$(PARTITION),$(SRAM_LIBS),constraints/$(TOP).sdc)
	mv $(CHECKS)/synth/$(TOP)/netlist.v $(CHECKS)/synth/$(TOP)/$(TOP).v

# The last netlist of each level's flow, with its scan held off and its scan outputs left out, and
# the synthesis hints of that level.
equiv-layout:
	@status=0; \
	for level in partition top; do \
	  $(MAKE) --no-print-directory equiv-layout-$$level || status=1; \
	done; \
	exit $$status

equiv-layout-partition: LEVEL := $(PARTITION)
equiv-layout-top: LEVEL := $(TOP)
equiv-layout-partition equiv-layout-top: equiv-layout-%: $$(CHECKS)/layout/$$(LEVEL).v
	$(call equivalence,$(LEVEL),$<,$(BUILD)/synth/$(LEVEL),$(CHECK_FILES_$(LEVEL)),$(CHECK_BOXES_$(LEVEL)),$(CHECK_CLOCKS_$(LEVEL)),$(CHECKS)/equiv/$(LEVEL)-layout,scan_out,scan_en=0 test_mode=0)

check-flow-bad: flow-results-bad

check-equiv-bad: SYNTH_THREADS := $(CHECK_THREADS)
check-equiv-bad:
	$(call synthesize,counter,$(CHECKS)/equiv-bad/synth,$(CHECK_CASES)/counter_fault.sv,,,$(CHECK_CASES)/counter.sdc)
	mv $(CHECKS)/equiv-bad/synth/netlist.v $(CHECKS)/equiv-bad/synth/counter.v
	$(call equivalence,counter,$(CHECKS)/equiv-bad/synth/counter.v,$(CHECKS)/equiv-bad/synth,$(CHECK_CASES)/counter.sv,,clk,$(CHECKS)/equiv-bad/run,,)

# Flat timing across both levels: the top's routed netlist with every partition instance bound to
# the partition's, each copy with its own extracted parasitics, under the top's constraints, in one
# session a corner. Other layouts come in by FLAT_PARTITION_DATABASE and FLAT_TOP_DATABASE, and
# other inputs by the netlist, parasitics and constraint variables.
FLAT := $(BUILD)/flat
FLAT_OUT ?= $(FLAT)
FLAT_PARTITION_DATABASE ?= $(call flow_results,$(PARTITION))/6_final.odb
FLAT_TOP_DATABASE ?= $(call flow_results,$(TOP))/6_final.odb
FLAT_PARTITION_NETLIST ?= $(FLAT)/$(PARTITION).v
FLAT_TOP_NETLIST ?= $(FLAT)/$(TOP).v
FLAT_PARTITION_SPEF ?= $(FLAT)/$(PARTITION).spef
FLAT_TOP_SPEF ?= $(FLAT)/$(TOP).spef
FLAT_PARTITION_MODULE ?= $(PARTITION)
FLAT_TOP_MODULE ?= $(TOP)
FLAT_CONSTRAINTS ?= constraints/$(TOP).sdc
FLAT_SDC ?=
FLAT_MODE ?= func
FLAT_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
FLAT_SKEW_LIMIT_PS ?= 120

# the kit's views of a corner (SS or FF) at every threshold, and the SRAMs' typical views
flat_libraries = $(foreach vt,$(THRESHOLDS), \
  $(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz) $(SRAM_LIBS)

# flat_settings(corner, kit corner)
flat_settings = FLAT_CORNER=$(1) FLAT_LIBERTY='$(strip $(call flat_libraries,$(2)))' FLAT_FACTS=$(FLAT_OUT)/$(1).facts \
  FLAT_TOP=$(FLAT_TOP_MODULE) FLAT_PARTITION=$(FLAT_PARTITION_MODULE) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) FLAT_SDC=$(or $(FLAT_SDC),$(FLAT)/$(TOP)_$(1).sdc) FLAT_CLOCK=core_clk \
  FLAT_TYPICAL_ONLY='$(SRAMS)' FLAT_LISTED_PATHS=5 SIGNOFF_MODE=$(FLAT_MODE)

$(FLAT)/$(PARTITION).v: $(check_input_force)
	rm -f $@ $(FLAT)/$(PARTITION).spef
	@test -f $(FLAT_PARTITION_DATABASE) || { echo "$(FLAT_PARTITION_DATABASE) is missing: the partition has no routed layout"; exit 1; }
	@mkdir -p $(@D)
	$(call flat_inputs,FLAT_DATABASE=$(FLAT_PARTITION_DATABASE) FLAT_NETLIST=$@ FLAT_SPEF=$(FLAT)/$(PARTITION).spef FLAT_RULES=$(FLAT_RULES),$@.log)

$(FLAT)/$(TOP).v: $(check_input_force)
	rm -f $@ $(FLAT)/$(TOP).spef
	@test -f $(FLAT_TOP_DATABASE) || { echo "$(FLAT_TOP_DATABASE) is missing: the top has no routed layout"; exit 1; }
	@mkdir -p $(@D)
	$(call flat_inputs,FLAT_DATABASE=$(FLAT_TOP_DATABASE) FLAT_NETLIST=$@ FLAT_SPEF=$(FLAT)/$(TOP).spef FLAT_RULES=$(FLAT_RULES),$@.log)

# The top's constraints of each corner, as its own sign-off session reads them: on the top's
# extracted wires with the partitions as blocks, so that the port budgets count from the same
# register. A flat session would pick one near the mean of every partition register instead.
# flat_constraints(corner, kit corner)
define flat_constraints
$(FLAT)/$(TOP)_$(1).sdc: $(FLAT)/$(TOP).v $(FLAT_CONSTRAINTS) $(SRAM_LIBS)
	$$(call flat_inputs,FLAT_DATABASE=$(FLAT_TOP_DATABASE) FLAT_SPEF=$(FLAT)/$(TOP).spef \
	  FLAT_LIBERTY='$$(strip $$(call flat_libraries,$(2)) $$(call flow_results,$(PARTITION))/$(PARTITION)_$(1).lib)' \
	  FLAT_CONSTRAINTS=$(FLAT_CONSTRAINTS) FLAT_SDC_OUT=$$@ SIGNOFF_MODE=$(FLAT_MODE),$$@.log,checks/flat_constraints.tcl)
endef
$(eval $(call flat_constraints,slow,SS))
$(eval $(call flat_constraints,fast,FF))

# Inputs named from elsewhere are not made here: the session reports any that is missing.
check-flat: $(filter $(FLAT)/%,$(FLAT_PARTITION_NETLIST) $(FLAT_TOP_NETLIST)) $(SRAM_LIBS) \
  $(if $(FLAT_SDC),,$(FLAT)/$(TOP)_slow.sdc $(FLAT)/$(TOP)_fast.sdc)
	@mkdir -p $(FLAT_OUT)
	rm -f $(FLAT_OUT)/slow.facts $(FLAT_OUT)/fast.facts
	$(call flat_timing,$(call flat_settings,slow,SS),$(FLAT_OUT)/slow.log)
	$(call flat_timing,$(call flat_settings,fast,FF),$(FLAT_OUT)/fast.log)
	$(PYTHON) checks/flat_timing.py --corner slow=$(FLAT_OUT)/slow.facts --corner fast=$(FLAT_OUT)/fast.facts \
	  --skew-limit-ps $(FLAT_SKEW_LIMIT_PS) --out $(FLAT_OUT)/summary.txt

# two copies of a partition whose clock pin reaches its registers through four hold buffers
FLAT_BAD_CASE := $(CHECK_CASES)/flat_timing/late_clock
check-flat-bad:
	$(MAKE) --no-print-directory check-flat FLAT_OUT=$(FLAT)/bad FLAT_SDC=$(FLAT_BAD_CASE).sdc \
	  FLAT_TOP_MODULE=late_clock_top FLAT_TOP_NETLIST=$(FLAT_BAD_CASE)_top.v FLAT_TOP_SPEF=$(FLAT_BAD_CASE)_top.spef \
	  FLAT_PARTITION_MODULE=late_clock_partition FLAT_PARTITION_NETLIST=$(FLAT_BAD_CASE)_partition.v \
	  FLAT_PARTITION_SPEF=$(FLAT_BAD_CASE)_partition.spef

# Idle and partial-load power against full load, and the SRAMs enabled in each load, from testbench
# runs on the final netlists of both levels (the flat check's netlists and parasitics). Each load's
# window comes from the same testbench run on the RTL, which prints it, and the netlist run must open
# it in the same cycle. The partial-load run enables POWER_PARTIAL_ENGINES of every partition.
# The netlist runs start every flop and SRAM word unknown and take the testbench's reset. Only bit 48
# of each root search word is held at one until its first load, by POWER_HOLD_TOP, because the gates
# cannot resolve the address select that reads it between blocks while the RTL can.
POWER := $(BUILD)/power
POWER_HOLD_TOP := root_word_hold
POWER_WINDOWS := workload partial idle
POWER_PARTIAL_ENGINES := 0 1
POWER_CORNER := SS
POWER_TOP_NETLIST ?= $(FLAT)/$(TOP).v
POWER_PARTITION_NETLIST ?= $(FLAT)/$(PARTITION).v
POWER_TOP_SPEF ?= $(FLAT)/$(TOP).spef
POWER_PARTITION_SPEF ?= $(FLAT)/$(PARTITION).spef
POWER_SRAM_MODELS := $(filter rtl/sim/fakeram%,$(SIM_MODELS))
POWER_PERIOD_NS := 0.709
POWER_PERIOD_PS := 709

# the testbench on the RTL, for each window's start and end
$(POWER)/rtl/inputs.sha: FORCE | $(BUILD)
	$(call stamp,$@,$(BENCH_SOURCES) $(wildcard tests/cases/*.hex),$(RTL_SIM_SETTINGS))

$(POWER)/rtl/files.f: $(POWER)/rtl/inputs.sha
	printf '%s\n' $(BENCH_SOURCES) > $@

$(POWER)/rtl/%.log: $(POWER)/rtl/files.f
	rm -f $@
	$(call simulate,$<,$(BENCH_TOP),$@.new,+test=$* +period_ns=$(POWER_PERIOD_NS))
	mv $@.new $@

# the testbench on the netlists, recording each window's activity
$(POWER)/netlist/inputs.sha: $(filter $(FLAT)/%,$(POWER_TOP_NETLIST) $(POWER_PARTITION_NETLIST)) FORCE | $(BUILD)
	$(call stamp,$@,$(POWER_TOP_NETLIST) $(POWER_PARTITION_NETLIST) $(POWER_TOP_SPEF) $(POWER_PARTITION_SPEF) \
	  $(POWER_SRAM_MODELS) rtl/kpalime_pkg.sv $(BENCH_FILES) $(wildcard tests/cases/*.hex) checks/power_window.py \
	  checks/pin_activity.py checks/saif.py checks/power_report.tcl checks/flat_design.tcl checks/power_netlist.py,\
	  $(POWER_SIM_SETTINGS))

$(POWER)/netlist/files.f: $(POWER)/netlist/inputs.sha
	$(PYTHON) checks/power_netlist.py --top $(POWER_TOP_NETLIST) --partition $(POWER_PARTITION_NETLIST) \
	  --package rtl/kpalime_pkg.sv --sram-models $(POWER_SRAM_MODELS) --bench $(BENCH_FILES) --out $(@D) \
	  --bench-top $(BENCH_TOP) --hold-module $(POWER_HOLD_TOP)

$(POWER)/%/activity.saif: $(POWER)/netlist/files.f $(POWER)/rtl/%.log
	rm -f $@
	@mkdir -p $(@D)
	$(PYTHON) checks/power_window.py --reference $(POWER)/rtl/$*.log --name $* > $(@D)/window \
	  || { cat $(@D)/window; exit 1; }
	$(call power_activity,$<,+test=$* +period_ns=$(POWER_PERIOD_NS),$$(cut -d' ' -f1 $(@D)/window),$$(cut -d' ' -f2 $(@D)/window),$@.new,$(@D)/run.log,$(@D)/status)
	$(PYTHON) checks/power_window.py --reference $(POWER)/rtl/$*.log --name $* --netlist-log $(@D)/run.log \
	  --status $(@D)/status --period-ps $(POWER_PERIOD_PS)
	mv $@.new $@

# every cell pin with its net's activity, since the simulator's file lists nets and macro pins only
$(POWER)/%/pins.saif: $(POWER)/%/activity.saif
	$(PYTHON) checks/pin_activity.py $< --netlists $(POWER_TOP_NETLIST) $(POWER_PARTITION_NETLIST) --top $(TOP) \
	  --scope $(BENCH_TOP)/dut --scopes 9 --out $@

# one session a window, at one corner
power_settings = POWER_FACTS=$(POWER)/$(1)/power.facts.new POWER_WINDOW=$(1) POWER_ACTIVITY=$(POWER)/$(1)/pins.saif \
  POWER_SCOPE=$(BENCH_TOP)/dut POWER_LIBERTY='$(strip $(call flat_libraries,$(POWER_CORNER)))' \
  POWER_TOP=$(TOP) POWER_PARTITION=$(PARTITION) POWER_TOP_NETLIST=$(POWER_TOP_NETLIST) \
  POWER_PARTITION_NETLIST=$(POWER_PARTITION_NETLIST) POWER_TOP_SPEF=$(POWER_TOP_SPEF) \
  POWER_PARTITION_SPEF=$(POWER_PARTITION_SPEF) POWER_SDC=constraints/$(TOP).sdc SIGNOFF_MODE=func

$(POWER)/%/power.facts: $(POWER)/%/pins.saif $(SRAM_LIBS)
	rm -f $@
	$(call power_report,$(call power_settings,$*),$(@D)/power.log)
	@grep -q '^end' $@.new || { grep -h '^stop' $@.new; tail -n 5 $(@D)/power.log; exit 1; }
	mv $@.new $@

POWER_SUMMARY ?= $(POWER)
POWER_FULL ?= $(POWER)/workload
POWER_PARTIAL ?= $(POWER)/partial
POWER_IDLE ?= $(POWER)/idle
check-power: $(foreach window,$(POWER_WINDOWS),$(POWER)/$(window)/power.facts)
	$(PYTHON) checks/power_ratio.py --full $(POWER_FULL)/power.facts --partial $(POWER_PARTIAL)/power.facts \
	  --idle $(POWER_IDLE)/power.facts --corner $(POWER_CORNER) --out $(POWER_SUMMARY)/power.txt

check-sram-enable: $(foreach window,$(POWER_WINDOWS),$(POWER)/$(window)/activity.saif)
	$(PYTHON) checks/sram_enables.py --full $(POWER_FULL)/activity.saif --partial $(POWER_PARTIAL)/activity.saif \
	  --idle $(POWER_IDLE)/activity.saif --partial-engines $(POWER_PARTIAL_ENGINES) --period-ps $(POWER_PERIOD_PS) \
	  --out $(POWER_SUMMARY)/sram_enables.txt

# the full-load window's activity in place of the partial-load one, and in place of the idle one
check-power-bad:
	@mkdir -p $(POWER)/bad
	$(MAKE) --no-print-directory check-power POWER_PARTIAL=$(POWER)/workload POWER_SUMMARY=$(POWER)/bad

check-sram-enable-bad:
	@mkdir -p $(POWER)/bad
	$(MAKE) --no-print-directory check-sram-enable POWER_IDLE=$(POWER)/workload POWER_SUMMARY=$(POWER)/bad

# Every check must fail on its bad input, with the message that names the fault.
BAD_EXPECT_slvt := FAIL slvt: whole design
BAD_EXPECT_gating := FAIL gating: whole design
BAD_EXPECT_known := tx_in_ready unknown
BAD_EXPECT_scan := scan_out[1]: 3 flops, 0 bits known too early
BAD_EXPECT_scan-top := FAIL scan-top: scan_out[2]: net link_open has no driver
BAD_EXPECT_bist := BIST register 00ff2002: partition 5 failed
BAD_EXPECT_equiv := counter: equivalence exit 1
BAD_EXPECT_flow := FAIL flow bad setup
BAD_EXPECT_integrity := constraints match nothing
BAD_EXPECT_layout := 3 signal nets without wires
BAD_EXPECT_rows := 596 empty row spans
BAD_EXPECT_flat := FAIL flat: core_clk skew through the hierarchy
BAD_EXPECT_engine := engine clock ran 10 times while disabled and empty
BAD_EXPECT_tap := BIST started after a core reset with no new instruction
BAD_EXPECT_dematcher := FAIL case 1: got 1 00000000000000000000, expected 0 d45216d4ffffffffffff
BAD_EXPECT_top-smoke := FAIL mask refused, previous kept (cycle 3252)
BAD_EXPECT_power := FAIL power: partial power
BAD_EXPECT_sram-enable := first: idle: partition 0 engine 0
checks-bad:
	$(call run_checks,$(BAD_RUNS))

$(BAD_RUNS): bad-%: FORCE
	@mkdir -p $(VERDICTS)
	@log=$(CHECKS)/check-$*-bad.log; \
	if $(MAKE) --no-print-directory check-$*-bad > $$log 2>&1; then \
	  verdict="MISSED check-$* passed its bad input ($$log)"; \
	elif grep -qF '$(BAD_EXPECT_$*)' $$log; then \
	  verdict="caught check-$*: $$(grep -hF '$(BAD_EXPECT_$*)' $$log | head -n 1 | cut -c 1-150)"; \
	else \
	  verdict="MISSED check-$* failed, but not with '$(BAD_EXPECT_$*)' ($$log)"; \
	fi; \
	echo "$$verdict" | tee $(VERDICTS)/bad-$*
