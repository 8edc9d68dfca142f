# Routed-database ECO stage

source flow/lib/load.tcl
load_design $build_dir/6_final.odb 1
set_flow_routing
read_spef $build_dir/6_final.spef
report_timing_summary eco_before

# Note each cell's master and place, so that the nets of changed cells can be found afterwards
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair slew and setup on the extracted parasitics, sizing first, with the fillers out of the way
remove_fillers
repair_design -slew_margin 5
repair_timing -setup -setup_margin 5 -max_passes 5 -sequence "sizeup,swap,vt_swap,buffer"
detailed_placement
check_legal_placement

# Count the nets of new, resized or moved cells
set dirty {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set dirty [$net getName] 1 }
  }
}
puts "ECO: [dict size $dirty] nets touched"

# Route every signal net again from fresh guides, since a detailed route of the touched nets alone stopped on a pin
# of an untouched net that had lost its access point (DRT-1231)
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -congestion_iterations 30 -congestion_report_file $build_dir/7_eco_congestion.rpt
detailed_route -output_drc $build_dir/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
report_route_faults $build_dir/7_eco_drc.rpt

# Fill, write the database and its hand-off files before extraction, which drops the router's patches
set fillers {}
foreach flavour [concat $flavours $gate_flavour] {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${master}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
check_legal_placement
global_connect
check_supplies
write_db $build_dir/7_eco.odb
write_def $build_dir/7_eco.def
write_verilog $build_dir/7_eco.v

# Extract and time the repaired layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_eco.spef
read_spef $build_dir/7_eco.spef
report_timing_summary eco
report_design_area
report_vt_share

# Record the registers' mean clock arrival at each corner, which the parent's tree balances against
set latency_file [open $build_dir/clock_latency.txt w]
foreach corner {slow fast} {
  puts $latency_file "$corner [mean_clock_arrival clk $corner]"
}
close $latency_file
