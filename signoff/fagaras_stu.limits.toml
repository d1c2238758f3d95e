# fagaras_stu: the top level, with four stu_slice partitions
kind = "block"
kit = "asap7"
cells = 32000                  # twice the planned 16,000 of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail; each slice holds 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889             # 1.125 GHz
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
macro_mw.fakeram_256x64 = 3.0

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

# 1:2 outline at 48% utilization in the top, 167.706 by 335.412 um, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 56251.0
