kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 2.4              # 3% at 1.25 times the peak workload's power, and static drop scales with current

[routing]
top_layer = "M7"               # M8 and M9 carry power only

[power]
workload = "test=peak"         # both record lanes and the drain at full rate, every macro accessed every cycle
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x256 = 5.0

# CLOCKS

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# PORTS

[[timing.port]]
name = ["rec*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["idx*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["drain*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["reg*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# GOALS

[[goal]]
figure = "bench_cycles_per_warp"   # two-word records, from the index port to the drain
max = 10.0
