# Decoder clock tree

# Take the SRAM clock pins off the clock net, since the tree builder would clock them early on a macro tree of their own
set sram_clock_pins {}
foreach master $macros {
  foreach inst [instances_of $master] {
    foreach pin {rclk wclk} {
      set iterm [$inst findITerm $pin]
      lappend sram_clock_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# Build the tree from LVT buffers, its wires estimated on M5
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none -delay_buffer_derate $delay_buffer_derate

# Clock each SRAM early from a buffer of its own, since its inputs need about 50 ps of hold
clock_macros_early $sram_clock_pins $sram_clock_tap_ps BUFx4_ASAP7_75t_L
