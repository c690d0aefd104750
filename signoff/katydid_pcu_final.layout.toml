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
# feeds the two M9 straps of its rail that lie wholly under its pad, at points
# 2 um apart.
[power]
sources.VDD = [
  ["M9", 43.137, 14.0], ["M9", 43.137, 16.0], ["M9", 43.137, 18.0], ["M9", 43.137, 20.0], ["M9", 43.137, 22.0], ["M9", 43.137, 24.0], ["M9", 43.137, 26.0], ["M9", 49.365, 14.0], ["M9", 49.365, 16.0], ["M9", 49.365, 18.0], ["M9", 49.365, 20.0], ["M9", 49.365, 22.0], ["M9", 49.365, 24.0], ["M9", 49.365, 26.0],
  ["M9", 92.961, 14.0], ["M9", 92.961, 16.0], ["M9", 92.961, 18.0], ["M9", 92.961, 20.0], ["M9", 92.961, 22.0], ["M9", 92.961, 24.0], ["M9", 92.961, 26.0], ["M9", 99.189, 14.0], ["M9", 99.189, 16.0], ["M9", 99.189, 18.0], ["M9", 99.189, 20.0], ["M9", 99.189, 22.0], ["M9", 99.189, 24.0], ["M9", 99.189, 26.0],
  ["M9", 142.785, 14.0], ["M9", 142.785, 16.0], ["M9", 142.785, 18.0], ["M9", 142.785, 20.0], ["M9", 142.785, 22.0], ["M9", 142.785, 24.0], ["M9", 142.785, 26.0], ["M9", 149.013, 14.0], ["M9", 149.013, 16.0], ["M9", 149.013, 18.0], ["M9", 149.013, 20.0], ["M9", 149.013, 22.0], ["M9", 149.013, 24.0], ["M9", 149.013, 26.0],
  ["M9", 192.609, 14.0], ["M9", 192.609, 16.0], ["M9", 192.609, 18.0], ["M9", 192.609, 20.0], ["M9", 192.609, 22.0], ["M9", 192.609, 24.0], ["M9", 192.609, 26.0], ["M9", 198.837, 14.0], ["M9", 198.837, 16.0], ["M9", 198.837, 18.0], ["M9", 198.837, 20.0], ["M9", 198.837, 22.0], ["M9", 198.837, 24.0], ["M9", 198.837, 26.0],
  ["M9", 242.433, 14.0], ["M9", 242.433, 16.0], ["M9", 242.433, 18.0], ["M9", 242.433, 20.0], ["M9", 242.433, 22.0], ["M9", 242.433, 24.0], ["M9", 242.433, 26.0], ["M9", 248.661, 14.0], ["M9", 248.661, 16.0], ["M9", 248.661, 18.0], ["M9", 248.661, 20.0], ["M9", 248.661, 22.0], ["M9", 248.661, 24.0], ["M9", 248.661, 26.0],
  ["M9", 43.137, 64.0], ["M9", 43.137, 66.0], ["M9", 43.137, 68.0], ["M9", 43.137, 70.0], ["M9", 43.137, 72.0], ["M9", 43.137, 74.0], ["M9", 43.137, 76.0], ["M9", 49.365, 64.0], ["M9", 49.365, 66.0], ["M9", 49.365, 68.0], ["M9", 49.365, 70.0], ["M9", 49.365, 72.0], ["M9", 49.365, 74.0], ["M9", 49.365, 76.0],
  ["M9", 92.961, 64.0], ["M9", 92.961, 66.0], ["M9", 92.961, 68.0], ["M9", 92.961, 70.0], ["M9", 92.961, 72.0], ["M9", 92.961, 74.0], ["M9", 92.961, 76.0], ["M9", 99.189, 64.0], ["M9", 99.189, 66.0], ["M9", 99.189, 68.0], ["M9", 99.189, 70.0], ["M9", 99.189, 72.0], ["M9", 99.189, 74.0], ["M9", 99.189, 76.0],
  ["M9", 142.785, 64.0], ["M9", 142.785, 66.0], ["M9", 142.785, 68.0], ["M9", 142.785, 70.0], ["M9", 142.785, 72.0], ["M9", 142.785, 74.0], ["M9", 142.785, 76.0], ["M9", 149.013, 64.0], ["M9", 149.013, 66.0], ["M9", 149.013, 68.0], ["M9", 149.013, 70.0], ["M9", 149.013, 72.0], ["M9", 149.013, 74.0], ["M9", 149.013, 76.0],
  ["M9", 192.609, 64.0], ["M9", 192.609, 66.0], ["M9", 192.609, 68.0], ["M9", 192.609, 70.0], ["M9", 192.609, 72.0], ["M9", 192.609, 74.0], ["M9", 192.609, 76.0], ["M9", 198.837, 64.0], ["M9", 198.837, 66.0], ["M9", 198.837, 68.0], ["M9", 198.837, 70.0], ["M9", 198.837, 72.0], ["M9", 198.837, 74.0], ["M9", 198.837, 76.0],
  ["M9", 242.433, 64.0], ["M9", 242.433, 66.0], ["M9", 242.433, 68.0], ["M9", 242.433, 70.0], ["M9", 242.433, 72.0], ["M9", 242.433, 74.0], ["M9", 242.433, 76.0], ["M9", 248.661, 64.0], ["M9", 248.661, 66.0], ["M9", 248.661, 68.0], ["M9", 248.661, 70.0], ["M9", 248.661, 72.0], ["M9", 248.661, 74.0], ["M9", 248.661, 76.0],
  ["M9", 43.137, 114.0], ["M9", 43.137, 116.0], ["M9", 43.137, 118.0], ["M9", 43.137, 120.0], ["M9", 43.137, 122.0], ["M9", 43.137, 124.0], ["M9", 43.137, 126.0], ["M9", 49.365, 114.0], ["M9", 49.365, 116.0], ["M9", 49.365, 118.0], ["M9", 49.365, 120.0], ["M9", 49.365, 122.0], ["M9", 49.365, 124.0], ["M9", 49.365, 126.0],
  ["M9", 92.961, 114.0], ["M9", 92.961, 116.0], ["M9", 92.961, 118.0], ["M9", 92.961, 120.0], ["M9", 92.961, 122.0], ["M9", 92.961, 124.0], ["M9", 92.961, 126.0], ["M9", 99.189, 114.0], ["M9", 99.189, 116.0], ["M9", 99.189, 118.0], ["M9", 99.189, 120.0], ["M9", 99.189, 122.0], ["M9", 99.189, 124.0], ["M9", 99.189, 126.0],
  ["M9", 142.785, 114.0], ["M9", 142.785, 116.0], ["M9", 142.785, 118.0], ["M9", 142.785, 120.0], ["M9", 142.785, 122.0], ["M9", 142.785, 124.0], ["M9", 142.785, 126.0], ["M9", 149.013, 114.0], ["M9", 149.013, 116.0], ["M9", 149.013, 118.0], ["M9", 149.013, 120.0], ["M9", 149.013, 122.0], ["M9", 149.013, 124.0], ["M9", 149.013, 126.0],
  ["M9", 43.137, 164.0], ["M9", 43.137, 166.0], ["M9", 43.137, 168.0], ["M9", 43.137, 170.0], ["M9", 43.137, 172.0], ["M9", 43.137, 174.0], ["M9", 43.137, 176.0], ["M9", 49.365, 164.0], ["M9", 49.365, 166.0], ["M9", 49.365, 168.0], ["M9", 49.365, 170.0], ["M9", 49.365, 172.0], ["M9", 49.365, 174.0], ["M9", 49.365, 176.0],
  ["M9", 92.961, 164.0], ["M9", 92.961, 166.0], ["M9", 92.961, 168.0], ["M9", 92.961, 170.0], ["M9", 92.961, 172.0], ["M9", 92.961, 174.0], ["M9", 92.961, 176.0], ["M9", 99.189, 164.0], ["M9", 99.189, 166.0], ["M9", 99.189, 168.0], ["M9", 99.189, 170.0], ["M9", 99.189, 172.0], ["M9", 99.189, 174.0], ["M9", 99.189, 176.0],
  ["M9", 142.785, 164.0], ["M9", 142.785, 166.0], ["M9", 142.785, 168.0], ["M9", 142.785, 170.0], ["M9", 142.785, 172.0], ["M9", 142.785, 174.0], ["M9", 142.785, 176.0], ["M9", 149.013, 164.0], ["M9", 149.013, 166.0], ["M9", 149.013, 168.0], ["M9", 149.013, 170.0], ["M9", 149.013, 172.0], ["M9", 149.013, 174.0], ["M9", 149.013, 176.0],
]
sources.VSS = [
  ["M9", 46.251, 39.0], ["M9", 46.251, 41.0], ["M9", 46.251, 43.0], ["M9", 46.251, 45.0], ["M9", 46.251, 47.0], ["M9", 46.251, 49.0], ["M9", 46.251, 51.0], ["M9", 52.479, 39.0], ["M9", 52.479, 41.0], ["M9", 52.479, 43.0], ["M9", 52.479, 45.0], ["M9", 52.479, 47.0], ["M9", 52.479, 49.0], ["M9", 52.479, 51.0],
  ["M9", 96.075, 39.0], ["M9", 96.075, 41.0], ["M9", 96.075, 43.0], ["M9", 96.075, 45.0], ["M9", 96.075, 47.0], ["M9", 96.075, 49.0], ["M9", 96.075, 51.0], ["M9", 102.303, 39.0], ["M9", 102.303, 41.0], ["M9", 102.303, 43.0], ["M9", 102.303, 45.0], ["M9", 102.303, 47.0], ["M9", 102.303, 49.0], ["M9", 102.303, 51.0],
  ["M9", 145.899, 39.0], ["M9", 145.899, 41.0], ["M9", 145.899, 43.0], ["M9", 145.899, 45.0], ["M9", 145.899, 47.0], ["M9", 145.899, 49.0], ["M9", 145.899, 51.0], ["M9", 152.127, 39.0], ["M9", 152.127, 41.0], ["M9", 152.127, 43.0], ["M9", 152.127, 45.0], ["M9", 152.127, 47.0], ["M9", 152.127, 49.0], ["M9", 152.127, 51.0],
  ["M9", 195.723, 39.0], ["M9", 195.723, 41.0], ["M9", 195.723, 43.0], ["M9", 195.723, 45.0], ["M9", 195.723, 47.0], ["M9", 195.723, 49.0], ["M9", 195.723, 51.0], ["M9", 201.951, 39.0], ["M9", 201.951, 41.0], ["M9", 201.951, 43.0], ["M9", 201.951, 45.0], ["M9", 201.951, 47.0], ["M9", 201.951, 49.0], ["M9", 201.951, 51.0],
  ["M9", 245.547, 39.0], ["M9", 245.547, 41.0], ["M9", 245.547, 43.0], ["M9", 245.547, 45.0], ["M9", 245.547, 47.0], ["M9", 245.547, 49.0], ["M9", 245.547, 51.0], ["M9", 251.775, 39.0], ["M9", 251.775, 41.0], ["M9", 251.775, 43.0], ["M9", 251.775, 45.0], ["M9", 251.775, 47.0], ["M9", 251.775, 49.0], ["M9", 251.775, 51.0],
  ["M9", 46.251, 89.0], ["M9", 46.251, 91.0], ["M9", 46.251, 93.0], ["M9", 46.251, 95.0], ["M9", 46.251, 97.0], ["M9", 46.251, 99.0], ["M9", 46.251, 101.0], ["M9", 52.479, 89.0], ["M9", 52.479, 91.0], ["M9", 52.479, 93.0], ["M9", 52.479, 95.0], ["M9", 52.479, 97.0], ["M9", 52.479, 99.0], ["M9", 52.479, 101.0],
  ["M9", 96.075, 89.0], ["M9", 96.075, 91.0], ["M9", 96.075, 93.0], ["M9", 96.075, 95.0], ["M9", 96.075, 97.0], ["M9", 96.075, 99.0], ["M9", 96.075, 101.0], ["M9", 102.303, 89.0], ["M9", 102.303, 91.0], ["M9", 102.303, 93.0], ["M9", 102.303, 95.0], ["M9", 102.303, 97.0], ["M9", 102.303, 99.0], ["M9", 102.303, 101.0],
  ["M9", 145.899, 89.0], ["M9", 145.899, 91.0], ["M9", 145.899, 93.0], ["M9", 145.899, 95.0], ["M9", 145.899, 97.0], ["M9", 145.899, 99.0], ["M9", 145.899, 101.0], ["M9", 152.127, 89.0], ["M9", 152.127, 91.0], ["M9", 152.127, 93.0], ["M9", 152.127, 95.0], ["M9", 152.127, 97.0], ["M9", 152.127, 99.0], ["M9", 152.127, 101.0],
  ["M9", 195.723, 89.0], ["M9", 195.723, 91.0], ["M9", 195.723, 93.0], ["M9", 195.723, 95.0], ["M9", 195.723, 97.0], ["M9", 195.723, 99.0], ["M9", 195.723, 101.0], ["M9", 201.951, 89.0], ["M9", 201.951, 91.0], ["M9", 201.951, 93.0], ["M9", 201.951, 95.0], ["M9", 201.951, 97.0], ["M9", 201.951, 99.0], ["M9", 201.951, 101.0],
  ["M9", 245.547, 89.0], ["M9", 245.547, 91.0], ["M9", 245.547, 93.0], ["M9", 245.547, 95.0], ["M9", 245.547, 97.0], ["M9", 245.547, 99.0], ["M9", 245.547, 101.0], ["M9", 251.775, 89.0], ["M9", 251.775, 91.0], ["M9", 251.775, 93.0], ["M9", 251.775, 95.0], ["M9", 251.775, 97.0], ["M9", 251.775, 99.0], ["M9", 251.775, 101.0],
  ["M9", 46.251, 139.0], ["M9", 46.251, 141.0], ["M9", 46.251, 143.0], ["M9", 46.251, 145.0], ["M9", 46.251, 147.0], ["M9", 46.251, 149.0], ["M9", 46.251, 151.0], ["M9", 52.479, 139.0], ["M9", 52.479, 141.0], ["M9", 52.479, 143.0], ["M9", 52.479, 145.0], ["M9", 52.479, 147.0], ["M9", 52.479, 149.0], ["M9", 52.479, 151.0],
  ["M9", 96.075, 139.0], ["M9", 96.075, 141.0], ["M9", 96.075, 143.0], ["M9", 96.075, 145.0], ["M9", 96.075, 147.0], ["M9", 96.075, 149.0], ["M9", 96.075, 151.0], ["M9", 102.303, 139.0], ["M9", 102.303, 141.0], ["M9", 102.303, 143.0], ["M9", 102.303, 145.0], ["M9", 102.303, 147.0], ["M9", 102.303, 149.0], ["M9", 102.303, 151.0],
  ["M9", 145.899, 139.0], ["M9", 145.899, 141.0], ["M9", 145.899, 143.0], ["M9", 145.899, 145.0], ["M9", 145.899, 147.0], ["M9", 145.899, 149.0], ["M9", 145.899, 151.0], ["M9", 152.127, 139.0], ["M9", 152.127, 141.0], ["M9", 152.127, 143.0], ["M9", 152.127, 145.0], ["M9", 152.127, 147.0], ["M9", 152.127, 149.0], ["M9", 152.127, 151.0],
  ["M9", 46.251, 189.0], ["M9", 46.251, 191.0], ["M9", 46.251, 193.0], ["M9", 46.251, 195.0], ["M9", 46.251, 197.0], ["M9", 46.251, 199.0], ["M9", 46.251, 201.0], ["M9", 52.479, 189.0], ["M9", 52.479, 191.0], ["M9", 52.479, 193.0], ["M9", 52.479, 195.0], ["M9", 52.479, 197.0], ["M9", 52.479, 199.0], ["M9", 52.479, 201.0],
  ["M9", 96.075, 189.0], ["M9", 96.075, 191.0], ["M9", 96.075, 193.0], ["M9", 96.075, 195.0], ["M9", 96.075, 197.0], ["M9", 96.075, 199.0], ["M9", 96.075, 201.0], ["M9", 102.303, 189.0], ["M9", 102.303, 191.0], ["M9", 102.303, 193.0], ["M9", 102.303, 195.0], ["M9", 102.303, 197.0], ["M9", 102.303, 199.0], ["M9", 102.303, 201.0],
  ["M9", 145.899, 189.0], ["M9", 145.899, 191.0], ["M9", 145.899, 193.0], ["M9", 145.899, 195.0], ["M9", 145.899, 197.0], ["M9", 145.899, 199.0], ["M9", 145.899, 201.0], ["M9", 152.127, 189.0], ["M9", 152.127, 191.0], ["M9", 152.127, 193.0], ["M9", 152.127, 195.0], ["M9", 152.127, 197.0], ["M9", 152.127, 199.0], ["M9", 152.127, 201.0],
]

# The top's RTL is the base's, so the final revision is an ECO on the base's
# routed top with the final slice's views in the same places. Buffers and
# resized cells may be added, and no cell of the base may move. The start
# is the base's routed top before fill, because where the ECO finds nothing to
# repair the final top's DEF equals the base's filled one byte for byte, and
# sign-off refuses a start that is the final layout itself.
[frozen]
start = "build/katydid_pcu/5_eco.def"
keep = ["logic", "placement", "pins", "pin_order", "outline"]
reason = "the top has no RTL change, and its outline, pins and placement are the base's, which the risk gate and the bumps were planned around"
