kind = "block"
kit = "asap7"
cells = 30000

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk_div2"]
modes = ["func"]
period_ns = 1.8824
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk_div4"]
modes = ["func"]
period_ns = 3.7648
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 3.7648
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 1.70]
output_ns = [0.0, 1.70]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0

[[goal]]
figure = "bench_symbols_per_core_cycle"
min = 16.0

[[goal]]
figure = "bench_max_update_latency_div2_cycles"
max = 8
