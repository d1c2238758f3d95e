# fagaras_stu_1250: the top level of the 1.25 GHz grade, with four stu_slice_1250 partitions
kind = "block"
kit = "asap7"
cells = 32000                  # twice the planned 16,000 of the top's own logic, as in the 1.125 GHz grade

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail; each slice holds 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8                # 1.25 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0                # 200 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # 100 MHz scan shift
uncertainty_ns = [0.008, 0.025]

# ingress link from the abutting parser, both directions
[[timing.port]]
name = ["ingress_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# egress links to the queue manager, both directions
[[timing.port]]
name = ["egress_a_*", "egress_b_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# register port on reg_clk
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[power]
macro_mw.fakeram_256x64 = 3.34  # the specification's 3 mW at 1.125 GHz, scaled with the clock

# the bump map of release 1.2, 40 um in x and y for each net, VSS columns 20 um west of VDD;
# the top is fed at these points alone, as a chip feeds it
sources.VDD = [
  ["M9", 23.5, 4.0], ["M9", 63.5, 4.0], ["M9", 103.5, 4.0], ["M9", 143.5, 4.0],
  ["M9", 23.5, 44.0], ["M9", 63.5, 44.0], ["M9", 103.5, 44.0], ["M9", 143.5, 44.0],
  ["M9", 23.5, 84.0], ["M9", 63.5, 84.0], ["M9", 103.5, 84.0], ["M9", 143.5, 84.0],
  ["M9", 23.5, 124.0], ["M9", 63.5, 124.0], ["M9", 103.5, 124.0], ["M9", 143.5, 124.0],
  ["M9", 23.5, 164.0], ["M9", 63.5, 164.0], ["M9", 103.5, 164.0], ["M9", 143.5, 164.0],
  ["M9", 23.5, 204.0], ["M9", 63.5, 204.0], ["M9", 103.5, 204.0], ["M9", 143.5, 204.0],
  ["M9", 23.5, 244.0], ["M9", 63.5, 244.0], ["M9", 103.5, 244.0], ["M9", 143.5, 244.0],
  ["M9", 23.5, 284.0], ["M9", 63.5, 284.0], ["M9", 103.5, 284.0], ["M9", 143.5, 284.0],
  ["M9", 23.5, 324.0], ["M9", 63.5, 324.0], ["M9", 103.5, 324.0], ["M9", 143.5, 324.0],
]
sources.VSS = [
  ["M9", 3.5, 4.0], ["M9", 43.5, 4.0], ["M9", 83.5, 4.0], ["M9", 123.5, 4.0],
  ["M9", 163.5, 4.0], ["M9", 3.5, 44.0], ["M9", 43.5, 44.0], ["M9", 83.5, 44.0],
  ["M9", 123.5, 44.0], ["M9", 163.5, 44.0], ["M9", 3.5, 84.0], ["M9", 43.5, 84.0],
  ["M9", 83.5, 84.0], ["M9", 123.5, 84.0], ["M9", 163.5, 84.0], ["M9", 3.5, 124.0],
  ["M9", 43.5, 124.0], ["M9", 83.5, 124.0], ["M9", 123.5, 124.0], ["M9", 163.5, 124.0],
  ["M9", 3.5, 164.0], ["M9", 43.5, 164.0], ["M9", 83.5, 164.0], ["M9", 123.5, 164.0],
  ["M9", 163.5, 164.0], ["M9", 3.5, 204.0], ["M9", 43.5, 204.0], ["M9", 83.5, 204.0],
  ["M9", 123.5, 204.0], ["M9", 163.5, 204.0], ["M9", 3.5, 244.0], ["M9", 43.5, 244.0],
  ["M9", 83.5, 244.0], ["M9", 123.5, 244.0], ["M9", 163.5, 244.0], ["M9", 3.5, 284.0],
  ["M9", 43.5, 284.0], ["M9", 83.5, 284.0], ["M9", 123.5, 284.0], ["M9", 163.5, 284.0],
  ["M9", 3.5, 324.0], ["M9", 43.5, 324.0], ["M9", 83.5, 324.0], ["M9", 123.5, 324.0],
  ["M9", 163.5, 324.0],
]

# sustained rate, from the workload run
[[goal]]
figure = "bench_headers_per_kcycle"
min = 1000

[[goal]]
figure = "bench_copies_per_kcycle"
min = 1500

# first-copy latency without contention, ingress pins to egress pins, in clk cycles
[[goal]]
figure = "bench_first_copy_latency_slice0"
max = 15

[[goal]]
figure = "bench_first_copy_latency_slice1"
max = 15

[[goal]]
figure = "bench_first_copy_latency_slice2"
max = 15

[[goal]]
figure = "bench_first_copy_latency_slice3"
max = 15

# the outline of the 1.125 GHz grade, 167.706 by 335.412 um, so that either grade fits the chip
[[goal]]
figure = "die_area_um2"
min = 56250.0
max = 56251.0
