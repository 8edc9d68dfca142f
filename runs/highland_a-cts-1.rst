highland_a-cts-1
================

The top's first legal placement and first clock tree, with the flow of
commit 04b616f and the partition's views from ``decoder_a-final-2``'s
routed database (``make DECODER_VIEW_STAGE=6_final highland_a-groute``, six
threads).

Placement
---------

The fenced global placement of ``highland_a-place-1`` left about 1,300
cells over the partitions, which the legalizer could not move out
(DPL-0036). The top's placement script now places by wirelength first,
moves every cell into the nearest box of free rows beside the partitions and
macros (west column, channels, south strip, east column), fences each box's
cells into it and spreads them there, and moves the repair buffers the same
way. The floorplan script grew the south strip from 4.32 to 7.56 um to hold
the strip's registers::

    Floorplan: core 557.06 x 189.00 um, columns 42.50 and 12.37 um, strip 7.56 um, channels 3.24 um, band 0.00 um
    Floorplan: revision A top 46.7%, revision B cuts 13.23 um (partitions) and 13.23 um (die), top 49.4%
    Placement: legal
    Timing place: setup WNS -38.6 ps, TNS -49.0 ps, hold WNS -9.8 ps
    Cells: 14326, of which SLVT 282 (2.0%, limit 32%)

The top's utilization at sizing is 46.7% in revision A and 49.4% in
revision B, short of 50% and 54%, because the 3.24 um channels are the
narrowest that the floorplan allows and the strip grew.

Clock tree
----------

The partitions stay on the tree as sinks, and the tree builder clocks their
pins early by the insertion delay of their views: the four ``clk`` pins
arrive at about 190 ps at SS, and the top's registers at 510 ps on average,
so the partitions' registers (332 ps inside) line up with the top's. The
builder balanced that with 24 delay buffers at the root of the top's
register tree, and the registers then spread from about 300 to 583 ps. Hold
repair found 2,738 endpoints (scan paths, data paths and the reorder
buffers' inputs, worst -120 ps) and ran out of buffers at the default limit
of 20% of the cells (RSZ-0060). With the limit at 60% it inserted 6,063 hold
buffers, and setup fell to -254 ps::

    Clock tree: registers' mean arrival 509.9 ps at SS
    [INFO RSZ-0046] Found 2738 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6063 hold buffers.
    Timing cts: setup WNS -254.1 ps, TNS -50817.7 ps, hold WNS 7.5 ps

This tree is not usable. The spread of the top's own registers comes from
the delay chain and from leaves that drive registers 280 um apart along the
strip. The next tree must be built from a trunk along the south strip with
taps at each partition and at the two end columns, with the partitions'
pins fed from the trunk ahead of the registers' taps, so that the top's
registers see one latency without a delay chain.

Global routing of this database was started and had not converged after
six extra iterations when the session ended; no figure is taken from it.
