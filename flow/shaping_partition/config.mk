# Shaping partition, hardened eight times under the top
export REPO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS = $(REPO_ROOT)/flow/scripts

include $(REPO_ROOT)/flow/power_interface.mk

export PLATFORM = asap7
export DESIGN_NAME = shaping_partition
export DESIGN_NICKNAME = shaping_partition
export WORK_HOME ?= $(REPO_ROOT)/build/flow/shaping_partition
export NUM_CORES ?= 4

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(REPO_ROOT)/build/synth/shaping_partition/shaping_partition.v
export SDC_FILE = $(REPO_ROOT)/constraints/shaping_partition.sdc

# libraries
export ASAP7_USE_VT ?= RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export SRAM_LIB_FILES ?= $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export ADDITIONAL_LIBS = $(SRAM_LIB_FILES)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB_FILES)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIB_FILES)

# Floorplan. The first synthesis gives 13,805 um2 of standard cells (88,309 cells, 20,115 of
# them flops, by the kit's LEF sizes). At the starting utilization of 62% they need
# 13,805 / 0.62 = 22,266 um2 of rows. The 15 SRAMs take 5 x 16.72 x 85.2 = 7,123 um2 and their
# 1.08 um row halos about 720 um2 more, so the core needs 30,109 um2. Its height is chosen so
# that eight partitions in a row under the top's strips make an outline of 10 to 1, which is
# 10 h^2 + 322 h = 8 x 30,109 for the core height h with the top's margins, or h = 140 um. We
# take 520 rows (140.4 um), which leaves 27.6 um above and below the 85.2 um SRAM columns for
# the port registers, and 30,109 / 140.4 = 214.5 um of width, rounded up to 100 supply strap
# pitches of 2.16 um (216.0 um). That gives 22,483 um2 of rows and a starting utilization of
# 61.4%. One row pitch of margin on every side makes a die of 218.16 x 142.56 um.
export DIE_AREA = 0 0 218.16 142.56
export CORE_AREA = 1.08 1.08 217.08 141.48

# pins, macros, keep-outs and grid
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins_partition.tcl
# Pins eight M5 widths (192 nm) deep. The top's router reaches a pin by a via from an M6 track,
# whose crossings lie 80 and 144 nm in from the partition's edges, and the via's M5
# enclosure reaches 27 nm past its centre. With pins four widths deep (96 nm) it ran 11 nm
# past the pin into the partition's blocked M5: router shorts at the top (flow-4).
export PIN_DEPTH_WIDTHS = 8
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros_partition.tcl
# A corridor of 20 rows (5.4 um, 112 M4 tracks) crosses the SRAM columns between the root
# and the level-2 tables. In flow-4's routed partition 64 and 85 nets with every pin beside
# the columns crossed the two column pairs, at 140 to 170 um of wire each, and every setup
# and slew miss of the partition's third whole sign-off run was on such a net. Rows over the
# columns' ends move into the corridor, so the strips above and below each lose 2.6 um.
export PARTITION_CORRIDOR_ROWS = 20
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 1.08 1.08
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/engine_regions.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_finish_partition.tcl
export PARTITION_STRAP_WIDTH = 0.216
export PARTITION_STRAP_SPACING = 0.84
export PARTITION_STRAP_PITCH = 2.16
export PARTITION_STRAP_OFFSET = 0.612

# scan
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAIN_LIMIT = 2000

# placement
export PLACE_DENSITY_LB_ADDON = 0.10
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/engine_regions_release.tcl
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_finish.tcl

# Clock tree. Clock wires are estimated on M5, where the trunks run. Every SRAM sits behind its
# wrapper's clock gate, so the tree builder balances it as a leaf of its engine's register tree,
# not on a macro tree of its own. Taking the SRAMs' clock pins off while the tree was built
# clocked them 60 ps after their registers and lost 50 ps of setup, so they stay on. The tree's
# nets get no non-default rule: with double spacing two trunks detoured to three times their
# length around the SRAM columns. Timing is repaired after the tree (cts_finish.tcl), once the
# constraints have been read again against it. The hold margin covers what flat timing with
# the top adds.
#
# The partition's insertion delay is paid again at the top by every port register, whose
# derated latency takes about a third of its length from the north inputs' window
# (specification, Ports). The tree is therefore built of SLVT buffers, the gates are SLVT, and
# sink clusters span at most 60 um: on the placed partition the tree's latency fell from
# 340-367 ps (LVT buffers, RVT gates) to 235-254 ps, with 600 buffers in place of 1,130.
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/wire_rc.tcl
export CTS_ARGS = -buf_list BUFx12f_ASAP7_75t_SL -root_buf BUFx16f_ASAP7_75t_SL -max_skew 30 -apply_ndr none -sink_clustering_max_diameter 60
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_SL
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Port registers more than 12 ps before the registers' mean arrival on the routed wires get a
# delay repeater ahead of their clock pins in the ECO stage (port_balance.tcl), so that all
# stay within sign-off's 35 ps.
export CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export PORT_BALANCE_EARLY_PS = 12
export CONSTRAINTS_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_prepare.tcl
export GRT_SETUP_SLACK_MARGIN = -60
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_repair.tcl
