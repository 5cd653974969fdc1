# Tekoa-LB loop-stream buffer: the specification's limits for the one level, placed flat.
kind = "block"
kit = "asap7"

# Planned size about 46,000 cells at 16 lanes, as the first synthesis corrected the estimate of
# 80,000; the figure here is twice that.
cells = 92000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.909

# Clocks. Core 1.1 GHz and APB 100 MHz in the functional mode; both shift at 100 MHz.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# Port budgets, outside delay from the mean clock arrival. Functional mode by interface.
[[timing.port]]
name = ["dq_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["pd_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["be_*"]
modes = ["func"]
input_ns = [0.0, 0.455]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Scan ports in the functional mode, and every port in shift.
[[timing.port]]
name = ["*"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# The specification's macro power for the static IR drop, 1.5 mW per body macro and 3 mW per
# predictor macro (estimates). Sign-off adds them to each instance on top of what the SRAM
# Liberty charges, so the drop is never judged below them.
[power.macro_mw]
fakeram_32x46 = 1.5
fakeram7_256x34 = 3.0

# Sustained replay throughput, one bundle per cycle.
[[goal]]
figure = "bench_replay_bundles_per_cycle"
min = 1.0

# Outline fixed at RTL freeze: 62% starting utilization of the frozen netlist (cells, taps and
# macros over the core), a 1.6:1 rectangle.
[[goal]]
figure = "die_area_um2"
min = 20500
max = 20720

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.592
max = 1.608
