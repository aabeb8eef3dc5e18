kind = "block"
kit = "asap7"
cells = 100000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["m_axis_tdata*", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser*"]
load_ff = 8

[[timing.port]]
name = ["s_axis_tdata*", "s_axis_tvalid", "s_axis_tlast", "s_axis_tuser*"]
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["s_axis_tready"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["m_axis_tdata*", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser*"]
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["m_axis_tready"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[limits]
ir_drop_pct = 1

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0

[[goal]]
figure = "bench_stripe_cycles"
max = 44999

[[goal]]
figure = "die_area_um2"
min = 33580
max = 33600
