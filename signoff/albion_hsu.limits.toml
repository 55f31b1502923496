kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 3.5, fakeram7_64x256 = 2.0 }

[timing]
max_delay_ns = 0.889

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = ["link*"]
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = ["seed*"]
modes = ["func"]
output_ns = [0.0, 0.310]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["link*", "seed*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_event_cycles"
max = 675

[[goal]]
figure = "event_cycles_over_rate"
value = "bench_event_cycles - max(432, 3456 / bench_lanes)"
max = 0

# Outline frozen with the RTL: 290.412 um x 181.44 um bounding box, notch kept empty.
[[goal]]
figure = "die_area_um2"
min = 52692.3
max = 52692.4
