include = "signoff/stu_slice_1250.limits.toml"
design = "designs/stu_slice_1250.json"

# release 2.3, the 1.25 GHz grade, laid out from synthesis at 800 ps with spare clusters fixed
# before placement

[files]
synth = "build/g1250/synth/stu_slice/stu_slice.v"
def = "build/g1250_spares/stu_slice/final/stu_slice.def"
gds = "build/g1250_spares/stu_slice/final/stu_slice.gds"

# the slice alone at its own pins, where it checks the one-cycle answer on cfg_ack that the
# top's ports cannot show
[[extra_bench]]
top = "stu_slice_tb"
files = ["build/eco3/src/tests/stu_slice_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[[mode]]
name = "func"
sdc = ["constraints/stu_slice.sdc"]
vars = { GRADE = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/stu_slice.sdc"]
vars = { GRADE = "1250" }

# port budgets at 800 ps, one set for all four placements
[[timing.port]]
name = ["hdr_*", "copy_*", "pass_*", "cfg_*"]
input_ns = [0.0, 0.485]
output_ns = [0.0, 0.485]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["north_*"]
input_ns = [0.0, 0.315]
output_ns = [0.0, 0.315]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["rst"]
input_ns = [0.0, 0.4]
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

# the top feeds the slice through vias where its M7 straps cross the M6 pins; these are the
# crossings over u_slice0, whose drop is a little above that of the mirrored slices
[power]
sources.VDD = [
  ["M6", 3.088, 1.167], ["M6", 13.888, 1.167], ["M6", 24.688, 1.167], ["M6", 35.488, 1.167], ["M6", 46.288, 1.167], ["M6", 57.088, 1.167], ["M6", 67.888, 1.167],
  ["M6", 3.088, 6.567], ["M6", 13.888, 6.567], ["M6", 24.688, 6.567], ["M6", 35.488, 6.567], ["M6", 46.288, 6.567], ["M6", 57.088, 6.567], ["M6", 67.888, 6.567],
  ["M6", 3.088, 11.967], ["M6", 13.888, 11.967], ["M6", 24.688, 11.967], ["M6", 35.488, 11.967], ["M6", 46.288, 11.967], ["M6", 57.088, 11.967], ["M6", 67.888, 11.967],
  ["M6", 3.088, 17.367], ["M6", 13.888, 17.367], ["M6", 24.688, 17.367], ["M6", 35.488, 17.367], ["M6", 46.288, 17.367], ["M6", 57.088, 17.367], ["M6", 67.888, 17.367],
  ["M6", 3.088, 22.767], ["M6", 13.888, 22.767], ["M6", 24.688, 22.767], ["M6", 35.488, 22.767], ["M6", 46.288, 22.767], ["M6", 57.088, 22.767], ["M6", 67.888, 22.767],
  ["M6", 3.088, 28.167], ["M6", 13.888, 28.167], ["M6", 24.688, 28.167], ["M6", 35.488, 28.167], ["M6", 46.288, 28.167], ["M6", 57.088, 28.167], ["M6", 67.888, 28.167],
  ["M6", 3.088, 33.567], ["M6", 13.888, 33.567], ["M6", 24.688, 33.567], ["M6", 35.488, 33.567], ["M6", 46.288, 33.567], ["M6", 57.088, 33.567], ["M6", 67.888, 33.567],
  ["M6", 3.088, 38.967], ["M6", 13.888, 38.967], ["M6", 24.688, 38.967], ["M6", 35.488, 38.967], ["M6", 46.288, 38.967], ["M6", 57.088, 38.967], ["M6", 67.888, 38.967],
  ["M6", 3.088, 44.367], ["M6", 13.888, 44.367], ["M6", 24.688, 44.367], ["M6", 35.488, 44.367], ["M6", 46.288, 44.367], ["M6", 57.088, 44.367], ["M6", 67.888, 44.367],
  ["M6", 3.088, 49.767], ["M6", 13.888, 49.767], ["M6", 24.688, 49.767], ["M6", 35.488, 49.767], ["M6", 46.288, 49.767], ["M6", 57.088, 49.767], ["M6", 67.888, 49.767],
  ["M6", 3.088, 55.167], ["M6", 13.888, 55.167], ["M6", 24.688, 55.167], ["M6", 35.488, 55.167], ["M6", 46.288, 55.167], ["M6", 57.088, 55.167], ["M6", 67.888, 55.167],
  ["M6", 3.088, 60.567], ["M6", 13.888, 60.567], ["M6", 24.688, 60.567], ["M6", 35.488, 60.567], ["M6", 46.288, 60.567], ["M6", 57.088, 60.567], ["M6", 67.888, 60.567],
  ["M6", 3.088, 65.967], ["M6", 13.888, 65.967], ["M6", 24.688, 65.967], ["M6", 35.488, 65.967], ["M6", 46.288, 65.967], ["M6", 57.088, 65.967], ["M6", 67.888, 65.967],
  ["M6", 3.088, 71.367], ["M6", 13.888, 71.367], ["M6", 24.688, 71.367], ["M6", 35.488, 71.367], ["M6", 46.288, 71.367], ["M6", 57.088, 71.367], ["M6", 67.888, 71.367],
  ["M6", 3.088, 76.767], ["M6", 13.888, 76.767], ["M6", 24.688, 76.767], ["M6", 35.488, 76.767], ["M6", 46.288, 76.767], ["M6", 57.088, 76.767], ["M6", 67.888, 76.767],
  ["M6", 3.088, 82.167], ["M6", 13.888, 82.167], ["M6", 24.688, 82.167], ["M6", 35.488, 82.167], ["M6", 46.288, 82.167], ["M6", 57.088, 82.167], ["M6", 67.888, 82.167],
  ["M6", 3.088, 87.567], ["M6", 13.888, 87.567], ["M6", 24.688, 87.567], ["M6", 35.488, 87.567], ["M6", 46.288, 87.567], ["M6", 57.088, 87.567], ["M6", 67.888, 87.567],
  ["M6", 3.088, 92.967], ["M6", 13.888, 92.967], ["M6", 24.688, 92.967], ["M6", 35.488, 92.967], ["M6", 46.288, 92.967], ["M6", 57.088, 92.967], ["M6", 67.888, 92.967],
  ["M6", 3.088, 98.367], ["M6", 13.888, 98.367], ["M6", 24.688, 98.367], ["M6", 35.488, 98.367], ["M6", 46.288, 98.367], ["M6", 57.088, 98.367], ["M6", 67.888, 98.367],
  ["M6", 3.088, 103.767], ["M6", 13.888, 103.767], ["M6", 24.688, 103.767], ["M6", 35.488, 103.767], ["M6", 46.288, 103.767], ["M6", 57.088, 103.767], ["M6", 67.888, 103.767],
  ["M6", 3.088, 109.167], ["M6", 13.888, 109.167], ["M6", 24.688, 109.167], ["M6", 35.488, 109.167], ["M6", 46.288, 109.167], ["M6", 57.088, 109.167], ["M6", 67.888, 109.167],
  ["M6", 3.088, 114.567], ["M6", 13.888, 114.567], ["M6", 24.688, 114.567], ["M6", 35.488, 114.567], ["M6", 46.288, 114.567], ["M6", 57.088, 114.567], ["M6", 67.888, 114.567],
  ["M6", 3.088, 119.967], ["M6", 13.888, 119.967], ["M6", 24.688, 119.967], ["M6", 35.488, 119.967], ["M6", 46.288, 119.967], ["M6", 57.088, 119.967], ["M6", 67.888, 119.967],
  ["M6", 3.088, 125.367], ["M6", 13.888, 125.367], ["M6", 24.688, 125.367], ["M6", 35.488, 125.367], ["M6", 46.288, 125.367], ["M6", 57.088, 125.367], ["M6", 67.888, 125.367],
  ["M6", 3.088, 130.767], ["M6", 13.888, 130.767], ["M6", 24.688, 130.767], ["M6", 35.488, 130.767], ["M6", 46.288, 130.767], ["M6", 57.088, 130.767], ["M6", 67.888, 130.767],
]
sources.VSS = [
  ["M6", 2.000, 0.783], ["M6", 12.800, 0.783], ["M6", 23.600, 0.783], ["M6", 34.400, 0.783], ["M6", 45.200, 0.783], ["M6", 56.000, 0.783], ["M6", 66.800, 0.783], ["M6", 77.600, 0.783],
  ["M6", 2.000, 6.183], ["M6", 12.800, 6.183], ["M6", 23.600, 6.183], ["M6", 34.400, 6.183], ["M6", 45.200, 6.183], ["M6", 56.000, 6.183], ["M6", 66.800, 6.183], ["M6", 77.600, 6.183],
  ["M6", 2.000, 11.583], ["M6", 12.800, 11.583], ["M6", 23.600, 11.583], ["M6", 34.400, 11.583], ["M6", 45.200, 11.583], ["M6", 56.000, 11.583], ["M6", 66.800, 11.583], ["M6", 77.600, 11.583],
  ["M6", 2.000, 16.983], ["M6", 12.800, 16.983], ["M6", 23.600, 16.983], ["M6", 34.400, 16.983], ["M6", 45.200, 16.983], ["M6", 56.000, 16.983], ["M6", 66.800, 16.983], ["M6", 77.600, 16.983],
  ["M6", 2.000, 22.383], ["M6", 12.800, 22.383], ["M6", 23.600, 22.383], ["M6", 34.400, 22.383], ["M6", 45.200, 22.383], ["M6", 56.000, 22.383], ["M6", 66.800, 22.383], ["M6", 77.600, 22.383],
  ["M6", 2.000, 27.783], ["M6", 12.800, 27.783], ["M6", 23.600, 27.783], ["M6", 34.400, 27.783], ["M6", 45.200, 27.783], ["M6", 56.000, 27.783], ["M6", 66.800, 27.783], ["M6", 77.600, 27.783],
  ["M6", 2.000, 33.183], ["M6", 12.800, 33.183], ["M6", 23.600, 33.183], ["M6", 34.400, 33.183], ["M6", 45.200, 33.183], ["M6", 56.000, 33.183], ["M6", 66.800, 33.183], ["M6", 77.600, 33.183],
  ["M6", 2.000, 38.583], ["M6", 12.800, 38.583], ["M6", 23.600, 38.583], ["M6", 34.400, 38.583], ["M6", 45.200, 38.583], ["M6", 56.000, 38.583], ["M6", 66.800, 38.583], ["M6", 77.600, 38.583],
  ["M6", 2.000, 43.983], ["M6", 12.800, 43.983], ["M6", 23.600, 43.983], ["M6", 34.400, 43.983], ["M6", 45.200, 43.983], ["M6", 56.000, 43.983], ["M6", 66.800, 43.983], ["M6", 77.600, 43.983],
  ["M6", 2.000, 49.383], ["M6", 12.800, 49.383], ["M6", 23.600, 49.383], ["M6", 34.400, 49.383], ["M6", 45.200, 49.383], ["M6", 56.000, 49.383], ["M6", 66.800, 49.383], ["M6", 77.600, 49.383],
  ["M6", 2.000, 54.783], ["M6", 12.800, 54.783], ["M6", 23.600, 54.783], ["M6", 34.400, 54.783], ["M6", 45.200, 54.783], ["M6", 56.000, 54.783], ["M6", 66.800, 54.783], ["M6", 77.600, 54.783],
  ["M6", 2.000, 60.183], ["M6", 12.800, 60.183], ["M6", 23.600, 60.183], ["M6", 34.400, 60.183], ["M6", 45.200, 60.183], ["M6", 56.000, 60.183], ["M6", 66.800, 60.183], ["M6", 77.600, 60.183],
  ["M6", 2.000, 65.583], ["M6", 12.800, 65.583], ["M6", 23.600, 65.583], ["M6", 34.400, 65.583], ["M6", 45.200, 65.583], ["M6", 56.000, 65.583], ["M6", 66.800, 65.583], ["M6", 77.600, 65.583],
  ["M6", 2.000, 70.983], ["M6", 12.800, 70.983], ["M6", 23.600, 70.983], ["M6", 34.400, 70.983], ["M6", 45.200, 70.983], ["M6", 56.000, 70.983], ["M6", 66.800, 70.983], ["M6", 77.600, 70.983],
  ["M6", 2.000, 76.383], ["M6", 12.800, 76.383], ["M6", 23.600, 76.383], ["M6", 34.400, 76.383], ["M6", 45.200, 76.383], ["M6", 56.000, 76.383], ["M6", 66.800, 76.383], ["M6", 77.600, 76.383],
  ["M6", 2.000, 81.783], ["M6", 12.800, 81.783], ["M6", 23.600, 81.783], ["M6", 34.400, 81.783], ["M6", 45.200, 81.783], ["M6", 56.000, 81.783], ["M6", 66.800, 81.783], ["M6", 77.600, 81.783],
  ["M6", 2.000, 87.183], ["M6", 12.800, 87.183], ["M6", 23.600, 87.183], ["M6", 34.400, 87.183], ["M6", 45.200, 87.183], ["M6", 56.000, 87.183], ["M6", 66.800, 87.183], ["M6", 77.600, 87.183],
  ["M6", 2.000, 92.583], ["M6", 12.800, 92.583], ["M6", 23.600, 92.583], ["M6", 34.400, 92.583], ["M6", 45.200, 92.583], ["M6", 56.000, 92.583], ["M6", 66.800, 92.583], ["M6", 77.600, 92.583],
  ["M6", 2.000, 97.983], ["M6", 12.800, 97.983], ["M6", 23.600, 97.983], ["M6", 34.400, 97.983], ["M6", 45.200, 97.983], ["M6", 56.000, 97.983], ["M6", 66.800, 97.983], ["M6", 77.600, 97.983],
  ["M6", 2.000, 103.383], ["M6", 12.800, 103.383], ["M6", 23.600, 103.383], ["M6", 34.400, 103.383], ["M6", 45.200, 103.383], ["M6", 56.000, 103.383], ["M6", 66.800, 103.383], ["M6", 77.600, 103.383],
  ["M6", 2.000, 108.783], ["M6", 12.800, 108.783], ["M6", 23.600, 108.783], ["M6", 34.400, 108.783], ["M6", 45.200, 108.783], ["M6", 56.000, 108.783], ["M6", 66.800, 108.783], ["M6", 77.600, 108.783],
  ["M6", 2.000, 114.183], ["M6", 12.800, 114.183], ["M6", 23.600, 114.183], ["M6", 34.400, 114.183], ["M6", 45.200, 114.183], ["M6", 56.000, 114.183], ["M6", 66.800, 114.183], ["M6", 77.600, 114.183],
  ["M6", 2.000, 119.583], ["M6", 12.800, 119.583], ["M6", 23.600, 119.583], ["M6", 34.400, 119.583], ["M6", 45.200, 119.583], ["M6", 56.000, 119.583], ["M6", 66.800, 119.583], ["M6", 77.600, 119.583],
  ["M6", 2.000, 124.983], ["M6", 12.800, 124.983], ["M6", 23.600, 124.983], ["M6", 34.400, 124.983], ["M6", 45.200, 124.983], ["M6", 56.000, 124.983], ["M6", 66.800, 124.983], ["M6", 77.600, 124.983],
  ["M6", 2.000, 130.383], ["M6", 12.800, 130.383], ["M6", 23.600, 130.383], ["M6", 34.400, 130.383], ["M6", 45.200, 130.383], ["M6", 56.000, 130.383], ["M6", 66.800, 130.383], ["M6", 77.600, 130.383],
]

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
lef = "build/g1250_spares/stu_slice/macros/fakeregfile_128x64.lef"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"
