# Clock tree check

# Register skew within a level: 6% of the 1 ns core period, about three gate delays at the slow corner
set skew_limit_ps 60

# Partitions' registers against the top's own: the port-register window that sign-off holds ASAP7 to
set hierarchy_window_ps 30

# Level and corner
set level $::env(LEVEL)
set corner $::env(CORNER)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
if {![regexp {^(decoder|highland)_([ab])$} $level -> block_name revision]} {
  error "unknown level $level"
}
if {$corner ni {slow fast}} {
  error "unknown corner $corner, expected slow or fast"
}
set kit_corner [dict get {slow SS fast FF} $corner]
puts "Clock tree of $level at the $corner corner"

# Read the level's settings, which find the partition's views beside this level's folder
set ::env(BUILD_DIR) $build/$level
source flow/$block_name/setup.tcl
source flow/lib/platform.tcl
source flow/lib/checks.tcl

# Find the inputs
set database $build/$level/7_eco.odb
set parasitics $build/$level/7_eco.spef
set inputs [list $database $parasitics]
if {$block_name eq "highland"} {
  set partition_lib [lindex [dict get $block_libs $corner] 0]
  set partition_report $build/decoder_$revision/clock_tree_$corner.rpt
  lappend inputs $partition_lib $partition_report
}
foreach file $inputs {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

# Read one corner of the kit, the SRAMs and the partition's model
foreach lib [platform_libs $kit_corner $flavours $gate_flavour] {
  read_liberty $lib
}
foreach macro $macros {
  read_liberty $platform_lib_dir/$macro.lib
}
if {$block_name eq "highland"} {
  read_liberty $partition_lib
}
if {abs([sta::time_ui_sta 1] - 1e-12) > 1e-15} {
  error "the Liberty time unit is not 1 ps"
}
read_db $database
puts "Read $database"

# Loaded drivers that the parasitics miss in whole or in part
proc missed_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set section ""
  set missed {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial]} {
      set section [expr {$partial eq "" ? "whole" : "partial"}]
      continue
    }

    # Skip the load pins, which the report indents by two spaces under their driver
    if {![regexp {^ (\S.*)$} $line -> name]} continue
    if {$section eq ""} {
      error "annotation report line before its heading: $line"
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "annotation report names $name, which is not a pin"
    }
    if {$section eq "partial"} {
      lappend missed $name
      continue
    }

    # Count a whole driver only where it has a load, since open outputs carry no parasitics
    set vertex [lindex [$pin vertices] end]
    if {$vertex eq ""} {
      error "annotation report names $name, which has no timing vertex"
    }
    set edges [$vertex out_edge_iterator]
    if {[$edges has_next]} {
      lappend missed $name
    }
    $edges finish
  }
  if {$section eq ""} {
    error "no annotation report after reading the parasitics"
  }
  return $missed
}

# Read the parasitics and refuse a driver with loads that the SPEF misses
read_spef $parasitics
set missed [missed_drivers]
if {[llength $missed]} {
  error "[llength $missed] loaded drivers have no parasitics in $parasitics, first [lrange $missed 0 2]"
}
puts "Read $parasitics, every loaded driver annotated"

# Time the functional mode with the built tree
set ::clock_tree_built 1

# Leave the partition's clock port undriven, since the top's tree drives it and counts that delay itself
if {$block_name eq "decoder"} {
  set ::sdc_no_driver 1
}
read_constraints constraints/${block_name}_func.sdc
set_propagated_clock [all_clocks]

# Latency in ps of the rising edge at a clock pin, refused where it comes from the clock's falling edge, since every
# register is clocked on the rising edge
proc rise_latency {pin} {
  set name [get_full_name $pin]
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    error "$name has no clock arrival"
  }
  set source [$path start_path]
  if {[$source edge] ne "^"} {
    error "$name sees the clock inverted, from [get_full_name [$source pin]] [$source edge]"
  }
  return [sta::time_sta_ui [expr {[$path arrival] - [$source arrival]}]]
}

# Gather the register latencies of each clock
set registers {}
set macro_pins {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "$name is reached by [llength $clocks] clocks"
  }
  set clock [get_property [lindex $clocks 0] full_name]
  set latency [rise_latency $pin]
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    dict lappend macro_pins $clock [list $latency $name]
  } else {
    dict lappend registers $clock [list $latency $name]
  }
}

# Sum up one set of latencies as count, min, max, mean and the pins at the ends
proc summary {entries} {
  set sorted [lsort -real -index 0 $entries]
  set total 0.0
  foreach entry $entries {
    set total [expr {$total + [lindex $entry 0]}]
  }
  return [list count [llength $entries] min [lindex $sorted 0 0] max [lindex $sorted end 0] \
    mean [expr {$total / [llength $entries]}] first [lindex $sorted 0 1] last [lindex $sorted end 1]]
}

# Check the skew of each clock at its registers
set report_file $build/$level/clock_tree_$corner.rpt
set report [open $report_file w]
puts $report "# $level $corner, latency of the rising edge in ps, late derate"
set failures {}
set means {}
foreach clock_object [all_clocks] {
  set clock [get_property $clock_object full_name]
  if {![dict exists $registers $clock]} {
    error "$clock reaches no register"
  }
  set figures [summary [dict get $registers $clock]]
  set skew [expr {[dict get $figures max] - [dict get $figures min]}]
  dict set means $clock [dict get $figures mean]
  set line [format "clock %s registers %d min %.1f max %.1f mean %.1f skew %.1f" $clock [dict get $figures count] \
    [dict get $figures min] [dict get $figures max] [dict get $figures mean] $skew]
  puts $report $line
  puts "  $line"
  puts "    earliest [dict get $figures first], latest [dict get $figures last]"
  if {$skew > $skew_limit_ps} {
    lappend failures [format "%s skew %.1f ps is over %d ps" $clock $skew $skew_limit_ps]
  }
  if {[dict exists $macro_pins $clock]} {
    set figures [summary [dict get $macro_pins $clock]]
    set line [format "macro %s pins %d min %.1f max %.1f mean %.1f" $clock [dict get $figures count] \
      [dict get $figures min] [dict get $figures max] [dict get $figures mean]]
    puts $report $line
    puts "  $line"
  }
}

# Compare the partitions' registers with the top's own, through each partition's clock pin
if {$block_name eq "highland"} {
  set file [open $partition_report]
  set text [read $file]
  close $file
  if {![regexp -line {^clock clk registers \d+ .* mean (\S+) } $text -> partition_mean]} {
    error "$partition_report gives no mean latency of clk"
  }
  set partitions {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $hardened_blocks} {
      lappend partitions [$inst getName]
    }
  }
  set partitions [lsort $partitions]
  if {![llength $partitions]} {
    error "no partition instance in $database"
  }
  set top_mean [dict get $means clk]
  foreach name $partitions {
    set pin_latency [rise_latency [get_pins $name/clk]]
    set arrival [expr {$pin_latency + $partition_mean}]
    set offset [expr {$arrival - $top_mean}]
    set line [format "partition %s pin %.1f registers %.1f offset %+.1f" $name $pin_latency $arrival $offset]
    puts $report $line
    puts "  $line"
    if {abs($offset) > $hierarchy_window_ps} {
      lappend failures [format "%s registers arrive %+.1f ps from the top's, over %d ps" \
        $name $offset $hierarchy_window_ps]
    }
  }
}
close $report
puts "Report: $report_file"

foreach failure $failures {
  puts "FAIL  $failure"
}
if {[llength $failures]} {
  error "clock tree of $level at $corner: [llength $failures] checks failed"
}
puts "pass  clock tree of $level at $corner"
