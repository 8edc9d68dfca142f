# Detailed routing stage

source flow/lib/load.tcl
load_design $build_dir/5_1_grt.odb 1
set_flow_routing
read_guides $build_dir/5_1_route.guide

# A level with hardened blocks stops after 24 rounds and reports its violations every 8: its ECO stage routes every
# signal net again, so this route gives only the extraction that the ECO stage balances and repairs on, and the
# top's last 3 violations stood through 20 rounds of up to 10 minutes each on one thread (run highland_a-route-5)
set rounds {-droute_end_iter 64}
if {[info exists hardened_blocks] && [llength $hardened_blocks]} {
  set rounds {-droute_end_iter 24 -drc_report_iter_step 8}
}

# Route in detail on the global router's guides
detailed_route -output_drc $build_dir/5_2_route_drc.rpt {*}$rounds -verbose 1

# Check antennas; the kit's LEF gives no antenna rules, so this reports what the router sees and repairs nothing
check_antennas -report_file $build_dir/5_2_antenna.rpt
report_route_faults $build_dir/5_2_route_drc.rpt
write_db $build_dir/5_2_route.odb
