include = "signoff/decoder_b.limits.toml"
design = "designs/decoder.json"

[files]
synth = "build/decoder_b/1_synth.v"
odb = "build/decoder_b/7_eco.odb"
gds = "build/decoder_b/7_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/decoder_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/decoder_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# The top's frame slots, which the partition's bench (the top's) needs
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# Partition ports: registered on both sides, half the period each way
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Scan flops are swapped in after the floorplan and stitched by location after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps scan flops in after the floorplan and stitches the chains by location after global placement"
