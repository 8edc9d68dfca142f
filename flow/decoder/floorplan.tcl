# Decoder floorplan

# Size the core from the synthesized cells
lassign [cell_areas] cell_area macro_area
set core_area [expr {($cell_area * (1 + $growth) + $macro_area) / $utilization}]
set core_width [snap_up [expr {sqrt($core_area / $aspect_ratio)}] $width_step]
set core_height [snap_up [expr {$core_area / $core_width}] [expr {4 * $row_height}]]

# Cut revision B's core from the north until the same content fills its own target
set revision [string index $level end]
if {$revision eq "b"} {
  set cut [snap_up [expr {$core_height * (1 - $utilization / $utilization_b)}] $row_height]
  set cut [expr {$cut - $cut_relief_rows * $row_height}]
  set core_height [expr {$core_height - $cut}]
  puts [format "Floorplan: revision B cuts %.2f um from the north" $cut]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Floorplan: cells %.0f um2 (+%.0f%% growth), macros %.0f um2, core %.2f x %.2f um at %.0f%%" \
  $cell_area [expr {100 * $growth}] $macro_area $core_width $core_height \
  [expr {100 * ($cell_area * (1 + $growth) + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Pair the APP halves by the bank wrapper that holds them
set banks {}
foreach inst [instances_of fakeregfile_64x64] {
  dict lappend banks [regsub {\.[^.]+$} [$inst getName] ""] $inst
}

# Stand each bank's low half (the wrapper's instance "low") on the west edge
if {[dict size $banks] != 3 || [lsort -unique [lmap halves [dict values $banks] {llength $halves}]] ne 2} {
  error "expected three APP banks of two halves, found [dict keys $banks]"
}
set banks [lmap wrapper [lsort [dict keys $banks]] {
  lsort -decreasing -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $banks $wrapper]
}]

# Stack the banks along the west and east edges, pins facing the logic, bank 0 at the south
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]
set app_height [microns [[[lindex $banks 0 0] getMaster] getHeight]]
set app_width [microns [[[lindex $banks 0 0] getMaster] getWidth]]
set stack_height [expr {3 * $app_height + 2 * $bank_gap}]
set stack_bottom [snap_down [expr {$core_bottom + ($core_height - $stack_height) / 2}] $row_height]
for {set index 0} {$index < 3} {incr index} {
  lassign [lindex $banks $index] low high
  set y [expr {$stack_bottom + $index * ($app_height + $bank_gap)}]
  place_fixed $low $core_left $y MY
  place_fixed $high [expr {$core_right - $app_width}] $y R0
}

# Stand the check-message halves back to back at the north end, pins facing west and east, since facing each other
# their 290 nets overflowed the channel between them
lassign [lreverse [instances_of fakeregfile_128x64]] check_low check_high
set check_width [microns [[$check_low getMaster] getWidth]]
set check_height [microns [[$check_low getMaster] getHeight]]
set middle [expr {$core_margin + $core_width / 2}]
set check_y [expr {$core_bottom + [snap_down [expr {$core_height - $check_height - $row_height}] $row_height]}]
place_fixed $check_low [snap_down [expr {$middle - $check_channel / 2 - $check_width}] $site_width] $check_y R0
place_fixed $check_high [snap_up [expr {$middle + $check_channel / 2}] $site_width] $check_y MY

# Check the macros clear each other
set app_right_edge [expr {$core_left + $app_width + $macro_halo + $hold_room}]
if {[microns [[$check_low getBBox] xMin]] < $app_right_edge} {
  error "core of $core_width um is too narrow for the check-message macros"
}

# Cut the rows under the macros and a halo around them, and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Thin the cells beside the pin edges
foreach master $macros {
  foreach inst [instances_of $master] {
    add_hold_room $inst $macro_halo $hold_room $hold_room_density
  }
}

# Put every port on the south edge: LLR stream west, decoded stream east, clock in the middle
if {$revision eq "a"} {
  set die_right [expr {$die_width - $core_margin}]
  set west_end [expr {0.45 * $die_width}]
  set east_start [expr {0.55 * $die_width}]
  set_io_pin_constraint -region bottom:${core_margin}-$west_end -pin_names [get_ports llr_*]
  set_io_pin_constraint -region bottom:${east_start}-$die_right -pin_names [get_ports dec_*]
  set_io_pin_constraint -region bottom:${west_end}-$east_start \
    -pin_names [get_ports {clk rst_n scan_en scan_in[*] scan_out[*] stat_*}]
  place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks \
    -exclude left:* -exclude right:* -exclude top:*
}

# Copy revision A's pins shape by shape, since they all lie on the south edge that the cut keeps
if {$revision eq "b"} {
  set revision_a [odb::dbDatabase_create]
  odb::read_db $revision_a [file dirname $build_dir]/decoder_a/2_floorplan.odb
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set copied 0
  foreach source [[[$revision_a getChip] getBlock] getBTerms] {
    if {[$source getSigType] in {POWER GROUND}} continue
    set bterm [$block findBTerm [$source getName]]
    foreach source_pin [$source getBPins] {
      set bpin [odb::dbBPin_create $bterm]
      foreach box [$source_pin getBoxes] {
        set layer [$tech findLayer [[$box getTechLayer] getName]]
        odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr copied
      }
      $bpin setPlacementStatus PLACED
    }
  }
  puts "Floorplan: $copied pins copied from revision A"
}

# Build the grid: M1 and M2 rails, M5 straps that are the partition's supply pins
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Reach the SRAMs' M4 supply bars from the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macros -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen
