highland_a-groute-1
===================

Global routing of the top on the distribution clock tree of
``highland_a-cts-2`` (``make highland_a-groute``, eight threads, the
partition's views from ``decoder_a-eco-1``). Four floorplans were routed
globally, each with 30 extra iterations; each change answers the congestion
map of the one before it.

=====  =====================================================  ==========  =====================
Trial  Floorplan                                              Overflows   Where
=====  =====================================================  ==========  =====================
1      columns 42.50 and 12.37 um, stream pins along the      3,846       x 520 to 560 um, M6
       whole west and east edges                                          (2,821)
2      stream pins above the macro columns                    3,129       x 520 to 560 um
3      columns' logic room or hold room, whichever is         1,076       x 520 to 560 um, M6
       larger (49.25 and 14.26 um gap 5.9 um), strip under                (782)
       the partitions only (8.10 um)
4      columns' logic room plus hold room (49.25 and          0           -
       17.23 um), synthesized buffers taken out
=====  =====================================================  ==========  =====================

Trial 1's map put nearly every overflow over the last partition's east end
and in the east column, horizontal on M6 and vertical on M3, M5 and M7. The
``dec_*`` pins stood behind the reorder buffers, which are a micron from the
die's edge, and the four buffers' 560 signal pins open into a 4 um gap
beside the partition. Moving the stream pins above the macro stacks cut the
east edge's share, and sizing each column's gap from its own logic, as the
strip is sized, plus the hold room for the SRAM inputs' hold buffers cleared
it::

    [INFO GRT-0096] Final congestion report:
    M6              950567        138923           14.61%             0 /  0 /  0
    Total          4141702        668864           16.15%             0 /  0 /  0

The cost is area: the top's utilization at sizing fell from 46.7% to 40.4%
(revision B from 49.4% to 42.7%), against targets of 50% and 54%.

Trial 3 also showed the reset's synthesized buffer tree as a chain that ran
across the die (-375 ps at placement, ``core_reset_reg`` to the slot and
counter registers through 13 buffers with 40 to 80 ps of wire each). The
placement script now takes the synthesized buffers out (662) before it
places, and repair buffers the nets by their loads' places: -66.8 ps at
placement, on a different path (below).

Revision B on the same scripts (``make highland_b-groute``, four threads,
``decoder_b``'s views from ``decoder_b-eco-1``) is floorplanned from A's
floorplan database: the die is cut by 13.23 um from the north to
570.83 x 178.47 um, the partitions and macros stand where A has them (the
script stops otherwise), and A's pins are copied shape by shape, the four
``pma_flag`` pins moved down with the north edge. Its clock stage ends at
+6.7 ps setup and +12.6 ps hold in the flow's report, and global routing
leaves 8 overflows on M6 over the partitions at y = 100 um, x 260 to 340 um,
which the stage refuses; it is not routed further. Its drop at the
floorplan (``make highland_b-ir``) is 1.31% on VDD and 0.55% on VSS, 1.38%
and 0.98% at 3.5 W/mm2, against the top's 1.6%.

Timing after global routing
---------------------------

The stage's repair on global-route parasitics (51 minutes, most of it hold
repair on 801 endpoints) left the top far from closed::

    Timing global_route: setup WNS -451.7 ps, TNS -6060.2 ps, hold WNS -126.8 ps

=====================================================  =========  ==========================================
Path                                                   Slack      What the report shows
=====================================================  =========  ==========================================
``gen_lane[0].u_dec_credit_pipe.out_pulse`` to         -451.7 ps  982 ps of wire from an INVx3 to the pin,
``u_decoder0/dec_credit``                                         unbuffered
``gen_lane[1].reorder_data[42]`` to ``scan_out[16]``   -277.3 ps  a scan chain's end far from its port
``u_framer.u_queue.read_pointer`` to ``slot_owner``    -173.9 ps  west column, long wires
``core_enable_reg`` to ``short_flags``                 -161.8 ps  across the die (below)
``u_ring_node`` to ``snapshot_values`` (hold)          -126.8 ps  ring clock's gated branch (below)
=====================================================  =========  ==========================================

The top was not routed in detail, since these misses call for placement and
repair changes first. In the worst of them, the inverter after the credit
pipe's last register stands at x = 412 um, under the third partition, and
drives ``u_decoder0``'s pin at x = 124 um through 290 um of wire with no
buffer; why repair left that net alone is not yet known.

Open
----

- Setup at the clock stage is -71.3 ps, from ``core_enable_reg`` in the
  middle of the strip to the ``short_flags`` registers. The setup file puts
  those registers in the east column with the output logic that reads them,
  but the framer in the west column writes them with ``enable`` in its
  condition, so the path crosses the die in one cycle. Moving them to the
  west column's registers leaves the east only a register-to-logic read.
- The ring clock's gated branch is built on its own (``-clk_nets``), and the
  scan path into ``snapshot_values`` missed hold by 192 ps before repair at
  global routing.
