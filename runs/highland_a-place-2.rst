highland_a-place-2
==================

The top's placement and floorplan-stage drop with the top's own scripts of
commit d2187a8 (``make THREADS=4 DECODER_VIEW_STAGE=3_place highland_a-place
highland_a-ir``, the partition's views from its placed database).

The fenced global placement of ``highland_a-place-1`` spread the fence's
cells over its bounding box, which is the whole core, and took the
partitions as free room, so 8,196 of 11,739 cells ended over them. Without
a fence, and with hard blockages over the partitions, the placer diverged
(GPL-0305). The script now places by wirelength, moves registers by name
into the west column, the east column and the strip, moves the logic into
the nearest rows with room, fences each box on its own and spreads it, and
moves repair buffers off the partitions after each repair. The strip is
sized from its registers at 40% fill (7.56 um in place of 4.32 um).

The grid was rebuilt for the drop: M7 straps of 0.544 um every 4.32 um, M8
and M9 straps of 2.0 um every 6 um, and a bump array centred on the die
with the VDD columns at the middle and every 50 um, the VSS columns between
them. A second case scales the logic to 3.5 W/mm2.

=================================  ========================  ========================
Figure                             highland_a-place-1        highland_a-place-2
=================================  ========================  ========================
Cells not placed                   1,314 (DPL-0036)          0 of 14,325
Setup WNS / TNS at SS, flow mode   not reached               -6.6 ps / -13.7 ps
Top utilization                    49.8% at sizing           46.7% placed
Drop at the estimate, VDD / VSS    3.32% / 3.41%             1.28% / 0.68%
Drop at 3.5 W/mm2, VDD / VSS       not analysed              1.35% / 1.11%
=================================  ========================  ========================

The worst path is the synchronous core reset from one register in the strip
to ``gen_lane[3].u_reorder.has_word``, whose repair tree runs west to 40 um
before it turns east to 548 um. Still open: the top's utilization (channels
at their minimum, strip set by its registers), and the drop, which is a
timer estimate without a clock tree and is 24 um from the last VDD bump
column at the east reorder buffers.
