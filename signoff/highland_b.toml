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

# Control register handshake, ring_clk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.request_reg", "u_config_sync.acknowledge_reg"]
reason = "four-phase request and acknowledge of the control register transfer, each level through a sync_2ff in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.hold_enable_reg", "u_config_sync.hold_saturation[*]_reg"]
to = ["core_enable_reg", "core_saturation[*]_reg"]
reason = "the ring side loads the held enable and saturation level only while request and synchronized acknowledge are both low, and the core takes them on the rising edge of the synchronized request"

# Counter snapshot handshake, clk to ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_snapshot.request_reg", "u_snapshot.acknowledge_reg"]
reason = "four-phase request and acknowledge of the counter snapshot, each level through a sync_2ff in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_snapshot.hold[*]_reg"]
to = ["snapshot_values[*]_reg"]
reason = "the core copies the counters once, on the rising edge of the synchronized request, and the ring side's clock gate opens only on the synchronized acknowledge that follows, so the copies are stable when read"

# Reserved status bits
[[allow]]
what = "constant_output"
names = ["dec_status[10]", "dec_status[11]"]
reason = "status bits 11 and 10 are reserved and always 0 in the specification's frame status"

# Scan flops are swapped in after the floorplan and stitched by location after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps scan flops in after the floorplan and stitches the chains by location after global placement"
