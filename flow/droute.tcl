# Detailed routing stage

source flow/lib/load.tcl
load_design $build_dir/5_1_grt.odb 1
set_flow_routing
read_guides $build_dir/5_1_route.guide

# Route in detail on the global router's guides
detailed_route -output_drc $build_dir/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1

# Check antennas; the kit's LEF gives no antenna rules, so this reports what the router sees and repairs nothing
check_antennas -report_file $build_dir/5_2_antenna.rpt
report_route_faults $build_dir/5_2_route_drc.rpt
write_db $build_dir/5_2_route.odb
