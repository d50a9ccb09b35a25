# Kpalime-DM top level, eight partitions in a row
export REPO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS = $(REPO_ROOT)/flow/scripts
include $(REPO_ROOT)/flow/power_interface.mk

export PLATFORM = asap7
export DESIGN_NAME = kpalime_dm
export DESIGN_NICKNAME = kpalime_dm
export WORK_HOME ?= $(REPO_ROOT)/build/flow/kpalime_dm
export NUM_CORES ?= 4

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(REPO_ROOT)/build/synth/kpalime_dm/kpalime_dm.v
export SDC_FILE = $(REPO_ROOT)/constraints/kpalime_dm.sdc

# The partition's abstract and timing views, written by its own flow from its placed or
# routed layout
export PARTITION_RESULTS ?= $(REPO_ROOT)/build/flow/shaping_partition/results/asap7/shaping_partition/base
export PARTITION_LEF ?= $(PARTITION_RESULTS)/shaping_partition.lef
export ADDITIONAL_GDS = $(PARTITION_RESULTS)/6_final.gds

# libraries
export ASAP7_USE_VT ?= RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PARTITION_LEF)
export ADDITIONAL_LIBS = $(PARTITION_RESULTS)/shaping_partition_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_RESULTS)/shaping_partition_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_RESULTS)/shaping_partition_fast.lib

# Floorplan. The partition's die is 218.16 x 142.56 um. Eight in a row with channels of
# 8.64 um (four of the partition's strap pitches, under the 12 um allowed) take
# 8 x 218.16 + 7 x 8.64 = 1,805.76 um, and 10.8 um at each end keeps the row off the die's
# edge, so the die is 1,827.36 um wide. The row sits on 60 rows of south strip (16.2 um) for
# the TX collector and RX input stage, with 80 rows of north strip (21.6 um) above it for the
# pin registers, the parser and the distributors, and one row pitch of margin all round, so
# the die is 16.2 + 142.56 + 21.6 + 2 x 1.08 = 182.52 um tall (10.0 to 1). The channels and
# both ends of the row get no rows, so no cell stands there.
export DIE_AREA = 0 0 1827.36 182.52
export CORE_AREA = 1.08 1.08 1826.28 181.44
export PARTITION_CHANNEL = 8.64

# pins, partitions, keep-outs and grid
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins_top.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros_top.tcl
export MACRO_ROWS_HALO_X = 10.8
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 1.08 1.08
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_top.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/landing_stacks.tcl
export BUMP_PITCH = 50.0
export BUMP_STRAPS = 5
export BUMP_STRAP_WIDTH = 1.6
export BUMP_STRAP_PITCH = 4.0
export STRIP_STRAP_WIDTH = 0.216
export STRIP_STRAP_PITCH = 5.4

# Scan. Each partition's chains run through the top on their own ports, the first ones. The
# top's own core flops share the scan ports after them, but for the last, which the TAP's tck
# flops take.
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_OWN_CHAIN_CLOCKS = tck
export SCAN_CHAIN_LIMIT = 2000

# placement
export PLACE_DENSITY_LB_ADDON = 0.10
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(REPO_ROOT)/flow/kpalime_dm/take_registers.tcl
export TAKE_COPY_REACH = 200
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_finish.tcl

# Clock tree. The partitions' root gates sit at their clock pins and take the clock from a
# trunk of their own, which runs from the clock port to the middle of the die and splits there
# into equal branches. The top's registers hang on a tap at the end of each branch, so paths
# between the top and a partition share their clock up to the tap. The tree builder builds a
# tree below each tap, and a chain of delay repeaters ahead of each tap brings its registers
# to the partitions' mean arrival, which the partition's slow view gives. The chains are set
# again on the extracted wires after routing. Clock trunks are routed on M6 and M7.
#
# Every port register's latency costs the north inputs about a third of its length in window
# (specification, Ports), so the clock is made short where it can be. The trunk is drawn at M6's
# default width, which is the width that sign-off's extraction reads, with SLVT BUFx12f
# repeaters 114 um apart, the fastest per length there (0.32 ps/um at SS by
# flow/scripts/trunk_stage.py). The tap trees, their delay chains and the gates are SLVT as in
# the partition, so that the taps follow the partition's tree from SS to FF.
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/wire_rc.tcl
export CTS_ARGS = -buf_list BUFx12f_ASAP7_75t_SL -root_buf BUFx12f_ASAP7_75t_SL -max_skew 30
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_SL
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare_top.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_finish_top.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TRUNK_BUFFER = BUFx12f_ASAP7_75t_SL
export CLOCK_TRUNK_SPACING = 130
export CLOCK_TRUNK_LAYER = M6
export CLOCK_TRUNK_WIDTH = 0.032
export CLOCK_TRUNK_SEGMENT = 10
export CLOCK_TRUNK_RISE = 4
export CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_SL
export CLOCK_TRUNK_LAYERS = M6-M7
export MIN_CLK_ROUTING_LAYER = M6
export CONSTRAINTS_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
# The last hold repair after routing aims 5 ps past zero. Sign-off reads hold at the north
# inputs a few ps away from the flow either way, and every picosecond of hold delay at FF costs
# about two of setup at SS there, so the ECO gives back hold buffers where setup is short.
export ROUTE_HOLD_MARGIN = 5
# Hold repair at the top takes SLVT buffers only (hold_cells.tcl), the threshold whose delay
# grows least from FF to SS, since the north inputs' hold delay at FF is paid again at SS. Of
# those, BUFx5 and BUFx8 grow least (1.87 and 1.83 times with the derates, against 1.97 for
# BUFx2), so the smaller ones are left out too.
export HOLD_DONT_USE = BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/hold_cells.tcl

# routing layers, with M8 and M9 for the supply alone
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_balance_top.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/upper_layer_rc.tcl
