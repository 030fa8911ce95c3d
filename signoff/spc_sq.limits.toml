# Shader program cache limits, square derivative
# Same block, clocks and budgets as the 900 MHz part, in a square outline of the same core area, with half its IR-drop limit.

kind = "block"
kit = "asap7"

# planned size ceiling: twice the 50,000-instance estimate
cells = 100000

# the specification's 3% is shared with the levels above; the derivative's top level gets the other half
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power at full rate, added for IR analysis
[power]
macro_mw.fakeram_256x128 = 1.6
macro_mw.fakeram_256x64 = 0.9
macro_mw.fakeram7_64x28 = 0.2

# core clock, 900 MHz at SS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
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

# square outline: the product's core area of 35,907 um2 as 702 rows by 3,510 sites with a 2.16 um margin on
# every side, 193.860 x 193.860 um
[[goal]]
figure = "die_area_um2"
min = 37581.0
max = 37583.0
