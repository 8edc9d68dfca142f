# Highland clock tree

# Take the SRAM clock pins off the clock net, since the tree builder would put them on a macro tree of their own
set sram_clock_pins {}
foreach master $macros {
  foreach inst [instances_of $master] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
      lappend sram_clock_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# Build the core and ring trees from LVT buffers, their wires estimated on M5; the partitions stay on the tree as
# sinks whose insertion delay their timing views give, so that the builder clocks them early by that much
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none

# Clock each SRAM ahead of the registers' mean arrival from a buffer of its own, since its inputs need about 50 ps
# of hold
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_arrival [mean_clock_arrival clk slow]
clock_macros_early $sram_clock_pins [expr {$register_arrival - $sram_clock_lead_ps}] BUFx4_ASAP7_75t_L
puts [format "Clock tree: registers' mean arrival %.1f ps at SS" $register_arrival]
