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

# Outline frozen at RTL freeze: die 266.65 x 166.32 um, core 262.33 x 162.00 um
[[goal]]
figure = "die_area_um2"
min = 44330
max = 44370
