# Last ECO stage: repairs on the ECO stage's extracted layout that route only the
# nets they touch, and the nets that the ECO stage's detailed route left with violations. The ECO stage repairs on
# global routes and routes every signal net again; its detailed routes then read up to 12 ps slower and left some
# 25 pins over the slew limit (run highland_a-route-7), which only a repair on the extracted wires sees.

source flow/lib/load.tcl
source flow/eco_procs.tcl
if {[file exists flow/$block_name/boxes.tcl]} {
  source flow/$block_name/boxes.tcl
}

# Count the pins over their slew limit, with the report beside the database
proc slew_violators {name} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set file [open $::build_dir/last_eco_slew_$name.rpt w]
  puts $file $text
  close $file
  set count [regexp -all -line {\(VIOLATED\)} $text]
  puts "Slew: $count pins over their limit, $name"
  return $count
}

# Global route against half-perimeter of the nets that a round routes again, with the nets that go furthest round,
# so that a detour shows before the detailed route
proc report_route_detours {names output} {
  global build_dir
  set file $build_dir/${output}_detours.txt
  report_wire_length -net $names -global_route -file $file
  set block [ord::get_db_block]
  set rows {}
  set routed 0.0
  set half 0.0
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match "tool net *" $line]} {
      continue
    }
    if {![regexp {^grt: (\S+) ([0-9.]+) [0-9]+$} $line -> name length]} {
      error "Last ECO: unparsed line in the global route's wire lengths: $line"
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "Last ECO: no net $name in the database"
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] < 2} {
      continue
    }
    set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]\
      - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    set routed [expr {$routed + $length}]
    set half [expr {$half + $hpwl}]
    lappend rows [list [expr {$length - $hpwl}] $length $hpwl $name]
  }
  close $channel
  set rows [lsort -real -decreasing -index 0 $rows]
  set far 0
  foreach row $rows {
    if {[lindex $row 0] > 100.0} {
      incr far
    }
  }
  puts [format "Last ECO: %d nets global-routed in %.0f um for %.0f um of half-perimeter, %d of them over 100 um round" \
    [llength $rows] $routed $half $far]
  foreach row [lrange $rows 0 4] {
    puts [format "Last ECO:   %s %.0f um for %.0f um" [lindex $row 3] [lindex $row 1] [lindex $row 2]]
  }
}

# Next drive strength of a cell's family and threshold voltage, or none
proc next_drive {master} {
  set pattern {^(.*)x(p?)(\d+)(f?)(_ASAP7_75t_.)$}
  if {![regexp $pattern [$master getName] -> family fraction drive fast suffix]} { return "" }
  set size [expr {$fraction eq "p" ? "0.$drive" : $drive}]
  set best ""
  set best_size inf
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {![regexp $pattern [$candidate getName] -> other_family other_fraction other_drive other_fast other_suffix]} {
        continue
      }
      if {$other_family ne $family || $other_suffix ne $suffix} continue
      set lib_cell [lindex [get_lib_cells -quiet */[$candidate getName]] 0]
      if {$lib_cell eq "" || [get_property $lib_cell dont_use]} continue
      set other_size [expr {$other_fraction eq "p" ? "0.$other_drive" : $other_drive}]
      if {$other_size > $size && $other_size < $best_size} {
        set best $candidate
        set best_size $other_size
      }
    }
  }
  return $best
}

# Size up each driver whose net reaches within the margin of the slew limit on the extracted wires, since
# repair_design judges slew on its own placement estimate: in run clean-1 an INVx1 driving 73 um into a partition
# read 195.9 ps there and 281.2 ps extracted, was left as it was, and reached 322.9 ps after round 2's detailed route
proc upsize_slow_drivers {margin} {
  set limit [expr {[sta::max_slew_check_limit] * (1.0 - $margin / 100.0)}]
  set resized 0
  set saturated {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set worst 0
      foreach term [$net getITerms] {
        foreach pin [get_pins -quiet [[$term getInst] getName]/[[$term getMTerm] getName]] {
          set slew [get_property $pin slew_max]
          if {$slew ne "" && $slew > $worst} { set worst $slew }
        }
      }
      if {$worst <= $limit} continue
      set bigger [next_drive $master]
      if {$bigger eq ""} {
        lappend saturated $net
        break
      }
      $inst swapMaster $bigger
      incr resized
      break
    }
  }
  puts [format "Last ECO: %d drivers sized up, whose nets reached over %.0f ps on the extracted wires" $resized $limit]

  # A driver that has no larger size gets its loads split in two halves of neighbours, each behind a buffer at its
  # centre: in decoder_b a BUFx24 driving 73 loads read 308.7 ps at SS on the extracted wires, and sign-off read 340 ps
  # at FF against the limit of 320 ps (run clean-4)
  set index 0
  foreach net $saturated {
    set located {}
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      lassign [[$term getInst] getLocation] x y
      lappend located [list [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] $x $y]
    }
    if {[llength $located] < 2} continue
    set name [$net getName]
    tree_stage $name $located [expr {([llength $located] + 1) / 2}] BUFx12f_ASAP7_75t_L \
      slew_split_$::env(ECO_ROUND)_$index
    puts "Last ECO: $name drove [llength $located] loads from a driver of the largest size; split behind two buffers"
    incr index
  }
}

# Take up the wires of every signal net, keeping the guides of the round's incremental global route, so that the
# detailed router routes them all as the ECO stage's route does. An incremental route that stops on a pin without an
# access point (DRT-1231) stops again on another pin once that pin's nets are taken up: revision B's round 1 stopped
# on decoder_llr_data[132]_reg/SE, then on gen_lane[3].reorder_status[5]_reg/SE, and the third session held 13
# violations from its 21st iteration on, at up to 24 minutes an iteration (run clean-6). The ECO stage routes every
# signal net again for the same reason: its incremental route stopped so on decoder_a, and with that pin's net taken
# up stalled at 1,556 violations, while the complete route ended clean (runs decoder_a-eco-1 and decoder-eco-2).
# Clock nets keep their wires, since the top's tree was balanced and timed on them; a clock net that the round
# changed has none and is routed with the rest.
proc release_signal_nets {} {
  set names {}
  set unguided {}
  set clock_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK"} {
      incr clock_nets
      continue
    }
    if {![llength [$net getGuides]]} {
      if {[$net getWire] ne "NULL"} { lappend unguided [$net getName] }
      continue
    }
    lappend names [$net getName]
  }
  if {[llength $unguided]} {
    error "Last ECO: [llength $unguided] routed signal nets have no guides to be routed again on, such as\
      [lindex $unguided 0]"
  }
  destroy_wires $names
  puts "Last ECO: [llength $names] signal nets taken up and routed again on their guides; $clock_nets clock nets\
    keep their wires"
}

# Detailed route of a round, then fill, write, extract and time it. The database stands written as it was before
# the route. When the router stops on a pin without an access point (DRT-1231), the round goes on in a session of
# its own from that database, with every signal net taken up. A second detailed route in the same session, as the
# ECO stage's procedure runs it, ended its first pass on revision B's round 1 at 17,159 violations and stalled at
# 2,760 after 32 (run clean-1; run highland_a-last-eco-3 stalled at 238 and 365 so); in a session of its own the
# same route ended its first pass at 5,943 and its fifth at 57 (scratch run from run clean-1's database). A stop in
# that session fails the stage.
proc route_round {round output pin_names} {
  global build_dir
  set report $build_dir/${output}_drc.rpt
  write_db $build_dir/${output}_unrouted.odb
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -droute_end_iter 32 -drc_report_iter_step 8 -verbose 1} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    if {[llength $pin_names] || ![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
      error "Last ECO: detailed route stopped: $message"
    }
    lappend pin_names $pin_name
    puts "Last ECO: detailed route stopped on $pin_name without an access point; round $round goes on in a session of\
      its own that routes every signal net again"
    set log $build_dir/logs/last_eco_${round}_restart
    set ::env(ECO_NO_ACCESS) $pin_names
    set status [catch {exec openroad -no_init -exit -threads $::env(THREADS) -log $log.log flow/lib/stage.tcl \
      > $log.out 2>@1} result]
    unset ::env(ECO_NO_ACCESS)
    set channel [open $log.out]
    foreach line [split [read $channel] \n] {
      if {[regexp {^(Timing|Slew|Routing|Last ECO|Cells|Design area)} $line]} { puts $line }
    }
    close $channel
    if {$status} { error "Last ECO: the session that routes round $round again failed, see $log.out" }
    exit
  }
  file delete $build_dir/${output}_unrouted.odb
  report_route_faults $report
  write_routed $output
  extract_routed $output
  report_timing_summary last_eco_$round
  write_clock_latency
  slew_violators "after round $round"
  report_design_area
  report_vt_share
}

# Port budgets count from the register whose clock arrival is nearest the mean of the tree's registers. Sign-off times
# one corner a session and so takes, at each corner, the register nearest that corner's mean; this two-corner session
# takes the one nearest both means at once. In revision A that register stood 13.4 ps earlier at SS than sign-off's,
# so that the flow read an input path at +10.4 ps that sign-off read at -3.0 ps (run clean-4). The register that a
# one-corner session chooses, as {name arrival} at the corner in seconds:
proc signoff_reference {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} continue
    set time [dict get $rising $name $corner]
    lappend ranked [list [expr {abs($time - [dict get $means $corner])}] [sta::get_full_name $pin] $time]
  }
  if {![llength $ranked]} {
    error "no register of $clock has a rising clock arrival at the $corner corner"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label time
  return [list $label $time]
}

# Shift each port budget that counts from this session's reference register by that register's arrival against
# sign-off's choice: the maximum delays by the slow corner's offset, which binds setup, and the minimum delays by the
# fast corner's, which binds hold. A later reference makes an input arrive later and an output's data be wanted
# later, so an input's delay grows by the offset and an output's shrinks by it. The budgets stand as the timer
# resolved them in the file written beside the database.
proc align_port_budgets {file} {
  write_sdc -no_timestamp -digits 3 $file
  # Bring the clock arrivals up to date, since the path queries below read them as they stand
  sta::worst_slack_cmd max
  set offsets {}
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    set own [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($key) vertices] 0] rise 1]
    dict set offsets $clock label $label
    foreach side {max min} corner {slow fast} {
      lassign [signoff_reference $clock $corner] signoff_label time
      set offset [sta::time_sta_ui [expr {$time - [dict get $own $clock $corner]}]]
      dict set offsets $clock $side $offset
      puts [format "Port budgets: %s at the %s corner count from %s in sign-off, %+.1f ps against %s" \
        $clock $corner $signoff_label $offset $label]
    }
  }
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set shifted 0
  foreach line $lines {
    if {[string first -reference_pin $line] < 0} continue
    if {![regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(\S+)\}\] (\[get_ports \{[^\}]+\}\])$} \
      $line -> direction value clock side pin ports]} {
      error "port budgets: unparsed line in $file: $line"
    }
    if {![dict exists $offsets $clock] || $pin ne [dict get $offsets $clock label]} {
      error "port budgets: $pin is not this session's reference register of $clock: $line"
    }
    set offset [dict get $offsets $clock $side]
    set value [expr {$direction eq "input" ? $value + $offset : $value - $offset}]
    eval [list set_${direction}_delay $value -clock [get_clocks $clock] -$side -reference_pin [get_pins $pin]] $ports
    incr shifted
  }
  if {!$shifted} {
    error "port budgets: no port delay in $file counts from a reference register"
  }
  puts "Port budgets: $shifted port delays shifted to sign-off's reference registers"
}

# One round: repair, legalize the changed cells, route again what changed, write the database and extract
proc repair_round {round source reroute markers output} {
  global build_dir
  set before [cell_snapshot]
  global_route -start_incremental

  # Rebuild as trees the buffer chains that repair made on wide nets, since the east column's output select
  # (u_output.stage2_decoder[0], 194 loads) reached its loads through 13 buffers in series, about 380 ps of the
  # 1 ns path that missed setup by 3.7 ps (run highland_a-route-7), and the ring reset through 21
  if {$round == 1} {
    set index 0
    foreach chain [buffer_chains 6 32] {
      lassign $chain driver buffers leaves depth
      set inserted [rebuild_chain $chain 16 12 eco_chain$index]
      puts "Last ECO: [[$driver getInst] getName] drove [llength $leaves] loads through [llength $buffers]\
        buffers, $depth in series; now through $inserted"
      incr index
    }
  }

  # Size up the drivers that the extracted wires bring near the slew limit, while no net is estimated yet, since
  # an edit after the estimates stops the repair (EST-0104)
  upsize_slow_drivers 15

  # Estimate every net from the placement and read the extracted parasitics over the estimates again, so that a net
  # that the rebuild or repair changes is timed on its placement estimate. Without the estimates such a net fell
  # back to wire load models (EST-0027): round 2 read its three resizes as +9 ps on revision A's worst path, and
  # sign-off read that path at -3.8 ps once routed (run highland_a-last-eco-1). Estimated before the chains were
  # rebuilt, the parasitics stopped the rebuild's edits (EST-0104).
  estimate_parasitics -placement
  read_spef $build_dir/$source.spef

  # The slew margin covers a new net's detailed route against its estimate; the setup margin covers the flow's
  # extraction against sign-off's, which read revision B's worst path 5 ps slower (run highland_a-route-7) and
  # revision A's 6 ps slower (run highland_a-last-eco-1)
  repair_design -slew_margin 15 -cap_margin 10

  # Leave buffers in place, since removing one on the routed database made the incremental global router stop on
  # revision B's first move in run clean-1 (GRT-0703, no segment at a pin position)
  repair_timing -setup -setup_margin 15 -max_passes 10 -sequence "sizeup,swap,buffer,vt_swap"
  repair_timing -hold -hold_margin 3

  # Move the cells off the places where the last detailed route left a wire against the supply: in revision B a
  # NAND2's input pin stood beside the M3 landing of an M5 VSS strap's via stack at the middle channel's foot, and
  # the route, ECO and last ECO stages each left a spacing violation there on whatever net used that pin (runs
  # highland_a-route-7 and highland_a-last-eco-1). The legalizer moves the cells that stand within 0.3 um of the
  # place, and the blockages go again before its result is checked, since the rows' end caps beside a block
  # stood under them (DPL-0004, run highland_a-last-eco-2).
  # Only a few such places are taken: in revision B's round 2 of run highland_a-last-eco-2, 68 places moved 262
  # cells, and the 836 nets then routed again came out 11,700 um longer, with setup at -425 ps and 118 pins over
  # the slew limit; above 8 places the round only routes the named nets again.
  if {[llength $markers] > 8} {
    puts "Last ECO round $round: [llength $markers] places of supply violations, too many to move cells off"
    set markers {}
  }
  lassign [block_markers $markers 0.3] blockages moved
  set legal_before $before
  foreach name $moved {
    dict unset legal_before $name
  }
  puts "Last ECO round $round: [llength $moved] cells moved off [llength $markers] places of supply violations"
  legalize_changed $legal_before [list foreach blockage $blockages {odb::dbBlockage_destroy $blockage}]

  set changed [changed_cells $before]
  set dirty [signal_nets $changed]
  foreach name $reroute {
    dict set dirty $name 1
  }
  puts "Last ECO round $round: [llength $changed] cells changed, [dict size $dirty] nets to route again"
  destroy_wires [dict keys $dirty]
  global_route -end_incremental -allow_congestion
  report_route_detours [dict keys $dirty] $output
  route_round $round $output {}
}

# Round 1 takes the ECO stage's database and may rebuild chains and buffer; round 2 takes round 1's and repairs what
# round 1's detailed routes left, on their extracted wires, since a new buffer's net is timed on an estimate until
# it is routed. Each round writes its database before extraction, which drops the router's patches.
set round $::env(ECO_ROUND)
lassign [dict get {1 {6_eco 7_1_eco} 2 {7_1_eco 7_2_eco}} $round] source output

# A session that routes a round again after a stop on a pin without an access point starts from the round's
# database as it stood before the route, with its guides
if {[info exists ::env(ECO_NO_ACCESS)]} {
  load_design $build_dir/${output}_unrouted.odb 1
  set_flow_routing
  release_signal_nets
  route_round $round $output $::env(ECO_NO_ACCESS)
  exit
}

load_design $build_dir/$source.odb 1
set_flow_routing
# The incremental global route keeps no reserve of tracks. With the flow's 15% reserve it found revision B's south
# strip and east column full (run highland_b-last-eco-2): of the 401 nets that round 1 routed again, 37 went more
# than 100 um round, up to 434 um on a 48 um net, and once detail-routed such nets missed setup by 204.6 ps and left
# 13 pins over the slew limit. Without the reserve, the same round's global route of those nets came to 16,486 um
# for 10,563 um of half-perimeter, against 26,199 um, and 3 nets went more than 100 um round (scratch global routes
# of round 1 on route-7's database); the detailed router still has every track.
set_global_routing_layer_adjustment $min_layer-$max_layer 0.0
read_spef $build_dir/$source.spef

# The top's port paths are timed against sign-off's reference registers. The partitions keep this session's, under
# which their port paths passed sign-off in run clean-4 (decoder_a by +16.5 ps, decoder_b by +20.5 ps at worst, over
# every path); a shift there would change their views and with them both tops' stages.
if {[llength $hardened_blocks]} {
  align_port_budgets $build_dir/${output}_port_budgets.sdc
}

# Let repair buffer the scan enable's group nets, which the placement stage keeps from repair so that their trees do
# not cross the partitions: in revision B 21 of their pins reached up to 428 ps of slew on the routed wires, the
# snapshot's clock gates among them (run highland_a-last-eco-1)
set kept_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr kept_nets
  }
}
puts "Last ECO: $kept_nets nets kept from repair since placement are open to it"
report_timing_summary last_eco_${round}_before
slew_violators "before round $round"
remove_fillers
set faulty [report_nets $build_dir/${source}_drc.rpt]
puts "Last ECO: [llength $faulty] nets named by the violations that $source's detailed route left"
repair_round $round $source $faulty [supply_markers $build_dir/${source}_drc.rpt] $output
