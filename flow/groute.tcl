# Global routing stage

source flow/lib/load.tcl
load_design $build_dir/4_cts.odb 1
set_flow_routing

# Free the upper layers' reserve and pass the last overflows to the detailed router where the level asks for it
if {[info exists upper_layer_adjustment]} {
  set_global_routing_layer_adjustment $upper_layers $upper_layer_adjustment
}
set congestion [expr {[info exists allow_route_congestion] && $allow_route_congestion ? "-allow_congestion" : ""}]

# Route globally
global_route -guide_file $build_dir/5_1_route.guide -congestion_iterations 30 \
  -congestion_report_file $build_dir/5_1_congestion.rpt -verbose {*}$congestion

# Repair on the routed estimate, and route the changed nets again
estimate_parasitics -global_routing
global_route -start_incremental {*}$congestion
repair_design
repair_timing -setup -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_legal_placement
global_route -end_incremental {*}$congestion
global_connect
check_supplies

estimate_parasitics -global_routing
report_timing_summary global_route
write_guides $build_dir/5_1_route.guide
write_db $build_dir/5_1_grt.odb
