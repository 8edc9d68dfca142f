# Hand-off views

source flow/lib/load.tcl
set view $::env(VIEW)
set source_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "7_eco"}]
set views_dir $build_dir/views
file mkdir $views_dir

# Write the abstract with every used layer blocked but the pins
if {$view eq "lef"} {
  read_platform $flavours $macros $block_lefs
  read_db $build_dir/$source_stage.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/$top_module.lef
  exit
}

# Write the timing model of one corner in a session of its own, so that no other corner's delays leak in
set kit_corner [dict get {slow SS fast FF typical TT} $view]
read_platform $flavours $macros $block_lefs
foreach lib [platform_libs $kit_corner $flavours $gate_flavour] {
  read_liberty $lib
}
foreach macro $macros {
  read_liberty $platform_lib_dir/$macro.lib
}
if {[dict exists $block_libs $view]} {
  foreach lib [dict get $block_libs $view] {
    read_liberty $lib
  }
}
read_db $build_dir/$source_stage.odb
set_platform_rc

# Leave the clock port undriven, since the model would count the driver into every arc
set ::sdc_no_driver 1
set ::clock_tree_built [expr {$source_stage ne "3_place"}]
read_constraints constraints/${block_name}_func.sdc
if {[file exists $build_dir/$source_stage.spef]} {
  read_spef $build_dir/$source_stage.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${top_module}_$view -cell_name $top_module $views_dir/${top_module}_$view.lib
