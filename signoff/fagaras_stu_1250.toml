include = "signoff/fagaras_stu_1250.limits.toml"
design = "designs/fagaras_stu_1250.json"

# release 2.3, the 1.25 GHz grade: the top synthesized against the grade's slice and laid out at
# 800 ps with spare clusters fixed before placement, fed at the bump map from the limits

[files]
synth = "build/g1250_spares/synth/fagaras_stu/fagaras_stu.v"
def = "build/g1250_spares/fagaras_stu/final/fagaras_stu.def"
gds = "build/g1250_spares/fagaras_stu/final/fagaras_stu.gds"

[[mode]]
name = "func"
sdc = ["constraints/fagaras_stu.sdc"]
vars = { GRADE = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/fagaras_stu.sdc"]
vars = { GRADE = "1250" }

# the link and register port budgets hold in shift mode too
[[timing.port]]
name = ["ingress_*"]
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["egress_a_*", "egress_b_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# scan ports, budgeted like the register port
[[timing.port]]
name = ["scan_en", "test_mode", "scan_in", "scan_out"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# clocks and asynchronous resets
[[timing.port]]
name = ["clk", "reg_clk", "rst_n", "reg_rst_n"]
driver = "BUFx2_ASAP7_75t_L"

# the hardened slice, placed four times
[[macro]]
name = "stu_slice"
lef = "build/g1250_spares/stu_slice/abstract/stu_slice.lef"
gds = "build/g1250_spares/stu_slice/final/stu_slice.gds"
report = "build/signoff/stu_slice_1250/report.json"
lib = { slow = "build/g1250_spares/stu_slice/abstract/stu_slice_slow.lib", typical = "build/g1250_spares/stu_slice/abstract/stu_slice_typical.lib", fast = "build/g1250_spares/stu_slice/abstract/stu_slice_fast.lib" }

# memories, in the top and inside the slices
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_slice0/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, through the top's own registers ahead of slice 0; the RTL ties scan_out low and feeds scan_in straight to slice 0"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through their own synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers are never scanned, and shift holds the scanned two-flop stages on their scan inputs"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request*", "u_config_master.busy*", "u_config_master.ack*"]
reason = "request, busy and acknowledge are levels that pass two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.write*", "u_register_port.address*", "u_register_port.wdata*", "u_config_master.rdata*"]
reason = "address, data and result are held while they cross and are captured on the synchronized request or acknowledge"

# what the netlist holds by design
[[allow]]
what = "latch"
names = ["scan_lockup_reg_clk"]
reason = "the lockup latch between the reg_clk scan segment and the clk registers of chain 0"

[[allow]]
what = "unread_input"
names = ["reg_addr[4]", "reg_addr[5]", "reg_addr[6]", "reg_addr[7]", "reg_addr[8]", "reg_addr[9]", "reg_addr[10]", "reg_addr[11]"]
reason = "the specification ignores register address bits 11 to 4"
