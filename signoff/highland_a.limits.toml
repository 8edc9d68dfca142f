# Highland-LDPC top level, revision A: the specification's limits
kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 1.6

[timing]
max_delay_ns = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 3.0
fakeregfile_64x64 = 2.0

# Core and ring clocks in functional mode, every clock at 100 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# LLR input from the abutting equalizer
[[timing.port]]
name = ["llr_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Decoded output to the framer across a channel
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
load_ff = 10.0

# Register ring on ring_clk
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Status flags to the abutting PMA control block
[[timing.port]]
name = ["pma_*"]
modes = ["func"]
output_ns = [0.0, 0.4]

# Every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Any other port in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Drivers and loads of every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_decode_cycles"
max = 1200

[[goal]]
figure = "bench_frame_interval_cycles"
max = 300

# Outline at 50% utilization of the top's routed cell and macro area, partitions at 51%, about 3:1
[[goal]]
figure = "die_area_um2"
max = 108000
