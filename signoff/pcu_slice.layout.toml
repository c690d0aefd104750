# pcu_slice: layout files, modes and port budgets

[files]
synth = "build/pcu_slice/synth.v"
def = "build/pcu_slice/6_final.def"
gds = "build/pcu_slice/6_final.gds"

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

# Bits 79:64 of the snapshot carry the last print (aggressor side and traded
# size). The base revision's 16-term model does not read them, and the final
# revision's two extra terms will.
[[allow]]
what = "unread_input"
names = ["snp_rsp_data[64]", "snp_rsp_data[65]", "snp_rsp_data[66]", "snp_rsp_data[67]", "snp_rsp_data[68]", "snp_rsp_data[69]", "snp_rsp_data[70]", "snp_rsp_data[71]", "snp_rsp_data[72]", "snp_rsp_data[73]", "snp_rsp_data[74]", "snp_rsp_data[75]", "snp_rsp_data[76]", "snp_rsp_data[77]", "snp_rsp_data[78]", "snp_rsp_data[79]"]
reason = "the last-print fields of the snapshot feed only the final revision's two extra terms"

# Synthesis names the enumerator's unpacked product array by lane and bit
# (s2_product[3][7]), where the RTL reader flattens it (s2_product[55]), so the
# RTL check cannot pair those registers by name. Equivalence with the
# synthesized netlist proves them.
[[retimed]]
registers = ["u_enumerator.s2_product"]
reason = "the netlist names the unpacked product array by lane and bit, the RTL reader by a flat index"
