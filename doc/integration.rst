Highland-LDPC integration
=========================

``highland`` is handed to chip integration as a hard block, once for each
outline. Revision A is 566.136 by 190.620 um. Revision B is the same
netlist with a strip cut from the north, 566.136 by 177.390 um, and keeps
every west, south and east pin of revision A where it is. The block holds
its four ``decoder`` partitions, so you place and connect one block and
nothing inside it. The floorplan and the clock structure inside the block
are described in the Floorplan document and in the specification, section
Clocks and modes.

This is release 1.0. Every level of both revisions reads SIGNOFF PASS in
run clean-1, and in the release runs of record release-1; the views below
come from that run, and the misses that stand are listed under Known
limitations.

Views
-----

``make handoff-a`` (and ``handoff-b``) writes the views of a revision to
``build/handoff/a/``, with a listing (``handoff.txt``) that names the run,
the commit, the size and hash of every file, and any file that is missing.
Pass the run's name as ``HANDOFF_RUN``. The listings of run clean-1
are kept as runs/highland_a-handoff-5.txt and runs/highland_b-handoff-4.txt:
both give SIGNOFF PASS at the block and the partition, each report having
judged the GDS that was handed off.

========================  ===================================================================
File                      Contents
========================  ===================================================================
``highland.gds``          Layout of the block with its partitions and cells, streamed from the
                          route clean-up's DEF (``7_eco``)
``highland.lef``          Abstract: the signal pins, blockages on M1 to M7 over the whole
                          outline, and the M8 and M9 straps as the pins of ``VDD`` and ``VSS``
``highland_slow.lib``     Timing model at SS, 0.63 V, 100 C
``highland_fast.lib``     Timing model at FF, 0.77 V, 0 C
``highland_typical.lib``  Timing model at TT, 0.70 V, 25 C
``highland_func.sdc``     Constraints of the functional mode
``highland_shift.sdc``    Constraints of scan shift
``highland.v``            Netlist of the block, with the partitions as ``decoder`` instances
``decoder.v``             Netlist of the partition
``highland.spef``         Parasitics of the block outside the partitions
``decoder.spef``          Parasitics of one partition, read once for each instance
``signoff/*.json``        The sign-off reports of the block and its partition
========================  ===================================================================

Each timing model is written in a session that loads only its own corner,
from the functional constraints without their driving cells, so no
driver's delay is counted into an arc. The models carry no OCV derate, no
clock uncertainty and no port budget: you apply your own. ``VDD`` and
``VSS`` are supply pins (``pg_pin``) of the models. The netlists leave the
supplies out, so connect them by name.

The SDC of each mode is written by the timer after it has read the
project's constraints on the final layout, so it stands alone. Its port
budgets name the register nearest the clock's mean arrival as
``-reference_pin``, which counts each budget from the clock edge as it
reaches the block's registers, not from the clock pin.

Pins
----

Every pin is a single rectangle on the die's edge: the ``llr_*`` stream on
the west edge and the ``dec_*`` stream on the east edge on M4, the clocks,
resets, ring and scan ports on the south edge and ``pma_flag`` on the north
edge on M5. The pin tables under Tables give each pin's position, written
by ``scripts/integration_tables.py`` from the routed databases.

Clocks and resets
-----------------

================  ===========  ===========  =====================================================
Clock             ``func``     ``shift``    Notes
================  ===========  ===========  =====================================================
``clk``           1.0 ns       10 ns        Core clock
``ring_clk``      5.0 ns       10 ns        Ring clock, asynchronous to ``clk``
================  ===========  ===========  =====================================================

The two clocks have no phase relation. Every path between them is a
handshake through two-flop synchronizers and is bounded to one core
period (1,000 ps) in both directions without a hold check. The block's
clock insertion delay is large (the mean arrival at its registers is
given under Figures of the runs), so clock the registers that face the
block at about the same time, or take the difference out of the budgets
below.

Both resets are active low and asynchronous at the pins. Each is
synchronized by two flip-flops in its own domain, and every flip-flop of
that domain is reset synchronously from the result.

================  ===========================  ================================================
Reset             Minimum length               Constraint at the pin
================  ===========================  ================================================
``rst_n``         16 ``clk`` cycles            500 ps after ``clk``, at most 1,000 ps to the
                                               synchronizer, no hold check
``ring_rst_n``    4 ``ring_clk`` cycles        500 ps after ``ring_clk``, at most 1,000 ps to
                                               the synchronizer, no hold check
================  ===========================  ================================================

Both resets must be applied at power-up, and both clocks must run whenever
the block is in use. After power-up either reset may be applied alone at
any time. What each does to the other domain, and when ``llr_ready`` and
the ring's ports fall and rise around a reset, is given in the interface
document, section Resets.

Port budgets
------------

A budget is the time that the logic outside may take on its side of the
port, counted from the clock edge at the block's registers, in both
directions. The minimum delay is 0 on every port.

=====================================================  ============  ==========  ==========
Ports                                                  Clock         ``func``    ``shift``
=====================================================  ============  ==========  ==========
``llr_data``, ``llr_valid``, ``llr_start``,            ``clk``       400 ps      4,000 ps
``llr_ready``
``dec_ready``, ``dec_data``, ``dec_valid``,            ``clk``       450 ps      4,000 ps
``dec_last``, ``dec_status``
``pma_flag``                                           ``clk``       400 ps      4,000 ps
``ring_in``, ``ring_in_valid``, ``ring_out``,          ``ring_clk``  2,500 ps    4,000 ps
``ring_out_valid``
``scan_en``, ``scan_in[18:0]``, ``scan_out[18:0]``     ``clk``       500 ps      4,000 ps
``scan_in[19]``, ``scan_out[19]``                      ``ring_clk``  500 ps      4,000 ps
=====================================================  ============  ==========  ==========

Every input is timed as driven by ``BUFx4_ASAP7_75t_L``. Every output is
timed with 4 fF of load, and the ``dec_*`` outputs with 10 fF. Both modes
use 30 ps of setup and 8 ps of hold uncertainty, 5% OCV on cells and wires
and 10% on the SRAMs, whose views are typical only. In ``func``,
``scan_en`` is held at 0, and in ``shift`` at 1.

Power
-----

The block's grid ends in 2.0 um straps on M8 and M9, one of each rail in
every 6 um, which are the supply pins of the abstract. The floorplan's drop
analysis models the parent's bumps as one pad of each rail every 50 um in
each direction on the M9 straps (Bump model, below). The drops under Supply
drop are the sign-off command's static analysis of each routed level at
the typical corner, 0.7 V. The block's limit of 2% of the supply on each
rail is shared as 0.4% in the partition and 1.6% in the top, and your grid
and bumps may drop what the two levels leave of it. The power figures are
the sign-off command's, at the testbench's workload, with the SRAMs drawn
at the requirement's figures (2.0 mW per 64x64, 2.5 mW per 128x64 and
3.0 mW per 256x64), so they are estimates.

Scan
----

The block has 20 chains, shifted at 100 MHz with ``scan_en`` high. Chains 0
to 15 run through the partitions (decoder d on chains 4d to 4d+3), chains
16 to 18 hold the top's ``clk`` flip-flops and chain 19 its ``ring_clk``
flip-flops. Every chain of revision A was shifted end to end in simulation
on the final netlists of run clean-1; revision B's chains were traced in
its routed database but not simulated. The chain lengths
are under Scan chains.

Checks of the views
-------------------

``make handoff-check-a`` (and ``-b``) holds the views to the layout:

* The LEF's pins must equal the GDS's pin shapes and labels and the routed
  database's pins, name by name with layer and rectangle, and the supply
  pins must equal the M8 and M9 straps of both. The LEF must block exactly
  M1 to M7.
* The SS model, placed in a wrapper and timed as you would time it, must
  agree with flat timing of the block's and partitions' netlists and
  parasitics on every port: setup and hold of each input and the
  clock-to-output delay of each output. The margin is 2 ps, and 100 ps (1%
  of the shift period) on the scan ports (see Known limitations).
* Each hand-off SDC must read alone, with no query that matches nothing,
  on the block's netlist and the partition's SS model.

``make handoff-check-refuse`` shows the first two checks refuse a LEF with
one pin moved by two tracks and a model with one setup arc made 20 ps
later.

=====================================  =====================================  =====================================
Check                                  Revision A (highland_a-clean-1)        Revision B (highland_b-clean-1)
=====================================  =====================================  =====================================
Pins of LEF, GDS and database          219 pins agree                         219 pins agree
Model against flat timing, other       within 0.50 ps on 248 port figures     within 0.44 ps on 248 port figures
ports
Model against flat timing, scan ports  within 6.90 ps (clock-to-output of     within 7.20 ps (clock-to-output of
                                       ``scan_out[1]``)                       ``scan_out[2]``)
SDC read alone, ``func``               setup +13.6 ps, hold +25.2 ps at SS    setup +15.5 ps, hold +23.0 ps at SS
SDC read alone, ``shift``              setup +455.6 ps, hold +24.8 ps at SS   setup +456.1 ps, hold +23.0 ps at SS
=====================================  =====================================  =====================================

The slacks of the SDC check come from the block's netlist with the
partition's model, and they differ from the sign-off figures under Figures
of the runs where the partition's model differs from its netlist.

Known limitations
-----------------

* Both revisions of the block and of the partition read SIGNOFF PASS
  (run clean-1, and the release runs of record release-1). The project's
  own check still misses the specification's utilization at the top (44.9%
  in revision A and 47.4% in revision B against 50% and 54%) and in
  revision B's partition (56.0% against 55%, 1 point of tolerance). These
  do not change the views or the figures above.
* The timing models take the partitions from the partition's own model,
  whose checks are scalars taken with a sharp edge at its pins. On the
  partitions' scan chains (``scan_in[15:0]``, ``scan_out[15:0]``) the model
  differs from flat timing by up to 6.90 ps in revision A and 7.20 ps in
  revision B (table above); the check allows 100 ps there, 1% of the shift
  period, since these ports carry data only in scan shift, at 10 ns.
* The SRAMs are the kit's placeholder macros: their timing views are typical
  only and stand in at every corner, and they have no layout, so the GDS
  holds empty cells for them.
* DRC was run on the windows that the sign-off command samples (228 of
  1,140 in revision A and 206 of 1,026 in revision B, run clean-1), and
  LVS by tracing metal to the cells' pins.

Tables
------

The tables that follow are written by ``scripts/integration_tables.py``
from the routed databases, the sign-off reports, the timing models, the
floorplan's bump files and the pending list of the sign-off
configurations. Write them again from the closed databases with::

    make integration-tables RUN_A=<run> RUN_B=<run> PARTITION_RUN_A=<run> PARTITION_RUN_B=<run>

.. include:: integration_tables.inc
