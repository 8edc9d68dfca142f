# Final stage

source flow/lib/load.tcl
load_design $build_dir/5_2_route.odb 1

# Fill the rows' gaps
filler_placement $fill_cells
check_legal_placement
global_connect
check_supplies

# Extract and time the routed layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_timing_summary final
report_design_area
report_vt_share

# Write the database and its hand-off files
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v
write_sdc $build_dir/6_final.sdc
