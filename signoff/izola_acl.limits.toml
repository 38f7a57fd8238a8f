# Izola-ACL base revision: the specification's limits

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["hdr_in_*"]
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["hdr_out_*"]
modes = ["func"]
output_ns = [0.0, 0.420]

# reset and test pins, and the drive and load of every port
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_lookups_per_kcycle"
min = 1000

[[goal]]
figure = "lookup_rate_mlps"
value = "bench_lookups_per_kcycle / period_ns"
min = 1060

[[goal]]
figure = "bench_latency_cycles"
max = 14

# Outline of release 1.1, re-derived from the closed design: core 162.00 um high and 4,683 to
# 4,708 sites (252.882 to 254.232 um) wide, die with a 2.16 um margin, so that both revisions
# read within one point of their utilization targets
[[goal]]
figure = "die_area_um2"
min = 42777
max = 43003
