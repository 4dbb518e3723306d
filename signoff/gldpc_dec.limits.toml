# gldpc_dec: limits from the specification

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 0.7

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram_256x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9433
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.8866
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "llr_in_*"
modes = ["func"]
input_ns = [0.0, 0.515]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "data_in_*"
modes = ["func"]
input_ns = [0.0, 0.515]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "llr_out_*"
modes = ["func"]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "data_out_*"
modes = ["func"]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every other port, in every mode: half the period of its clock each way
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_iteration_cycles"
max = 2150

[[goal]]
figure = "bench_max_turnaround_cycles"
max = 32

[[goal]]
figure = "bench_max_chain_latency_cycles"
max = 3

# outline at the starting utilization of 54%, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 42600
