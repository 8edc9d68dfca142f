decoder_a-route-1
=================

The partition's first pass through the clock tree and global routing, with
the flow of commit ed219a7 run stage by stage on eight threads. Two runs were
stopped at a stage and their cause fixed before the next one.

Clock tree
----------

The first tree hung each SRAM's clock pins on the nearest leaf net. The SRAMs
were then clocked after the flops that write them, and every SRAM input
needed its 50 ps of hold plus the difference from buffers::

    network latency app_memory.bank[2].memory.low/rclk   552.3 ps (SS)
    [INFO RSZ-0046] Found 3600 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 11622 hold buffers.

The leaf chosen was the one whose first flop lay nearest, not its buffer, so
some SRAMs hung on leaves 40 um away. The fix gives each SRAM a BUFx4 of its
own beside its clock pins, fed from the nearest tree net that arrives by
240 ps at SS, so the SRAMs are clocked ahead of their writers. The SRAM
inputs then had no hold miss at all, and what was left were scan and data
paths between the gated and the free branches of the tree.

=========================  ===============  ===============
Clock stage                Nearest leaf     Early tap
=========================  ===============  ===============
Hold endpoints repaired    3,600            2,771
Hold buffers               11,622           4,100
Setup WNS after repair     +11.8 ps         +26.1 ps
=========================  ===============  ===============

Global route
------------

The first global route ended with 769 overflows, 618 of them on M2, all in
and beside the 8 um channel between the two check-message halves, whose pin
edges faced each other there. Each half has 145 signal pins on one 33.6 um
edge, and both sets had to leave through the channel::

    M2   503442   207864   41.29%   1 / 0 / 618
    [ERROR GRT-0116] Global routing finished with congestion.

The halves now stand back to back, their pins facing the row units on either
side. The next global route had no overflow, with M2 at 41% and M5 at 13%,
setup slack +20.2 ps and hold slack +14.7 ps on the routed estimate.

Detailed route and sign-off
---------------------------

Detailed routing finished in 1,053 s with no violation, and the final stage
gave +2.9 ps of setup and +0.1 ps of hold in the flow's own mode. The whole
``signoff run`` on that database (run ``decoder_a-final-1``) passed timing in
both modes at every corner (setup +2.9 ps at SS, hold +3.0 ps at FF), clocks
(skew 57 ps, port skew 35 ps, clock slew 23 ps), equivalence, the RTL and
gate-level benches, crossings, structure and coverage. It failed on:

* routing and DRC: 22,200 M2 minimum-area faults and about 5,000 corner and
  enclosure markers, because the final stage wrote the database after
  ``extract_parasitics``, which drops the router's patches;
* IR drop: 0.415% on VDD against 0.4%, inside the supply bars of
  ``app_memory.bank[1].memory.low``;
* ``scan_out[0]`` driven by its last flop with no buffer;
* 11 M2 wires of the database missing from the GDS.

The final stage now writes the database before extraction, placement buffers
every port, and the partition's M5 straps stand at 1.08 um in place of
2.16 um. Those changes are in the next run.
