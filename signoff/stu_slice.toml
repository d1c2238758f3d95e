include = "signoff/stu_slice.limits.toml"
design = "designs/stu_slice.json"

[files]
synth = "build/synth/stu_slice/stu_slice.v"
def = "build/stu_slice/final/stu_slice.def"
gds = "build/stu_slice/final/stu_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/stu_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stu_slice.sdc"]

# port budgets, one set for all four placements
[[timing.port]]
name = ["hdr_*", "copy_*", "pass_*", "cfg_*"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["north_*"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["rst"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in", "scan_out"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["clk"]
driver = "BUFx2_ASAP7_75t_L"

# macros, with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# the layout was made with the copy whose supply bars stop at the obstruction (flow/macro_lef.py)
[[macro]]
name = "fakeregfile_128x64"
lef = "build/stu_slice/macros/fakeregfile_128x64.lef"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"
