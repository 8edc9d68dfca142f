# Decoder partition settings

# Design
set top_module decoder
set macros {fakeregfile_64x64 fakeregfile_128x64}
set hardened_blocks {}
set block_lefs {}
set block_libs {}

# Cell flavours: LVT first, SLVT where timing needs it, and RVT only for the clock gate cell that the RTL names
set flavours {L SL}
set gate_flavour R
set synth_flavours {L}
set slvt_max_share 0.32

# Synthesis
set clock_period_ps 1000
set keep_modules {}

# Floorplan
set utilization 0.51
set growth 0.20
set aspect_ratio 1.6
set width_step 8.64
set core_margin 1.08
set pin_side bottom
set pin_layer M3
set bank_gap 1.08
set check_channel 2.16
set macro_halo 1.0
set hold_room 3.0
set hold_room_density 30

# Revision B cut, less two rows for the ECO stage's hold buffers; the top's die-area goal leaves no more
set utilization_b 0.55
set cut_relief_rows 2

# Power grid
set supply_pin_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 1.08
set strap_offset 0.54

# Routing
set min_layer M2
set max_layer M5
set clock_min_layer M4
set layer_adjustment 0.25

# Clock tree: the builder's latency balancing overshot by about half, and the SRAMs tap nets that arrive by this
# latency at SS, about 60 ps ahead of the flops that write them
set delay_buffer_derate 0.5
set sram_clock_tap_ps 240

# Repair margins in ps
set setup_margin 20
set hold_margin 15

# Scan
set scan_domains {clk 4 0}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_band 10.0

# Placement
set place_density 0.62
set tap_distance 25
