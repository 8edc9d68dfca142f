# Port timing of the flat layout or of the hand-off model

set revision $::env(REVISION)
set view $::env(VIEW)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set output $::env(OUTPUT)
if {$revision ni {a b} || $view ni {flat model}} {
  error "unknown revision $revision or view $view"
}
set top_dir $build/highland_$revision
set partition_dir $build/decoder_$revision
puts "Port timing of revision [string toupper $revision] at the slow corner, $view"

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

# Check the inputs
if {$view eq "flat"} {
  set files [list $top_dir/7_eco.v $partition_dir/7_eco.v $top_dir/7_eco.spef $partition_dir/7_eco.spef]
} else {
  set model $::env(MODEL)
  set files [list $top_dir/7_eco.v $model]
}
foreach file $files {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

# Link the top over the partition's netlist and read both levels' parasitics
if {$view eq "flat"} {
  foreach lib [platform_libs SS $flavours $gate_flavour] {
    read_liberty $lib
  }
  foreach macro $macros {
    read_liberty $platform_lib_dir/$macro.lib
  }
  read_verilog $top_dir/7_eco.v
  read_verilog $partition_dir/7_eco.v
  link_design $top_module
  set partitions [get_cells -quiet -filter "ref_name == [lindex $hardened_blocks 0]" *]
  if {[llength $partitions] != 4} {
    error "expected four partition instances, found [llength $partitions]"
  }
  read_spef $top_dir/7_eco.spef
  foreach cell $partitions {
    read_spef -path [get_full_name $cell] $partition_dir/7_eco.spef
  }
  puts "Linked $top_module flat with [llength $partitions] partitions and their parasitics"
}

# Or place the model in a wrapper with the top's ports, as a parent would use it
if {$view eq "model"} {
  read_liberty $model
  set file [open $top_dir/7_eco.v]
  set header [read $file 20000]
  close $file
  set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $header]
  set wrapper "module ${top_module}_wrapper ([join [lmap {all direction range name} $declarations {set name}] {, }]);\n"
  set connections {}
  foreach {all direction range name} $declarations {
    append wrapper "  $direction $range$name;\n"
    lappend connections ".$name\($name\)"
  }
  append wrapper "  $top_module u_model ([join $connections {, }]);\nendmodule\n"
  set wrapper_file [file rootname $output].wrapper.v
  set file [open $wrapper_file w]
  puts $file $wrapper
  close $file
  read_verilog $wrapper_file
  link_design ${top_module}_wrapper
  puts "Linked [expr {[llength $declarations] / 4}] port declarations around the model [file tail $model]"
}
if {abs([sta::time_ui_sta 1] - 1e-12) > 1e-15} {
  error "the Liberty time unit is not 1 ps"
}

# Time the ports as the model writer does: clocks propagated, no derate, uncertainty, budget or driver, and every
# input arriving at its clock's edge. Only the functional mode's case analysis is kept. Outputs carry the smallest
# load of the model's tables.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set inputs [lsort [lmap port [all_inputs -no_clocks] {get_full_name $port}]]
set outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]
foreach port [concat $inputs $outputs] {
  set clock [expr {[regexp {^(ring_|scan_(in|out)\[19\])} $port] ? "ring_clk" : "clk"}]
  if {$port in $inputs} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}
set_load 1.44 [get_ports $outputs]

# Drop the resets' hold checks, as the mode's constraints do and the model therefore does
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Take each input's worst setup and hold margins against each capturing clock, as data arrival less the capturing
# clock's latency plus the check, and each output's latest arrival
set file [open $output w]
puts $file "# port check clock value_ps, $view timing at SS of revision [string toupper $revision]"
set count 0
foreach port $inputs {
  foreach check {max min} {
    set margins {}
    foreach path_end [find_timing_paths -from [get_ports $port] -path_delay $check -group_path_count 100000 \
                        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      if {![$path_end is_check]} continue
      set clock [get_name [$path_end target_clk]]
      set data [$path_end data_arrival_time]
      set latency [$path_end target_clk_delay]
      set margin [$path_end margin]
      set value [expr {$check eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
      if {![dict exists $margins $clock] || $value > [dict get $margins $clock]} {
        dict set margins $clock $value
      }
    }
    dict for {clock value} $margins {
      puts $file [format "%s %s %s %.3f" $port [dict get {max setup min hold} $check] $clock [sta::time_sta_ui $value]]
      incr count
    }
  }
}
foreach port $outputs {
  set arrival ""
  foreach path_end [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 4] {
    set value [$path_end data_arrival_time]
    if {$arrival eq "" || $value > $arrival} {
      set arrival $value
      set clock [get_name [$path_end target_clk]]
    }
  }
  if {$arrival ne ""} {
    puts $file [format "%s delay %s %.3f" $port $clock [sta::time_sta_ui $arrival]]
    incr count
  }
}
close $file
puts "Wrote $count port figures to $output"
