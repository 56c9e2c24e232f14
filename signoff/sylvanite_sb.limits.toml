kind = "block"
kit = "asap7"
cells = 100000

[timing]
max_slew_ns = 0.150

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 2.222

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.005, 0.033]

# PORT BUDGETS
[[timing.port]]
name = ["core*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["snp_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 0.780]
output_ns = [0.0, 0.780]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 3

[power]
corner = "SS"
macro_mw = { fakeram_256x64 = 2.0, fakeregfile_64x64 = 1.0 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_stream_elements_per_cycle"
min = 4.0

[[goal]]
figure = "bench_port_elements_per_cycle"
min = 1.0

[[goal]]
figure = "bench_snoop_ack_cycles"
max = 5

[[goal]]
figure = "bench_element_latency_cycles"
max = 5

# OUTLINE
# The frozen RTL at 54% starting utilization and 3:2 gives a die of about 33,150 um2;
# the bound allows 1% for rounding to sites and rows.
[[goal]]
figure = "die_area_um2"
max = 33500
