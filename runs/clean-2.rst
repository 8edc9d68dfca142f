clean-2
=======

The rebuild of all four levels from an empty build folder on the mended
top RTL of commit 4fce384 (slot readers, ring node and framer) and the
flow of commit 53e637f, in which every level ends on the last ECO stage's
two rounds on the extracted layout and revision B's partition is cut two
rows less (12.69 um). It ran at seven threads a stage, the two partitions
side by side (``make -j2 THREADS=7``), then each top in its own ``make
THREADS=7`` as soon as its partition's views were written. The partitions
were signed off with ``make signoff-decoder_a signoff-decoder_b``
(``signoff run --record``) at commit 47c89e1, whose sign-off inputs (RTL,
testbench, constraints and flow) are those of the build. This record
covers ``decoder_a-clean-2``, ``decoder_b-clean-2``, ``highland_a-clean-2``
and ``highland_b-clean-2``.

Partitions
----------

The partitions' RTL did not change, and their flow figures are those of
run decoder_b-cut-2's rebuild on the same flow change::

    decoder_a  Timing final: setup WNS -2.3 ps, TNS -6.5 ps, hold WNS 7.3 ps
    decoder_a  Timing eco: setup WNS 22.2 ps, TNS 0.0 ps, hold WNS 0.6 ps
    decoder_a  Timing last_eco_2: setup WNS 16.5 ps, TNS 0.0 ps, hold WNS 3.4 ps
    decoder_b  Timing final: setup WNS 13.1 ps, TNS 0.0 ps, hold WNS 6.5 ps
    decoder_b  Timing eco: setup WNS -32.9 ps, TNS -163.9 ps, hold WNS 0.0 ps
    decoder_b  Timing last_eco_2: setup WNS 20.8 ps, TNS 0.0 ps, hold WNS 4.2 ps
    Route clean-up: no violation left by 7_2_eco; taken over

==============================  =======================  =======================
Item                            decoder_a                decoder_b
==============================  =======================  =======================
Verdict                         SIGNOFF PASS, 28         SIGNOFF PASS, 28
                                passed                   passed
Setup at SS, TT, FF             +16.5, +257.6, +348.9    +20.8, +254.3, +359.0
                                ps                       ps
Hold at SS, TT, FF              +6.7, +4.6, +0.8 ps      +11.9, +7.0, +4.3 ps
Port registers against the      13.9 ps                  13.7 ps
mean clock arrival (SS)
DRC                             0, on 50 of 247 windows  0, on 45 of 221 windows
Static IR drop                  0.27%                    0.27%
Die area (goal)                 22,339 um2 (22,620)      20,776 um2 (21,110)
Cell area                       9,270 um2                9,105 um2
Wire length                     434,570 um               415,520 um
Mutants caught, all / control   29 of 30 / 20 of 20      29 of 30 / 20 of 20
Coverage, lines / branches      99.8% / 99.4%            99.8% / 99.4%
==============================  =======================  =======================

The project's scripts on the same databases (``make utilization-decoder_a``
and the like):

==============================  =======================  =======================
Script                          decoder_a                decoder_b
==============================  =======================  =======================
Utilization (target)            51.8% (51%), pass        54.9% (55%), pass
SLVT share                      0.3%, pass               0.3%, pass
Register clock skew, SS / FF    33.0 / 32.6 ps, pass     **65.3** / 45.7 ps, fails
                                                         at SS (60 ps)
==============================  =======================  =======================

``make scan-flush-decoder_a`` shifted every chain of ``decoder_a``'s final
netlist (4 chains, 9,448 flops, ``scan_flush: PASS``), and ``make
revision-match-decoder`` proved ``decoder_b``'s netlist equal to
``decoder_a``'s with the scan enable held off (29,589 of 29,589 compared
points, one register that differs only in drive strength).

``decoder_b``'s utilization, a miss of run clean-1 (56.0%), is met. Its
register skew at SS rose from 57.0 ps (run clean-1) to 65.3 ps, and the
miss is already there after the ECO stage (65.2 ps on ``6_eco``), so the
shorter cut's placement and tree brought it, not the last ECO stage. Two
registers alone lie below the 60 ps window::

    290.0 ps  scheduler.pipe[8].source[34]_reg/CLK
    290.5 ps  row[0].unit.stage4[57]_reg/CLK
    306.3 ps  forward_stage[60]_reg/CLK     (the next)
    355.3 ps  row[4].unit.lane[2].app_row[6]_reg/CLK   (the latest)

Both hang on ``clknet_leaf_126_clk_regs``, a BUFx8 leaf with only these two
registers and the tree builder's dummy load ``clkload88``, an INVx2. The
clock ECO counts the net as a mixed one, so its registers form a group of
pins (``pins:clknet_leaf_126_clk_regs``). A probe on ``6_final``, with the
ECO stage's own measure (late arrival at SS with the flow's constraints),
read them at 322.2 and 322.3 ps against a mean of 358.8 ps, 36.6 ps early,
so the group wanted two stages of 17 ps; but ``row[0].unit.stage4[57]_reg``
launched with 35.8 ps of setup slack there, and the early groups' rule
keeps 25 ps after the stages, so it allowed none and the log lists no stage
for the net. The ECO stage's repair and reroute then left the two registers
45 ps before the mean, and ``stage4[57]`` launches with 67.9 ps on the
routed layout.
The repair changes ``decoder_b``'s timing views, which the top's floorplan
reads, so it was not made on this run: ``highland_b`` was already being
built on these views.

Tops
----

Both tops were started on their partitions' views at 02:33 and 02:35 UTC.
Revision B's die is 566.14 x 177.93 um (100,733 um2 against the goal of
100,880 um2). The flow's figures::

    highland_a  Timing global_route: setup WNS -2.0 ps, TNS -2.7 ps, hold WNS 1.9 ps
    highland_a  Timing final: setup WNS -80.6 ps, TNS -831.1 ps, hold WNS 0.6 ps
    highland_a  Timing eco: setup WNS -21.8 ps, TNS -48.7 ps, hold WNS 5.8 ps
    highland_a  Timing last_eco_1: setup WNS 23.0 ps, TNS 0.0 ps, hold WNS -13.8 ps
    highland_a  Timing last_eco_2: setup WNS 23.1 ps, TNS 0.0 ps, hold WNS 2.1 ps
    highland_a  Route clean-up: no violation left by 7_2_eco; taken over
    highland_b  Timing global_route: setup WNS -10.6 ps, TNS -10.6 ps, hold WNS -6.5 ps
    highland_b  Timing final: setup WNS -77.4 ps, TNS -787.0 ps, hold WNS -8.9 ps

highland_a's detailed route took 49 minutes and highland_b's 105 (3
violations left for the ECO stage, which routes every signal net again),
beside the partitions' sign-off runs; in run clean-1 they took 26 and 43.

Round 1 of highland_a's last ECO stage found no hold violation in its
repair, and after its incremental route the extracted layout read
-13.8 ps at FF, all on scan paths inside the slot readers (QN to SI)
between registers whose clocks arrive 59 ps apart::

    -13.8 ps  gen_lane[1].u_reader.address[7]_reg -> gen_lane[1].u_reader.address[4]_reg/SI
    -11.5 ps  gen_lane[0].u_reader.slot_closed[3]_reg -> gen_lane[0].u_reader.slot_written[8]_reg/SI
    -10.9 ps  gen_lane[3].u_reader.address[4]_reg -> gen_lane[3].u_reader.address[7]_reg/SI

Round 2 repaired them on the extracted wires (20 endpoints, 24 hold
buffers) and ended at +2.1 ps, with no route violation and no pin over the
slew limit. Why round 1's repair did not see them was not analysed.

``signoff run --record signoff/highland_a.toml`` (not through make, whose
sign-off target would have signed the partition off again first) read
**SIGNOFF PASS**, 29 checks passed, at commit d1aa763, whose sign-off
inputs are those of the build:

==============================  ==================================================
Item                            highland_a
==============================  ==================================================
Setup at SS, TT, FF             +27.4 ps (lane 2's ``read_slot`` into lane 0's
                                ``slot_written[44]``), +162.0, +226.4 ps
Hold at SS, TT, FF              +21.2, +13.1, +7.0 ps
Port registers against the      16.8 ps (``clk``), 3.3 ps (``ring_clk``)
mean clock arrival (SS)
Slew, capacitance               0 pins over; worst slew 271.9 ps at SS
Static IR drop                  0.59% (VDD), 0.61% (VSS), at ``u_decoder1``
DRC                             0, on 228 of 1,140 windows
Die area (goal)                 107,917 um2 (108,000)
Cell area                       2,468 um2
Mutants caught, all / control   27 of 30 / 19 of 20
Coverage, lines / branches      99.9% / 99.4%
Frame time, frame interval      1,200 and 300 cycles (bench)
==============================  ==================================================

The mutant draw differs from run clean-1's: besides the three survivors
that formal/README.rst answers, it holds mutant 13 in the scheduler
(``slide == 5'd19`` with bit 2 stuck at 0 in the logic of
``load_active``), which the README lists.

The project's scripts on revision A's final databases:

==============================  ==================================================
Script                          Outcome
==============================  ==================================================
Utilization (own script)        45.0% against 50%, fails (the listed miss)
SLVT share                      4.0%, pass
Top's clock tree                pass: register skew 36.6 ps (SS), 49.0 ps (FF);
                                partitions -17.9 to +3.2 ps from the top's
                                registers at SS, +2.5 to +17.1 ps at FF; ring
                                clock skew 7.0 ps
Flat timing, func               setup +18.1 ps, hold +14.4 ps (SS), +6.5 ps (FF)
Flat timing, shift              setup +453.7 ps, hold +25.4 ps (SS), +7.0 ps (FF)
Scan flush                      20 chains, 40,813 flops with the partitions, pass
Frame time on the final         ``make frame-time-a``: ``decode_cycles`` 1,200,
netlists                        ``frame_interval_cycles`` 300, BENCH PASS
Hand-off check                  ``make handoff-check-a``: views agree with the
                                layout, both SDCs read alone
==============================  ==================================================

``decoder_a``'s hold of +0.8 ps at FF holds in the flat timing, whose worst
hold at FF is +6.5 ps.

Revision B
----------

``highland_b``'s detailed route took 130 minutes and its ECO stage 115,
beside the other runs. The flow's figures::

    highland_b  Timing eco: setup WNS -13.4 ps, hold WNS -0.8 ps, 4 route violations
    highland_b  Timing last_eco_1: setup WNS 16.7 ps, TNS 0.0 ps, hold WNS -5.7 ps
    highland_b  Timing last_eco_2: setup WNS 16.7 ps, TNS 0.0 ps, hold WNS 3.6 ps
    highland_b  Slew: 5 pins over their limit, after round 2
    highland_b  Route clean-up: no violation left by 7_2_eco; taken over

Round 1's detailed route stopped once on a pin without an access point
(DRT-1231) and went on in a session of its own. ``signoff run --record
signoff/highland_b.toml`` at commit 66a1ec7 read **SIGNOFF FAIL**: 28
checks passed and ``electrical`` failed on the slew limit of 320 ps::

    SS  wire2143/A   485.4 ps     _12463_/A2  340.3 ps     _12457_/A1  339.7 ps
        _12407_/A, _12425_/A      (on the same net as _12463_)
    TT, FF  wire2143/A            about 474 ps

The five pins lie on two nets whose detailed routes went far round. The
first, ``net5169`` from ``wire5174`` (a BUFx12 at 548.7, 41.3 um) to
``wire2143`` (a BUFx6f at 550.1, 85.05 um), both in the east channel,
carried 51.4 fF: its wire went south to the die's edge, west to x = 514.7
um, up M7 over ``u_decoder3`` to the die's north edge and back down M5, about
380 um. The second, ``_09356_`` from an OR4x2 at (292.0, 5.4 um) to five
loads within 8 um in the south strip, went up M7 over ``u_decoder1`` to
y = 103.7 um and back down M3 (32.9 fF). The global router's guides take
those ways whenever the nets are routed again from fresh guides (a probe
on the routed database), since it counts the east channel and the strip
at the partitions' feet as full, while the detailed route left free
tracks there: 105 of 180 M5 tracks crossing the east channel at
y = 50 um were in use.

The route clean-up of commit 1d68bd4 routes such nets again inside their
pins' box, on every signal layer, in place of the global router's guides.
On this database::

    Route clean-up: 2 nets with pins over the slew limit routed again: net5169 _09356_
    Route clean-up: net5169 guided inside (548.34, 40.47) - (551.19, 86.07)
    Route clean-up: _09356_ guided inside (291.27, 4.56) - (300.39, 7.41)
    Routing: 0 violations left, see build/highland_b/7_eco_drc.rpt
    Timing route_clean: setup WNS 16.7 ps, TNS 0.0 ps, hold WNS 3.6 ps
    Slew: 0 pins over their limit, after the route clean-up

The two nets came out 50.9 and 11.0 um long. Sign-off was not run again
on this database, since the framer's level mend of commit e17573d changes
the top's RTL and both tops are built again on it (run clean-3).

The project's scripts on the failed database, before the route clean-up,
whose netlist it leaves as it was:

==============================  ==================================================
Script                          Outcome
==============================  ==================================================
Utilization (own script)        47.6% against 54%, fails (the listed miss)
SLVT share                      4.1%, pass
Top's clock tree                pass: register skew 41.0 ps (SS), 48.8 ps (FF);
                                partitions -19.6 to +0.8 ps from the top's
                                registers at SS, -5.9 to +24.7 ps at FF; ring
                                clock skew 25.4 ps (SS), 15.6 ps (FF)
Flat timing, func               setup +15.8 ps, hold +13.3 ps (SS), +3.9 ps (FF)
Flat timing, shift              setup +453.9 ps, hold +32.9 ps (SS), +3.9 ps (FF)
Pin match against revision A    pass: 160 partition pins; the top's 67 west, 63
                                south and 83 east pins, and the 4 flags on the
                                north edge
Revision match of the tops      10,479 of 10,479 points proven; 44 registers
                                differ only in drive strength or Vt
Frame time on the final         ``make frame-time-b``: ``decode_cycles`` 1,200,
netlists                        ``frame_interval_cycles`` 300, BENCH PASS
Hand-off check                  not run
==============================  ==================================================

Outcome: both partitions and ``highland_a`` signed off on the RTL of
4fce384; ``highland_b`` failed on five slew pins, which the route clean-up
of 1d68bd4 removes in the flow's own figures. ``decoder_b``'s register
skew stays a miss at 65.3 ps. Release runs (``signoff run --release``, each
with its own output folder) at commit 66a1ec7 read **SIGNOFF PASS** at
``decoder_a``, ``decoder_b`` and ``highland_a``; none was run at
``highland_b``.
