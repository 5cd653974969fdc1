# Tekoa-LB loop-stream buffer at its 1.2 GHz grade: the specification's limits for the one level,
# placed flat, with the core clock at 833 ps. The port budgets keep the specification's shares of
# the core period, and the outline is the one frozen for the 1.1 GHz grade, so that the top takes
# either grade in the same place.
kind = "block"
kit = "asap7"

# Planned size about 46,000 cells at 16 lanes; the figure here is twice that.
cells = 92000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.833

# Clocks. Core 1.2 GHz and APB 100 MHz in the functional mode; both shift at 100 MHz.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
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

# Port budgets, outside delay from the mean clock arrival, at the specification's shares of the
# core period rounded up: decode queue 65% (542 ps), predecode 410/909 (376 ps), back end 455/909
# (417 ps).
[[timing.port]]
name = ["dq_*"]
modes = ["func"]
input_ns = [0.0, 0.542]
output_ns = [0.0, 0.542]

[[timing.port]]
name = ["pd_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = ["be_*"]
modes = ["func"]
input_ns = [0.0, 0.417]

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
# predictor macro at 1.1 GHz (estimates), scaled by the clock to 1.2 GHz and rounded up, since
# they are mostly the macros' read and write energy.
[power.macro_mw]
fakeram_32x46 = 1.64
fakeram7_256x34 = 3.28

# Sustained replay throughput, one bundle per cycle.
[[goal]]
figure = "bench_replay_bundles_per_cycle"
min = 1.0

# Outline: the 1.1 GHz grade's, fixed at its RTL freeze at 62% starting utilization, a 1.6:1
# rectangle.
[[goal]]
figure = "die_area_um2"
min = 20500
max = 20720

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.592
max = 1.608
