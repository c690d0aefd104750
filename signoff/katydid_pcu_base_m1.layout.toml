# katydid_pcu, base_m1 revision (the base with the time-of-day fix, laid out
# anew): layout files, modes, the base slice's view, port budgets, crossings
# and the frozen base outline

[files]
synth = "build/base_m1/katydid_pcu/synth.v"
def = "build/base_m1/katydid_pcu/6_final.def"
gds = "build/base_m1/katydid_pcu/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/katydid_pcu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/katydid_pcu.shift.sdc"]

# The slices are the base's. Their sign-off run under the base_m1 name is the
# one that the level check must find.
[[macro]]
name = "pcu_slice"
lef = "build/pcu_slice/pcu_slice.lef"
gds = "build/pcu_slice/6_final.gds"
lib = { slow = "build/pcu_slice/pcu_slice.ss.lib", typical = "build/pcu_slice/pcu_slice.tt.lib", fast = "build/pcu_slice/pcu_slice.ff.lib" }
report = "build/signoff/pcu_slice_base_m1/report.json"

# Scan ports run at the core clock in the functional mode (chain 19 at the
# time-of-day clock), and every port takes the tester's budget while shifting.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Beats carry the low 32 bits of the time of day, so the upper half of the
# count is not read.
[[allow]]
what = "unread_input"
names = ["tod_count[32]", "tod_count[33]", "tod_count[34]", "tod_count[35]", "tod_count[36]", "tod_count[37]", "tod_count[38]", "tod_count[39]", "tod_count[40]", "tod_count[41]", "tod_count[42]", "tod_count[43]", "tod_count[44]", "tod_count[45]", "tod_count[46]", "tod_count[47]", "tod_count[48]", "tod_count[49]", "tod_count[50]", "tod_count[51]", "tod_count[52]", "tod_count[53]", "tod_count[54]", "tod_count[55]", "tod_count[56]", "tod_count[57]", "tod_count[58]", "tod_count[59]", "tod_count[60]", "tod_count[61]", "tod_count[62]", "tod_count[63]"]
reason = "beats carry only the low 32 bits of the time-of-day count"

# Resets enter their own two-flop synchronizers, and the time of day crosses
# as a held word that the core loads once the synchronized toggle has moved.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_tod_n"]
to = ["u_core_reset_sync.stage1", "u_tod_reset_sync.stage1"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_tod_cross.held_toggle", "u_tod_cross.held_valid"]
to = ["u_tod_cross.u_toggle_sync.stage1", "u_tod_cross.u_valid_sync.stage1"]
reason = "the sample toggle and the valid level of the held time-of-day word"

[[crossing]]
scheme = "qualified"
from = ["u_tod_cross.held_word", "u_tod_cross.held_valid"]
to = ["u_tod_cross.stamp_word", "u_tod_cross.tod_valid", "u_tod_cross.u_stamp_gate.u_icg.ENA"]
reason = "the held word and its valid bit are loaded only when the synchronized toggle has moved, a whole clk_tod period after they changed"

# The fix adds registers to the top, which is synthesized and laid out afresh
# on the base slices' views, in the base's outline and with its pins and pin
# order.
[frozen]
start = "build/katydid_pcu/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the base_m1 top goes to the bring-up boards in place of the base top, so it must keep the base's outline, pins and pin order, which the risk gate, the feed decoder and the bumps were planned around"
