# Hand-off views

source flow/lib/load.tcl
set view $::env(VIEW)
set source_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "7_eco"}]
set views_dir $build_dir/views
file mkdir $views_dir

# Supply straps on the layers above the level's signal layers, as {net {layer rectangles}}
proc supply_straps {} {
  global max_layer
  set block [ord::get_db_block]
  set top_level [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getRoutingLevel] <= $top_level} continue
        set key [list [$net getName] [[$box getTechLayer] getName]]
        set rects [expr {[dict exists $straps {*}$key] ? [dict get $straps {*}$key] : {}}]
        dict set straps {*}$key [linsert $rects end [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  return $straps
}

# Text of one supply pin with its straps
proc supply_pin_lef {net use layers} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set text "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n"
  foreach layer [lsort [dict keys $layers]] {
    append text "      LAYER $layer ;\n"
    foreach rect [lsort -index 1 -integer [lsort -index 0 -integer [dict get $layers $layer]]] {
      append text "        RECT [join [lmap value $rect {format %.3f [expr {double($value) / $units}]}]] ;\n"
    }
  }
  append text "    END\n  END $net\n"
  return $text
}

# Write the abstract with every used layer blocked but the pins
if {$view eq "lef"} {
  read_platform $flavours $macros $block_lefs
  read_db $build_dir/$source_stage.odb
  set lef_file $views_dir/$top_module.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # A level with straps above its signal layers hands its supplies out on them, so the straps become the supply
  # pins and the blockage keeps to the signal layers. The abstract writer takes only the top strap layer as pins
  # and blocks every layer over the whole outline, the pins' own layer too.
  set straps [supply_straps]
  if {[dict size $straps]} {
    set signal_layers {}
    set top_level [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
        lappend signal_layers [$layer getName]
      }
    }
    set file [open $lef_file]
    set lines [split [read $file] \n]
    close $file

    # Drop the writer's supply pins and the blockages above the signal layers, and put the straps ahead of the
    # blockages
    set kept {}
    set skip ""
    set in_obs 0
    set keep_layer 1
    foreach line $lines {
      if {$skip ne ""} {
        if {$line eq "  END $skip"} { set skip "" }
        continue
      }
      if {[regexp {^  PIN (\S+)$} $line -> pin] && [dict exists $straps $pin]} {
        set skip $pin
        continue
      }
      if {[regexp {^  OBS$} $line]} {
        foreach net [lsort [dict keys $straps]] {
          set use [expr {[[[ord::get_db_block] findNet $net] getSigType] eq "POWER" ? "POWER" : "GROUND"}]
          lappend kept [string trimright [supply_pin_lef $net $use [dict get $straps $net]] \n]
        }
        set in_obs 1
      } elseif {$in_obs && [regexp {^  END$} $line]} {
        set in_obs 0
      } elseif {$in_obs && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        set keep_layer [expr {$layer in $signal_layers}]
      }
      if {$in_obs && !$keep_layer} continue
      lappend kept $line
    }
    set file [open $lef_file w]
    puts -nonewline $file [join $kept \n]
    close $file

    # Report the pins and blockages
    dict for {net layers} $straps {
      puts "Views: $net pins on [join [lmap {layer rects} $layers {format "%s (%d)" $layer [llength $rects]}] {, }]"
    }
    puts "Views: blockages on [join $signal_layers {, }]"
  }
  exit
}

# Write the timing model of one corner in a session of its own, so that no other corner's delays leak in
if {$view in {slow fast typical}} {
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

  # Leave the ports undriven, since the model would count the driver into every arc
  set ::sdc_no_driver 1
  set ::clock_tree_built [expr {$source_stage ne "3_place"}]
  read_constraints constraints/${block_name}_func.sdc
  if {[file exists $build_dir/$source_stage.spef]} {
    read_spef $build_dir/$source_stage.spef
  } else {
    estimate_parasitics -placement
  }
  set lib_file $views_dir/${top_module}_$view.lib
  write_timing_model -library_name ${top_module}_$view -cell_name $top_module $lib_file

  # Turn the supply ports that the model writer lists as plain inputs into supply pins, where the level hands its
  # supplies out on straps. The partition's models stay as the top's flow reads them.
  set straps [supply_straps]
  if {[dict size $straps]} {
    set file [open $lib_file]
    set text [read $file]
    close $file

    # Name each supply's voltage and swap its input for a supply pin
    regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
    set voltages ""
    foreach net [lsort [dict keys $straps]] {
      set power [expr {[[[ord::get_db_block] findNet $net] getSigType] eq "POWER"}]
      append voltages "  voltage_map ($net, [expr {$power ? $voltage : 0.0}]);\n"
      set pg_pin "pg_pin(\"$net\") \{\n      voltage_name : $net;\n      pg_type : [expr {$power ? "primary_power" : "primary_ground"}];\n    \}"
      set pattern "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
      if {![regsub $pattern $text $pg_pin text]} {
        error "the model of $view has no plain input $net to turn into a supply pin"
      }
    }
    regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$voltages" text
    set file [open $lib_file w]
    puts -nonewline $file $text
    close $file
    puts "Views: supply pins [join [lsort [dict keys $straps]] {, }] at $voltage V"
  }
  exit
}

# Write each mode's constraints as the timer resolves them on this layout, so that they stand without the project's
# Tcl: port budgets then refer to the register chosen as the clock's mean arrival
if {[regexp {^sdc_(func|shift)$} $view -> mode]} {
  read_platform $flavours $macros $block_lefs
  read_corners $flavours $macros $block_libs
  read_db $build_dir/$source_stage.odb
  set_platform_rc
  read_spef $build_dir/$source_stage.spef
  set ::clock_tree_built 1
  read_constraints constraints/${block_name}_$mode.sdc
  write_sdc -no_timestamp -digits 3 $views_dir/${top_module}_$mode.sdc
  exit
}

error "unknown view $view"
