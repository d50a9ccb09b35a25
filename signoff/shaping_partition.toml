include = "signoff/shaping_partition.limits.toml"
design = "designs/shaping_partition.json"
# The whole run builds three gate-level simulations of the top bench with eight copies of the
# routed partition side by side (the synthesised and the final netlist, and the activity run), of
# about 9.5 GB each; the activity build did not end within the default 60 minutes beside the
# other two (runs/signoff-4.rst). Twice the time-outs.
patience = 2

[vars]
layout = "build/flow/shaping_partition/results/asap7/shaping_partition/base"

[files]
synth = "build/synth/shaping_partition/shaping_partition.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/shaping_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shaping_partition.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/shaping_partition.sdc"]

# Port budgets of our own, derived in the partition's constraints from the top's pipeline. The top
# drives every pin from a register in its strip and reads every output into one.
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
name = "*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# The SRAMs' Liberty charges every clock edge, enabled or not, so signoff reads copies without
# power groups and takes each macro's full-load power from macro_mw below.
[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/synth/macros/fakeram_256x64.lib" }
model = ["rtl/sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
lib = { typical = "build/synth/macros/fakeram7_128x64.lib" }
model = ["rtl/sim/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement; test_mode is held low with scan_en because it opens the clock gates"

[power]
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_128x64 = 1.6
