Floorplan
=========

Highland-LDPC is laid out as four copies of the hardened ``decoder``
partition standing side by side along the long axis of the ``highland`` top,
with the frame slots in a column at the west end, the reorder buffers in a
column at the east end and a strip of pipeline registers along the south
edge. Every size below is derived by the floorplan scripts
(``flow/decoder/floorplan.tcl`` and ``flow/highland/floorplan.tcl``) from the
synthesized netlist and the targets in ``flow/*/setup.tcl``; this page gives
the derivation and the figures of the current netlists. The outlines move
with the netlist until the outlines that are signed off are taken from a
routed trial of each revision.

Sizes from synthesis
--------------------

Synthesis maps to LVT cells at the slow corner (``make synth``). The cell
counts leave out the SRAMs and the partitions, and the area is the
standard-cell area before scan.

=========  ======  =====  ===========  ==================  =====================
Level      Cells   Flops  Clock gates  SRAMs               Cell area (um2)
=========  ======  =====  ===========  ==================  =====================
decoder    60,551  9,448  3            6 x 64x64, 2 x      7,568
                                       128x64
highland   11,540  3,000  2            6 x 256x64, 4 x     1,581
                                       64x64
=========  ======  =====  ===========  ==================  =====================

The decoder is more than twice the architecture's estimate of 26,000 cells,
and 16% over the 52,000 cells of its locked limits. Its flops alone
(9,448, against the planned 5,700) take 2,760 um2 before scan. The top is
close to its estimate of 12,000 cells. Nothing is padded or cut: the
outlines below follow these figures.

Growth
~~~~~~

The partition's core is sized for 20% more cell area than synthesis gives
(the top's growth is given under Top).
The scan swap of ``DFFHQNx1`` (0.292 um2) to ``SDFHx1`` (0.365 um2) adds 9.1%
in the decoder (689 um2), and the clock tree, timing repair and the hold
buffers at the SRAM inputs are allowed the other 11%, the lower half of the
8 to 24% seen on this kit from the scan netlist to routing. Utilization is
the placed standard-cell area without fill, decap and tap cells, plus the
macros, over the core; at the top, over the core less the partitions.

Partition
---------

Outline
~~~~~~~

The core area is ``(1.20 x cells + SRAMs) / 0.51``, with the SRAMs at
1,966 um2. The core is 1.6 times as high as it is wide, so that four
partitions side by side and the two end columns give a die of about 3:1. The
width is rounded up to four strap pitches (8.64 um) and the height to four
rows (1.08 um).

=====================  ==========================
Item                   Value
=====================  ==========================
Core                   120.96 x 179.28 um
Core margin            1.08 um on every side
Die                    123.12 x 181.44 um
Utilization at sizing  51.0% (with 20% growth)
Utilization routed     50.7% (run decoder_a-eco-1)
=====================  ==========================

Macros
~~~~~~

The three APP banks stand in two columns on the west and east core edges,
bank 0 at the south. A bank's two halves sit at the same height, the low half
(the wrapper's ``low`` instance) in the west column, mirrored so that its pins
face east, and the high half in the east column in its own orientation, pins
facing west. The stack is centred vertically with a gap of 1.08 um between
banks. The two check-message halves stand back to back at the north end of
the core, 2.16 um apart in the middle, the west half in its own orientation
with its pins facing west and the east half mirrored with its pins facing
east, so that each half's 145 pins open onto the row units on its own side.
Facing each other across an 8 um channel, as first planned, their nets gave
769 global-routing overflows on M2 in and beside the channel (run
``decoder_a-route-1``).
The banks are found as the ``fakeregfile_64x64`` instances grouped by the
wrapper that holds them, and the check-message halves as the
``fakeregfile_128x64`` instances.

==========================  ===================  ==================  ======
Instance                    Master               Origin (um)         Orient
==========================  ===================  ==================  ======
app_memory.bank[0] low      fakeregfile_64x64    1.080, 47.520       MY
app_memory.bank[0] high     fakeregfile_64x64    113.680, 47.520     R0
app_memory.bank[1] low      fakeregfile_64x64    1.080, 76.608       MY
app_memory.bank[1] high     fakeregfile_64x64    113.680, 76.608     R0
app_memory.bank[2] low      fakeregfile_64x64    1.080, 105.696      MY
app_memory.bank[2] high     fakeregfile_64x64    113.680, 105.696    R0
check_memory low            fakeregfile_128x64   52.110, 146.352     R0
check_memory high           fakeregfile_128x64   62.640, 146.352     MY
==========================  ===================  ==================  ======

Rows are cut 1.0 um around every SRAM, which is the keep-out. Beside each pin
edge, past the keep-out, a 3 um strip is held at 30% density during global
placement, so that the roughly five hold buffers that each SRAM input needs
later find room next to the pins. The strip is released before legalization,
since the legalizer would treat it as a hard blockage and keep the hold
buffers out as well.

Pins and layers
~~~~~~~~~~~~~~~

Every partition pin is on the south edge on M3, the ``llr_*`` stream in the
west 45% of the edge, the ``dec_*`` stream in the east 45% and the clock,
reset, scan and status pins in the middle. Signals route on M2 to M5.

Power grid
~~~~~~~~~~

The cells' M1 and M2 rails are strapped on M5 by pairs of 0.12 um straps
every 1.08 um, which run the full height of the partition and are its supply
pins. The SRAMs' M4 supply bars are joined to the M5 straps that cross them.
The top reaches the partition from its own M6 straps. At a pitch of 2.16 um
the drop inside an SRAM's supply bars took the partition to 0.415% against
its share of 0.4% (run ``decoder_a-final-1``); at 1.08 um it is 0.27%.

Clock tree
~~~~~~~~~~

The partition's tree is built from LVT buffers (BUFx4 to BUFx12f) with its
wires estimated on M5. The SRAM clock pins are taken off the clock net before
the tree is built, since the tree builder would put them on a tree of their
own. Each SRAM then gets a BUFx4 beside its clock pins, fed from the nearest
net of the tree whose clock arrives by 240 ps at SS, so the SRAMs are clocked
ahead of the flops that write them and their 50 ps of hold is met by the
clock and not by buffers. Hung on the nearest leaf instead, they were clocked
about 70 ps after their writers, and the clock stage inserted 11,622 hold
buffers; with the early taps it inserted 4,100, most of them on scan paths
between the gated and the free branches of the tree.

Top
---

.. figure:: images/highland_a_groute.png

   ``highland_a`` after global routing (run ``highland_a-groute-1``, commit
   a9736f2): the frame slots in the west column, the four partitions, the
   reorder buffers in the east column and the south strip, with the M7 to M9
   grid over everything.

Outline
~~~~~~~

The top's height is the south strip plus the partition, plus a band above
the partitions. Its width is the west column, four partitions, three channels
and the east column; the middle channel, between ``u_decoder1`` and
``u_decoder2``, is wider than the other two and holds the ring node, the event
counters and the snapshot. The west column holds the six frame slots in two columns
of three, both mirrored so that their pins face east, with a 5 um channel
between them for the outer column's pins and a strip east of the inner
column. The east column holds the four reorder buffers in one column, pins
facing west, with a strip beside the pins. Both macro stacks stand at the top
of revision B's column height, so that the free rows of each column lie below
its stack, between the strip that the column's logic feeds and the stream
pins on the die's edge.

The columns and the strip are sized from the logic that the last full run
(highland_a-route-2) routed in them. That run measured the placed cell area
in each box of the top, with both stacks at the bottom of their columns:

=====================================  =========  ===========  ====
Box (highland_a-route-2)               Box (um2)  Cells (um2)  Fill
=====================================  =========  ===========  ====
West column, channel between slots     683        100          15%
West column, strip east of the slots   1,489      284          19%
West column, above the slots           2,244      144          6%
West column, below the slots           400        52           13%
East column, strip beside the buffers  1,124      341          30%
East column, above the buffers         941        10           1%
South strip                            4,068      1,662        41%
Channels                               1,764      43           2%
=====================================  =========  ===========  ====

The columns' rows were two to six times emptier than the strip, which routed
without overflow, and most of their free area lay above the stacks, where
the logic did not go. The strip also held the output registers of the slot
readers and the reorder buffers and their multiplexers (190 and 130 um2),
because synthesis names a module's output registers after the parent's nets
(``gen_lane[0].reader_data[5]_reg``) and the name patterns of the columns
missed them. A first trial of the narrower columns below spaced those
registers along the strip as pipeline stages, their multiplexers followed
them, and the slots' read data crossed the first partition on M6 (184
overflows at global route). The patterns now match them, and their logic is
counted in its column: 770 um2 in the west, 524 um2 in the east and 1,342
um2 in the strip.

Each column's logic is given room at its fill: first in the rows below its
stack at revision B's height, and the rest in a strip beside the stack,
behind the 3 um hold room for the SRAM inputs. With ``L`` the column's logic,
``f`` its fill, ``a`` the area below its stack in revision B and ``H``
revision B's column height (168.21 um)::

    room = 3 + max(0, L / f - a) / H

The east column is filled to 45%, the room that placement gives each box,
which gives 7.63 um. The west column is filled to 60%, which gives 3.07 um,
the hold room alone: sized at 45% it came out at 19% (run
highland_a-route-2) and about 20% (run highland_a-route-5), its logic sitting
below its stack. Sized at 60% as well, the east column (5.90 um) left global
routing to send 25 of its nets round it at up to four times their span, and
its output logic missed setup by up to 161 ps there (first global route of
run highland_a-route-6).

The ring node, the event counters, the snapshot and the configuration
registers (``middle_registers`` in ``flow/highland/setup.tcl``) and their
logic, 323 um2 at the clock stage of run highland_a-route-5 traced back from
their registers, stand in the middle channel. In the strip they sat among
the streams at the die's middle: the LLR words of the two east lanes and the
decoded words of the two west lanes, some 300 nets, cross every point of the
strip, and with the middle logic's own nets about 600 nets crossed the
strip's middle (344 in the strip and 250 on M6 over the partitions at
x = 270 um in run highland_a-route-5's global route). The router then sent
251 (A) and 318 (B) of the middle's nets round the congestion at up to six
times their span, and the final stage of A missed setup by 909.8 ps and hold
by 321.5 ps on them. The middle channel is sized for that logic at 50% over
its height in revision B, less the flags' 20 um box at its north end::

    middle = 323 / (0.50 x (168.21 - 20)) + 2 x 0.54 = 5.44, rounded up to 5.45 um

The strip holds the rest of the top's logic, 1,019 um2 (route-2's 1,342 um2
less the middle's 323 um2), under the four partitions and the three
channels. By its fill at 42% it would be 5.40 um high, but its horizontal
tracks bind it, not its fill: it is held to at least 7.02 um (26 rows), the
height at which run highland_a-route-5 carried the streams away from the
middle logic without detours, with part of them on M6 over the partitions.
The top's global route keeps a 10% reserve on M2 to M5 and none on M6 and
M7, which the top uses at 5 to 15%, and runs 60 rounds against overflow
(``route_layer_adjustments`` and ``congestion_iterations`` in
``flow/highland/setup.tcl``); with the placer's 15% on every layer and 30
rounds, the 7.02 um strip left 168 overflows in A and 387 in B (run
highland_a-route-4).

The columns' registers are matched by name in ``flow/highland/setup.tcl``
(``column_registers``): the framer, the frame store, the slot readers with
their output registers, the short-frame flags and ``llr_ready`` in the west,
the reorder buffers with their output registers, the output logic (with its
copy of the short-frame flags) and the ``dec_*`` port registers in the east.
The ``pma_flag`` registers go to the north end of the middle channel
(``north_registers``).

The top's content for the utilization figures is its synthesized cell area
with 46% growth, which is what its placement measured (2,288 um2 placed for
1,573 um2 synthesized), plus the SRAMs. This is twice the partition's growth
because the LLR and decoded buses, the synchronous reset and the scan enable
cross the die, and repair buffers them.

The width and the band are solved from both revisions' targets at once. With
``C`` the top's content (1.46 x cells + SRAMs), ``P`` the partitions' total
area, ``w`` and ``h`` a partition's size, ``H0`` the strip plus ``h``, and
``d`` revision B's partition cut (below), revision B's target fixes the core
width ``W`` independently of the band::

    W = (C / 0.54 + P - 4 w d) / (H0 - d)

and revision A's target then fixes the band ``b`` above the partitions::

    b = (C / 0.50 + P) / W - H0

The two outer channels take whatever width is left after the columns, the
partitions and the middle channel, within 3.24 um (two rows of cells between
the partitions' 0.54 um halos) and 10 um.

=============================  ==============================
Item                           Value
=============================  ==============================
South strip                    7.02 um
Core                           563.98 x 188.46 um
Die, revision A                566.14 x 190.62 um (2.97:1),
                               107,918 um2 (goal 108,000)
Die, revision B                566.14 x 177.93 um,
                               100,733 um2 (goal 100,880)
West and east columns          42.55 and 17.01 um
Outer channels                 3.24 um
Middle channel                 5.45 um
Band above the partitions      0 um
Utilization at sizing          44.0% (target 50%)
=============================  ==============================

The outline goals of the specification's limits hold each level to the
frozen netlist's routed area at its utilization. The outer channels are at
their 3.24 um floor and the band is zero, so the top stays under its 50%
(revision B: 54%, at sizing 46.5%) while its die meets the goal.

Macros and pins
~~~~~~~~~~~~~~~

The partitions are found as the ``decoder`` instances, placed west to east
in name order on top of the south strip. The frame slots (``fakeram_256x64``)
and the reorder buffers (``fakeregfile_64x64``) are found by master and
stacked in name order, 5 um apart, so that each stack ends at the top of
revision B's column height. In the table, k
counts the instances of a row from 0.

===========================  ==================  =========================  ======
Instance                     Master              Origin (um)                Orient
===========================  ==================  =========================  ======
u_decoder0, u_decoder1       decoder             43.632, 169.992; 8.100     R0
u_decoder2, u_decoder3       decoder             298.584, 424.944; 8.100    R0
gen_slot[0] to [2]           fakeram_256x64      22.822; 40.272, 87.216,    MY
                                                 134.208
gen_slot[3] to [5]           fakeram_256x64      1.080; as above            MY
gen_lane[0] to [3] reorder   fakeregfile_64x64   556.696; 49.152 +          R0
                                                 32.928k
===========================  ==================  =========================  ======

Rows are cut 0.54 um around every macro and partition, and a 3 um strip at
30% density is held beside each SRAM pin edge. The ``llr_*`` pins are on the
west edge and the ``dec_*`` pins on the east edge, both on M4, from 2 um
above the strip to 5 um below their column's macro stack, beside the column's
logic and below revision B's north edge, so that revision B keeps them where
they are. The slots and the reorder buffers stand one micron from the die's
edge, and with the pins beside them the wires to the pins overflowed M6
across the east end. Each partition's eight scan ports
(``scan_in`` and ``scan_out`` of its chains) are on M5 within 10 um of the
middle of its scan pins, since in the functional mode a chain's output has
only the port budget of 500 ps to reach the port, and from the middle of the
die the far partition's outputs failed it by up to 130 ps. The clocks,
resets, ring, scan enable and the top's own four chains' ports are on M5
within 40 um of the middle channel's axis on the south edge, below the ring
node. The ``pma_flag`` pins are on M5 over the middle channel, and their
registers are placed in the north end of that channel, so that each drives
its pin directly within the 400 ps budget. Signals route on M2 to M7.

Placement
~~~~~~~~~

The top's cells have only the strip, the end columns and the channels, and
the global placer handles neither side of that. Placed in the open, it starts
the cells over the partitions, where the blocks' density is level and gives no
force, and it diverges (GPL-0305). Placed in a fence made of all the rows, it
spreads the cells over the fence's bounding box, since a fence's placer counts
the blocks that are not in its group as free room, and about 1,300 cells end
over the partitions where the legalizer cannot reach rows (DPL-0036).
``flow/highland/place.tcl`` therefore places in these steps:

1. Place by wirelength alone (the placer's initial placement).
2. Sort the rows beside the partitions into boxes (the rows merged by span)
   of the west column, the east column and the strip, a box of the north
   20 um of the middle channel, under the ``pma_flag`` pins, and a box of the
   rest of the middle channel. The strip is cut under
   the middle of each channel and at the partitions' outer edges, so that
   each part has room of its own: as one box, its middle around the clock
   and ring pins was packed to 95% and the clock stage's buffers found no
   site there. It is cut again every 40 um, so that each box's room caps
   its fill locally; at 20 um the placer diverged in one of revision B's
   strip boxes (GPL-0305, run highland_a-route-7). The outer channels get
   no cells here and are kept for repeaters.
3. Move the columns' registers into the nearest boxes of their column, the
   flag registers into their box, the ring node's, counters', snapshot's
   and configuration registers into the middle channel's box and every
   other register into the strip, nearest first, each box filled to at most 45% with each cell's
   padding.
4. Hold the registers and place by wirelength again, so that the logic
   settles between its registers, then move it into the nearest boxes that
   have room.
5. Fence the cells of each box into that box and spread them with the
   placer. A box then has no block inside it. A box filled under 5% or
   smaller than 100 um2 keeps its cells where step 3 or 4 put them, for the
   legalizer: the placer diverged in a box whose few cells gave it no
   gradient (GPL-0304) and in a box of 55.5 um2 (GPL-0305, revision B).
6. Distribute scan enable from a buffer at its port to a branch buffer in
   each region: the west column, the east column, the strip under each
   partition (with the partition's own ``scan_en`` pin) and the middle
   channel with the flags at its north end. Each region's enable pins are split, in order along the
   region, into groups of at most 32, each behind a BUFx4f at the group's
   middle whose net repair leaves alone, and the branch buffer stands at
   the region's south end in the strip. The port's net and every branch
   then stay in the strip or in their own column and channel. The ring
   clock's registers get a branch of their own from the port, since the
   flow's mode bounds their enable to one core period. Left to repair, the
   port's single net reached the snapshot's clock gates with 416 ps of slew
   (run highland_a-route-2, FF), and branches left to repair were rebuilt
   across the die (run highland_a-route-4).

The core reset is registered seven times from its synchronizer: once for the
west column (``core_reset_west_reg``), once for the east column
(``core_reset_east_reg``), once for the ring node, counters and flags in the
middle (``core_reset_centre_reg``) and once for each lane's five pipelines
(``gen_lane[d].u_dec_credit_pipe.reset_reg``, named by synthesis after one of
its loads). Step 3 puts the column copies into their columns. With one
register the reset's net ran the length of the die and missed setup by up to
236 ps once routed.

The thinned strips beside the SRAM pins are released before the fenced
placement, since each fence's placer counts every blockage in the core
against its own room; the boxes' fill already counts them at 30%. After each
repair, ``flow/highland/eco.tcl`` moves the buffers that repair put over the
partitions into the nearest rows, at most 80% full, before legalizing.

=========================  ==========================  ==========================
Item                       Fenced into all rows        Boxes by area
=========================  ==========================  ==========================
Cells not placed           1,314 of 11,735 (DPL-0036)  0 of 14,325
Setup WNS at SS (flow)     not reached                 -6.6 ps
Setup TNS at SS (flow)     not reached                 -13.7 ps
Placed cell area           not reached                 2,288 um2 (46.7%)
Stage run time             8 min to the failure        5 min
=========================  ==========================  ==========================

The table is from the first sizing (run ``highland_a-place-2``). The two
failing endpoints there were ``gen_lane[3].u_reorder.has_word`` (-6.6 ps),
which the synchronous core reset then reached from its one register in the
strip through a repair tree that ran west to the slots before it turned east, and
``scan_out[18]`` (-4.3 ps), whose chain ends on a reorder register in the east
column, 270 um from the port. The ideal clock and the estimated wires make
both figures estimates.

Clock tree
~~~~~~~~~~

The top's registers are grouped into taps on a 40 um grid, and a clock gate
gets a tap of its own. A trunk buffer at the clock pin drives the head of the
register tree and one line of buffers (one every 60 um along the strip) to
each partition's clock pin. From the head, a binary tree of buffers placed by
the clock script reaches the taps: each half of the taps hangs on a buffer at
its tap nearest the driver, with a repeater every 50 um, so no path turns
back towards the pin. The tree builder builds only each tap's local tree, the
gated branches and the ring clock's tree. The tree builder's own H-tree ran
over the partitions, where no buffer can stand, and spread the registers
over 180 ps.

The taps are padded with buffers to the latest one. The partitions' registers
are clocked 338 ps after their pins (the mean arrival that the partition's ECO
stage records), so the register tree is delayed until the slowest line can
reach its partition by the registers' arrival less that latency, and each
line is then padded to it. Each SRAM is clocked from a buffer at its clock
pins, fed from the nearest distribution net that arrives early enough and
padded to 80 ps before the registers. The figures at SS on placement
parasitics are in run ``highland_a-cts-2``: taps at 449 to 484 ps, registers
at 525 ps on average, partition pins within 12 ps of their targets.

Routed, the taps came out 65 ps apart and the partitions' registers up to
60 ps ahead of the top's (run ``highland_a-route-1``), and global-route
parasitics missed the routed arrivals by 1 to 51 ps, unevenly between the two
halves of the tree, so they cannot serve for a balance. The ECO stage
therefore balances the structure again on the extracted layout before its
repairs (``flow/highland/clock_balance.tcl``): every tap is padded or
unpadded to the latest tap without its pads, each SRAM to 80 ps before the
registers, and the taps once more under the SRAMs' new loads. An SRAM that
stays late with no pad left is hung one buffer higher up the distribution
tree, but only onto a buffer within 30 um, since the higher net then carries
a branch that the balance does not time. Last, the register tree's delay is
set so that the slowest line can still reach its partition, and each line is
padded or unpadded to the registers' arrival less the partition's latency.
Both are measured by the late arrival, in which the partition's latency is
given; the midway mean that port budgets use is 42 ps lower on the top.
Clock nets that the balance leaves unchanged keep their wires when the ECO
stage routes the design again, since a complete reroute undid the balance
(revision B's taps came out 718 to 838 ps in run ``highland_b-route-2``).
On the final database of ``highland_a-route-2``, the ECO stage with kept
wires gave a register skew of 38.6 ps (76.0 ps before) and a ring clock
skew of 11.1 ps (85.8 ps), see run ``highland_a-route-3``.

Power grid and drop
~~~~~~~~~~~~~~~~~~~

The top's cells have M1 and M2 rails strapped on M5 (0.216 um pairs every
2.16 um) where no partition lies. Above them run M6 (0.288 um every 4.32 um),
M7 (0.544 um, the widest the kit allows, every 4.32 um), M8 and M9 (2.0 um,
the widest, every 6 um, one strap of each rail in every pitch, 1.0 um apart
as wide straps must be). The M6 straps cross every partition and join its M5
supply pins. The SRAMs' M4 bars join the M5 straps, and M5 joins M6 over them.
The grid keeps 0.27 um clear above and below each partition, half the rows'
halo, so that the M5 straps reach the strip's top rail (y = 8.64 um) and drop
vias onto it; with the full halo the straps ended on that rail, which was then
fed only from the channels and rose 6.8% on VSS once routed.
The vias between M6 and M7 are spaced 0.08 um and those between M8 and M9
0.114 um, as the kit's rules want, and M8 and M9 get the extraction rules'
resistance (8.4 and 8.9 mohm/um), which the platform leaves at zero. M6 is
kept at 0.288 um because the buses run on it over the partitions.

The drop is analysed on the floorplan (``make highland_a-ir``) at the
typical corner, 0.7 V. Each rail is fed from its own bumps, one every 50 um
in each direction, each a 16 um square pad on the M9 straps. Since the parent
die's bumps are only modelled, the array is centred on the die: the VDD
columns stand at the middle (x = 279.61 um) and every 50 um either side, the
VSS columns half way between them, and both rails share the rows 25 um and
75 um either side of the middle (y = 20.58, 70.58, 120.58 and 170.58 um). The
VDD columns end 29.6 um from both edges and the VSS columns 4.6 um from them,
and no point of the die is more than 30 um in x or 21 um in y from a bump of
either rail. A pad whose centre falls off the die is left out.

The SRAMs draw the analysis powers (2.0 mW per 64x64, 2.5 mW per 128x64,
3.0 mW per 256x64), each partition draws its eight SRAMs' 17.0 mW plus its
synthesized logic's 25.7 mW, and the top's own logic (7.6 mW) is drawn
through the tap cells, which stand in every row of the top, since its cells
are not placed yet. The logic figures come from the timer at its default
activity with an ideal clock, so they are estimates without the clock tree.
A second case scales the logic until the core draws 3.5 W/mm2, the density
that the straps are sized for. Both cases must meet the top's share.

============================  ===================  ===================
Item                          Estimate             Sizing case
============================  ===================  ===================
Partition                     42.7 mW              80.9 mW
Top logic                     7.6 mW               19.0 mW
Total                         204 mW, 1.94 W/mm2   369 mW, 3.50 W/mm2
VDD worst drop                9.0 mV, 1.28%        9.4 mV, 1.35%
VSS worst rise                4.7 mV, 0.68%        7.8 mV, 1.11%
============================  ===================  ===================

The worst VDD drop sits at the reorder buffers on the east edge, 25 um east
of the last VDD column, and hardly moves with the logic's power. The
partitions' pins see at most 8 mV in the sizing case.

Channels and band
~~~~~~~~~~~~~~~~~

With the current netlists the outer channels come out below zero, under the
3.24 um that a row of repeaters needs, so they are held at 3.24 um and the
band comes out at zero. The top then sits at 44.0% at sizing against 50%,
and revision B at 46.5% against 54%, because the columns are set by their
macros and their logic, the strip by the streams' tracks, the middle
channel by its logic and the outer channels by their minimum. The die meets
its outline goal in both revisions all the same (see Outline), since the
goal is the routed area at the specification's utilization with the
partitions at theirs. A larger top or a smaller partition gives the channels
their room back and the band its height.

Revision B
----------

Revision B keeps A's netlist and cuts a strip from the north of both the
partitions and the die. The two cuts are sized apart because the top's south
strip does not shrink with the die.

The partition cut ``d`` is the part of the partition core height that brings
its content from 51% to 55%: ``d = 179.28 x (1 - 0.51 / 0.55)``, 13.04 um,
rounded up to 13.23 um (49 rows), 7.3% of the partition's height. The
top's width and columns are sized on that planned cut. The partition itself
is cut two rows less, 12.69 um (47 rows), since the ECO stage's hold
buffers took the partition sized on the full cut to 56.0% (run clean-1);
its core becomes 120.96 x 166.59 um. Two rows are what the top's die-area
goal leaves: revision B's die then has 100,733 of its 100,880 um2.

The die cut is the partition's own cut plus the band, so that the band
disappears in revision B and the top reaches 54%. With the band at zero in
the current figures, the die cut equals the partition cut (12.69 um), and
the top comes to 46.5% at sizing. The cut leaves the strip and the columns' macros in place, and the
bump array is centred on revision B's die again. West, south and east pins
stay below revision B's north edge, so they keep their coordinates; the
floorplan script copies them shape by shape from revision A's floorplan
database, moves the ``pma_flag`` pins down with the north edge, and stops if
a macro or partition does not stand where revision A has it.

The partition of revision B (``decoder_b``) is floorplanned from A's
synthesized netlist with the same script. Its macros keep their columns and
orientations, the APP stack stays centred and the check-message halves stay
one row below the new north edge. Its pins are not placed again but copied
shape by shape from A's floorplan database, since all of them lie on the
south edge that the cut keeps.

Status
------

Every level runs to GDS (``make decoder_a-gds`` and the same for the other
three levels): clock tree, global and detailed routing with no violation,
fill, and the ECO stage. The ECO stage balances the top's clock structure on
the extracted layout, repairs slew, setup and hold on the extracted
parasitics, routes every signal net again from fresh global routes, repairs
slew and hold once more on those global routes, and then routes in detail.
The top's global-route stage repairs on the placement estimate before it
routes, since on the routed estimate each new repeater routed its nets again
in maze rounds on one thread (over 50 minutes without an end, run
``highland_a-route-5``), and it moves repair cells that stand over a
partition into the rows beside it before legalizing, as the placement and
ECO stages do.

Every level then runs the last ECO stage in two rounds on
the ECO stage's extracted layout, each of which writes its database
(``7_1_eco``, then ``7_2_eco``), and a route clean-up that writes
``7_eco``. The ECO stage repairs on global routes and
routes every signal net again, and its detailed routes read up to 12 ps
slower than the repair saw, with some 25 pins over the slew limit (run
``highland_a-route-7``). In ``decoder_b`` on its final cut they read the
worst path 48.9 ps slower, which left it at -32.9 ps (run
``decoder_b-cut-2``). Each round repairs slew (15% margin), setup (15 ps)
and hold (3 ps) on the extracted wires, with every net estimated from the
placement first, so that a net that repair changes is timed on its
placement estimate and not on a wire load model; it legalizes the changed
cells with the others locked, takes up the wires of the touched nets and
of the nets that the last detailed route's violations name, and routes
them incrementally. Where such a violation has a signal wire against the
supply, the cells within 0.3 um of it are moved away before legalizing.
The first round also rebuilds as trees the buffer chains that repair made
on wide nets (a driver whose buffers reach at least 32 loads through at
least 6 in series): groups of at most 16 neighbouring loads behind a
BUFx6f, at most 12 groups behind a BUFx12f, and one root buffer beside the
driver. The east column's output select reached its 194 loads through 13
buffers in series, and the ring reset its 156 through 21. The stage opens
the scan enable's group nets, kept from repair since placement, to repair.
A detailed route that stops on a pin without an access point (DRT-1231)
goes on in a session of its own from the database as it stood before the
route, which takes up every signal net, keeps the clock nets' wires and
routes on the round's guides: taking up only that cell's nets had led to a
second stop and then to a route that did not converge (run clean-6). The
rounds' incremental global routes keep no reserve of tracks: with the
flow's 15% they found revision B's south strip and east column full and
sent the nets that they routed again up to 390 um round (run
``highland_b-last-eco-2``). The route clean-up takes the second round's
database over unchanged where its detailed route left no violation; where
it left at most eight, it routes their nets again in a session of its own,
with an obstruction on each violation's layer (beside an SRAM, a strip along
the SRAM's edge), since the router reads obstructions only when a session
first routes. ``decoder_a`` (run ``decoder-eco-3``) and ``decoder_b`` (run
``decoder_b-eco-4``) pass ``signoff run``.

On the floorplan above, run ``highland_a-route-7`` took both tops from
synthesis through the ECO stage, and run ``highland_a-last-eco-3`` ran the
last ECO stage and the route clean-up on those databases. Both tops routed
with no violation and pass ``signoff run``: setup +11.8 ps (A) and +12.0 ps
(B) at SS, hold +5.2 ps and +3.0 ps at FF, no pin over the slew limit; the
die-area goals, the clock trees (register skew 45.8 and 41.5 ps at SS, the
partitions within 12 ps of the top's registers at SS), the port registers,
IR drop, DRC, LVS and flat timing pass. Their utilization stays at 45.0%
and 47.5% against 50% and 54%, since the outer channels are at their
minimum and the strip is held for the streams' tracks.

.. figure:: images/highland_a_route.png

   ``highland_a`` after the last ECO stage and the route clean-up (run
   ``highland_a-last-eco-3``, commit dfcfa23).

.. figure:: images/highland_b_route.png

   ``highland_b`` after the last ECO stage (run ``highland_b-last-eco-3``,
   commit dfcfa23).
