# stu_slice: the stream-translation slice, one partition placed four times
kind = "block"
kit = "asap7"
cells = 22000                  # twice the corrected plan of 11,000 (first synthesis 10,373)

[limits]
ir_drop_pct = 1.0              # the slice's share of the 3% per rail; the top holds 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889             # 1.125 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # 100 MHz scan shift
uncertainty_ns = [0.008, 0.025]

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeregfile_128x64 = 3.0

# outline at 53% utilization, 77.868 by 131.49 um, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 10239.0
