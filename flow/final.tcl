# Final stage

source flow/lib/load.tcl
load_design $build_dir/5_2_route.odb 1

# Fill the rows' gaps, each flavour's implant with its own fillers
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

# Write the database and its hand-off files before extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v

# Extract and time the routed layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_timing_summary final
report_design_area
report_vt_share


# Record the registers' mean clock arrival at each corner, which the parent's tree balances against
set latency_file [open $build_dir/clock_latency.txt w]
foreach corner {slow fast} {
  puts $latency_file "$corner [mean_clock_arrival clk $corner]"
}
close $latency_file
