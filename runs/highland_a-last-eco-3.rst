highland_a-last-eco-3
=====================

The last ECO stage again on the same ``6_eco`` databases (the ECO-stage
databases of run highland_a-route-7), now with the incremental global route
keeping no reserve of tracks (commit ed4de79), and the new route clean-up
stage after it (commits 81a0f9f and dfcfa23). Seven threads a stage, the
two tops side by side. This record also covers ``highland_b-last-eco-3``.

Why: the global route detoured B's new nets
-------------------------------------------

Run highland_b-last-eco-2 left setup at -204.6 ps and 13 slew pins on
two-pin nets of the east column and the south strip. Their routed lengths,
read from the DEF of that run against the half-perimeter of their pins
(a scratch script over the ``NETS`` section), showed the cause:

=================================  =========  ============  ===============
Net (run highland_b-last-eco-2)    Pins       Half-perim.   Routed
=================================  =========  ============  ===============
``net4932`` (east column)          2          47 um         436 um
``net4935`` (a round-1 buffer)     2          109 um        421 um
``_05939_`` (into ``_14141_/C``)   2          65 um         356 um
``_02570_`` (scan, south strip)    3          27 um         230 um
=================================  =========  ============  ===============

After that run's round 1, 14 nets ran more than 100 um over their half-perimeter, all
of them nets that round 1 had routed again; the ECO stage's own route had
none (its worst was 82 um over). ``_01722_``, for one, climbed from the
south strip at y = 5 um to y = 98.6 um on M7 to cross 22 um on M6. The
incremental global route, with the flow's 15% reserve of tracks, saw the
south strip and the east column full and sent the new nets round.

Scratch global routes of round 1 on the same database, stopped before the
detailed route and read with ``report_wire_length -global_route``:

=============================  ============  ===========  =================
Reserve in the incremental     Nets routed   Global       Nets over 100 um
global route                   again         route        round
=============================  ============  ===========  =================
15% (as before)                401           26,199 um    37 (434 um, worst)
none                           401           16,486 um    3 (190 um, worst)
=============================  ============  ===========  =================

The half-perimeter of those nets is 10,563 um. The last ECO stage now sets
the global route's layer adjustment to 0 for its incremental routes (the
detailed router still has every track), and prints the global route of the
nets that it routes again against their half-perimeter before the detailed
route.

highland_b
----------

===========================  ==================================================
Item (flow's own figures)    highland_b-last-eco-3
===========================  ==================================================
Round 1 (59 min)             14 chains rebuilt; 116 slew misses at the 15%
                             margin, 75 buffers, 25 resized; 5 setup
                             endpoints, 17 resized (12 by Vt); 3 hold buffers;
                             13 cells moved off 3 supply-violation places; 372
                             cells changed, 528 nets routed again, 401 of
                             them globally: 16,486 um for 10,563 um, 3 over
                             100 um round. The detailed route stopped once on
                             ``snapshot_values[118]_reg/SI`` (DRT-1231) and
                             went on after the stage took up that cell's 5
                             nets; 365 violations left. Setup +7.4 ps, hold
                             +2.3 ps, 1 slew pin (was -184.9 ps and 16 pins)
Round 2 (29 min)             49 slew misses at the margin, 18 buffers, 3
                             resized; 21 setup endpoints within the margin, 8
                             Vt swaps, 6 pin swaps; 2 hold buffers; 84 supply
                             places, too many to move cells off; 33 cells
                             changed, 278 nets routed again (39 globally:
                             1,657 um for 1,304 um, none over 100 um round);
                             **0 violations**; setup +19.9 ps, hold +6.0 ps,
                             no slew pin over the limit
Route clean-up               no violation left: database taken over unchanged
===========================  ==================================================

``signoff run --record signoff/highland_b.toml`` on that database and its
GDS, first with the rows ``highland_b:slack``, ``highland_b:electrical``
and ``highland_b:routing`` still pending::

    SIGNOFF FAIL highland_b (not signed off): 26 passed; failed: routing, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Each failed only on its pending row, under which nothing failed any more
(setup +12.0 ps, hold +3.0 ps, the router's report clean). The three rows
are removed.

The second run, on the same database and GDS::

    SIGNOFF PASS highland_b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================  ==========================================
Check                          highland_b-last-eco-3
=============================  ==========================================
Setup, func                    +12.0 ps at SS (``dec_ready`` to
                               ``u_output.second_data[25]_reg/D``),
                               +132.8 ps at TT, +188.5 ps at FF
Hold, func and shift           +23.9 ps at SS, +14.7 ps at TT, +3.0 ps at
                               FF (``gen_lane[0].reader_data[6]_reg`` to
                               ``decoder_llr_data[6]_reg/D``)
Slew over 320 ps               none at any corner (worst 296.3 ps at SS)
Port registers against the     21.7 ps at FF, 0 of 357 over 50 ps; clock
mean clock arrival             slew 45.5 ps at TT
Routing                        the router's report clean
IR drop                        VDD 0.52% (3.6 mV), VSS 0.41%
DRC                            0 on 206 of 1,026 windows
LVS (metal traced to pins)     pass
Mutants                        28 of 30, control 19 of 20; the same three
                               survivors as before
Coverage                       lines 99.9%, branches 99.7%
=============================  ==========================================

B's project scripts on the same database:

============================  ==============================================
Script                        highland_b-last-eco-3
============================  ==============================================
Utilization                   47.5% against 54% (FAIL, listed)
SLVT share                    3.8%: pass
Clock tree, SS (by hand,      top registers 527.4 to 568.9 ps (skew 41.5
since make stops it behind    ps), ring clock skew 30.7 ps, partitions'
``decoder_b``'s own miss)     registers -10.9 to +11.7 ps from the top's:
                              pass
Clock tree, FF                skew 46.1 ps, ring 21.2 ps, partitions -2.6
                              to +23.5 ps: pass
Flat timing, func SS          setup +4.3 ps, hold +19.5 ps: pass
Flat timing, func FF          hold +2.1 ps: pass
Flat timing, shift SS and FF  pass (setup +456.1 ps; hold +23.9 and +3.0
                              ps)
Pin match                     160 partition pins; 67 west, 63 south and 83
                              east top pins exact; the four flags keep
                              layer and x on the north edge: pass
Netlist match against A       ``decoder``: 29,589 of 29,589 points proven
(scan enable at 0)            (144 s); ``highland``: 10,458 of 10,458 (23
                              s): pass
Frame time under load         ``decode_cycles`` 1,200,
                              ``frame_interval_cycles`` 300: BENCH PASS
Hand-off check                views agree with the layout: pass
============================  ==============================================

``flat-timing-b`` is removed from the pending list.

highland_a
----------

===========================  ==================================================
Item (flow's own figures)    highland_a-last-eco-3
===========================  ==================================================
Round 1 (37 min)             11 chains rebuilt; 107 slew misses at the margin,
                             80 buffers, 25 resized; 13 setup endpoints, 10
                             resized (8 by Vt), 2 pin swaps; 1 hold buffer;
                             318 cells changed, 450 nets routed again, 329
                             globally: 11,964 um for 8,421 um, none over 100
                             um round. The detailed route stopped once on
                             ``counts[118]_reg/SI`` (DRT-1231) and went on;
                             238 violations left (run highland_a-last-eco-2's
                             round 1, with the reserve and no such stop, had
                             left none). Setup +4.0 ps, hold +4.2 ps, no slew
                             pin
Round 2 (18 min)             25 slew misses, 12 buffers, 4 resized; 8 setup
                             endpoints, 1 resized; 119 supply places, too many
                             to move cells off; 18 cells changed, 167 nets
                             routed again (20 globally); 1 violation left
                             after 32 rounds; setup +17.8 ps, hold +4.2 ps,
                             no slew pin
Route clean-up (17 min)      the M2 spacing violation between ``_08848_`` and
                             slot 3's SRAM at (17.800, 47.016) um, left by a
                             via on the M3 track next to the SRAM's east edge;
                             that net routed again with an M2 obstruction
                             along the edge (17.800 to 17.851 um, the SRAM's
                             height), in a session of its own: violations by
                             the router's rounds 26, 6, 7, 1, 1, 1, 1, 0;
                             setup +17.8 ps, hold +4.2 ps, no slew pin
===========================  ==================================================

Two scratch trials on round 2's database came first. Routed again with fresh
guides, the net's via only moved from y = 47.016 to 45.126 um along the
same track. An obstruction made after the session's first detailed route,
whether over the violation or along the whole edge, gave the same result:
the router did not read it, which is why the clean-up runs in a session of
its own and makes its obstructions before it first routes. A scratch run of
round 2 with the 15% reserve kept for round 2 alone was stopped with 74
violations left after its early rounds (the committed round 2 had 11 by
then).

The route clean-up's first start found the SRAM in the report by a name
whose backslashes the script had dropped, and put the obstruction over the
violation's own box only; it was stopped, fixed (commit dfcfa23) and run
again.

``signoff run --record signoff/highland_a.toml`` on the route clean-up's
database and GDS::

    SIGNOFF PASS highland_a: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================  ==========================================
Check                          highland_a-last-eco-3
=============================  ==========================================
Setup, func                    +11.8 ps at SS (``dec_ready`` to
                               ``u_output.second_data[30]_reg/D``),
                               +134.7 ps at TT, +187.1 ps at FF
Hold, func and shift           +31.2 ps at SS, +16.8 ps at TT, +5.2 ps at
                               FF (``dec_ready`` to
                               ``u_output.second_data[7]_reg/D``)
Slew over 320 ps               none at any corner (worst 295.9 ps at SS)
Port registers against the     24.9 ps at SS (``pma_flag[2]_reg``), 0 of
mean clock arrival             355 over 50 ps; clock slew 36.2 ps at TT
Routing                        the router's report clean
IR drop                        VDD 0.59%, VSS 0.65% (4.6 mV)
DRC                            0 on 228 of 1,140 windows
LVS (metal traced to pins)     pass
Mutants                        28 of 30, control 19 of 20; the same three
                               survivors as before
Coverage                       lines 99.9%, branches 99.7%
=============================  ==========================================

A's project scripts on the same database:

============================  ==============================================
Script                        highland_a-last-eco-3
============================  ==============================================
Utilization                   45.0% against 50% (FAIL, listed)
SLVT share                    3.6%: pass
Clock tree, SS                top registers 539.9 to 585.7 ps (skew 45.8
                              ps), ring clock skew 10.7 ps, partitions'
                              registers -3.8 to +5.0 ps from the top's: pass
Clock tree, FF                skew 44.9 ps, ring 9.8 ps, partitions +6.8
                              to +23.9 ps: pass
Flat timing, func SS          setup +8.5 ps, hold +15.4 ps: pass
Flat timing, func FF          hold +4.0 ps: pass
Flat timing, shift SS and FF  pass (setup +455.9 ps; hold +26.0 and +8.5
                              ps)
Scan flush                    20 chains, 40,806 flops: pass (its first
                              start failed in Verilator's build, see
                              below)
Four-state (RTL)              8,018 checks: pass
Frame time under load         ``decode_cycles`` 1,200,
                              ``frame_interval_cycles`` 300: BENCH PASS
Hand-off check                219 pins agree in LEF, GDS and database; the
                              model's port timing agrees with flat timing
                              within 0.43 ps (6.60 ps on the scan ports);
                              the func and shift SDC read alone: pass
============================  ==============================================

The scan flush's first start failed in Verilator's hierarchical build of
the partition (``field 'TOP' has incomplete type`` in a precompiled
header), on the objects of the last session's build. Started again on the
same folder, the build went on starting itself until some 14,000 processes
stood; they were stopped. The flush now builds from an empty folder
(commit fb2d410) and passed in 133 s.

Records
-------

* Round 2 writes ``7_2_eco`` now, and the route clean-up ``7_eco``. Both
  rounds' databases of each top were made by the script as it stood at
  commit ed4de79, which wrote round 2 under the name ``7_eco``; they were
  renamed (B's copied) and their make records written again for the
  changed script, whose rounds differ only in that name. B's clean-up took
  its database over unchanged, and its GDS, written from the same DEF before
  the copy, was kept.
* While this run's scripts were started, a ``make frame-time-b`` without
  the build folder's kept records began to build ``decoder_a`` again from
  its global route and was stopped during its detailed route. It wrote
  ``decoder_a``'s ``5_1_grt`` database and the make records of its global
  and detailed routes again; its ``5_2_route``, ``6_final`` and ``7_eco``
  databases and views, which the tops and sign-off read, are those of run
  decoder-rebuild-1 and were not touched.

Weaknesses seen in this run
---------------------------

* The rounds' list of nets named by the last detailed route's violations
  (``report_nets`` in flow/eco_procs.tcl) reads the report's sources as a
  Tcl list, which drops the backslashes of escaped names such as
  ``gen_lane\[0\]...``; such a net is then not found, and
  ``destroy_wires`` passes over it without a word, so its wires are not
  taken up before the round's detailed route. The route clean-up had the
  same fault and was fixed (commit dfcfa23); the procedure in
  flow/eco_procs.tcl is also an input of the ECO stage and was left as it
  is, since changing it would run both tops' ECO stages again. In this run
  the detailed routes cleared every violation regardless.
* Both round 1 routes stopped once on DRT-1231, and the detailed route that
  the stage then starts again begins from 17,420 (A) and 18,122 (B)
  violations, against 5,268 and 6,197 at the first start, and stalled at
  238 and 365. Round 2 cleared them, but the restart costs most of round
  1's 37 and 59 minutes.
* The stage's timing at global route, read over the extracted parasitics
  (``estimate_parasitics -global_routing``, then the SPEF again), did not
  show the detours of the reserve's route in the scratch runs: the new
  nets' estimates and the old nets' stale parasitics together read setup
  +17.6 ps with either reserve. The detour report, not that timing, is the
  stage's view before the detailed route.
