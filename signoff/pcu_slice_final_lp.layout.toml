# pcu_slice, final_lp revision (final_m2 respun for power at 943 ps): layout files, modes, port budgets and
# the frozen outline

[files]
synth = "build/final_lp/pcu_slice/synth.v"
def = "build/final_lp/pcu_slice/6_final.def"
gds = "build/final_lp/pcu_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcu_slice.shift.sdc"]

# The top registers every slice port on its own side, so each side of the
# boundary owns half of the core period.
[[timing.port]]
name = "*"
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

# Snapshot bits 72:66 are the low seven bits of the traded size. The term
# f[17] takes only bits 13:7 of that field, so these ports stay unread.
[[allow]]
what = "unread_input"
names = ["snp_rsp_data[66]", "snp_rsp_data[67]", "snp_rsp_data[68]", "snp_rsp_data[69]", "snp_rsp_data[70]", "snp_rsp_data[71]", "snp_rsp_data[72]"]
reason = "f[17] reads only the upper seven bits of the last print's traded size"

# Synthesis names the enumerator's unpacked product array by lane and bit
# (s2_product[3][7]), where the RTL reader flattens it (s2_product[55]), so the
# RTL check cannot pair those registers by name. Equivalence with the
# synthesized netlist proves them.
[[retimed]]
registers = ["u_enumerator.s2_product"]
reason = "the netlist names the unpacked product array by lane and bit, the RTL reader by a flat index"

# The power respin is laid out afresh in the base's floorplan: the outline,
# the pins and their order are the base's, which the top and its routing were
# built around.
[frozen]
start = "build/pcu_slice/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the final_lp slice must keep the base's outline and pins, which the top and its routing were built around"
