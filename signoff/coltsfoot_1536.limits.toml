# ------------------------------------------------------------------
# coltsfoot_1536.limits.toml  Limits of the 1,536 MHz speed grade
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Planned size is about 80,000 placed cells at 15 lanes. This is a
# ceiling of twice that estimate, because synthesis settings alone
# move the count by half.
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Memory power for static IR analysis, as estimated for a macro that
# is read every cycle. The 3 mW and 5 mW estimates at 1,474.56 MHz are
# scaled to 1,536 MHz, since a read costs the same energy.
[power]
macro_mw.fakeram7_256x32 = 3.125
macro_mw.fakeram_256x64  = 5.21

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# The 1,536 MHz grade is 50 times the 30.72 MHz modem rate. Every
# other limit, budget and goal is the 1,474.56 MHz grade's, except the
# memory power above.
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.651042
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func"]
period_ns      = 8.138
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

[[timing.port]]
name   = ["clk", "pclk"]
driver = "BUFx8_ASAP7_75t_L"

# Tone stream from the adjacent receive FFT, both directions
[[timing.port]]
name      = ["tone_*"]
modes     = ["func"]
input_ns  = [0.0, 0.270]
output_ns = [0.0, 0.270]

# Report stream, both directions
[[timing.port]]
name      = ["report_*"]
modes     = ["func"]
input_ns  = [0.0, 0.340]
output_ns = [0.0, 0.340]

# APB and its interrupt
[[timing.port]]
name      = ["p*", "irq"]
modes     = ["func"]
input_ns  = [0.0, 3.6]
output_ns = [0.0, 3.6]

# Every port during scan shift, against the 10 ns test clocks
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# ------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------

# ceil(30/lanes) passes of 14,400 cycles per comb offset, plus at most
# 900 for the sweep, at any accepted lane count. The first three goals
# pin the printed pass count to ceil(30/lanes).
[[goal]]
figure = "bench_lanes"
min    = 6
max    = 15

[[goal]]
figure = "pass_capacity"
value  = "bench_passes_per_comb * bench_lanes"
min    = 30

[[goal]]
figure = "pass_spare"
value  = "(bench_passes_per_comb - 1) * bench_lanes"
max    = 29

[[goal]]
figure = "sweep_cycles_per_comb"
value  = "bench_cycles_per_comb - 14400 * bench_passes_per_comb"
max    = 900

# Outline fixed at RTL freeze: 72,208 synthesized cells, 12,261 um2 of
# cells after scan and 7,022 um2 of macros give a core of 63% starting
# utilization in an L of height 144.72 um and width 289.44 um (2:1),
# whose bounding box is 41,887.76 um2. The outline does not grow.
[[goal]]
figure = "die_area_um2"
max    = 41887.76

[[goal]]
figure = "die_width_um"
max    = 289.44

[[goal]]
figure = "die_height_um"
max    = 144.72
