# Shader program cache limits, 1.1 GHz speed grade
# Same block, outline and targets as the 900 MHz part; only the core clock period and the macro power at full rate change.

kind = "block"
kit = "asap7"

# planned size ceiling: twice the 50,000-instance estimate
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power at full rate, added for IR analysis: the 900 MHz figures scaled to 1.1 GHz and rounded up
[power]
macro_mw.fakeram_256x128 = 1.96
macro_mw.fakeram_256x64 = 1.11
macro_mw.fakeram7_64x28 = 0.25

# core clock, 1.1 GHz at SS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.035]

# register-ring clock, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

# scan shift, every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# port budgets bind both directions of each port
[[timing.port]]
name = "hdl_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dsp_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "upl_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# hit latency and hit throughput, from the workload run
[[goal]]
figure = "bench_hit_latency_cycles"
max = 6

[[goal]]
figure = "bench_program_interval_cycles"
max = 4.0

# outline frozen with the RTL: 238.572 x 159.030 um die, 1.5:1 at 53% starting utilization
[[goal]]
figure = "die_area_um2"
min = 37939.0
max = 37941.0
