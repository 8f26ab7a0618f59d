kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[timing]
max_delay_ns = 7.407

[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.222]

[[timing.clock]]
name = "clk_core"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "clk_link"
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["in0_clk", "in1_clk", "in2_clk", "in3_clk"]
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["eg0_clk", "eg1_clk", "eg2_clk", "eg3_clk"]
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "spi_sclk"
modes = ["func", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.port]]
name = ["in*_data*", "in*_frame"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.5]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = ["eg*_data*", "eg*_frame"]
modes = ["func", "mbist"]
output_ns = [0.0, 6.5]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = ["spi_cs_n", "spi_mosi", "spi_miso"]
modes = ["func", "mbist"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[goal]]
figure = "bench_throughput_pct"
min = 100.0

[[goal]]
figure = "macro_area_um2"
min = 794000

# square die of 2,580 um, fixed at rtl freeze
[[goal]]
figure = "die_area_um2"
max = 6656400
