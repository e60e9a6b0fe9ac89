# Bayeux-TCE limits of the specification, level bayeux_tce, 1.6 GHz grade

kind = "block"
kit = "asap7"

# Ceiling at twice the planned 80,000 instances
cells = 160000

[timing]
# Longest bound on a crossing or an asynchronous input, one sample period
max_delay_ns = 0.625

# Sample clock, 1.6 GHz in function and memory BIST, with the 1.4 GHz grade's uncertainty in ps
[[timing.clock]]
name = ["clk_sample"]
modes = ["func", "mbist"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.021]

# Fabric clock, 500 MHz in function and memory BIST
[[timing.clock]]
name = ["hclk"]
modes = ["func", "mbist"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.050]

# Scan shift at 200 MHz on both clocks
[[timing.clock]]
name = ["clk_sample"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.050]

# Sample port, west, with the 1.4 GHz grade's budget in ps
[[timing.port]]
name = ["adc_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.285]

# Timing errors and targets, east, with the 1.4 GHz grade's budget in ps
[[timing.port]]
name = ["ted_*", "tgt_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.355]

# AHB-Lite slave and its interrupt, south
[[timing.port]]
name = ["h*", "irq"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

# Test pins outside scan shift, 40% of their clock each way
[[timing.port]]
name = ["scan_*", "test_mode", "mbist_*"]
modes = ["func", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port in scan shift, 40% of the 5 ns shift clock each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[limits]
# 3% per rail at 1.25 times the virus power, and static drop is linear in current
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Virus workload at 625 ps, over the interval in which capture and correlation overlap, at the slow corner of the targets
# SRAM power scales with the access rate: 1.6 and 2.4 mW at 1.4 GHz times 8/7, rounded up
[power]
workload = "test=virus"
corner = "SS"
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"
macro_mw = { fakeram7_256x32 = 1.83, fakeram_256x64 = 2.75 }

# SRAMs count at no less than 17 x 1.83 mW plus 4 x 2.75 mW
[[goal]]
figure = "macro_power_mw"
min = 42.1

# Steady-state record period at the planned 96 lags
[[goal]]
figure = "bench_record_cycles"
max = 4096

# West pins to east pins, registered ports included
[[goal]]
figure = "bench_ted_latency_cycles"
max = 6

# Outline and pins of the 1.4 GHz grade: die 244.62 x 122.31 um
[[goal]]
figure = "die_area_um2"
min = 29919
max = 29920
