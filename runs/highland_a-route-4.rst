highland_a-route-4
==================

Both tops from synthesis to GDS on the outline that the specification's
limits now hold as a goal (``die_area_um2`` at most 108,000 um2 in A and
100,880 um2 in B), with the RTL changes after freeze (commit 2492181: the
slot readers' select registered in copies, the port reset on the valid
flags only) and the floorplan and placement of commits 2c4e91e to 2b4d065.
Seven threads for A and six for B, side by side. The partitions are those of
run decoder-rebuild-1, built in the same empty build folder. This record also
covers ``highland_b-route-4``. A first attempt of this run was cut off in
global routing when its machine was replaced (placement -22.9 ps in A and
-41.0 ps in B, clock tree +13.5 ps and +0.6 ps hold in A); the run below
started again from synthesis.

Outline
-------

Route-2's top was 570.996 x 191.700 um (109,460 um2), over the new goal.
Its placed cells showed where the room was unused: the west column's rows
held 19% (beside the slots) and 6% (above them), the east column's 30% and
1%, while the strip held 41%. The columns and the strip are now sized from
those measured areas, and both macro stacks stand at the top of revision B's
column height, so that the columns' free rows lie next to the strip that
their logic feeds (the Floorplan document gives the derivation).

Three trials on the way decided the final figures:

==================================  ===========================================  ===========================================
Trial (revision A)                  Tool's lines                                 Cause and fix
==================================  ===========================================  ===========================================
Columns 42.61 / 15.28 um, strip     ``GRT-0116 Global routing finished with      The readers' output registers are named
8.10 um, route-2's netlist          congestion``, 184 overflows, 148 on M6       after the parent's nets
                                                                                 (``gen_lane[1].reader_data[39]_reg``) and
                                                                                 missed the west column's patterns; they
                                                                                 were spaced along the strip as pipeline
                                                                                 stages, their multiplexers followed, and
                                                                                 the slots' read data crossed
                                                                                 ``u_decoder0`` on M6. The patterns now
                                                                                 match them (and the reorder buffers'
                                                                                 outputs), and their logic is counted in
                                                                                 the columns
Strip 6.48 um at 45% fill           ``DPL-0036 Detailed placement failed`` in    The strip's middle held the ring node,
                                    the clock stage, 35 cells, most of them      counters and snapshot registers at 95%
                                    ``u_snapshot.hold`` registers                (x = 240 to 280 um) while its ends held
                                                                                 under 10%. The strip is filled to 42%
                                                                                 (7.02 um), and cut into a placement box
                                                                                 under each partition; its densest 20 um
                                                                                 then held 60%
Revision B, first placement         ``DPL-0036`` on two cells after the first    The legalization after repair searches
                                    repair                                       100 by 60 um, as the ECO stage does
==================================  ===========================================  ===========================================

=============================  =====================  =====================
Outline                        highland_a-route-2     highland_a-route-4
=============================  =====================  =====================
Die, revision A                570.996 x 191.700 um   566.460 x 190.620 um
Die area, revision A (goal     109,460 um2            107,980 um2
108,000)
Die area, revision B (goal     101,906 um2            100,484 um2
100,880)
West and east columns          49.41 and 17.23 um     45.09 and 17.01 um
South strip                    8.10 um                7.02 um
=============================  =====================  =====================

Global routing
--------------

On the committed flow of 2b4d065 both tops stopped at the first global route,
after 30 extra iterations::

    [ERROR GRT-0116] Global routing finished with congestion.

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M6      969758     148436   15.31%      2 /  0 / 143            (A)
    Total   4350315    911318   20.95%      4 /  2 / 168            (A)
    M6      905324     159900   17.66%      2 /  0 / 350            (B)
    Total   4053745    952157   23.49%      6 /  3 / 387            (B)

The congestion report put 90% of the overflows between x = 250 and 330 um,
over the east half of ``u_decoder1``, the middle channel and the west half of
``u_decoder2``. The nets in them were the LLR words to the east partitions
and the decoded words of the west partitions, with the repair stage's long
wire buffers along the strip (``wire794``, 85 um from x = 223 to 308 um at
y = 4.6 um). At 7.02 um the strip no longer carries all the traffic across
the die's middle, as route-2's 8.10 um strip did, and global routing moved
the rest onto M6 over the partitions, where rows beside the supply straps
have 0 to 4 tracks once the 15% reserve is taken.

Judged on the clock stage's databases by global routing alone (scratch runs
at two threads, congestion allowed so that each run reports its count):

====================================  ==============  ==============
Reserve and rounds                    Revision A      Revision B
====================================  ==============  ==============
15% on M2 to M7, 30 (committed)       168 overflows   387 overflows
15% on M2 to M5, none on M6 and M7,   45, 8 min       31, 9 min
30
None on M2 to M7, 30                  22, 5 min       16, 6 min
10% on M2 to M5, none on M6 and M7,   **0**, 8 min    **0**, 11 min
60
====================================  ==============  ==============

Without the upper reserve A's last overflows sat in the strip at x = 280 to
305 um, the densest placement box (the ring node, counters and snapshot
registers), by 1 to 5 tracks of 18 to 29, and B's on single M6 rows beside
the straps over ``u_decoder1`` and ``u_decoder2``. M6 and M7 carry 8 to 15%
of their tracks at the top, so the reserve is not needed there.

The second row was tried first in the flow (commit 9e82466), with the last
overflows passed to the detailed router. Its repair on the global routes
then took 28 minutes for slew alone (802 buffers on 246 nets, 251 slew and
41 capacitance misses) with every incremental route working around the
overflows, much as run highland_a-route-3's had, and the run was stopped in
its hold repair after 40 minutes. The flow now uses the last row, with no
congestion allowed (commit ec40f72), in the global-route stage and in the ECO
stage's complete global route. The run went on from the clock stage's
databases, since their inputs are unchanged by either commit; make was told
not to rebuild the stages before global routing, nor the partitions, whose
flow those commits leave as it was.

The last row's run (commit ec40f72) routed both tops globally with no
overflow (8 and 11 minutes), but its repair on the global routes stopped in
the legalization that ``repair_design`` runs::

    [INFO DPL-0034] Detailed placement failed on the following 16 instances:
    [INFO DPL-0035]  wire4212
    ...
    [ERROR DPL-0036] Detailed placement failed.

(14 cells in B), all wire buffers. The clock stage's database showed why.
The four longest nets of the top were scan enable nets with 105 to 126 pins
each, spanning 350 um: ``wire2192`` at x = 200 um in the strip drove 126 SE
pins of the east column at x = 553 to 563 um, and ``wire2184`` in the east
column drove 105 SE pins of lane 3's LLR pipeline at x = 180 to 195 um. The
placement stage had put each region's enables behind a branch buffer, but
left the branch nets to repair, which built trees over them whose buffers
landed on the partitions and were moved off them to the nearest rows, far
from their loads. The global-route repair then buffered those nets along
paths over the partitions, more than 27 um from any row. A first fix that
only kept the branch buffers from repair matched no cell (``insert_buffer``
appends a number to the name it is given) and changed nothing; its run was
stopped after the clock stage, whose figures equalled the earlier ones.

Commit b7b0f0f builds the distribution as a kept tree: each region's SE pins
in groups of at most 32 neighbours behind a BUFx4f whose net repair leaves
alone, and the region's branch buffer at its south end in the strip, so that
the port's net and every branch stay in the strip or in their column. The
run started again from the floorplan.

Stages
------

Three more starts found faults in the new placement script and were stopped
in placement: ``set_dont_touch`` on a group's buffer stopped the branch's
``insert_buffer`` (RSZ-3006), ``global_connect`` passed the kept buffers by
(198 supply pins unconnected), and ``repair_design`` stopped on a branch net
whose loads were kept cells (RSZ-3006). The tree's group nets alone are now
kept (commit 75d2fb7), and the run went through placement and the clock
tree:

============================  ====================  ====================
Stage (flow's own figures)    highland_a            highland_b
============================  ====================  ====================
Scan enable tree              28 / 24 / 11, 17, 8,  the same, 526 and
(groups: west / east /        3 / 1; 3,282 pins     347 pins in the
strips / north)                                     first two strips
Placement, setup              -34.0 ps              -13.8 ps
Clock tree, setup / hold      -25.4 / -16.0 ps      -0.8 / +2.0 ps
Global route                  10 overflows after    no overflow, 15 min
                              60 rounds, 27 min;
                              GRT-0116
Repair on the global routes   not run               DPL-0036 on 17 wire
                                                    buffers, 12 min in
============================  ====================  ====================

The clock stage's worst paths in A are the ports' input paths (``llr_valid``
to ``u_framer.u_queue``, -25.4 ps; ``dec_ready`` to ``u_output``, -22.5 ps),
which the global-route stage's repair has met in every earlier run.

The scan enable nets are no longer among the top's long nets: the longest
in B's clock-stage database is a 2-pin net of 212 um, and the four 350 um
scan enable nets are gone. What stops both tops now is the strip's middle.
The placed cell area in the strip's rows, in 20 um steps of x, is 20 to 30%
everywhere except x = 220 to 320 um, where it reaches 58, 71, 52, 74 and
58% in A and 72, 64, 48, 78 and 54% in B. That span holds the ring node,
the counters and the snapshot's copy registers, with the LLR and decoded
words passing through. A's 10 overflows lie there (x = 280 to 300 um), and
at B the global-route repair's wire buffers on the long strip nets found no
site within the legalizer's 27 um there.

Strip boxes of 20 um
--------------------

Commit 017d305 cuts the strip into placement boxes every 20 um as well as at
the channel middles, so that each box's room (the placement density less
15%) caps its fill locally. Placement and the clock tree then came out:

============================  ====================  ====================
Stage (flow's own figures)    highland_a            highland_b
============================  ====================  ====================
Placement, setup              +25.7 ps              -74.1 ps
Clock tree, setup / hold      +18.8 / +9.3 ps       +13.2 / +8.8 ps
Strip fill, x = 240 to 280    73% and 63%           73% and 68%
============================  ====================  ====================

The registers and logic moved into the boxes keep to their room, but the
placement stage's repair buffers (about 1,700) and the clock stage's cells
join no box and still gather at the middle, so the peak fell only from 78%.

Both tops then routed globally with no overflow (7 and 6 minutes, against
27 minutes and 10 overflows before). The repair on the global routes ran for
41 minutes in A and stopped again in its legalization, now on 2 wire buffers
(``wire3840``, ``wire3724``) where the earlier runs had 16 and 17. In B the
same repair was still running after 52 minutes when the run was stopped at
the end of the session. The cause was read at the time as local room in the
strip's middle, but the failing cells' places were not looked up. Run
highland_a-route-5 found another cause: the global-route stage, unlike the
placement and ECO stages, did not move repair cells that stand over a
partition to the rows beside it before legalizing, and over a partition the
legalizer's default search of 27 um reaches no row.

Not run
-------

Detailed routing, the final and ECO stages, ``signoff run`` and the
project's layout scripts on either top, the B-against-A proof of the tops,
frame time on the final netlists, and the hand-off views. The tops' figures
in the README and in ``signoff/pending`` remain those of run
highland_a-route-2 on its larger outline.
