# Ullmannite-IBC, derivative with register-file banks, leakage-recovery
# ECO: the same limits as the closed derivative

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

# Macro power estimates: the specification's 2 mW for each 128 x 64, and
# 1 mW for each 64 x 64 register file of the banks, the same 0.25 mW a
# kilobit as both of the specification's estimates
[power]
macro_mw.fakeregfile_64x64  = 1.0
macro_mw.fakeregfile_128x64 = 2.0

# Sustained throughput and the latency bound, from the workload run
[[goal]]
figure = "bench_throughput_pct"
min    = 100.0

[[goal]]
figure = "bench_latency_margin_cycles"
min    = 0.0

# Outline set anew: 3:2 core at 54% starting utilization of the
# derivative's netlist, about 22,800 um2 of die, with room for growth
[[goal]]
figure = "die_area_um2"
max    = 23200.0

# Power at the workload, TT: no more than the delivered block's 69.5 mW
[[goal]]
figure = "power_mw"
max    = 69.5
