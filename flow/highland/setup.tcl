# Highland top settings

# Design
set top_module highland
set macros {fakeram_256x64 fakeregfile_64x64}
set hardened_blocks {decoder}
set partition_level decoder_[string index $::env(LEVEL) end]

# Find the partition's views beside this level's own build folder, which make may put outside build/
set level_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : [file dirname $::env(OUTPUT)]}]
set partition_dir [file join [file dirname $level_dir] $partition_level]
set block_lefs [list $partition_dir/views/decoder.lef]
set block_libs [list \
  slow [list $partition_dir/views/decoder_slow.lib] \
  fast [list $partition_dir/views/decoder_fast.lib] \
  typical [list $partition_dir/views/decoder_typical.lib]]

# Cell flavours: LVT first, SLVT where timing needs it, and RVT only for the clock gate cell that the RTL names
set flavours {L SL}
set gate_flavour R
set synth_flavours {L}
set slvt_max_share 0.32

# Synthesis
set clock_period_ps 1000
set keep_modules {}

# Floorplan
set utilization 0.50
set growth 0.46
set core_margin 1.08

# Routed cell area in um2 of each column's and the strip's logic (run highland_a-route-2), the readers' and
# reorder buffers' output registers and their multiplexers (190 and 130 um2) moved from the strip to their columns,
# and the middle channel's logic taken out of the strip. The west column is sized at 60%, since sized at 45% it came
# out at 19% (run highland_a-route-2) and about 20% (run highland_a-route-5) with its logic below its stack; the east
# column stays at the placement boxes' room of 45%, since sized at 60% global routing sent 25 of its nets round it
# at up to four times their span and its output logic missed setup by up to 161 ps (run highland_a-route-6)
set column_logic {west 770 east 524}
set strip_logic 1019
set column_fill {west 0.60 east 0.45}

# The ring node, event counters, snapshot and configuration registers with their logic (323 um2 at the clock stage
# of run highland_a-route-5, traced back from their registers), placed in the middle channel at 50%, which leaves
# revision A's die inside its outline goal with the east column at 45%
set middle_logic 323
set middle_fill 0.50
set middle_registers {counts* snapshot_values* u_snapshot.* u_ring_node.* ring_out* snapshot_write_reg
  u_config_sync.* control_* core_saturation* core_enable_reg core_reset_centre_reg}

# Fill the strip less, since at 45% the clock stage's hold buffers found no site in its middle (DPL-0036), and keep
# it at least 7.02 um high: its horizontal tracks bind it, not its fill, since the LLR words of the east lanes and
# the decoded words of the west lanes (about 300 nets) cross every point of it. At 7.02 um they routed there in run
# highland_a-route-5 with part of them on M6 over the partitions.
set strip_fill 0.42
set strip_min 7.02
# Synthesis names a module's output registers after the parent's nets (gen_lane[0].reader_data[5]_reg), so those
# are matched too; missed, the readers' output registers were spaced along the strip as pipeline stages, their
# multiplexers followed them, and the slots' read data crossed the first partition on M6 (184 overflows)
set column_registers {
  west {u_framer.* u_frame_store.* gen_lane*.u_reader.* gen_lane*.reader_* llr_ready_reg short_flags*
    core_reset_west_reg}
  east {gen_lane*.u_reorder.* gen_lane*.reorder_* u_output.* dec_* core_reset_east_reg}
}
set north_registers {pma_flag*}
set strip_box_width 40.0
set north_box_height 20.0
set channel_min 3.24
set channel_max 10.0
set slot_gap 5.0
set macro_halo 1.0
set partition_halo 0.54
set hold_room 3.0
set hold_room_density 30
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Revision B cuts
set utilization_b 0.54
set partition_utilization 0.51
set partition_utilization_b 0.55
set partition_cut_relief_rows 2

# Power grid
set rail_pitch 0.54
set m5_width 0.216
set m5_pitch 2.16
set m6_width 0.288
set m6_pitch 4.32
set m7_width 0.544
set m7_pitch 4.32
set m8_width 2.0
set m8_pitch 6.0
set m9_width 2.0
set m9_pitch 6.0
set bump_pitch 50.0
set bump_size 16.0
set ir_limit_pct 1.6
set sizing_density 3.5

# Routing
set min_layer M2
set max_layer M7
set clock_min_layer M4
# Keep a smaller reserve of tracks for detailed routing than the partition in placement, since the top's cells fill
# only about 40% of its rows
set layer_adjustment 0.15
# Global routing keeps a 10% reserve on M2 to M5 and none on M6 and M7, which the top uses at 8 to 15%, and
# runs 60 rounds against overflow. On the 7.02 um strip of revision A's outline goal, the traffic across the die's
# middle found too few horizontal tracks: the placer's 15% everywhere and 30 rounds left 168 overflows in A and
# 387 in B, most on M6 over the middle partitions; these settings left none in either (scratch global routes on
# the clock stage's databases)
set route_layer_adjustments {M2-M5 0.10 M6-M7 0.0}
set congestion_iterations 60

# Clock tree: registers hang on taps of a grid, SRAMs are clocked this far ahead of the registers' mean arrival at
# SS, and each partition's clock pin is fed by its own line of buffers, reaching the pin by the registers' arrival
# less the partition's insertion delay
set tap_pitch 40.0
set repeater_step 50.0
set trunk_buffer BUFx12f_ASAP7_75t_L
set pad_buffer BUFx4_ASAP7_75t_L
set sram_buffer BUFx4_ASAP7_75t_L
set sram_clock_lead_ps 80
set sram_tap_room_ps 30
set sram_rehang_reach 30.0
set line_step 60.0
set line_room_ps 10
set pad_first_gap_ps 20

# Repair margins in ps, and the hold buffers allowed at the clock stage as a share of the cells, since the top's
# first tree needed more than the default 20%
set max_buffer_percent 60
set setup_margin 20
set hold_margin 15

# Scan
set scan_domains {clk 3 16 ring_clk 1 19}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_band 10.0

# Placement
set place_density 0.60
# A placement box filled below this share keeps its cells where they stand while the others spread
set sparse_box_fill 0.05
# and so does a box smaller than a square of this side in um
set small_box_side 10.0
set repair_fill 0.8
set tap_distance 25
set max_wire_length 120
