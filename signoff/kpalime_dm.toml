include = "signoff/kpalime_dm.limits.toml"
design = "design.json"

[vars]
layout = "build/flow/kpalime_dm/results/asap7/kpalime_dm/base"
partition = "build/flow/shaping_partition/results/asap7/shaping_partition/base"

[files]
synth = "build/synth/kpalime_dm/kpalime_dm.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kpalime_dm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kpalime_dm.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/kpalime_dm.sdc"]

# tck has the core clock's uncertainty
[[timing.clock]]
name = "tck"
uncertainty_ns = [0.008, 0.021]

# Budgets of the ports that the specification's limits leave to us. Scan ports get a fifth of
# the core period from the tester. The last chain, of the TAP's registers, shifts on tck and has
# a fifth of its period, which these bounds cover too. In shift, the data ports fall to "*".

[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.141]
output_ns = [0.0, 0.141]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "td*"
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "tms"
input_ns = [0.0, 10.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# the hardened partition, with a timing view for each corner from its own flow
[[macro]]
name = "shaping_partition"
lef = "$partition/shaping_partition.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$partition/shaping_partition_slow.lib", fast = "$partition/shaping_partition_fast.lib", typical = "$partition/shaping_partition_typ.lib" }

# The SRAMs inside the partition, with the partition's copies of their views.
[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/synth/macros/fakeram_256x64.lib" }
model = ["rtl/sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
lib = { typical = "build/synth/macros/fakeram7_128x64.lib" }
model = ["rtl/sim/fakeram7_128x64.sv"]

# Shift does not reset the core, and the synchronizer's flops are not on a chain.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "the tester holds core_rst_n released while the chains shift, and the reset synchronizer is not on a chain"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_tap.core_reset_flag*"]
reason = "a core reset of any length sets the TAP's flag asynchronously; tck reads the flag only through u_core_reset_sync, and clears it only once that copy is seen and the core has been out of reset for two tck edges"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously at the pin and released through a two-stage synchronizer in each clock domain"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 TAP reset, which clears the TAP's registers directly; the host releases it with TMS high, so the state machine stays in Test-Logic-Reset whatever the release timing"

# Each top scan input runs straight to a partition's chain input. Traffic and BIST hold scan_en
# at 0, so the partition's scan flops take their functional data and never sample it.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_partition[*].u_partition.scan_in"]
modes = ["func", "bist"]
reason = "scan data is sampled only while scan_en is 1; func and bist hold scan_en at 0 by case analysis, so the partitions' chain inputs are never captured in these modes, and shift times them as synchronous inputs"

# the TAP's requests into the core, and the status snapshot back into tck
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request*", "u_tap.bist_token*", "u_tap.snapshot_request*"]
reason = "levels from tck into two-stage synchronizers in the BIST sequencer and the status snapshot"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_sequencer.u_snapshot.snapshot_ack*"]
reason = "the snapshot's acknowledge into a two-stage synchronizer in the TAP"

[[crossing]]
scheme = "qualified"
from = ["u_bist_sequencer.u_snapshot.snapshot_*"]
reason = "status words held from the load before the acknowledge changes, copied in tck only after the synchronized acknowledge has changed"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement; test_mode is held low with scan_en because it opens the clock gates"

[power]
# Bump sites, five points on the M9 straps under each bump, as flow/scripts/supply_sources.tcl
# writes them for the die and bump settings of flow/kpalime_dm/config.mk (generated; rerun it
# when those change). Columns alternate VDD and VSS from the west.
sources.VDD = [
  ["M9", 30.680, 41.260], ["M9", 34.680, 41.260], ["M9", 38.680, 41.260], ["M9", 42.680, 41.260], ["M9", 46.680, 41.260],
  ["M9", 30.680, 91.260], ["M9", 34.680, 91.260], ["M9", 38.680, 91.260], ["M9", 42.680, 91.260], ["M9", 46.680, 91.260],
  ["M9", 30.680, 141.260], ["M9", 34.680, 141.260], ["M9", 38.680, 141.260], ["M9", 42.680, 141.260], ["M9", 46.680, 141.260],
  ["M9", 130.680, 41.260], ["M9", 134.680, 41.260], ["M9", 138.680, 41.260], ["M9", 142.680, 41.260], ["M9", 146.680, 41.260],
  ["M9", 130.680, 91.260], ["M9", 134.680, 91.260], ["M9", 138.680, 91.260], ["M9", 142.680, 91.260], ["M9", 146.680, 91.260],
  ["M9", 130.680, 141.260], ["M9", 134.680, 141.260], ["M9", 138.680, 141.260], ["M9", 142.680, 141.260], ["M9", 146.680, 141.260],
  ["M9", 230.680, 41.260], ["M9", 234.680, 41.260], ["M9", 238.680, 41.260], ["M9", 242.680, 41.260], ["M9", 246.680, 41.260],
  ["M9", 230.680, 91.260], ["M9", 234.680, 91.260], ["M9", 238.680, 91.260], ["M9", 242.680, 91.260], ["M9", 246.680, 91.260],
  ["M9", 230.680, 141.260], ["M9", 234.680, 141.260], ["M9", 238.680, 141.260], ["M9", 242.680, 141.260], ["M9", 246.680, 141.260],
  ["M9", 330.680, 41.260], ["M9", 334.680, 41.260], ["M9", 338.680, 41.260], ["M9", 342.680, 41.260], ["M9", 346.680, 41.260],
  ["M9", 330.680, 91.260], ["M9", 334.680, 91.260], ["M9", 338.680, 91.260], ["M9", 342.680, 91.260], ["M9", 346.680, 91.260],
  ["M9", 330.680, 141.260], ["M9", 334.680, 141.260], ["M9", 338.680, 141.260], ["M9", 342.680, 141.260], ["M9", 346.680, 141.260],
  ["M9", 430.680, 41.260], ["M9", 434.680, 41.260], ["M9", 438.680, 41.260], ["M9", 442.680, 41.260], ["M9", 446.680, 41.260],
  ["M9", 430.680, 91.260], ["M9", 434.680, 91.260], ["M9", 438.680, 91.260], ["M9", 442.680, 91.260], ["M9", 446.680, 91.260],
  ["M9", 430.680, 141.260], ["M9", 434.680, 141.260], ["M9", 438.680, 141.260], ["M9", 442.680, 141.260], ["M9", 446.680, 141.260],
  ["M9", 530.680, 41.260], ["M9", 534.680, 41.260], ["M9", 538.680, 41.260], ["M9", 542.680, 41.260], ["M9", 546.680, 41.260],
  ["M9", 530.680, 91.260], ["M9", 534.680, 91.260], ["M9", 538.680, 91.260], ["M9", 542.680, 91.260], ["M9", 546.680, 91.260],
  ["M9", 530.680, 141.260], ["M9", 534.680, 141.260], ["M9", 538.680, 141.260], ["M9", 542.680, 141.260], ["M9", 546.680, 141.260],
  ["M9", 630.680, 41.260], ["M9", 634.680, 41.260], ["M9", 638.680, 41.260], ["M9", 642.680, 41.260], ["M9", 646.680, 41.260],
  ["M9", 630.680, 91.260], ["M9", 634.680, 91.260], ["M9", 638.680, 91.260], ["M9", 642.680, 91.260], ["M9", 646.680, 91.260],
  ["M9", 630.680, 141.260], ["M9", 634.680, 141.260], ["M9", 638.680, 141.260], ["M9", 642.680, 141.260], ["M9", 646.680, 141.260],
  ["M9", 730.680, 41.260], ["M9", 734.680, 41.260], ["M9", 738.680, 41.260], ["M9", 742.680, 41.260], ["M9", 746.680, 41.260],
  ["M9", 730.680, 91.260], ["M9", 734.680, 91.260], ["M9", 738.680, 91.260], ["M9", 742.680, 91.260], ["M9", 746.680, 91.260],
  ["M9", 730.680, 141.260], ["M9", 734.680, 141.260], ["M9", 738.680, 141.260], ["M9", 742.680, 141.260], ["M9", 746.680, 141.260],
  ["M9", 830.680, 41.260], ["M9", 834.680, 41.260], ["M9", 838.680, 41.260], ["M9", 842.680, 41.260], ["M9", 846.680, 41.260],
  ["M9", 830.680, 91.260], ["M9", 834.680, 91.260], ["M9", 838.680, 91.260], ["M9", 842.680, 91.260], ["M9", 846.680, 91.260],
  ["M9", 830.680, 141.260], ["M9", 834.680, 141.260], ["M9", 838.680, 141.260], ["M9", 842.680, 141.260], ["M9", 846.680, 141.260],
  ["M9", 930.680, 41.260], ["M9", 934.680, 41.260], ["M9", 938.680, 41.260], ["M9", 942.680, 41.260], ["M9", 946.680, 41.260],
  ["M9", 930.680, 91.260], ["M9", 934.680, 91.260], ["M9", 938.680, 91.260], ["M9", 942.680, 91.260], ["M9", 946.680, 91.260],
  ["M9", 930.680, 141.260], ["M9", 934.680, 141.260], ["M9", 938.680, 141.260], ["M9", 942.680, 141.260], ["M9", 946.680, 141.260],
  ["M9", 1030.680, 41.260], ["M9", 1034.680, 41.260], ["M9", 1038.680, 41.260], ["M9", 1042.680, 41.260], ["M9", 1046.680, 41.260],
  ["M9", 1030.680, 91.260], ["M9", 1034.680, 91.260], ["M9", 1038.680, 91.260], ["M9", 1042.680, 91.260], ["M9", 1046.680, 91.260],
  ["M9", 1030.680, 141.260], ["M9", 1034.680, 141.260], ["M9", 1038.680, 141.260], ["M9", 1042.680, 141.260], ["M9", 1046.680, 141.260],
  ["M9", 1130.680, 41.260], ["M9", 1134.680, 41.260], ["M9", 1138.680, 41.260], ["M9", 1142.680, 41.260], ["M9", 1146.680, 41.260],
  ["M9", 1130.680, 91.260], ["M9", 1134.680, 91.260], ["M9", 1138.680, 91.260], ["M9", 1142.680, 91.260], ["M9", 1146.680, 91.260],
  ["M9", 1130.680, 141.260], ["M9", 1134.680, 141.260], ["M9", 1138.680, 141.260], ["M9", 1142.680, 141.260], ["M9", 1146.680, 141.260],
  ["M9", 1230.680, 41.260], ["M9", 1234.680, 41.260], ["M9", 1238.680, 41.260], ["M9", 1242.680, 41.260], ["M9", 1246.680, 41.260],
  ["M9", 1230.680, 91.260], ["M9", 1234.680, 91.260], ["M9", 1238.680, 91.260], ["M9", 1242.680, 91.260], ["M9", 1246.680, 91.260],
  ["M9", 1230.680, 141.260], ["M9", 1234.680, 141.260], ["M9", 1238.680, 141.260], ["M9", 1242.680, 141.260], ["M9", 1246.680, 141.260],
  ["M9", 1330.680, 41.260], ["M9", 1334.680, 41.260], ["M9", 1338.680, 41.260], ["M9", 1342.680, 41.260], ["M9", 1346.680, 41.260],
  ["M9", 1330.680, 91.260], ["M9", 1334.680, 91.260], ["M9", 1338.680, 91.260], ["M9", 1342.680, 91.260], ["M9", 1346.680, 91.260],
  ["M9", 1330.680, 141.260], ["M9", 1334.680, 141.260], ["M9", 1338.680, 141.260], ["M9", 1342.680, 141.260], ["M9", 1346.680, 141.260],
  ["M9", 1430.680, 41.260], ["M9", 1434.680, 41.260], ["M9", 1438.680, 41.260], ["M9", 1442.680, 41.260], ["M9", 1446.680, 41.260],
  ["M9", 1430.680, 91.260], ["M9", 1434.680, 91.260], ["M9", 1438.680, 91.260], ["M9", 1442.680, 91.260], ["M9", 1446.680, 91.260],
  ["M9", 1430.680, 141.260], ["M9", 1434.680, 141.260], ["M9", 1438.680, 141.260], ["M9", 1442.680, 141.260], ["M9", 1446.680, 141.260],
  ["M9", 1530.680, 41.260], ["M9", 1534.680, 41.260], ["M9", 1538.680, 41.260], ["M9", 1542.680, 41.260], ["M9", 1546.680, 41.260],
  ["M9", 1530.680, 91.260], ["M9", 1534.680, 91.260], ["M9", 1538.680, 91.260], ["M9", 1542.680, 91.260], ["M9", 1546.680, 91.260],
  ["M9", 1530.680, 141.260], ["M9", 1534.680, 141.260], ["M9", 1538.680, 141.260], ["M9", 1542.680, 141.260], ["M9", 1546.680, 141.260],
  ["M9", 1630.680, 41.260], ["M9", 1634.680, 41.260], ["M9", 1638.680, 41.260], ["M9", 1642.680, 41.260], ["M9", 1646.680, 41.260],
  ["M9", 1630.680, 91.260], ["M9", 1634.680, 91.260], ["M9", 1638.680, 91.260], ["M9", 1642.680, 91.260], ["M9", 1646.680, 91.260],
  ["M9", 1630.680, 141.260], ["M9", 1634.680, 141.260], ["M9", 1638.680, 141.260], ["M9", 1642.680, 141.260], ["M9", 1646.680, 141.260],
  ["M9", 1730.680, 41.260], ["M9", 1734.680, 41.260], ["M9", 1738.680, 41.260], ["M9", 1742.680, 41.260], ["M9", 1746.680, 41.260],
  ["M9", 1730.680, 91.260], ["M9", 1734.680, 91.260], ["M9", 1738.680, 91.260], ["M9", 1742.680, 91.260], ["M9", 1746.680, 91.260],
  ["M9", 1730.680, 141.260], ["M9", 1734.680, 141.260], ["M9", 1738.680, 141.260], ["M9", 1742.680, 141.260], ["M9", 1746.680, 141.260],
]
sources.VSS = [
  ["M9", 80.680, 41.260], ["M9", 84.680, 41.260], ["M9", 88.680, 41.260], ["M9", 92.680, 41.260], ["M9", 96.680, 41.260],
  ["M9", 80.680, 91.260], ["M9", 84.680, 91.260], ["M9", 88.680, 91.260], ["M9", 92.680, 91.260], ["M9", 96.680, 91.260],
  ["M9", 80.680, 141.260], ["M9", 84.680, 141.260], ["M9", 88.680, 141.260], ["M9", 92.680, 141.260], ["M9", 96.680, 141.260],
  ["M9", 180.680, 41.260], ["M9", 184.680, 41.260], ["M9", 188.680, 41.260], ["M9", 192.680, 41.260], ["M9", 196.680, 41.260],
  ["M9", 180.680, 91.260], ["M9", 184.680, 91.260], ["M9", 188.680, 91.260], ["M9", 192.680, 91.260], ["M9", 196.680, 91.260],
  ["M9", 180.680, 141.260], ["M9", 184.680, 141.260], ["M9", 188.680, 141.260], ["M9", 192.680, 141.260], ["M9", 196.680, 141.260],
  ["M9", 280.680, 41.260], ["M9", 284.680, 41.260], ["M9", 288.680, 41.260], ["M9", 292.680, 41.260], ["M9", 296.680, 41.260],
  ["M9", 280.680, 91.260], ["M9", 284.680, 91.260], ["M9", 288.680, 91.260], ["M9", 292.680, 91.260], ["M9", 296.680, 91.260],
  ["M9", 280.680, 141.260], ["M9", 284.680, 141.260], ["M9", 288.680, 141.260], ["M9", 292.680, 141.260], ["M9", 296.680, 141.260],
  ["M9", 380.680, 41.260], ["M9", 384.680, 41.260], ["M9", 388.680, 41.260], ["M9", 392.680, 41.260], ["M9", 396.680, 41.260],
  ["M9", 380.680, 91.260], ["M9", 384.680, 91.260], ["M9", 388.680, 91.260], ["M9", 392.680, 91.260], ["M9", 396.680, 91.260],
  ["M9", 380.680, 141.260], ["M9", 384.680, 141.260], ["M9", 388.680, 141.260], ["M9", 392.680, 141.260], ["M9", 396.680, 141.260],
  ["M9", 480.680, 41.260], ["M9", 484.680, 41.260], ["M9", 488.680, 41.260], ["M9", 492.680, 41.260], ["M9", 496.680, 41.260],
  ["M9", 480.680, 91.260], ["M9", 484.680, 91.260], ["M9", 488.680, 91.260], ["M9", 492.680, 91.260], ["M9", 496.680, 91.260],
  ["M9", 480.680, 141.260], ["M9", 484.680, 141.260], ["M9", 488.680, 141.260], ["M9", 492.680, 141.260], ["M9", 496.680, 141.260],
  ["M9", 580.680, 41.260], ["M9", 584.680, 41.260], ["M9", 588.680, 41.260], ["M9", 592.680, 41.260], ["M9", 596.680, 41.260],
  ["M9", 580.680, 91.260], ["M9", 584.680, 91.260], ["M9", 588.680, 91.260], ["M9", 592.680, 91.260], ["M9", 596.680, 91.260],
  ["M9", 580.680, 141.260], ["M9", 584.680, 141.260], ["M9", 588.680, 141.260], ["M9", 592.680, 141.260], ["M9", 596.680, 141.260],
  ["M9", 680.680, 41.260], ["M9", 684.680, 41.260], ["M9", 688.680, 41.260], ["M9", 692.680, 41.260], ["M9", 696.680, 41.260],
  ["M9", 680.680, 91.260], ["M9", 684.680, 91.260], ["M9", 688.680, 91.260], ["M9", 692.680, 91.260], ["M9", 696.680, 91.260],
  ["M9", 680.680, 141.260], ["M9", 684.680, 141.260], ["M9", 688.680, 141.260], ["M9", 692.680, 141.260], ["M9", 696.680, 141.260],
  ["M9", 780.680, 41.260], ["M9", 784.680, 41.260], ["M9", 788.680, 41.260], ["M9", 792.680, 41.260], ["M9", 796.680, 41.260],
  ["M9", 780.680, 91.260], ["M9", 784.680, 91.260], ["M9", 788.680, 91.260], ["M9", 792.680, 91.260], ["M9", 796.680, 91.260],
  ["M9", 780.680, 141.260], ["M9", 784.680, 141.260], ["M9", 788.680, 141.260], ["M9", 792.680, 141.260], ["M9", 796.680, 141.260],
  ["M9", 880.680, 41.260], ["M9", 884.680, 41.260], ["M9", 888.680, 41.260], ["M9", 892.680, 41.260], ["M9", 896.680, 41.260],
  ["M9", 880.680, 91.260], ["M9", 884.680, 91.260], ["M9", 888.680, 91.260], ["M9", 892.680, 91.260], ["M9", 896.680, 91.260],
  ["M9", 880.680, 141.260], ["M9", 884.680, 141.260], ["M9", 888.680, 141.260], ["M9", 892.680, 141.260], ["M9", 896.680, 141.260],
  ["M9", 980.680, 41.260], ["M9", 984.680, 41.260], ["M9", 988.680, 41.260], ["M9", 992.680, 41.260], ["M9", 996.680, 41.260],
  ["M9", 980.680, 91.260], ["M9", 984.680, 91.260], ["M9", 988.680, 91.260], ["M9", 992.680, 91.260], ["M9", 996.680, 91.260],
  ["M9", 980.680, 141.260], ["M9", 984.680, 141.260], ["M9", 988.680, 141.260], ["M9", 992.680, 141.260], ["M9", 996.680, 141.260],
  ["M9", 1080.680, 41.260], ["M9", 1084.680, 41.260], ["M9", 1088.680, 41.260], ["M9", 1092.680, 41.260], ["M9", 1096.680, 41.260],
  ["M9", 1080.680, 91.260], ["M9", 1084.680, 91.260], ["M9", 1088.680, 91.260], ["M9", 1092.680, 91.260], ["M9", 1096.680, 91.260],
  ["M9", 1080.680, 141.260], ["M9", 1084.680, 141.260], ["M9", 1088.680, 141.260], ["M9", 1092.680, 141.260], ["M9", 1096.680, 141.260],
  ["M9", 1180.680, 41.260], ["M9", 1184.680, 41.260], ["M9", 1188.680, 41.260], ["M9", 1192.680, 41.260], ["M9", 1196.680, 41.260],
  ["M9", 1180.680, 91.260], ["M9", 1184.680, 91.260], ["M9", 1188.680, 91.260], ["M9", 1192.680, 91.260], ["M9", 1196.680, 91.260],
  ["M9", 1180.680, 141.260], ["M9", 1184.680, 141.260], ["M9", 1188.680, 141.260], ["M9", 1192.680, 141.260], ["M9", 1196.680, 141.260],
  ["M9", 1280.680, 41.260], ["M9", 1284.680, 41.260], ["M9", 1288.680, 41.260], ["M9", 1292.680, 41.260], ["M9", 1296.680, 41.260],
  ["M9", 1280.680, 91.260], ["M9", 1284.680, 91.260], ["M9", 1288.680, 91.260], ["M9", 1292.680, 91.260], ["M9", 1296.680, 91.260],
  ["M9", 1280.680, 141.260], ["M9", 1284.680, 141.260], ["M9", 1288.680, 141.260], ["M9", 1292.680, 141.260], ["M9", 1296.680, 141.260],
  ["M9", 1380.680, 41.260], ["M9", 1384.680, 41.260], ["M9", 1388.680, 41.260], ["M9", 1392.680, 41.260], ["M9", 1396.680, 41.260],
  ["M9", 1380.680, 91.260], ["M9", 1384.680, 91.260], ["M9", 1388.680, 91.260], ["M9", 1392.680, 91.260], ["M9", 1396.680, 91.260],
  ["M9", 1380.680, 141.260], ["M9", 1384.680, 141.260], ["M9", 1388.680, 141.260], ["M9", 1392.680, 141.260], ["M9", 1396.680, 141.260],
  ["M9", 1480.680, 41.260], ["M9", 1484.680, 41.260], ["M9", 1488.680, 41.260], ["M9", 1492.680, 41.260], ["M9", 1496.680, 41.260],
  ["M9", 1480.680, 91.260], ["M9", 1484.680, 91.260], ["M9", 1488.680, 91.260], ["M9", 1492.680, 91.260], ["M9", 1496.680, 91.260],
  ["M9", 1480.680, 141.260], ["M9", 1484.680, 141.260], ["M9", 1488.680, 141.260], ["M9", 1492.680, 141.260], ["M9", 1496.680, 141.260],
  ["M9", 1580.680, 41.260], ["M9", 1584.680, 41.260], ["M9", 1588.680, 41.260], ["M9", 1592.680, 41.260], ["M9", 1596.680, 41.260],
  ["M9", 1580.680, 91.260], ["M9", 1584.680, 91.260], ["M9", 1588.680, 91.260], ["M9", 1592.680, 91.260], ["M9", 1596.680, 91.260],
  ["M9", 1580.680, 141.260], ["M9", 1584.680, 141.260], ["M9", 1588.680, 141.260], ["M9", 1592.680, 141.260], ["M9", 1596.680, 141.260],
  ["M9", 1680.680, 41.260], ["M9", 1684.680, 41.260], ["M9", 1688.680, 41.260], ["M9", 1692.680, 41.260], ["M9", 1696.680, 41.260],
  ["M9", 1680.680, 91.260], ["M9", 1684.680, 91.260], ["M9", 1688.680, 91.260], ["M9", 1692.680, 91.260], ["M9", 1696.680, 91.260],
  ["M9", 1680.680, 141.260], ["M9", 1684.680, 141.260], ["M9", 1688.680, 141.260], ["M9", 1692.680, 141.260], ["M9", 1696.680, 141.260],
  ["M9", 1780.680, 41.260], ["M9", 1784.680, 41.260], ["M9", 1788.680, 41.260], ["M9", 1792.680, 41.260], ["M9", 1796.680, 41.260],
  ["M9", 1780.680, 91.260], ["M9", 1784.680, 91.260], ["M9", 1788.680, 91.260], ["M9", 1792.680, 91.260], ["M9", 1796.680, 91.260],
  ["M9", 1780.680, 141.260], ["M9", 1784.680, 141.260], ["M9", 1788.680, 141.260], ["M9", 1792.680, 141.260], ["M9", 1796.680, 141.260],
]
# Each partition draws its own sign-off run's full-load power, its SRAMs' share included.
