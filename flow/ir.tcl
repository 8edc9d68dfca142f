# Static IR drop of the top

source flow/lib/load.tcl
load_typical $build_dir/2_floorplan.odb

# Measure the loads: the SRAMs at their given power, the partitions at their SRAMs' and synthesized logic's power,
# and the top's own logic
set partition_power [dict create {*}[read [open $partition_dir/power.txt]]]
set partition_logic_mw [dict get $partition_power logic_mw]
set partition_sram_mw [dict get $partition_power sram_mw]
set partitions [instances_of decoder]
set top_logic_mw [logic_power_mw]
set core [[ord::get_db_block] getCoreArea]
set core_mm2 [expr {[microns [$core dx]] * [microns [$core dy]] / 1e6}]
set sram_mw [expr {[sram_power_mw] + [llength $partitions] * $partition_sram_mw}]
set logic_mw [expr {$top_logic_mw + [llength $partitions] * $partition_logic_mw}]

# Scale the logic of the sizing case until the core draws the density that the straps are sized for
set sizing_scale [expr {($sizing_density * 1000 * $core_mm2 - $sram_mw) / $logic_mw}]

# Feed each rail from its own bumps, one every bump pitch each way in an array centred on the die: power columns at
# the middle and every pitch either side, ground columns half way between them, both rails in rows half a pitch
# either side of the middle and every pitch beyond; each bump is a square pad over the M9 straps, and a pad whose
# centre falls off the die is left out
set supply 0.7
set die [[ord::get_db_block] getDieArea]
set middle_x [expr {[microns [$die xMax]] / 2}]
set middle_y [expr {[microns [$die yMax]] / 2}]
foreach net {VDD VSS} voltage [list $supply 0] shift [list 0 [expr {$bump_pitch / 2}]] {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  set file [open $build_dir/2_ir_$net.vsrc w]
  set x0 [expr {$middle_x + $shift - ceil(($middle_x + $shift) / $bump_pitch) * $bump_pitch}]
  set y0 [expr {$middle_y + $bump_pitch / 2 - ceil(($middle_y + $bump_pitch / 2) / $bump_pitch) * $bump_pitch}]
  for {set x $x0} {$x < [microns [$die xMax]]} {set x [expr {$x + $bump_pitch}]} {
    for {set y $y0} {$y < [microns [$die yMax]]} {set y [expr {$y + $bump_pitch}]} {
      if {$x > 0 && $y > 0} { puts $file [format "%.3f,%.3f,%.1f,%.2f" $x $y $bump_size $voltage] }
    }
  }
  close $file
}

# Analyse the estimate and the sizing case; the top's cells are not placed yet, so their logic is drawn through the
# tap cells, which stand in every row of the top
set taps [instances_of $tap_cell]
set report [open $build_dir/2_ir.rpt w]
set worst 0.0
foreach case {estimate sizing} scale [list 1.0 $sizing_scale] {
  foreach master $macros {
    foreach inst [instances_of $master] {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $sram_power_mw $master] / 1000.0}]
    }
  }
  set partition_mw [expr {$partition_sram_mw + $scale * $partition_logic_mw}]
  foreach inst $partitions {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_mw / 1000.0}]
  }
  foreach inst $taps {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$scale * $top_logic_mw / [llength $taps] / 1000.0}]
  }
  set total_mw [expr {$sram_mw + $scale * $logic_mw}]
  puts $report [format "%s: partitions %.2f mW each, top logic %.2f mW, SRAMs %.1f mW, total %.1f mW, %.2f W/mm2" \
    $case $partition_mw [expr {$scale * $top_logic_mw}] $sram_mw $total_mw [expr {$total_mw / $core_mm2 / 1000}]]
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $build_dir/2_ir_$net.vsrc -voltage_file $build_dir/2_ir_${case}_$net.csv
    set file [open $build_dir/2_ir_${case}_$net.csv]
    gets $file
    set drop 0.0
    while {[gets $file line] >= 0} {
      set voltage [lindex [split $line ,] end]
      set drop [expr {max($drop, $net eq "VDD" ? $supply - $voltage : $voltage)}]
    }
    close $file
    set percent [expr {100 * $drop / $supply}]
    set worst [expr {max($worst, $percent)}]
    puts $report [format "%s %s: worst drop %.2f mV, %.2f%% of %.2f V" $case $net [expr {1000 * $drop}] $percent $supply]
  }
}
puts $report [format "limit: %.2f%%, %s" $ir_limit_pct [expr {$worst <= $ir_limit_pct ? "met" : "missed"}]]
close $report
puts "IR: [string map {\n {; }} [string trim [read [open $build_dir/2_ir.rpt]]]]"
if {$worst > $ir_limit_pct} {
  error "static drop of [format %.2f $worst]% is over the top's share of $ir_limit_pct%"
}
