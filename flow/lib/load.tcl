# Stage setup

set level $::env(LEVEL)
set block_name $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
source flow/$block_name/setup.tcl
source flow/lib/platform.tcl
source flow/lib/floorplan.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl
set_thread_count $::env(THREADS)

# Read the kit, then a stage's database or the netlist; once the tree is built, port budgets count from it
proc load_design {{database ""} {tree_built 0}} {
  global flavours macros block_lefs block_libs top_module build_dir block_name
  set ::clock_tree_built $tree_built
  read_platform $flavours $macros $block_lefs
  read_corners $flavours $macros $block_libs
  if {$database eq ""} {
    read_verilog $build_dir/1_synth.v
    link_design $top_module
  } else {
    read_db $database
  }
  set_platform_rc
  read_constraints constraints/${block_name}_flow.sdc
  set_platform_dont_use
}

# Read the kit at the typical corner alone and a stage's database, for power and drop
proc load_typical {database} {
  global flavours gate_flavour macros block_lefs block_libs platform_lib_dir block_name
  read_platform $flavours $macros $block_lefs
  foreach lib [platform_libs TT $flavours $gate_flavour] {
    read_liberty $lib
  }
  foreach macro $macros {
    read_liberty $platform_lib_dir/$macro.lib
  }
  if {[dict exists $block_libs typical]} {
    foreach lib [dict get $block_libs typical] {
      read_liberty $lib
    }
  }
  read_db $database
  set_platform_rc
  read_constraints constraints/${block_name}_flow.sdc
}

# Logic power in mW at the timer's default activity, SRAMs and blocks left out
proc logic_power_mw {} {
  set power [sta::design_power [sta::cmd_scene]]
  return [expr {1000 * ([lindex $power 3] - [lindex $power 19])}]
}

# Power in mW that the drop analysis takes for the SRAMs
proc sram_power_mw {} {
  global macros sram_power_mw
  set total 0.0
  foreach master $macros {
    set total [expr {$total + [llength [instances_of $master]] * [dict get $sram_power_mw $master]}]
  }
  return $total
}

# Route signals and the clock on the level's layers, keeping a share of each layer free for the detailed router
proc set_flow_routing {} {
  global min_layer max_layer clock_min_layer layer_adjustment
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
  set_global_routing_layer_adjustment $min_layer-$max_layer $layer_adjustment
}
