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

The core of each level is sized for 20% more cell area than synthesis gives.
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

Outline
~~~~~~~

The top's height is the south strip (7.56 um in run highland_a-cts-1) plus the partition, plus a
band above the partitions. Its width is the west column, four partitions,
three channels and the east column. The west column holds the six frame
slots in two columns of three, both mirrored so that their pins face east,
with a 5 um channel between them for the outer column's pins and a 4 um strip
east of the inner column; the input logic and the slot crossbar take the room
above the slots. The east column holds the four reorder buffers in one
column, pins facing west, with a 4 um strip beside the pins; the output logic
takes that strip and the room above the buffers.

The width and the band are solved from both revisions' targets at once. With
``C`` the top's content (1.20 x cells + SRAMs), ``P`` the partitions' total
area, ``w`` and ``h`` a partition's size, ``H0`` the strip plus ``h``, and
``d`` revision B's partition cut (below), revision B's target fixes the core
width ``W`` independently of the band::

    W = (C / 0.54 + P - 4 w d) / (H0 - d)

and revision A's target then fixes the band ``b`` above the partitions::

    b = (C / 0.50 + P) / W - H0

The channels take whatever width is left after the columns and partitions,
within 3.24 um (two rows of cells between the partitions' 0.54 um halos) and
10 um.

=============================  =============================
Item                           Value
=============================  =============================
Top content ``C``              7,047 um2 (1,897 cells, 5,150 SRAMs)
Core                           557.06 x 185.76 um
Die                            559.22 x 187.92 um (2.98:1)
West and east columns          42.50 and 12.37 um
Channels                       3.24 um
Band above the partitions      0 um
Utilization at sizing          49.9% (target 50%)
=============================  =============================

Macros and pins
~~~~~~~~~~~~~~~

The partitions are found as the ``decoder`` instances, placed west to east
in name order on top of the south strip. The frame slots (``fakeram_256x64``)
and the reorder buffers (``fakeregfile_64x64``) are found by master and
stacked in name order from the strip upward, 5 um apart. In the table, k
counts the instances of a row from 0.

===========================  ==================  =========================  ======
Instance                     Master              Origin (um)                Orient
===========================  ==================  =========================  ======
u_decoder0 to u_decoder3     decoder             43.596 + 126.36k, 5.400    R0
gen_slot[0] to [2]           fakeram_256x64      22.822, 5.424 + 46.944k    MY
gen_slot[3] to [5]           fakeram_256x64      1.080, 5.424 + 46.944k     MY
gen_lane[0] to [3] reorder   fakeregfile_64x64   549.784, 5.424 + 32.928k   R0
===========================  ==================  =========================  ======

Rows are cut 0.54 um around every macro and partition, and the same 3 um
strip at 30% density is held beside each SRAM pin edge during global
placement. The ``llr_*`` pins are on the west edge and the ``dec_*`` pins on
the east edge, both on M4 and between the top of the south strip and 2 um
below revision B's north edge, so that revision B keeps them where they are.
The clocks, resets, ring and scan pins are on M5 within 40 um of the middle
of the south edge, and ``pma_flag`` on M5 within 10 um of the middle of the
north edge. Signals route on M2 to M7.

Power grid and drop
~~~~~~~~~~~~~~~~~~~

The top's cells have M1 and M2 rails strapped on M5 (0.12 um pairs every
2.16 um) where no partition lies. Above them run M6 (0.288 um every 4.32 um),
M7 (0.544 um every 8.64 um), M8 and M9 (1.6 um every 12 um, one strap of each
rail in every pitch). The M6 straps cross every partition and join its M5
supply pins. The SRAMs' M4 bars join the M5 straps, and M5 joins M6 over them.
The vias between M6 and M7 are spaced 0.08 um and those between M8 and M9
0.114 um, as the kit's rules want, and M8 and M9 get the extraction rules'
resistance (8.4 and 8.9 mohm/um), which the platform leaves at zero.

The drop is analysed on the floorplan (``make highland_a-ir``) at the
typical corner, 0.7 V. Each rail is fed from its own bumps, one every 50 um
in each direction, the ground bumps offset by 25 um in both directions, each
a 16 um square pad on the M9 straps. The SRAMs draw the analysis powers
(2.0 mW per 64x64, 2.5 mW per 128x64, 3.0 mW per 256x64), and each partition
draws its eight SRAMs' 17.0 mW plus its synthesized logic's 25.7 mW, which
the timer gives at its default activity with an ideal clock, so the figure
is an estimate without the clock tree.

=========================  ===================
Item                       Value
=========================  ===================
Total power                205 mW, 1.98 W/mm2
VDD worst drop             23.2 mV, 3.32%
VSS worst rise             23.9 mV, 3.41%
Top's share                1.6%, missed
=========================  ===================

The worst drop sits at the reorder buffers on the east edge, 34 um east of
the last column of bumps. The top's own cells (8.3 mW) are not placed at the
floorplan stage and are left out of the drop. The grid therefore does not yet
meet its share: the straps and the bumps at the east edge are the next work.

Channels and band
~~~~~~~~~~~~~~~~~

With the current netlists the channels come out at 2.81 um, under the 3.24 um
that a row of repeaters needs, so the channels are held at 3.24 um. The band
then comes out at zero, and the top sits 0.1 point under 50% and revision B
0.9 point under 54% (see below). A larger top or a smaller partition gives
the channels their room back and the band its height.

Revision B
----------

Revision B keeps A's netlist and cuts a strip from the north of both the
partitions and the die. The two cuts are sized apart because the top's south
strip does not shrink with the die.

The partition cut ``d`` is the part of the partition core height that brings
its content from 51% to 55%: ``d = 179.28 x (1 - 0.51 / 0.55)``, 13.04 um,
rounded up to 13.23 um (49 rows), 7.3% of the partition's height. The
partition core becomes 120.96 x 166.05 um at 55.1%.

The die cut is the partition cut plus the band, so that the band disappears
in revision B and the top reaches 54%. With the band at zero in the current
figures, the die cut equals the partition cut (13.23 um), and the top comes
to 53.1%. West, south and east pins stay below revision B's north edge, so
they keep their coordinates; the ``pma_flag`` pins move with the edge.

The partition of revision B (``decoder_b``) is floorplanned from A's
synthesized netlist with the same script. Its macros keep their columns and
orientations, the APP stack stays centred and the check-message halves stay
one row below the new north edge. Its pins are not placed again but copied
shape by shape from A's floorplan database, since all of them lie on the
south edge that the cut keeps.

Status
------

Both partitions run to GDS (``make decoder_a-gds``, ``make decoder_b-gds``):
clock tree, global and detailed routing with no violation, fill, and the ECO
stage, which repairs slew and setup on the extracted parasitics and routes
every signal net again. After the ECO, ``decoder_a`` meets setup (+30.9 ps)
and hold (+2.7 ps) at every corner in both modes in ``signoff run``, with
routing, DRC, LVS and IR drop (0.27%) clean; four pins miss the kit's slew
limit by 3 ps and the port registers spread 55.8 ps from the mean clock
arrival against 50 ps. ``decoder_b`` misses setup by 9.9 ps and hold by
3.1 ps after the same stage. The top places legally with -38.6 ps of setup
slack at the slow corner on an ideal clock, but its first clock tree spread
its registers over 280 ps and needed 6,063 hold buffers, so it is not routed
yet (run ``highland_a-cts-1``).
