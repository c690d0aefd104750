# Katydid-PCU top level: the specification's targets
kind = "block"
kit = "asap7"
cells = 26000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram_256x64 = 4.0

[timing]
max_delay_ns = 0.943

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "clk_tod"
modes = ["func"]
period_ns = 6.206
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

[[timing.port]]
name = "chg_*"
modes = ["func"]
input_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "tod_*"
modes = ["func"]
input_ns = [0.0, 3.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 11

[[goal]]
figure = "bench_candidates_per_kcycle"
min = 500

# Outline, fixed at RTL freeze: the L of a 294.912 x 212.136 um box less the
# northeast notch of 92.736 x 105.576 um. The die figures are the bounding box.
# The final revision keeps it.
[[goal]]
figure = "die_area_um2"
max = 62561.5

[[goal]]
figure = "die_width_um"
max = 294.92

[[goal]]
figure = "die_height_um"
max = 212.14
