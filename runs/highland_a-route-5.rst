highland_a-route-5
==================

Both tops on the goal outline (107,980 um2 in A, 100,484 um2 in B) from the
floorplan onwards, with the flow of run highland_a-route-4 and the global-
route stage changed as below (commits 254752f to c8abd12). Seven threads for
each top, side by side. The partitions are those of run decoder-rebuild-1:
make was told not to rebuild their global-route, route and ECO stages,
whose commands these commits leave as they were (the partitions' branch of
each changed stage is the old sequence of commands), so a clean build is
expected to give the same partitions; that was not run. This record also covers ``highland_b-route-5``.

The global-route stage's repair
-------------------------------

Route-4's repair after global routing stopped in legalization on 2 wire
buffers in A (``DPL-0036``) after 41 minutes, and had not ended in B after
52 minutes. Both had two causes, found in this run:

* The placement and ECO stages move repair cells that stand over a
  partition into the nearest rows with room before they legalize, since the
  legalizer searches only 27 um; the global-route stage did not. The move
  is now one procedure of the top's placement boxes (``move_off_blocks``)
  that the global-route and ECO stages share, and the global-route stage's
  legalization searches 100 by 60 um as the ECO stage's does. In this run
  the repair put 14 cells over the partitions in A and 15 in B; all were
  moved and legalized.
* The time went into global routing, not repair. A stack sample of each
  run, 4 minutes into ``repair_design``, showed it inside
  ``GlobalRouter::updateDirtyRoutes`` and ``FastRouteCore::mazeRouteMSMD``
  below ``RepairDesign::makeRepeater``: on the global-route estimate each
  new repeater routes its nets again at once, in maze rounds, on one
  thread. The stock flow's order (repair before ``-start_incremental``)
  was tried next and sampled the same way after 7 minutes: the estimate
  reroutes dirty nets whether or not the incremental mode is on.

The top now repairs on the placement estimate before it routes globally
(``repair_design``, then ``repair_timing`` with the stage's margins), moves
and legalizes the repair cells, and routes once; the repair on the extracted
layout is the ECO stage's. The partitions keep the repair on the global
routes with which they were signed off.

============================  ====================  ====================
Global-route stage            highland_a            highland_b
============================  ====================  ====================
Repair before routing         34 buffers on 20      34 buffers on 21
                              slew misses, 6 Vt     slew misses, 21 Vt
                              swaps, 1 buffer for   swaps for setup
                              setup
Cells moved off partitions    14                    15
Global route                  no overflow, 7.5 min  no overflow, 10.2 min
Whole stage                   9.2 min               11.6 min
Setup / hold, the stage's     -610.6 / -267.0 ps    -611.3 / -349.0 ps
own summary (SS)
============================  ====================  ====================

The stage's own summary, printed in the same session after the route, read
setup -610.6 ps (``counts[19]_reg`` to ``counts[31]_reg``, with the
register's output at 287 ps into four loads) and hold -267.0 ps in A, and
-611.3 / -349.0 ps in B. A fresh session that read the saved database and
the guides back (``read_guides``) and estimated from them read +28.0 ps
setup and -62.0 ps hold (at FF) in A, +32.4 and -78.6 ps in B. The final stage below shows that the stage's own summary was
the right one; why the estimate from the guides read back is so much better
was not found, and that reading is not used as a figure anywhere else.

Detailed route
--------------

The route stage's first run (commit c8abd12, 64 rounds as in the partitions)
converged in both tops and then stalled:

==================  ==============================  ==============================
Round               highland_a                      highland_b
==================  ==============================  ==============================
0                   22,060 violations               21,516
10                  354                             390
12                  159                             85
17                  38                              31 (round 16)
27                  not read                        11
33 to 43            3, unchanged                    not reached
==================  ==============================  ==============================

From round 13 on, the router's guide-tile and stubborn-tile rounds ran on
one thread, 5 to 10 minutes each (``DRT-0267 cpu time = 00:08:56, elapsed
time = 00:08:52``), and A's last 3 violations stood through 10 of them. Both
runs were stopped after 95 minutes, A in round 43 and B in round 27. Since
the ECO stage routes every signal net of the top again, the route stage only
has to give the extraction that the ECO stage balances and repairs on: the
top's route stage now stops after 24 rounds and its ECO stage after 32, and
both write their violations every 8 rounds (commit 7747eb3). The partitions'
commands are unchanged.

The route stage ran again with the cap (commit 7747eb3). A's route ended
after 24 rounds with 6 violations (``5_2_route_drc.rpt``), all in the strip
between x = 215 and 331 um: four M3 spacings to the rails and two M2 shorts.
The reports of rounds 8 and 16 had 525 and 38 in A, and round 8 had 653 in
B, 90% of them in the strip between x = 200 and 340 um (M2 253, M4 139, M3
70 in A). B was again in its single-thread guide-tile rounds at 82
violations (round 15) when the run was stopped (below).

Final stage of highland_a: the real cause
-----------------------------------------

::

    Timing final: setup WNS -909.8 ps, TNS -18504.5 ps, hold WNS -321.5 ps

The global-route stage's own summary (-610.6 / -267.0 ps) was right, and the
fresh read above was not: the paths are the same. The worst setup path runs
from ``counts[19]_reg`` through the counter logic in the strip's middle, and
its nets carry far more wire than their pins span:

=====================================  ==========  ==============  ============
Net (extracted, final stage)           Pins        Pins' span      Wire cap
=====================================  ==========  ==============  ============
``counts[19]_reg/QN`` (``_01293_``)    5           61 um           59.4 fF
``_12639_/Y`` (``_04823_``)            4           52 um           77.2 fF
``clknet_1_1_0_u_snapshot.hold_clk``   9           26 um           62.6 fF
``clknet_0_u_snapshot.hold_clk``       3           50 um           75.1 fF
=====================================  ==========  ==============  ============

At about 0.2 fF/um each of these carries some 300 to 400 um of wire. The
worst hold path is the snapshot's gated clock: its subtree under
``u_snapshot.u_hold_gate`` adds 160 ps a level through two such nets, so the
hold registers are clocked 464 ps after the counters that feed them.

A count over the global-route database's guides shows the same at the
stage that caused it (guide length against the pins' half perimeter, nets
over 5 um):

==================================  ==================  ==================
Global routes                       highland_a          highland_b
==================================  ==================  ==================
Nets routed over 3 x HPWL + 20 um   251 of 16,084       318 of 16,008
Extra guide length                  46,570 um           68,928 um
Of them, centred in the strip at    164                 225
x = 200 to 320 um
Longest                             ``_00196_``, 106    ``clk_trunk_net``
                                    um span, 669 um     among them in A
                                    routed              (107 to 479 um)
==================================  ==================  ==================

The global router meets the overflow-free result that the 10% reserve on M2
to M5 and 60 rounds gave (run highland_a-route-4) by sending the strip
middle's local nets round the congestion, up and over the partitions. The
7.02 um strip of the goal outline does not carry its middle: the LLR words
to the east partitions and the decoded words from the west ones cross there
on top of the ring node, counters and snapshot registers, and the local
nets lose. The detailed route's last violations sit in the same place.

The ECO stage of A was stopped after its clock balance (which put the taps
at 775.6 to 799.7 ps), and B's route stage in its 15th round, since neither
could give a database for sign-off: the setup and hold misses above come
from wire, which the ECO stage's repair cannot take back.

Trials on the cause
-------------------

Each was judged by a scratch global route on A's clock-stage database (the
same repair before routing, four threads), with the guide count above:

=======================================  ============  ===========  ==========  ===========
Global route                             Overflow      Setup (SS)   Hold        Nets sent
                                                                                round
=======================================  ============  ===========  ==========  ===========
10% on M2 to M5, none above, 60 rounds   0, 7.3 min    -610.6 ps    -267.0 ps   251
(the flow; the same with 30 rounds and
congestion allowed, which ended at 0)
No reserve on any layer, 60 rounds       0, 3.9 min    -443.4 ps    -183.4 ps   210
=======================================  ============  ===========  ==========  ===========

Taking the reserve off eases the detours but leaves most of them: the
strip's middle lacks tracks, not the router a setting.

A taller strip within the goal was tried next in a scratch floorplan: the
strip at 36% fill (8.10 um, route-2's height) and the columns' logic room
at 60% fill in place of 45%, since route-2 measured the columns' rows at 19%
and 30% while the strip is the bottleneck. The outline came to 562.19 x
191.70 um in A (107,772 um2, goal 108,000) and 562.19 x 178.47 um in B
(100,334 um2, goal 100,880). Its placement stopped in the boxes' spreading::

    [INFO GPL-0033] ---- Initialize Nesterov Region: box_42
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being -nan.

``box_42`` (x = 463.6 to 483.6 um of the strip) held 66 INVx1 cells, 2.9
um2, in 151 um2; a smaller initial density penalty gave the same error in A
(revision B placed with it). Holding the cells of boxes filled under 5% in
place while the others spread (509 cells in A) let A place. Both then ran to
global route in the scratch folder:

=================================  ==================  ==================
8.10 um strip, columns at 60%      highland_a          highland_b
=================================  ==================  ==================
Placement, setup                   +22.7 ps            -3.2 ps
Clock tree, setup / hold           -1.9 / +12.6 ps     +19.7 / +13.4 ps
Global route                       0 overflow, 6.5     0 overflow, 5.9
                                   min                 min
Setup / hold at global route       -394.1 / -112.3 ps  -383.8 / -153.4 ps
Nets sent round (7.02 um strip)    245 (251)           231 (318)
Extra guide length                 44,536 um (46,570)  40,738 um (68,928)
=================================  ==================  ==================

One more row of strip (1.08 um) takes a third off the misses but leaves the
detours at x = 240 to 300 um almost as they were (146 nets in A, 143 in B).
By the driver's name the nets sent round in A are the lane pipelines'
registers and their logic (44), unnamed logic (41), the ``counts`` registers
(29), the snapshot's ``snapshot_values`` copies (18) and the LLR pipeline
registers (8), with single scan enable groups and ring node registers. The
strip's middle holds more pins than its 7 to 8 um of rows can bring up to
the free tracks above the partitions, since every net that leaves the strip
climbs within it. The floorplan change was therefore not taken into the
flow.

The event counters were tried next, on the committed 7.02 um strip. The
``counts``, ``u_snapshot.hold`` and ``snapshot_values`` registers (144
each) are nine 16-bit counters: ``done`` of each lane, ``fail`` of each lane
and the short-frame count. The scratch placement put each lane's two
counters and their snapshot copies (96 registers) into the strip's boxes
under that lane's partition, leaving the short-frame counter and the ring
node in the middle:

====================================  ==================  ==================
Lane counters under their partitions  highland_a          highland_b
====================================  ==================  ==================
Placement, setup                      +30.9 ps            not read
Clock tree, setup / hold              +16.3 / +6.9 ps     +11.7 / +3.2 ps
Global route                          0 overflow, 16.3    0 overflow, 18.3
                                      min                 min
Setup / hold at global route          -251.7 / -103.6 ps  -159.2 / -554.2 ps
Setup TNS at global route             -19,214 ps          -3,153 ps
Nets sent round (committed flow)      256 (251)           290 (318)
====================================  ==================  ==================

The worst setup and (in A) hold misses fell, but the detours only moved west
(90 nets centred at x = 240 um and 41 at x = 200 um in A, under
``u_decoder1``), the global route took twice as long, A's total setup miss
tripled and B's hold miss grew to -554.2 ps. Together with the 8.10 um strip
the placement stopped in the boxes' spreading in both revisions
(``GPL-0305 RePlAce diverged during gradient descent calculation``). Neither
change was taken into the flow.

What these trials show is that the strip under the two middle partitions
holds more pins than its rows can bring up to the tracks above the
partitions, whichever of its registers are moved along it. The next step is
a floorplan in which the strip is not the only place for the top's logic
between the columns: for example a band of rows above the partitions or a
wider middle channel for the counters, snapshot and ring node, with the die
area given back by the columns (which route-2 measured at 19% and 30%
fill), judged at global route by the detour count above.

Not run
-------

The ECO stage, GDS, ``signoff run`` and the project's layout scripts on
either top, the B-against-A proof of the tops, frame time on the final
netlists, and the hand-off views. The tops' sign-off figures in the README
and in ``signoff/pending`` remain those of run highland_a-route-2 on its
larger outline.
