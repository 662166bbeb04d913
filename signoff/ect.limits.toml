# Link ECC translator: limits from the specification
kind = "block"
kit = "asap7"
# Planned size: the requirements' about 50,000 placed instances
cells = 50000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram7_256x32 = 0.5

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "mgmt_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Memory controller, north edge
[[timing.port]]
name = "mc_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Die-to-die adapter, south edge
[[timing.port]]
name = "d2d_*"
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Register port, west edge
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Every port in scan shift, against scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Clocks, resets and test ports in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput and latency from the workload run
[[goal]]
figure = "bench_read_latency_cycles"
max = 10

[[goal]]
figure = "bench_write_gbps"
min = 70.4

[[goal]]
figure = "read_gbps_per_decoder"
value = "bench_read_gbps / bench_decoders"
min = 35.2

# Outline at RTL freeze: 50% starting utilization of the frozen design
[[goal]]
figure = "die_area_um2"
max = 25800
