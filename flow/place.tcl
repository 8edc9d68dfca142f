# Placement stage

source flow/lib/load.tcl
load_design $build_dir/2_floorplan.odb
set stop_after [expr {[info exists ::env(STOP_AFTER)] ? $::env(STOP_AFTER) : ""}]

# Give each tied pin a tie cell of its own
repair_tie_fanout -separation 2 [get_lib_pins TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 2 [get_lib_pins TIEHIx1_ASAP7_75t_L/H]

# Place globally, driven by timing unless only the checks are wanted; a level with hardened blocks places around
# them by its own script
if {[file exists flow/$block_name/place.tcl]} {
  source flow/$block_name/place.tcl
} else {
  set timing_driven [expr {$stop_after eq "global" ? "" : "-timing_driven"}]
  global_placement {*}$timing_driven -density $place_density -pad_left 1 -pad_right 1
}

# Stitch each clock's scan flops into its own chains, by location
foreach {clock chains first_chain} $scan_domains {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  stitch_chains $flops $chains $first_chain $scan_in_port $scan_out_port $scan_band
}
check_constraints

# Release the thinned strips beside the SRAM pins, which the legalizer would treat as hard and keep from hold buffers
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} { odb::dbBlockage_destroy $blockage }
}

# Legalize
detailed_placement
check_legal_placement
check_macros
global_connect
check_supplies
estimate_parasitics -placement
report_timing_summary global_place
if {$stop_after eq "global"} {
  write_db $build_dir/3_1_global.odb
  exit
}

# Buffer every port, so that no port meets logic directly, then repair slew, capacitance and fanout and run the
# block's own timing repair
buffer_ports
repair_design
source flow/$block_name/eco.tcl

# Place in detail
detailed_placement
improve_placement
optimize_mirroring
check_legal_placement
check_macros
global_connect
check_supplies

estimate_parasitics -placement
report_timing_summary place
report_design_area
report_vt_share
write_db $build_dir/3_place.odb
