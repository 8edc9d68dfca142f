# Flat timing across the hierarchy

# Revision, mode and corner of this session
set revision $::env(REVISION)
set mode $::env(MODE)
set corner $::env(CORNER)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
if {$revision ni {a b} || $mode ni {func shift} || $corner ni {slow fast}} {
  error "unknown revision $revision, mode $mode or corner $corner"
}
set kit_corner [dict get {slow SS fast FF} $corner]
set top_dir $build/highland_$revision
set partition_dir $build/decoder_$revision
puts "Flat timing of revision [string toupper $revision], $mode mode, $corner corner"

# Read both levels' settings for the flavours and SRAMs in use
set ::env(LEVEL) highland_$revision
set ::env(BUILD_DIR) $top_dir
source flow/decoder/setup.tcl
set partition_flavours $flavours
set partition_macros $macros
source flow/highland/setup.tcl
set flavours [lsort -unique [concat $flavours $partition_flavours]]
set macros [lsort -unique [concat $macros $partition_macros]]
source flow/lib/platform.tcl
source flow/lib/checks.tcl

# Find the inputs; a parasitics file given as none is left out, and the clocks then stay ideal
set top_netlist $top_dir/7_eco.v
set partition_netlist $partition_dir/7_eco.v
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : "$top_dir/7_eco.spef"}]
set partition_spef [expr {[info exists ::env(PARTITION_SPEF)] ? $::env(PARTITION_SPEF) : "$partition_dir/7_eco.spef"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/highland_$mode.sdc"}]
foreach file [list $top_netlist $partition_netlist $top_spef $partition_spef $sdc] {
  if {$file ne "none" && ![file readable $file]} {
    error "missing input $file"
  }
}

# Read one corner of the kit and the SRAMs
foreach lib [platform_libs $kit_corner $flavours $gate_flavour] {
  read_liberty $lib
}
foreach macro $macros {
  read_liberty $platform_lib_dir/$macro.lib
}
if {abs([sta::time_ui_sta 1] - 1e-12) > 1e-15} {
  error "the Liberty time unit is not 1 ps"
}

# Link the top over the partition's netlist
read_verilog $top_netlist
read_verilog $partition_netlist
link_design $top_module
set partitions [get_cells -quiet -filter "ref_name == [lindex $hardened_blocks 0]" *]
set partition_names [lsort [lmap cell $partitions {get_full_name $cell}]]
if {[llength $partitions] != 4} {
  error "expected four partition instances, found [llength $partitions]: $partition_names"
}
foreach cell $partitions {
  if {![get_property $cell is_hierarchical]} {
    error "[get_full_name $cell] is not linked to the partition's netlist"
  }
}

# Refuse a cell without timing, other than the physical cells that the netlists keep
set physical 0
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} {
    incr physical
  } else {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $unlinked]} {
  error "[llength $unlinked] cells have no Liberty, first [lindex $unlinked 0]"
}
puts "Linked $top_module with partitions [join $partition_names {, }], $physical physical cells left untimed"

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

# Read the top's parasitics, then the partition's into each copy
set annotated 0
if {$top_spef ne "none"} {
  read_spef $top_spef
  incr annotated
}
if {$partition_spef ne "none"} {
  foreach name $partition_names {
    read_spef -path $name $partition_spef
  }
  incr annotated
}

# Refuse a driver with loads that no SPEF covers
if {$annotated} {
  set missed [missed_drivers]
  puts "Parasitics: top $top_spef, partitions $partition_spef, [llength $missed] loaded drivers missed"
  if {$annotated == 2 && [llength $missed]} {
    error "[llength $missed] loaded drivers have no parasitics, first [lrange $missed 0 2]"
  }
} else {
  puts "Parasitics: none"
}

# Propagate the clocks once both levels' trees and wires are read
set ::clock_tree_built [expr {$annotated == 2}]
read_constraints $sdc

# Derate every SRAM of both levels as each level's constraints derate its own, since the top's SDC names only the
# top's SRAMs and the partition's views are flattened here
set sram_cells [get_lib_cells [lmap macro $macros {string cat */ $macro}]]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells
puts "Derates: [llength $sram_cells] SRAM cells at 10%"
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  puts "Clocks: propagated"
} else {
  puts "Clocks: ideal"
}

# Report setup at the slow corner and hold at both
set report_file $top_dir/flat_timing_${mode}_$corner.rpt
set checks [expr {$corner eq "slow" ? {max min} : {min}}]
set failures {}
set report [open $report_file w]
puts $report "Flat timing of revision [string toupper $revision], $mode mode, $corner corner, SDC $sdc"
close $report
foreach check $checks {
  set name [dict get {max setup min hold} $check]
  report_checks -path_delay $check -group_path_count 5 -format full_clock_expanded -fields {fanout input_pin} \
    -digits 1 >> $report_file
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $check]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "$name finds no constrained path"
  }
  puts [format "  %s worst slack %.1f ps, total negative slack %.1f ps" $name $slack $total]
  if {$slack < 0} {
    lappend failures [format "%s slack %.1f ps in %s mode at the %s corner" $name $slack $mode $corner]
  }
}
puts "Report: $report_file"

foreach failure $failures {
  puts "FAIL  $failure"
}
if {[llength $failures]} {
  error "flat timing of revision [string toupper $revision]: [llength $failures] checks failed"
}
puts "pass  flat timing of revision [string toupper $revision], $mode mode, $corner corner"
