# Highland floorplan

# Read the partition's own targets
set partition_settings [interp create]
$partition_settings eval source flow/decoder/setup.tcl
set partition_utilization [$partition_settings eval set utilization]
set partition_utilization_b [$partition_settings eval set utilization_b]
set partition_core_margin [$partition_settings eval set core_margin]
interp delete $partition_settings

# Measure the partitions
set partition_master [[ord::get_db] findMaster decoder]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set partitions [instances_of decoder]
set partition_count [llength $partitions]

# Size revision B from revision A's partition outline, since this level reads the cut partition's abstract
set revision [string index $level end]
if {$revision eq "b"} {
  set revision_a [odb::dbDatabase_create]
  odb::read_db $revision_a [file dirname $build_dir]/highland_a/2_floorplan.odb
  set block_a [[$revision_a getChip] getBlock]
  set partition_height_b $partition_height
  set partition_height [microns [[$revision_a findMaster decoder] getHeight]]
}

# Measure the SRAMs and the top's own cells
set partitions_area [expr {$partition_count * $partition_width * $partition_height}]
set sram_area 0.0
foreach master $macros {
  foreach inst [instances_of $master] {
    set sram_area [expr {$sram_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
  }
}
lassign [cell_areas] cell_area block_area
set content [expr {$cell_area * (1 + $growth) + $sram_area}]

# Cut the partition core in revision B until its content fills its target
set partition_core_height [expr {$partition_height - 2 * $partition_core_margin}]
set partition_cut [snap_up [expr {$partition_core_height * (1 - $partition_utilization / $partition_utilization_b)}] $row_height]

# Follow the partition's own cut, two rows short of the planned one, in revision B's die and area; the columns and
# the core width stay sized on the planned cut, so that revision A's outline does not move
set partition_cut_b [expr {$partition_cut - $partition_cut_relief_rows * $row_height}]

# Size the columns: two slot columns facing the interior, one reorder column facing the partitions; the input and
# output logic sits above the macros and in the strips beside their pins
set slot_master [[ord::get_db] findMaster fakeram_256x64]
set slot_width [microns [$slot_master getWidth]]
set slot_height [microns [$slot_master getHeight]]
set reorder_master [[ord::get_db] findMaster fakeregfile_64x64]
set reorder_width [microns [$reorder_master getWidth]]
set reorder_height [microns [$reorder_master getHeight]]
set slot_channel [snap_up [expr {2 * $macro_halo + $hold_room}] $site_width]

# Give each column's logic, as routed in the last full run, room at the placement boxes' fill: first below its
# macro stack, which stands at the top of revision B's column height, and the rest beside the stack, behind the hold
# room for the SRAM inputs. Sized from the synthesized registers instead, the columns came out at 19% (west) and
# 30% (east) fill, with most of their free rows above the stacks, far from the strip that their logic feeds.
set column_height [expr {$partition_height - $partition_cut}]
set stacks [dict create \
  west [list [expr {2 * $slot_width + $slot_channel + $macro_halo}] [expr {3 * $slot_height + 2 * $slot_gap}]] \
  east [list [expr {$reorder_width + $macro_halo}] [expr {4 * $reorder_height + 3 * $slot_gap}]]]
set column_room {}
foreach side {west east} {
  lassign [dict get $stacks $side] stack_width stack_height
  set below [expr {$stack_width * ($column_height - $stack_height)}]
  set beside [expr {max(0.0, [dict get $column_logic $side] / [dict get $column_fill $side] - $below)}]
  dict set column_room $side [expr {$hold_room + $beside / $column_height}]
}
set west_width [snap_up [expr {2 * $slot_width + $slot_channel + $macro_halo + [dict get $column_room west]}] $site_width]
set east_width [snap_up [expr {$reorder_width + $macro_halo + [dict get $column_room east]}] $site_width]
# Give the middle channel, between the two middle partitions, room for the ring node, the event counters and the
# snapshot at its fill, over its height in revision B below the flags' box at its north end. In the strip, their nets
# and the streams crossed the die's middle together, and the global router sent some 250 of their nets round the
# congestion at up to six times their span (run highland_a-route-5).
set middle_gap [expr {$partition_count / 2}]
set middle_channel [snap_up [expr {$middle_logic / ($middle_fill * ($column_height - $north_box_height)) + \
  2 * $partition_halo}] $site_width]
set narrowest [expr {$partition_count * $partition_width + ($partition_count - 2) * $channel_min + $middle_channel}]

# Size the strip for its own logic as routed in the last full run, under the four partitions and the channels at
# their narrowest, since the columns' and the middle channel's rows hold their own logic; and no lower than the
# height at which the streams' horizontal tracks fitted
set strip_height [snap_up [expr {max($strip_logic / ($strip_fill * $narrowest) + $partition_halo, $strip_min)}] \
  $row_height]

# Solve the core width from revision B's target, which the band above the partitions does not change
set base_height [expr {$strip_height + $partition_height}]
set width_b [expr {($content / $utilization_b + $partitions_area - $partition_count * $partition_width * $partition_cut) \
  / ($base_height - $partition_cut)}]

# Give the rest of the width to the other channels, within their limits
set channel [snap_down [expr {($width_b - $west_width - $east_width - $partition_count * $partition_width - \
  $middle_channel) / ($partition_count - 2)}] $site_width]
if {$channel < $channel_min} {
  puts "Floorplan: channels of $channel um are below $channel_min um, so the top will fall short of its utilization"
  set channel $channel_min
}
if {$channel > $channel_max} {
  set west_width [expr {$west_width + ($partition_count - 2) * ($channel - $channel_max)}]
  set channel $channel_max
}
if {$middle_channel > $channel_max} {
  error "the middle channel of $middle_channel um is wider than $channel_max um"
}

# Each gap's width and each partition's x from the core's west edge
set gaps [lmap index [lsearch -all [lrepeat [expr {$partition_count - 1}] 0] *] {
  expr {$index + 1 == $middle_gap ? $middle_channel : $channel}
}]
set partition_xs [list $west_width]
foreach gap $gaps {
  lappend partition_xs [expr {[lindex $partition_xs end] + $partition_width + $gap}]
}
set core_width [expr {$west_width + $east_width + $partition_count * $partition_width + [tcl::mathop::+ {*}$gaps]}]

# Add the band above the partitions that brings revision A to its target
set band [snap_up [expr {max(0.0, ($content / $utilization + $partitions_area) / $core_width - $base_height)}] $row_height]
set core_height [expr {$base_height + $band}]
set die_cut [expr {$partition_cut_b + $band}]
set height_b [expr {$core_height - $die_cut}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set top_area [expr {$core_width * $core_height - $partitions_area}]
set top_area_b [expr {$core_width * ($core_height - $die_cut) - $partition_count * $partition_width * ($partition_height - $partition_cut_b)}]
puts [format "Floorplan: cells %.0f um2 (+%.0f%% growth), SRAMs %.0f um2, partitions %d of %.2f x %.2f um" \
  $cell_area [expr {100 * $growth}] $sram_area $partition_count $partition_width $partition_height]
puts [format "Floorplan: column logic room %.2f um west and %.2f um east" [dict get $column_room west] \
  [dict get $column_room east]]
puts [format "Floorplan: core %.2f x %.2f um, columns %.2f and %.2f um, strip %.2f um, channels %.2f um, middle channel %.2f um, band %.2f um" \
  $core_width $core_height $west_width $east_width $strip_height $channel $middle_channel [expr {abs($band)}]]
puts [format "Floorplan: revision A top %.1f%%, revision B cuts %.2f um (partitions) and %.2f um (die), top %.1f%%" \
  [expr {100 * $content / $top_area}] $partition_cut_b $die_cut [expr {100 * $content / $top_area_b}]]

# Check revision B's inputs: the partition's abstract must be cut by exactly the partition cut, and revision A's
# database must hold the outline derived above, or its pins and macros would be copied from a stale floorplan
if {$revision eq "b"} {
  if {[dbu $partition_height_b] != [dbu [expr {$partition_height - $partition_cut_b}]]} {
    error "partition abstract is $partition_height_b um high, not revision A's $partition_height um less the cut"
  }
  set die_a [$block_a getDieArea]
  if {[$die_a xMax] != [dbu $die_width] || [$die_a yMax] != [dbu $die_height]} {
    error "revision A's floorplan is [microns [$die_a xMax]] x [microns [$die_a yMax]] um, not $die_width x $die_height um"
  }
}

# Cut revision B's die from the north
if {$revision eq "b"} {
  set core_height $height_b
  set die_height [expr {$core_height + 2 * $core_margin}]
  puts [format "Floorplan: revision B core %.2f x %.2f um, die %.2f x %.2f um" \
    $core_width $core_height $die_width $die_height]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set row_bottom [expr {$core_bottom + $strip_height}]

# Stand the partitions side by side on the south strip, decoder 0 at the west
for {set index 0} {$index < $partition_count} {incr index} {
  set x [expr {$core_left + [lindex $partition_xs $index]}]
  place_fixed [lindex $partitions $index] $x $row_bottom R0
}

# Stack the frame slots in two columns, both flipped to face the interior
set slots [instances_of fakeram_256x64]
if {3 * $slot_height + 2 * $slot_gap > $height_b - $strip_height} {
  error "frame slots do not fit revision B's height of $height_b um"
}
set slot_base [snap_down [expr {$row_bottom + $column_height - 3 * $slot_height - 2 * $slot_gap}] $row_height]
for {set index 0} {$index < [llength $slots]} {incr index} {
  set column [expr {$index < 3 ? 1 : 0}]
  set x [expr {$core_left + $column * ($slot_width + $slot_channel)}]
  set y [snap_down [expr {$slot_base + ($index % 3) * ($slot_height + $slot_gap)}] $row_height]
  place_fixed [lindex $slots $index] $x $y MY
}

# Stack the reorder buffers on the east edge, pins facing the partitions
set reorders [instances_of fakeregfile_64x64]
set reorder_base [snap_down [expr {$row_bottom + $column_height - 4 * $reorder_height - 3 * $slot_gap}] $row_height]
for {set index 0} {$index < [llength $reorders]} {incr index} {
  set y [snap_down [expr {$reorder_base + $index * ($reorder_height + $slot_gap)}] $row_height]
  place_fixed [lindex $reorders $index] [expr {$core_right - $reorder_width}] $y R0
}

# Check that revision B's partitions and macros stand where revision A has them
if {$revision eq "b"} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set source [$block_a findInst [$inst getName]]
    if {$source eq "NULL" || [$source getLocation] ne [$inst getLocation] || [$source getOrient] ne [$inst getOrient]} {
      error "[$inst getName] does not stand where revision A has it"
    }
  }
}

# Cut the rows under the macros and partitions, and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

# Thin the cells beside the SRAM pin edges
foreach master $macros {
  foreach inst [instances_of $master] {
    add_hold_room $inst $partition_halo $hold_room $hold_room_density
  }
}

# Put the streams on the west and east edges below revision B's north edge, the ring, clocks and the top's own scan
# ports in the middle of the south edge, and the flags on the north edge
if {$revision eq "a"} {
  set side_low [expr {$row_bottom + 2.0}]
  set west_high [expr {[tcl::mathfunc::min {*}[lmap inst $slots {microns [[$inst getBBox] yMin]}]] - $slot_gap}]
  set east_high [expr {[tcl::mathfunc::min {*}[lmap inst $reorders {microns [[$inst getBBox] yMin]}]] - $slot_gap}]
  # The ring, clock and reset ports stand under the middle channel, which holds the ring node
  set middle [expr {$core_left + [lindex $partition_xs $middle_gap] - $middle_channel / 2}]

  # Keep the stream pins below the macro columns, beside the column logic, since the slots and reorder buffers
  # stand a micron from the edge and the wires to pins behind them overflowed M6 across the east end
  set_io_pin_constraint -region left:${side_low}-$west_high -pin_names [get_ports llr_*]
  set_io_pin_constraint -region right:${side_low}-$east_high -pin_names [get_ports dec_*]

  # Put each partition's scan ports under its scan pins, since in the functional mode a chain's output has only the
  # port budget to reach the pin (a partition's scan output at the far end failed it by 130 ps)
  set partition_scan_ports {}
  foreach partition $partitions {
    set names {}
    set xs {}
    foreach iterm [$partition getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![string match scan_in* $pin] && ![string match scan_out* $pin]} continue
      foreach bterm [[$iterm getNet] getBTerms] { lappend names [$bterm getName] }
      lappend xs [microns [lindex [$iterm getAvgXY] 1]]
    }
    if {[llength $names] != [llength $xs]} {
      error "scan pins of [$partition getName] do not all reach a port"
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set_io_pin_constraint -region bottom:[expr {$x - 10}]-[expr {$x + 10}] -pin_names [get_ports $names]
    lappend partition_scan_ports {*}$names
  }
  set middle_ports [lmap port [get_ports {clk rst_n ring_* scan_*}] {
    expr {[get_full_name $port] in $partition_scan_ports ? [continue] : $port}
  }]
  set_io_pin_constraint -region bottom:[expr {$middle - 40}]-[expr {$middle + 40}] -pin_names $middle_ports

  # Put the flags over the middle channel, whose north end holds their registers
  set flag_x [expr {$core_left + [lindex $partition_xs $middle_gap] - $middle_channel / 2}]
  set_io_pin_constraint -region top:[expr {$flag_x - $channel / 2}]-[expr {$flag_x + $channel / 2}] \
    -pin_names [get_ports pma_flag*]
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
}

# Copy revision A's pins shape by shape, and move the pins of its north edge down with the edge
if {$revision eq "b"} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set north_a [[$block_a getDieArea] yMax]
  set north_b [[$block getDieArea] yMax]
  set copied 0
  set moved 0
  foreach source [$block_a getBTerms] {
    if {[$source getSigType] in {POWER GROUND}} continue
    set bterm [$block findBTerm [$source getName]]
    foreach source_pin [$source getBPins] {
      set shift [expr {[[$source_pin getBBox] yMax] == $north_a ? $north_a - $north_b : 0}]
      if {$shift == 0 && [[$source_pin getBBox] yMax] > $north_b} {
        error "pin [$source getName] of revision A lies above revision B's north edge"
      }
      set bpin [odb::dbBPin_create $bterm]
      foreach box [$source_pin getBoxes] {
        set layer [$tech findLayer [[$box getTechLayer] getName]]
        odb::dbBox_create $bpin $layer [$box xMin] [expr {[$box yMin] - $shift}] [$box xMax] [expr {[$box yMax] - $shift}]
        incr copied
      }
      $bpin setPlacementStatus PLACED
      if {$shift} { incr moved }
    }
  }
  odb::dbDatabase_destroy $revision_a
  puts "Floorplan: $copied pins copied from revision A, $moved of them moved down with the north edge"
}

# Build the grid: rails, M5 straps in the cell areas, M6 over the partitions, M7 to M9 for the bumps
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.54
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.54
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.544 -pitch $m7_pitch -offset 1.08
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] -pitch $m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] -pitch $m9_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the stacked cuts as the deck wants, which pdngen's default arrays break on V6 and V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the partitions' M5 supply pins from the M6 straps. The grid's halo is half the rows' halo below and above
# the partitions, so that the M5 straps run past the strip's top rail and the north band's bottom rail and drop vias
# onto them; with the full halo they ended on those rails and left them fed only from the channels (6.8% drop).
define_pdn_grid -name partition -voltage_domains CORE -macro -cells decoder \
  -halo [list $partition_halo [expr {$partition_halo / 2}] $partition_halo [expr {$partition_halo / 2}]]
add_pdn_connect -grid partition -layers {M5 M6}

# Reach the SRAMs' M4 supply bars from the M5 straps. The grid's halo is half the rows' halo, so that the rail of a
# row cut at the full halo lies outside it and the core grid drops its M2 to M5 vias there; with the full halo that
# rail lay on the grid's edge, got no vias along the SRAM and fed the cells below it only from its ends.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macros -halo [lrepeat 4 [expr {$partition_halo / 2}]]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen
