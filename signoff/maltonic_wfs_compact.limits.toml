kind = "block"
kit = "ihp-sg13g2"
cells = 62000                       # twice the planned 31,000: synthesis settings alone move the count by half

[limits]
ir_drop_pct = 1.6                   # 2% per rail at 1.25 times the peak workload's power; static drop is linear in current

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CORNERS
# Setup at slow, 1.08 V, 125 C; hold at slow and fast.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# CLOCKS
[[timing.clock]]
name = "clk_core"                   # 115 MHz quadrant pixel rate
modes = ["func", "mbist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"                       # APB, 50 MHz
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "tck"                        # TAP, 20 MHz
modes = ["func", "mbist", "shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "test_clk"                   # scan shift and capture, 25 MHz on clk_core and pclk
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# PORT BUDGETS
[[timing.port]]
name = ["pix_*"]                    # adjacent neighbour
modes = ["func", "mbist"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["slope_*"]                  # reconstructor across the die
modes = ["func", "mbist"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["mirror_in*"]               # pass-through bus
modes = ["func", "mbist"]
input_ns = [0.0, 3.75]

[[timing.port]]
name = ["mirror_out*"]
modes = ["func", "mbist"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["p*", "t*", "scan_*"]       # APB, TAP and test ports: 40% of their clock's period
modes = ["func", "mbist", "shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]                        # every port under the test clock
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["slope_*"]                  # long route toward the reconstructor
load_ff = 50

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# GOALS
[[goal]]
figure = "bench_subaperture_cycles" # one subaperture per 64 cycles at full pixel rate
max = 64

[[goal]]
figure = "bench_band_latency_cycles" # a band's last record after its last pixel
max = 1100

[[goal]]
figure = "bench_passthrough_cycles" # mirror bus, exactly two cycles
min = 2
max = 2

[[goal]]
figure = "bench_bist_cycles"        # March C- on all twelve macros at the core clock
max = 5999

# OUTLINE
# The compact derivative takes release 4.0's design into a 3:2 die 20% smaller than release 4.0's 4,359,054 um2.
# On the row grid with the same ring margins the core is 2,246.4 x 1,409.9 um, and the twelve macros (1,506,549 um2) and
# release 4.0's routed cells (577,685 um2) fill about 65.8% of it.
[[goal]]
figure = "die_area_um2"             # a 3:2 die, long side east-west, 80% of release 4.0's
max = 3487000
