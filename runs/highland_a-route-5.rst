highland_a-route-5
==================

Both tops on the goal outline (107,980 um2 in A, 100,484 um2 in B) from the
floorplan onwards, with the flow of run highland_a-route-4 and the global-
route stage changed as below (commits 254752f to c8abd12). Seven threads for
each top, side by side. The partitions are those of run decoder-rebuild-1:
make was told not to rebuild their global-route and ECO stages, whose
commands these commits leave as they were (the partitions' branch of the
stage is the old sequence). This record also covers ``highland_b-route-5``.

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
Setup / hold, fresh read of   +28.0 / -62.0 ps      +32.4 / -78.6 ps
the saved database (SS / FF)
============================  ====================  ====================

The stage's own summary, printed in the same session after the route, read
setup -610.6 ps (``counts[19]_reg`` to ``counts[31]_reg``, with the
register's output at 287 ps into four loads) and hold -267.0 ps in A, and
-611.3 / -349.0 ps in B. A fresh session that read the saved database and
its guides and estimated from them read the figures in the table, which is
what the next stage starts from. The cause of the difference was not found;
the stage's summary is not used as a figure here. The hold misses of the
fresh read are the snapshot's hold registers under their clock gate and
lane pipeline registers at FF, which the ECO stage's hold repair takes.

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
