# Kpalime-DM top level: the specification's limits.
kind = "block"
kit = "asap7"

# Planned size of the top's own logic is about 28,000 instances; this is the ceiling, twice the estimate.
cells = 56000

[limits]
# 3% per rail at 1.25 times full-load power is 2.4% at full load, shared 1.8% here and 0.6% in each partition.
ir_drop_pct = 1.8

[routing]
top_layer = "M7"

# Scan shift drives core_clk at 200 MHz.
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# 1.41 GHz at SS, 0.63 V, 100 C.
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

# TAP clock, 25 MHz, asynchronous to core_clk.
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "bist"]
period_ns = 40.0

# North edge: outer FEC encoder and deframer.
[[timing.port]]
name = "tx_in_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "rx_out_*"
modes = ["func", "bist"]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# South edge: inner FEC encoder and decoder.
[[timing.port]]
name = "tx_out_*"
modes = ["func", "bist"]
output_ns = [0.0, 0.280]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "rx_in_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.280]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# 180 G amplitudes/s at 1.41 GHz is 127.66 amplitudes per cycle each way.
[[goal]]
figure = "bench_tx_amplitudes_per_cycle"
min = 127.66

[[goal]]
figure = "bench_rx_amplitudes_per_cycle"
min = 127.66

# Outline at RTL freeze: 1,827.36 x 182.52 um, eight partitions in one row with their channels and
# the north and south strips.
[[goal]]
figure = "die_area_um2"
max = 333530
