# Ullmannite-IBC, 1.2 GHz speed grade: limits from the specification

kind = "block"
kit  = "asap7"

# planned size is about 50,000 cells; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 2.0

# Clocks, one entry a mode; the shift clock is unchanged
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 4.0
uncertainty_ns = [0.010, 0.028]

# Port budgets, functional mode; each interface's budget holds in both directions.
# in_ and out_ keep their share of the period at 1.06 GHz (376 and 424 ps of 0.943 ns).
# fb_ keeps its 518 ps, since mode decision sits across the core and that route
# does not get faster with the clock.
[[timing.port]]
name      = "in_*"
modes     = ["func"]
input_ns  = [0.0, 0.332]
output_ns = [0.0, 0.332]

[[timing.port]]
name      = "out_*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = "fb_*"
modes     = ["func"]
input_ns  = [0.0, 0.518]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Signals on M1 to M7, power on M8 and M9
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power estimates of the specification (4 and 2 mW at 1.06 GHz),
# scaled with the clock to 1.2 GHz
[power]
macro_mw.fakeram7_64x256    = 4.53
macro_mw.fakeregfile_128x64 = 2.26

# Sustained throughput and the latency bound, from the workload run
[[goal]]
figure = "bench_throughput_pct"
min    = 100.0

[[goal]]
figure = "bench_latency_margin_cycles"
min    = 0.0

# Outline of the 1.06 GHz block, so that the grade fits the same slot:
# 3:2 core of 191.6 x 127.7 um with its 1.08 um margin, 25,163 um2
[[goal]]
figure = "die_area_um2"
max    = 25200.0
