# Highland-LDPC decoder partition, revision A: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeregfile_64x64 = 2.0
fakeregfile_128x64 = 2.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "bench_decode_cycles"
max = 1200

# Outline at 51% utilization of the frozen netlist's routed cell and macro area
[[goal]]
figure = "die_area_um2"
max = 22620
