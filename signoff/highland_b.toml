include = "signoff/highland_b.limits.toml"
design = "designs/highland.json"

[files]
synth = "build/highland_b/1_synth.v"
odb = "build/highland_b/7_eco.odb"
gds = "build/highland_b/7_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/highland_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/highland_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "decoder"
lef = "build/decoder_b/views/decoder.lef"
gds = "build/decoder_b/7_eco.gds"
lib = { slow = "build/decoder_b/views/decoder_slow.lib", fast = "build/decoder_b/views/decoder_fast.lib", typical = "build/decoder_b/views/decoder_typical.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized in its own domain"

# Scan flops are swapped in after the floorplan and stitched by location after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps scan flops in after the floorplan and stitches the chains by location after global placement"
