# Ullmannite-IBC, low-power build: limits from the specification, with
# power at the workload as its one added goal

kind = "block"
kit  = "asap7"

# planned size is about 50,000 cells; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 2.0

# Clocks, one entry a mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 4.0
uncertainty_ns = [0.010, 0.028]

# Port budgets, functional mode; each interface's budget holds in both directions
[[timing.port]]
name      = "in_*"
modes     = ["func"]
input_ns  = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name      = "out_*"
modes     = ["func"]
input_ns  = [0.0, 0.424]
output_ns = [0.0, 0.424]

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

# Macro power estimates from the specification
[power]
macro_mw.fakeram7_64x256    = 4.0
macro_mw.fakeregfile_128x64 = 2.0

# Sustained throughput and the latency bound, from the workload run
[[goal]]
figure = "bench_throughput_pct"
min    = 100.0

[[goal]]
figure = "bench_latency_margin_cycles"
min    = 0.0

# Outline fixed at RTL freeze: 3:2 core at 54% starting utilization of the
# frozen netlist (191.6 x 127.7 um) with its 1.08 um margin, 25,163 um2
[[goal]]
figure = "die_area_um2"
max    = 25200.0

# Power at the workload, TT: at most 60 mW for the cloud part's instances
[[goal]]
figure = "power_mw"
max    = 60.0
