# Tool commands and their settings, included by the Makefile

GATESYN := gatesyn
LAYPNR := laypnr
POPPY := poppy
EQCHECK := eqcheck

# kit views at the slow corner, all three thresholds
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIBS := $(PLATFORM_DIR)/lib/NLDM
THRESHOLDS := L R SL
SYNTH_CELL_LIBS := $(foreach vt,$(THRESHOLDS), \
  $(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz)
SYNTH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(THRESHOLDS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef

# The platform's list without its clock gates, which synthesis infers, and with the flops that have
# no scan twin (DFFHQx4, DFFLQx4), so that every flop maps to DFFHQN or DFFLQN.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*
SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_R
SYNTH_THREADS := 4
SYNTH_EFFORT := high
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_SETTINGS := $(GATESYN) $(SYNTH_DONT_USE) $(SYNTH_CLOCK_GATE) $(SYNTH_EFFORT) $(THRESHOLDS)

# synthesize(top, folder, files, black boxes, macro views, constraints)
define synthesize
	mkdir -p $(2)
	SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_FILES='$(3)' SYNTH_BLACKBOXES='$(4)' \
	SYNTH_MACRO_LIBS='$(5)' SYNTH_SDC='$(6)' SYNTH_CELL_LIBS='$(strip $(SYNTH_CELL_LIBS))' \
	SYNTH_LEFS='$(strip $(SYNTH_LEFS))' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_CLOCK_GATE='$(SYNTH_CLOCK_GATE)' SYNTH_THREADS='$(SYNTH_THREADS)' SYNTH_EFFORT='$(SYNTH_EFFORT)' \
	PLATFORM_DIR='$(PLATFORM_DIR)' TMPDIR=/tmp \
	$(GATESYN) $(SYNTH_SCRIPT) > $(2)/synth.log 2>&1 || { tail -40 $(2)/synth.log; exit 1; }
	grep -h "FLOW-040" $(2)/synth.log | tail -1
	cat $(2)/threshold.txt
endef

# the stock flow, with laypnr as its OpenROAD
FLOW_SETTINGS := OPENROAD_EXE=$(shell command -v $(LAYPNR)) TMPDIR=/tmp
# The flow's own make runs its steps one at a time under make -j too, as it always has.
FLOW_MAKE = $(MAKE) --no-print-directory --eval=.NOTPARALLEL: -f $(FLOW_HOME)/Makefile $(FLOW_SETTINGS)

# every tool that the flow names above must be on the path
.PHONY: tools-present
tools-present:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done
include tools/checks.mk
