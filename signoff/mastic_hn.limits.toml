kind = "block"
kit = "asap7"

# twice the estimate of 14,000 cells of the top's own, as a ceiling
cells = 28000

# 3% at 1.25 times peak-load power is 2.4% at peak power. The top keeps 1.8%
# of it, from the bumps to the slice supply pins, and the slice 0.6%.
[limits]
ir_drop_pct = 1.8

# M8 and M9 carry power from the bumps
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

# scan shift on the core clock
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# register port, asynchronous to the core
[[timing.clock]]
name = "reg_clk"
modes = ["func", "mbist", "shift"]
period_ns = 10.0

# mesh channels, adjacent mesh stop
[[timing.port]]
name = ["req_*", "snp_*", "rspin0_*", "rspin1_*", "rspout_*", "mesh_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# register port
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# requests accepted at REQ per 1000 cycles of the workload run's window
[[goal]]
figure = "bench_req_per_kcycle"
min = 1000

# REQ input to RSP output for an upgrade with no other sharer and no conflict
[[goal]]
figure = "bench_grant_latency_cycles"
max = 13

# the L outline fixed at RTL freeze from 52% starting utilization; the figure
# counts the bounding box (823.99 x 430.38 um), not the notched L
[[goal]]
figure = "die_area_um2"
max = 354650
