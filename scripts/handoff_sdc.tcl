# Hand-off constraints read alone

set revision $::env(REVISION)
set mode $::env(MODE)
set folder $::env(HANDOFF)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
if {$revision ni {a b} || $mode ni {func shift}} {
  error "unknown revision $revision or mode $mode"
}
set sdc $folder/highland_$mode.sdc
puts "Hand-off constraints of revision [string toupper $revision], $mode mode, on the top's netlist"

# Read the settings of the top for the flavours, SRAMs and partition views in use
set ::env(LEVEL) highland_$revision
set ::env(BUILD_DIR) $build/highland_$revision
source flow/highland/setup.tcl
source flow/lib/platform.tcl
source flow/lib/checks.tcl
set partition_model [lindex [dict get $block_libs slow] 0]
foreach file [list $folder/highland.v $folder/highland.spef $sdc $partition_model] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

# Refuse a file that leans on other files
set file [open $sdc]
set text [read $file]
close $file
if {[regexp -line {^\s*source\s} $text]} {
  error "$sdc sources another file"
}

# Link the top with the partition's SS model, as chip integration would
foreach lib [platform_libs SS $flavours $gate_flavour] {
  read_liberty $lib
}
foreach macro $macros {
  read_liberty $platform_lib_dir/$macro.lib
}
read_liberty $partition_model
read_verilog $folder/highland.v
link_design $top_module
read_spef $folder/highland.spef

# Read the file with every query that matches nothing refused, then time it
read_constraints $sdc
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {![llength $clocks]} {
  error "$sdc defines no clock"
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "pass  %s reads alone: clocks %s; setup %.1f ps, hold %.1f ps at SS with the partition's model" \
  $sdc [join $clocks {, }] $setup $hold]
