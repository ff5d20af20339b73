# maroua-sre read-retry stripe recovery engine, one flat level

kind = "block"
kit = "asap7"

# a ceiling at twice the planned 85,000 cells
cells = 170000

[limits]
ir_drop_pct = 2.0

[timing]
max_slew_ns = 0.120

# clocks
[[timing.clock]]
name = "*"
uncertainty_ns = [0.005, 0.020]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.6667

[[timing.clock]]
name = "lite_clk"
modes = ["func"]
period_ns = 1.3333

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0

# ports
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
# 1.2 mw for each sram macro, an estimate
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 1.2
macro_mw.fakeram7_64x256 = 1.2

# iteration cycles at 64 lanes, from the workload run
[[goal]]
figure = "iteration_cycles_at_64_lanes"
value = "bench_iteration_cycles * bench_lanes / 64"
max = 2300

# the outline fixed at rtl freeze: 62% starting utilization in a 1.6:1 rectangle, die 369.09 x 232.20 um
[[goal]]
figure = "die_area_um2"
max = 85703
