# Mammoth-NPRACH sign-off limits, from the specification's targets

kind = "block"
kit = "ihp-sg13g2"

# about 32,000 cells plus six SRAM macros, as the requirements plan it
cells = 32000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# core clock 140 MHz, register clock 50 MHz asynchronous
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

# scan shift at 25 MHz on both clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# tone input from the front-end FFT
[[timing.port]]
name = ["tone_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# reports to the uplink MAC
[[timing.port]]
name = ["report_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# register port on the configuration clock
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# drivers and loads in every mode
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# one repetition's update, from the workload run's FIGURE update_cycles
[[goal]]
figure = "bench_update_cycles"
max = 25000

# outline frozen at RTL freeze: die 3528.00 x 880.74 um, 4:1, 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 3107251
