# Tool commands of the project's own checks, included by tools.mk

CHECK_THREADS ?= 2
EQUIV_JOB := tools/equivalence.yaml
EQUIV_WALL_S ?= 3600

# simulate(files list, top, log, options): a four-state run; it fails on an error or an assertion
define simulate
	$(POPPY) sim -f $(1) --top $(2) --seed 1 --threads $(CHECK_THREADS) --build-threads 1 $(4) > $(3) 2>&1 \
	  || { grep -v "^ *Time:" $(3) | tail -n 20; exit 1; }
endef

# Cell models run without their timing blocks, so a netlist simulates from unknown flops with no delay.
NETLIST_SIM_OPTIONS := -nospecify

# layout_netlist(database, netlist): the gate-level netlist of a layout database
define layout_netlist
	@test -f $(1) || { echo "$(1) is missing: the level has no layout yet"; exit 1; }
	mkdir -p $(dir $(2))
	CHECK_DATABASE=$(1) CHECK_NETLIST=$(2) $(LAYPNR) -no_init -no_splash -threads $(CHECK_THREADS) \
	  -exit checks/write_netlist.tcl > $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }
endef

# flat_inputs(settings, log[, script]): a level's netlist and extracted parasitics from its routed
# database, or what another script writes from it
define flat_inputs
	$(1) $(LAYPNR) -no_init -no_splash -threads $(CHECK_THREADS) -exit $(or $(3),checks/flat_timing_inputs.tcl) > $(2) 2>&1 \
	  || { tail -n 20 $(2); exit 1; }
endef

# flat_timing(settings, log): one corner of the flat timing check. Its facts file, which
# checks/flat_timing.py judges, shows whether the session ran to its end.
define flat_timing
	$(1) $(FLAT_SESSION_LOCK) $(LAYPNR) -no_init -no_splash -threads $(CHECK_THREADS) -exit checks/flat_timing.tcl > $(2) 2>&1 || true
endef

# Equivalence of a netlist with the RTL. The checker refuses paths through a link and inputs in its
# own folder, so it runs in the real path of the work folder with its inputs one folder below.
# equivalence(top, netlist, synthesis folder, sources, black boxes, clocks, work folder, removed ports, constants)
define equivalence
	rm -rf $(7)
	mkdir -p $(7)/inputs
	$(GATESYN) ref --top $(1) $(foreach lib,$(SYNTH_CELL_LIBS) $(SRAM_LIBS),--lib $(realpath $(lib))) \
	  $(addprefix --blackbox ,$(5)) $(addprefix --remove-port ,$(8)) --ignore-assertions \
	  --threads $(CHECK_THREADS) -o $(7)/inputs/ref.v --findings $(7)/findings.txt $(4) > $(7)/ref.log 2>&1 \
	  || { tail -n 20 $(7)/ref.log; exit 1; }
	$(PYTHON) checks/equivalence_inputs.py --netlist $(2) --out $(7)/inputs/net.v $(addprefix --remove-port ,$(8)) \
	  --job $(EQUIV_JOB) --job-out $(7)/job.yaml --top $(1) --clocks $(6) --constants '$(9)' \
	  --libraries $(foreach lib,$(SYNTH_CELL_LIBS) $(SRAM_LIBS),$(realpath $(lib))) --wall $(EQUIV_WALL_S) \
	  --threads $(CHECK_THREADS)
	cp -r $(3)/stages $(7)/inputs/stages
	cp -r $(3)/hints $(7)/inputs/hints
	cd "$$(realpath $(7))" && start=$$(date +%s) && status=0 && \
	  { $(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$?; } && \
	  echo "$(1): equivalence exit $$status in $$(( $$(date +%s) - start )) s" | tee result.txt && \
	  grep -h "Verdict" run.log | tail -n 1 | cut -c 1-400 && \
	  [[ $$status -eq 0 ]]
endef

# layout_integrity(database, constraints, modes, folder, libraries): a log a mode of the layout's
# constraints, macros, supplies and routes
define layout_integrity
	@test -f $(1) || { echo "$(1) is missing: the level has no layout yet"; exit 1; }
	mkdir -p $(4)
	for mode in $(3); do \
	  CHECK_DATABASE=$(1) CHECK_SDC=$(2) CHECK_MODE=$$mode CHECK_LIBS='$(strip $(5))' $(LAYPNR) -no_init -no_splash \
	    -threads $(CHECK_THREADS) -exit checks/layout_integrity.tcl > $(4)/$$mode.log 2>&1 \
	    || { tail -n 20 $(4)/$$mode.log; exit 1; }; \
	done
endef

# The netlist runs of the power check give no start option, so every flop and SRAM word starts
# unknown. The hold module is a second top beside the testbench.
POWER_START_OPTIONS = --top $(POWER_HOLD_TOP)

# settings that the power runs' stamps record
RTL_SIM_SETTINGS := $(POPPY)
POWER_SIM_SETTINGS = $(POPPY) $(NETLIST_SIM_OPTIONS) $(POWER_START_OPTIONS)

# power_activity(files list, plusargs, window start ps, window end ps, activity, log, status): a netlist run of
# the testbench that records the activity from the window's start and stops at its end. Stopping there
# exits 1, so checks/power_window.py judges the run from its log and status instead of the exit code.
define power_activity
	rm -f $(5) $(7)
	$(NETLIST_SIM_LOCK) $(POPPY) sim -f $(1) --top $(BENCH_TOP) --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	  $(NETLIST_SIM_OPTIONS) $(POWER_START_OPTIONS) $(2) --activity $(5) --activity-scope $(BENCH_TOP).dut \
	  --activity-from $(3) -timeout $(4) --status $(7) --status-ended > $(6) 2>&1 || true
endef

# power_report(settings, log): one window's power of both levels' routed netlists. Its facts file, which
# checks/power_ratio.py judges, shows whether the session ran to its end.
define power_report
	$(1) $(FLAT_SESSION_LOCK) $(LAYPNR) -no_init -no_splash -threads $(CHECK_THREADS) -exit checks/power_report.tcl > $(2) 2>&1 || true
endef
