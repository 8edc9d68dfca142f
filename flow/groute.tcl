# Global routing stage

source flow/lib/load.tcl
load_design $build_dir/4_cts.odb 1
set_flow_routing

# Give layers their own reserve where the level sets one
if {[info exists route_layer_adjustments]} {
  dict for {layers adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
}
set iterations [expr {[info exists congestion_iterations] ? $congestion_iterations : 30}]

proc stamp {step} { puts "Time: $step at [clock format [clock seconds] -format %H:%M:%S -gmt 1]" }

# A level with hardened blocks has rows only beside them: move the repair cells that stand over a block into the
# nearest rows with room, and search as far as the ECO stage does, since the top's wire buffers over its
# partitions found no site within the legalizer's default 27 um (DPL-0036)
proc legalize_repairs {} {
  global block_name repair_fill
  if {[file exists flow/$block_name/boxes.tcl]} {
    source flow/$block_name/boxes.tcl
    puts "Placement: [move_off_blocks [movable_cells] $repair_fill] repair cells moved off the blocks"
    detailed_placement -max_displacement {100 60}
  } else {
    detailed_placement
  }
  check_legal_placement
}

# A level with hardened blocks repairs on the placement estimate before it routes: on the routed estimate each new
# repeater routes its nets again at once, in maze rounds on one thread, and the top's repair_design had not ended
# after 50 minutes that way. The ECO stage repairs it on the extracted layout. The partitions keep the repair on
# the routed estimate with which they were signed off.
set repair_before_routing [expr {[info exists hardened_blocks] && [llength $hardened_blocks]}]
if {$repair_before_routing} {
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -hold -hold_margin $hold_margin -setup_margin $setup_margin
  legalize_repairs
  stamp "repair on the placement estimate done"
}

# Route globally
global_route -guide_file $build_dir/5_1_route.guide -congestion_iterations $iterations \
  -congestion_report_file $build_dir/5_1_congestion.rpt -verbose
stamp "global route done"

# Repair on the routed estimate, and route the changed nets again
if {!$repair_before_routing} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design
  repair_timing -setup -hold -hold_margin $hold_margin -setup_margin $setup_margin
  legalize_repairs
  global_route -end_incremental
}
global_connect
check_supplies

estimate_parasitics -global_routing
report_timing_summary global_route
write_guides $build_dir/5_1_route.guide
write_db $build_dir/5_1_grt.odb
