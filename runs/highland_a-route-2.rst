highland_a-route-2
==================

Both tops from synthesis to GDS with the frozen RTL (commit 5d87e90: the core
reset registered once per area, the partition grid's halo halved above and
below the partitions, the ECO stage's balance of the top's clock), six
threads a level. The ECO stage of ``highland_a`` ran with the stage of commit
3dfb7f5; ``highland_b``'s stopped four times and was run again with each fix
(below), the last at ten threads with the stage of commit 925cbd1. This
record also covers ``highland_b-route-2``.

Causes taken from highland_a-route-1
------------------------------------

* The core reset's single register drove every reset of the top, so its net
  ran from the west column to the east column (``core_reset_reg`` to
  ``short_event_reg``: 950 ps of data path, and the launching tap 184 ps
  late in revision B). Seven equal copies now serve the west column, the
  east column, the middle and each lane's pipelines.
* The strip's top VSS rail (y = 8.64 um) had via stacks only in the
  channels: a query of the final database found M2 to M5 vias on it at
  x = 174, 176, 299, 301, 427 and 429 um and nowhere else under the
  partitions. The M5 straps ended exactly on the rail, at the partition
  grid's 0.54 um halo. With the halo halved above and below, the floorplan
  has 185 via stacks on that rail between x = 100 and 500 um.
* The clock stage times its tree on estimated wires, and the taps came out
  65 ps apart once routed. Global-route parasitics were tried as the basis
  of a balance at the global route stage, on the same database:

  =================================  ==============  ==============
  Pin (SS)                           Global route    Routed
  =================================  ==============  ==============
  clk_tree_1_1_0_1_1_tap sinks       685.1 ps        633.8 ps
  clk_tree_1_1_0_0_tap sinks         714.2 ps        667.3 ps
  clk_tree_0_1_1_0_tap sinks         631.5 ps        628.6 ps
  u_decoder1 clock pin               196.0 ps        195.1 ps
  reorder SRAM 3 clock               657.8 ps        609.1 ps
  =================================  ==============  ==============

  The estimate is 1 to 51 ps late, most in the east half of the tree, so a
  balance on it would skew the halves. The ECO stage balances on the
  extracted layout instead (``flow/highland/clock_balance.tcl``).

Stages
------

============================  ====================  ====================
Stage (flow's own figures)    highland_a            highland_b
============================  ====================  ====================
Placement, setup              -48.1 ps              -26.1 ps
Clock tree, setup / hold      +17.9 / +9.7 ps       +15.5 / +3.7 ps
Global route, setup / hold    -3.8 / +11.1 ps       -29.0 / -2.4 ps
Global route overflow         0                     0
Detailed route violations     0 (37 min)            0 (42 min)
Final stage, setup / hold     -55.4 / +1.1 ps       -104.4 / -10.0 ps
ECO stage, setup / hold       -40.0 / +0.7 ps       -47.9 / -0.5 ps
============================  ====================  ====================

The ECO stage's clock balance on ``highland_a``::

    Clock balance: 27 pad changes put 25 taps at 640.1 to 664.4 ps (target 651.6 ps)
    Clock balance: registers at 586.9 ps (target 579.6 ps, slowest line 229.0 ps, partition latency 340.5 ps)
    Clock balance: 10 SRAMs clocked at 488.8 to 514.4 ps (target 506.9 ps)
    Clock balance: ring clock branches at 217.7, 180.5 ps (target 214.6 ps)

Each unpadded or re-hung pin is timed without the wire of the net it joins,
so those figures are optimistic; the ring's gated branch is the clearest
case (the script below measures the ring at 85.8 ps of skew afterwards).
``u_decoder3``'s line stayed 17 ps early, since a pad there is 35 ps.

Failures on the way
-------------------

============================================  ===========================================
Failure                                        Fix
============================================  ===========================================
``invalid command name "NULL"`` in the ring    skip undriven buffer outputs (3dfb7f5)
balance, on a dummy-load buffer
DPL-0033 in B: a pad taken off and put back    number new pads past every pad the prefix
under its old name was locked at the tap       had (81b154d)
DPL-0036 in B: a slew repeater over a          move new cells that lie over a block into
partition, over 100 rows from any row          the nearest rows before legalizing
GRT-0116 in B: one overflow, 23 wires on 22    the complete global route lets overflows
tracks in the strip                            through to the detailed router
DPL-0036 in B again: one repeater in a full    legalization searches 100 um by 60 um
channel between two partitions
============================================  ===========================================

Sign-off of highland_a
----------------------

``signoff run signoff/highland_a.toml`` on the ECO stage's database and GDS
(whole run, four cores). The first whole run found the pending rows of the
IR drop and of the ECO stage's failure no longer failing, which fails them,
and the levels check found ``decoder_a``'s report older than the frozen RTL,
since the partition's bench runs inside the top. ``decoder_a`` was judged
again on its unchanged database (SIGNOFF PASS, 29 checks), the rows were
removed, and the whole run repeated at six cores with ``--record``::

    SIGNOFF OPEN highland_a (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

``decoder_b`` was judged again in the same way (SIGNOFF PASS, 29 checks)
before ``highland_b``'s whole run.

==========================  ==========================  ==========================
Item                        highland_a-route-1          highland_a-route-2
                            (final stage, scratch)      (ECO stage)
==========================  ==========================  ==========================
Setup at SS                 -78.7 ps, 11 endpoints      -40.0 ps, 118 endpoints
Hold at SS and FF           -4.9 ps                     pass
Slew pins over 320 ps (SS)  438, up to 499 ps           45, up to 415 ps
IR drop, VSS                6.84%                       pass
Clocks (port registers)     pass                        pass
Flat timing, hold           -34.1 ps (SS)               +8.6 ps (SS), +3.4 ps (FF)
Top register skew (SS)      83.7 ps                     76.0 ps
Partitions against top      26 to 98 ps early           22 to 39 ps early
Scan flush                  20 chains, final netlists   20 chains, 40,794 flops
Cells                       18,032 (final)              19,030
==========================  ==========================  ==========================

The worst setup path now starts at ``gen_lane[2].u_reader.stage2_slot[1]_reg``,
the slot select of lane 2's read multiplexer, which drives 384 loads. Slew
repair buffered it as a chain of ten buffers in series (700 to 1,021 ps
on the path), about three times the delay of a tree of the same buffers::

    0.7  619.7 ^ gen_lane[2].u_reader.stage2_slot[1]_reg/CLK (SDFHx1_ASAP7_75t_L)
   79.1  698.8 ^ gen_lane[2].u_reader.stage2_slot[1]_reg/QN (SDFHx1_ASAP7_75t_L)
   24.9  724.9 ^ wire2179/Y (BUFx6f_ASAP7_75t_SL)
   30.4  761.8 ^ load_slew2178/Y (BUFx6f_ASAP7_75t_L)
   ...
   27.4 1020.7 ^ load_slew2169/Y (BUFx3_ASAP7_75t_SL)
   48.4 1546.3 v _16504_/Y (AO22x1_ASAP7_75t_L)

Revision B
----------

``signoff run signoff/highland_b.toml --only slack,clocks,electrical,ir`` on
the ECO stage's database, then the whole run (six cores, ``--record``)::

    SIGNOFF OPEN highland_b (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Levels, IR drop, hold, DRC on 209 of 1,044 windows, LVS and the gate-level
benches pass.

==========================  ==========================  ==========================
Item                        highland_b-route-1          highland_b-route-2
                            (final stage, scratch)      (ECO stage)
==========================  ==========================  ==========================
Setup at SS                 -235.9 ps, 118 endpoints    -47.9 ps, 54 endpoints
Hold at SS and FF           -16.0 ps                    pass
Slew pins over 320 ps (SS)  426, up to 613 ps           43, up to 390 ps
IR drop, VSS                6.64%                       pass
Port registers              45 of 356 over 50 ps        2 of 356 (pma_flag, 100 ps)
Top register skew (SS)      not measured                150.0 ps
Partitions against top      not measured                53 to 108 ps early
Flat timing, hold (SS)      -16.5 ps                    -40.5 ps
Cells                       18,525 (final)              19,636
==========================  ==========================  ==========================

The worst setup path runs from ``u_reset_sync.core_rst_n_sync_reg``, the
synchronizer whose output resets the port registers one cycle ahead of the
rest, to the east column's ``dec_data`` registers, across the die.

The clock came out worse than in revision A. The taps, balanced to 650.9 to
676.3 ps on the final stage's extraction, read 718.6 to 838.0 ps after the
ECO stage's complete reroute, the west half later than the east. Two causes
are visible in the stage's own log, and neither was tried apart: every pin
that the balance unpadded or moved is timed without the wire of the net it
joins, and the balance moved the feeds of the four reorder SRAMs up to four
levels higher in the tree, onto nets that then carry wire to the east
column. A balance that is timed again on extracted wires after each change
is the next step.

Mutants on the top leave four survivors (27 of 30 and 19 of 20 in control
logic, both over their bars). One is new: lane 2's reset copy stuck at 0.
The lane's five pipelines then have no reset of their own, but their sources
(the reader, the partition and the reorder buffer) are in reset within two
cycles of the copies, and every valid bit is then flushed within three
cycles, far inside the 16-cycle minimum core reset, so no port can see it.
This rests on reasoning; no proof was run. The other three (the snapshot's
capture enable inverted, before and at its clock gate, and a condition in
``decoder_check_memory`` inverted) were not examined in this run.
