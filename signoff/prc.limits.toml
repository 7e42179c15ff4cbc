# Kimball-PRC precoder block: the specification's limits
kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; this is the ceiling
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power assumed for the static drop
[power]
macro_mw = { fakeram_256x64 = 3.5, fakeram7_128x64 = 2.0 }

[timing]
max_delay_ns = 0.889

# clk_core, functional and scan shift
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# channel stream, west edge
[[timing.port]]
name = "chan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# precoder stream, east edge, routed across the die
[[timing.port]]
name = "prec_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 20

# slot strobe, done and error, south edge
[[timing.port]]
name = "slot_*"
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan, reset and clock pins in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# every port during scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# sustained subband throughput at default loop counts
[[goal]]
figure = "bench_subband_cycles"
max = 16000

# outline fixed at RTL freeze: 52% utilization, 1.25 wide to 1 tall
[[goal]]
figure = "die_area_um2"
max = 47300

# clock tree at sign-off: insertion from the clk_core pin and skew at the registers
[[goal]]
figure = "clock_latency_ns"
max = 0.350

[[goal]]
figure = "clock_skew_ns"
max = 0.080
