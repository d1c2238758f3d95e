# stu_slice_1250: the slice of the 1.25 GHz grade, one partition placed four times
kind = "block"
kit = "asap7"
cells = 22000                  # twice the plan of 11,000, as in the 1.125 GHz grade

[limits]
ir_drop_pct = 1.0              # the slice's share of the 3% per rail; the top holds 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8                # 1.25 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # 100 MHz scan shift
uncertainty_ns = [0.008, 0.025]

# the specification's figures at 1.125 GHz, scaled with the clock to 1.25 GHz
[power]
macro_mw.fakeram_256x64 = 3.34
macro_mw.fakeram_256x128 = 5.56
macro_mw.fakeregfile_128x64 = 3.34

# the outline of the 1.125 GHz grade, 77.868 by 131.49 um
[[goal]]
figure = "die_area_um2"
min = 10238.0
max = 10239.0
