# Katydid-PCU slice partition: the specification's targets
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_64x256 = 6.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# Outline, fixed at RTL freeze from the base netlist at 51% utilization:
# die 89.856 x 98.280 um. The final revision keeps it.
[[goal]]
figure = "die_area_um2"
max = 8831.1

[[goal]]
figure = "die_width_um"
max = 89.86

[[goal]]
figure = "die_height_um"
max = 98.29
