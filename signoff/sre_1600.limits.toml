# maroua-sre at the 1.6 ghz speed grade of the next stepping, one flat level
# same function, outline and pins as the 1.5 ghz databases; the next stepping's hold and transition rules

kind = "block"
kit = "asap7"

# the size check allows 1.5 times this figure: a ceiling of 170,000 cells, twice the planned 85,000
cells = 113334

[limits]
ir_drop_pct = 2.0

# data transition of the next stepping
[timing]
max_slew_ns = 0.090

# clocks: hold uncertainty of the next stepping, 10 ps
[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.625

[[timing.clock]]
name = "lite_clk"
modes = ["func"]
period_ns = 1.25

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0

# ports: the neighbours' budgets stay as they are at 1.5 ghz
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["s_axis_rd_*", "m_axis_cd_*"]
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# every target holds at ss, so power and drop are judged there
# 1.2 mw for each sram macro at 1.5 ghz, an estimate, scaled to 1.6 ghz
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 1.28
macro_mw.fakeram7_64x256 = 1.28

# iteration cycles at 64 lanes, from the workload run
[[goal]]
figure = "iteration_cycles_at_64_lanes"
value = "bench_iteration_cycles * bench_lanes / 64"
max = 2300

# the outline of the 1.5 ghz databases, which does not grow: die 369.09 x 232.20 um
[[goal]]
figure = "die_area_um2"
max = 85703
