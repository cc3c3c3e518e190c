kind = "block"
kit = "asap7"
cells = 34000                      # twice the planned 17,000 of the top's own

[limits]
ir_drop_pct = 1.5                  # of the 2.5% per rail, 1.0% is each partition's

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.5

# divided clock
[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.030]

# functional clocks
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

# scan shift clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# pipe capture
[[timing.port]]
name = "cap*"
modes = ["func"]
input_ns = [0.025, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# report egress
[[timing.port]]
name = "egr_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# axi4-lite
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# other functional ports
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan shift ports
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# one report every five cclk cycles
[[goal]]
figure = "bench_egress_cycles_per_report"
max = 5.0

[[goal]]
figure = "bench_capture_cycles_per_candidate"
max = 1.0

# outline of the partition row, the queue pairs and the north band, frozen with the rtl
[[goal]]
figure = "die_area_um2"
max = 129200
