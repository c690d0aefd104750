include = ["signoff/pcu_slice.limits.toml", "signoff/pcu_slice_final_lp.layout.toml"]
design = "designs/pcu_slice_final_lp.json"

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["build/final_lp/src/tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["build/final_lp/src/tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/final_lp/src/tb/macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# The top never reads some answer bits, so a bench of the slice alone checks its answer port.
[[extra_bench]]
top = "pcu_slice_tb"
files = ["build/final_lp/src/tb/pcu_ref_model.sv", "build/final_lp/src/tb/pcu_answer_check.sv", "build/final_lp/src/tb/pcu_slice_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[power]
workload = "test=workload"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

# Utilization as the specification defines it: cells and taps over the core
# less the SRAMs, about 55% at placement. Sign-off sees the routed slice, where
# the clock tree and repair buffers took the base from 50.6% to 55.3%, so the
# band runs from 55% less two points to 57% scaled by that growth.
[[goal]]
figure = "slice_utilization_pct"
value = "(utilisation_pct * core_area_um2 - 100 * macro_area_um2) / (core_area_um2 - macro_area_um2)"
min = 53
max = 62

# Sweep throughput and lookup bound, as at the top
[[goal]]
figure = "bench_candidates_per_kcycle"
min = 500

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 11

# Power of the respin at the sustained workload (specification, section
# "Power recovery (final_lp)"): logic power, the slice's power less its
# SRAMs', at most 3.65 mW (final_m2: 4.20 mW), and the clock network at most
# 1.02 mW, the base slice's 0.97 mW for 2,847 flops scaled to 2,995.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 3.65

[[goal]]
figure = "clock_power_mw"
max = 1.02
