# The base_m1 slice is the base slice, layout and RTL, since the base_m1 fix
# lies in the top's time-of-day crossing.
include = ["signoff/pcu_slice.limits.toml", "signoff/pcu_slice.layout.toml"]
design = "designs/pcu_slice_base_m1.json"

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["build/base_m1/src/tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["build/base_m1/src/tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/base_m1/src/tb/macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# The top never reads some answer bits (a stale bit on a lookup that it drops, for example), so a
# bench of the slice alone checks its answer port against the interface document's slice ports.
[[extra_bench]]
top = "pcu_slice_tb"
files = ["build/base_m1/src/tb/pcu_ref_model.sv", "build/base_m1/src/tb/pcu_answer_check.sv", "build/base_m1/src/tb/pcu_slice_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[power]
workload = "test=workload"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"
