# Halloysite-BGC limits from the specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[timing]
max_delay_ns = 0.9

# Clocks: functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_noc"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

# Clocks: scan shift mode
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_noc"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# Ports: functional mode
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Ports: scan shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.5

[[goal]]
figure = "bench_pixels_per_kcycle"
min = 450

[[goal]]
figure = "bench_latency_cycles"
max = 18

# Outline fixed at RTL freeze: 52% starting utilization, 1.5:1
[[goal]]
figure = "die_area_um2"
max = 67310

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51
