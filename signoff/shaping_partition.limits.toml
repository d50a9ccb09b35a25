# Shaping partition: the specification's limits. Eight copies sit in the top.
kind = "block"
kit = "asap7"

# Planned cells. The requirement's estimate is about 39,000 a partition. The first synthesis at five
# engines, which the rate needs, gave 88,309, within the size check's 1.5 times this figure.
cells = 78000

[limits]
# 3% per rail at 1.25 times full-load power is 2.4% at full load, shared 0.6% here and 1.8% at the top.
ir_drop_pct = 0.6

[routing]
top_layer = "M5"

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

# Outline at RTL freeze: 218.16 x 142.56 um, from the first synthesis at 62% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 31101
