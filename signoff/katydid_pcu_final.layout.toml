# katydid_pcu, final revision: layout files, modes, the final slice's view,
# port budgets, supply, crossings and the frozen base layout

[files]
synth = "build/final/katydid_pcu/synth.v"
def = "build/final/katydid_pcu/6_final.def"
gds = "build/final/katydid_pcu/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/katydid_pcu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/katydid_pcu.shift.sdc"]

# The slice's own sign-off run of the final revision is the one that the level
# check must find, not the base's under build/signoff/pcu_slice.
[[macro]]
name = "pcu_slice"
lef = "build/final/pcu_slice/pcu_slice.lef"
gds = "build/final/pcu_slice/6_final.gds"
lib = { slow = "build/final/pcu_slice/pcu_slice.ss.lib", typical = "build/final/pcu_slice/pcu_slice.tt.lib", fast = "build/final/pcu_slice/pcu_slice.ff.lib" }
report = "build/signoff/pcu_slice_final/report.json"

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

# Bumps on a 50 um pitch for each rail, taken as pads of 16 um. Columns stand
# 49.824 um apart (half the slot step), one over the middle of every slice,
# where sign-off draws the slice's current. VDD bumps sit in rows at 20, 70,
# 120 and 170 um, VSS bumps 25 um north of them, none on the notch. Each bump
# feeds the M9 straps of its rail under its pad at points 2 um apart.
[power]
sources.VDD = [
  ["M9", 43.16, 14.0], ["M9", 43.16, 16.0], ["M9", 43.16, 18.0], ["M9", 43.16, 20.0], ["M9", 43.16, 22.0], ["M9", 43.16, 24.0], ["M9", 43.16, 26.0], ["M9", 49.16, 14.0], ["M9", 49.16, 16.0], ["M9", 49.16, 18.0], ["M9", 49.16, 20.0], ["M9", 49.16, 22.0], ["M9", 49.16, 24.0], ["M9", 49.16, 26.0],
  ["M9", 91.16, 14.0], ["M9", 91.16, 16.0], ["M9", 91.16, 18.0], ["M9", 91.16, 20.0], ["M9", 91.16, 22.0], ["M9", 91.16, 24.0], ["M9", 91.16, 26.0], ["M9", 97.16, 14.0], ["M9", 97.16, 16.0], ["M9", 97.16, 18.0], ["M9", 97.16, 20.0], ["M9", 97.16, 22.0], ["M9", 97.16, 24.0], ["M9", 97.16, 26.0], ["M9", 103.16, 14.0], ["M9", 103.16, 16.0], ["M9", 103.16, 18.0], ["M9", 103.16, 20.0], ["M9", 103.16, 22.0], ["M9", 103.16, 24.0], ["M9", 103.16, 26.0],
  ["M9", 145.16, 14.0], ["M9", 145.16, 16.0], ["M9", 145.16, 18.0], ["M9", 145.16, 20.0], ["M9", 145.16, 22.0], ["M9", 145.16, 24.0], ["M9", 145.16, 26.0], ["M9", 151.16, 14.0], ["M9", 151.16, 16.0], ["M9", 151.16, 18.0], ["M9", 151.16, 20.0], ["M9", 151.16, 22.0], ["M9", 151.16, 24.0], ["M9", 151.16, 26.0],
  ["M9", 193.16, 14.0], ["M9", 193.16, 16.0], ["M9", 193.16, 18.0], ["M9", 193.16, 20.0], ["M9", 193.16, 22.0], ["M9", 193.16, 24.0], ["M9", 193.16, 26.0], ["M9", 199.16, 14.0], ["M9", 199.16, 16.0], ["M9", 199.16, 18.0], ["M9", 199.16, 20.0], ["M9", 199.16, 22.0], ["M9", 199.16, 24.0], ["M9", 199.16, 26.0],
  ["M9", 241.16, 14.0], ["M9", 241.16, 16.0], ["M9", 241.16, 18.0], ["M9", 241.16, 20.0], ["M9", 241.16, 22.0], ["M9", 241.16, 24.0], ["M9", 241.16, 26.0], ["M9", 247.16, 14.0], ["M9", 247.16, 16.0], ["M9", 247.16, 18.0], ["M9", 247.16, 20.0], ["M9", 247.16, 22.0], ["M9", 247.16, 24.0], ["M9", 247.16, 26.0], ["M9", 253.16, 14.0], ["M9", 253.16, 16.0], ["M9", 253.16, 18.0], ["M9", 253.16, 20.0], ["M9", 253.16, 22.0], ["M9", 253.16, 24.0], ["M9", 253.16, 26.0],
  ["M9", 43.16, 64.0], ["M9", 43.16, 66.0], ["M9", 43.16, 68.0], ["M9", 43.16, 70.0], ["M9", 43.16, 72.0], ["M9", 43.16, 74.0], ["M9", 43.16, 76.0], ["M9", 49.16, 64.0], ["M9", 49.16, 66.0], ["M9", 49.16, 68.0], ["M9", 49.16, 70.0], ["M9", 49.16, 72.0], ["M9", 49.16, 74.0], ["M9", 49.16, 76.0],
  ["M9", 91.16, 64.0], ["M9", 91.16, 66.0], ["M9", 91.16, 68.0], ["M9", 91.16, 70.0], ["M9", 91.16, 72.0], ["M9", 91.16, 74.0], ["M9", 91.16, 76.0], ["M9", 97.16, 64.0], ["M9", 97.16, 66.0], ["M9", 97.16, 68.0], ["M9", 97.16, 70.0], ["M9", 97.16, 72.0], ["M9", 97.16, 74.0], ["M9", 97.16, 76.0], ["M9", 103.16, 64.0], ["M9", 103.16, 66.0], ["M9", 103.16, 68.0], ["M9", 103.16, 70.0], ["M9", 103.16, 72.0], ["M9", 103.16, 74.0], ["M9", 103.16, 76.0],
  ["M9", 145.16, 64.0], ["M9", 145.16, 66.0], ["M9", 145.16, 68.0], ["M9", 145.16, 70.0], ["M9", 145.16, 72.0], ["M9", 145.16, 74.0], ["M9", 145.16, 76.0], ["M9", 151.16, 64.0], ["M9", 151.16, 66.0], ["M9", 151.16, 68.0], ["M9", 151.16, 70.0], ["M9", 151.16, 72.0], ["M9", 151.16, 74.0], ["M9", 151.16, 76.0],
  ["M9", 193.16, 64.0], ["M9", 193.16, 66.0], ["M9", 193.16, 68.0], ["M9", 193.16, 70.0], ["M9", 193.16, 72.0], ["M9", 193.16, 74.0], ["M9", 193.16, 76.0], ["M9", 199.16, 64.0], ["M9", 199.16, 66.0], ["M9", 199.16, 68.0], ["M9", 199.16, 70.0], ["M9", 199.16, 72.0], ["M9", 199.16, 74.0], ["M9", 199.16, 76.0],
  ["M9", 241.16, 64.0], ["M9", 241.16, 66.0], ["M9", 241.16, 68.0], ["M9", 241.16, 70.0], ["M9", 241.16, 72.0], ["M9", 241.16, 74.0], ["M9", 241.16, 76.0], ["M9", 247.16, 64.0], ["M9", 247.16, 66.0], ["M9", 247.16, 68.0], ["M9", 247.16, 70.0], ["M9", 247.16, 72.0], ["M9", 247.16, 74.0], ["M9", 247.16, 76.0], ["M9", 253.16, 64.0], ["M9", 253.16, 66.0], ["M9", 253.16, 68.0], ["M9", 253.16, 70.0], ["M9", 253.16, 72.0], ["M9", 253.16, 74.0], ["M9", 253.16, 76.0],
  ["M9", 43.16, 114.0], ["M9", 43.16, 116.0], ["M9", 43.16, 118.0], ["M9", 43.16, 120.0], ["M9", 43.16, 122.0], ["M9", 43.16, 124.0], ["M9", 43.16, 126.0], ["M9", 49.16, 114.0], ["M9", 49.16, 116.0], ["M9", 49.16, 118.0], ["M9", 49.16, 120.0], ["M9", 49.16, 122.0], ["M9", 49.16, 124.0], ["M9", 49.16, 126.0],
  ["M9", 91.16, 114.0], ["M9", 91.16, 116.0], ["M9", 91.16, 118.0], ["M9", 91.16, 120.0], ["M9", 91.16, 122.0], ["M9", 91.16, 124.0], ["M9", 91.16, 126.0], ["M9", 97.16, 114.0], ["M9", 97.16, 116.0], ["M9", 97.16, 118.0], ["M9", 97.16, 120.0], ["M9", 97.16, 122.0], ["M9", 97.16, 124.0], ["M9", 97.16, 126.0], ["M9", 103.16, 114.0], ["M9", 103.16, 116.0], ["M9", 103.16, 118.0], ["M9", 103.16, 120.0], ["M9", 103.16, 122.0], ["M9", 103.16, 124.0], ["M9", 103.16, 126.0],
  ["M9", 145.16, 114.0], ["M9", 145.16, 116.0], ["M9", 145.16, 118.0], ["M9", 145.16, 120.0], ["M9", 145.16, 122.0], ["M9", 145.16, 124.0], ["M9", 145.16, 126.0], ["M9", 151.16, 114.0], ["M9", 151.16, 116.0], ["M9", 151.16, 118.0], ["M9", 151.16, 120.0], ["M9", 151.16, 122.0], ["M9", 151.16, 124.0], ["M9", 151.16, 126.0],
  ["M9", 43.16, 164.0], ["M9", 43.16, 166.0], ["M9", 43.16, 168.0], ["M9", 43.16, 170.0], ["M9", 43.16, 172.0], ["M9", 43.16, 174.0], ["M9", 43.16, 176.0], ["M9", 49.16, 164.0], ["M9", 49.16, 166.0], ["M9", 49.16, 168.0], ["M9", 49.16, 170.0], ["M9", 49.16, 172.0], ["M9", 49.16, 174.0], ["M9", 49.16, 176.0],
  ["M9", 91.16, 164.0], ["M9", 91.16, 166.0], ["M9", 91.16, 168.0], ["M9", 91.16, 170.0], ["M9", 91.16, 172.0], ["M9", 91.16, 174.0], ["M9", 91.16, 176.0], ["M9", 97.16, 164.0], ["M9", 97.16, 166.0], ["M9", 97.16, 168.0], ["M9", 97.16, 170.0], ["M9", 97.16, 172.0], ["M9", 97.16, 174.0], ["M9", 97.16, 176.0], ["M9", 103.16, 164.0], ["M9", 103.16, 166.0], ["M9", 103.16, 168.0], ["M9", 103.16, 170.0], ["M9", 103.16, 172.0], ["M9", 103.16, 174.0], ["M9", 103.16, 176.0],
  ["M9", 145.16, 164.0], ["M9", 145.16, 166.0], ["M9", 145.16, 168.0], ["M9", 145.16, 170.0], ["M9", 145.16, 172.0], ["M9", 145.16, 174.0], ["M9", 145.16, 176.0], ["M9", 151.16, 164.0], ["M9", 151.16, 166.0], ["M9", 151.16, 168.0], ["M9", 151.16, 170.0], ["M9", 151.16, 172.0], ["M9", 151.16, 174.0], ["M9", 151.16, 176.0],
]
sources.VSS = [
  ["M9", 46.16, 39.0], ["M9", 46.16, 41.0], ["M9", 46.16, 43.0], ["M9", 46.16, 45.0], ["M9", 46.16, 47.0], ["M9", 46.16, 49.0], ["M9", 46.16, 51.0], ["M9", 52.16, 39.0], ["M9", 52.16, 41.0], ["M9", 52.16, 43.0], ["M9", 52.16, 45.0], ["M9", 52.16, 47.0], ["M9", 52.16, 49.0], ["M9", 52.16, 51.0],
  ["M9", 94.16, 39.0], ["M9", 94.16, 41.0], ["M9", 94.16, 43.0], ["M9", 94.16, 45.0], ["M9", 94.16, 47.0], ["M9", 94.16, 49.0], ["M9", 94.16, 51.0], ["M9", 100.16, 39.0], ["M9", 100.16, 41.0], ["M9", 100.16, 43.0], ["M9", 100.16, 45.0], ["M9", 100.16, 47.0], ["M9", 100.16, 49.0], ["M9", 100.16, 51.0],
  ["M9", 142.16, 39.0], ["M9", 142.16, 41.0], ["M9", 142.16, 43.0], ["M9", 142.16, 45.0], ["M9", 142.16, 47.0], ["M9", 142.16, 49.0], ["M9", 142.16, 51.0], ["M9", 148.16, 39.0], ["M9", 148.16, 41.0], ["M9", 148.16, 43.0], ["M9", 148.16, 45.0], ["M9", 148.16, 47.0], ["M9", 148.16, 49.0], ["M9", 148.16, 51.0], ["M9", 154.16, 39.0], ["M9", 154.16, 41.0], ["M9", 154.16, 43.0], ["M9", 154.16, 45.0], ["M9", 154.16, 47.0], ["M9", 154.16, 49.0], ["M9", 154.16, 51.0],
  ["M9", 196.16, 39.0], ["M9", 196.16, 41.0], ["M9", 196.16, 43.0], ["M9", 196.16, 45.0], ["M9", 196.16, 47.0], ["M9", 196.16, 49.0], ["M9", 196.16, 51.0], ["M9", 202.16, 39.0], ["M9", 202.16, 41.0], ["M9", 202.16, 43.0], ["M9", 202.16, 45.0], ["M9", 202.16, 47.0], ["M9", 202.16, 49.0], ["M9", 202.16, 51.0],
  ["M9", 244.16, 39.0], ["M9", 244.16, 41.0], ["M9", 244.16, 43.0], ["M9", 244.16, 45.0], ["M9", 244.16, 47.0], ["M9", 244.16, 49.0], ["M9", 244.16, 51.0], ["M9", 250.16, 39.0], ["M9", 250.16, 41.0], ["M9", 250.16, 43.0], ["M9", 250.16, 45.0], ["M9", 250.16, 47.0], ["M9", 250.16, 49.0], ["M9", 250.16, 51.0],
  ["M9", 46.16, 89.0], ["M9", 46.16, 91.0], ["M9", 46.16, 93.0], ["M9", 46.16, 95.0], ["M9", 46.16, 97.0], ["M9", 46.16, 99.0], ["M9", 46.16, 101.0], ["M9", 52.16, 89.0], ["M9", 52.16, 91.0], ["M9", 52.16, 93.0], ["M9", 52.16, 95.0], ["M9", 52.16, 97.0], ["M9", 52.16, 99.0], ["M9", 52.16, 101.0],
  ["M9", 94.16, 89.0], ["M9", 94.16, 91.0], ["M9", 94.16, 93.0], ["M9", 94.16, 95.0], ["M9", 94.16, 97.0], ["M9", 94.16, 99.0], ["M9", 94.16, 101.0], ["M9", 100.16, 89.0], ["M9", 100.16, 91.0], ["M9", 100.16, 93.0], ["M9", 100.16, 95.0], ["M9", 100.16, 97.0], ["M9", 100.16, 99.0], ["M9", 100.16, 101.0],
  ["M9", 142.16, 89.0], ["M9", 142.16, 91.0], ["M9", 142.16, 93.0], ["M9", 142.16, 95.0], ["M9", 142.16, 97.0], ["M9", 142.16, 99.0], ["M9", 142.16, 101.0], ["M9", 148.16, 89.0], ["M9", 148.16, 91.0], ["M9", 148.16, 93.0], ["M9", 148.16, 95.0], ["M9", 148.16, 97.0], ["M9", 148.16, 99.0], ["M9", 148.16, 101.0], ["M9", 154.16, 89.0], ["M9", 154.16, 91.0], ["M9", 154.16, 93.0], ["M9", 154.16, 95.0], ["M9", 154.16, 97.0], ["M9", 154.16, 99.0], ["M9", 154.16, 101.0],
  ["M9", 196.16, 89.0], ["M9", 196.16, 91.0], ["M9", 196.16, 93.0], ["M9", 196.16, 95.0], ["M9", 196.16, 97.0], ["M9", 196.16, 99.0], ["M9", 196.16, 101.0], ["M9", 202.16, 89.0], ["M9", 202.16, 91.0], ["M9", 202.16, 93.0], ["M9", 202.16, 95.0], ["M9", 202.16, 97.0], ["M9", 202.16, 99.0], ["M9", 202.16, 101.0],
  ["M9", 244.16, 89.0], ["M9", 244.16, 91.0], ["M9", 244.16, 93.0], ["M9", 244.16, 95.0], ["M9", 244.16, 97.0], ["M9", 244.16, 99.0], ["M9", 244.16, 101.0], ["M9", 250.16, 89.0], ["M9", 250.16, 91.0], ["M9", 250.16, 93.0], ["M9", 250.16, 95.0], ["M9", 250.16, 97.0], ["M9", 250.16, 99.0], ["M9", 250.16, 101.0],
  ["M9", 46.16, 139.0], ["M9", 46.16, 141.0], ["M9", 46.16, 143.0], ["M9", 46.16, 145.0], ["M9", 46.16, 147.0], ["M9", 46.16, 149.0], ["M9", 46.16, 151.0], ["M9", 52.16, 139.0], ["M9", 52.16, 141.0], ["M9", 52.16, 143.0], ["M9", 52.16, 145.0], ["M9", 52.16, 147.0], ["M9", 52.16, 149.0], ["M9", 52.16, 151.0],
  ["M9", 94.16, 139.0], ["M9", 94.16, 141.0], ["M9", 94.16, 143.0], ["M9", 94.16, 145.0], ["M9", 94.16, 147.0], ["M9", 94.16, 149.0], ["M9", 94.16, 151.0], ["M9", 100.16, 139.0], ["M9", 100.16, 141.0], ["M9", 100.16, 143.0], ["M9", 100.16, 145.0], ["M9", 100.16, 147.0], ["M9", 100.16, 149.0], ["M9", 100.16, 151.0],
  ["M9", 142.16, 139.0], ["M9", 142.16, 141.0], ["M9", 142.16, 143.0], ["M9", 142.16, 145.0], ["M9", 142.16, 147.0], ["M9", 142.16, 149.0], ["M9", 142.16, 151.0], ["M9", 148.16, 139.0], ["M9", 148.16, 141.0], ["M9", 148.16, 143.0], ["M9", 148.16, 145.0], ["M9", 148.16, 147.0], ["M9", 148.16, 149.0], ["M9", 148.16, 151.0], ["M9", 154.16, 139.0], ["M9", 154.16, 141.0], ["M9", 154.16, 143.0], ["M9", 154.16, 145.0], ["M9", 154.16, 147.0], ["M9", 154.16, 149.0], ["M9", 154.16, 151.0],
  ["M9", 46.16, 189.0], ["M9", 46.16, 191.0], ["M9", 46.16, 193.0], ["M9", 46.16, 195.0], ["M9", 46.16, 197.0], ["M9", 46.16, 199.0], ["M9", 46.16, 201.0], ["M9", 52.16, 189.0], ["M9", 52.16, 191.0], ["M9", 52.16, 193.0], ["M9", 52.16, 195.0], ["M9", 52.16, 197.0], ["M9", 52.16, 199.0], ["M9", 52.16, 201.0],
  ["M9", 94.16, 189.0], ["M9", 94.16, 191.0], ["M9", 94.16, 193.0], ["M9", 94.16, 195.0], ["M9", 94.16, 197.0], ["M9", 94.16, 199.0], ["M9", 94.16, 201.0], ["M9", 100.16, 189.0], ["M9", 100.16, 191.0], ["M9", 100.16, 193.0], ["M9", 100.16, 195.0], ["M9", 100.16, 197.0], ["M9", 100.16, 199.0], ["M9", 100.16, 201.0],
  ["M9", 142.16, 189.0], ["M9", 142.16, 191.0], ["M9", 142.16, 193.0], ["M9", 142.16, 195.0], ["M9", 142.16, 197.0], ["M9", 142.16, 199.0], ["M9", 142.16, 201.0], ["M9", 148.16, 189.0], ["M9", 148.16, 191.0], ["M9", 148.16, 193.0], ["M9", 148.16, 195.0], ["M9", 148.16, 197.0], ["M9", 148.16, 199.0], ["M9", 148.16, 201.0], ["M9", 154.16, 189.0], ["M9", 154.16, 191.0], ["M9", 154.16, 193.0], ["M9", 154.16, 195.0], ["M9", 154.16, 197.0], ["M9", 154.16, 199.0], ["M9", 154.16, 201.0],
]

# The top's RTL is the base's, so the final revision is an ECO on the base's
# routed top with the final slice's views in the same places. Buffers and
# resized cells may be added, and fill (FILLER_*) gives way to them.
[frozen]
start = "build/katydid_pcu/6_final.def"
keep = ["logic", "placement", "pins", "pin_order", "outline"]
except = ["FILLER_*"]
reason = "the top has no RTL change, and its outline, pins and placement are the base's, which the risk gate and the bumps were planned around; only fill may give way to repair cells"
