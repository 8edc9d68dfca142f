# Clock tree stage

source flow/lib/load.tcl
load_design $build_dir/3_place.odb

source flow/$block_name/clock.tcl

# Time with the built tree, so that the port budgets count from the registers' mean arrival
set ::clock_tree_built 1
read_constraints constraints/${block_name}_flow.sdc
estimate_parasitics -placement
report_clock_tree cts
set buffer_limit [expr {[info exists max_buffer_percent] ? [list -max_buffer_percent $max_buffer_percent] : {}}]
repair_timing -setup -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$buffer_limit
detailed_placement
check_legal_placement
global_connect
check_supplies
estimate_parasitics -placement
report_timing_summary cts
write_db $build_dir/4_cts.odb
