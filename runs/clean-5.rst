clean-5
=======

Both tops built again after run clean-4 (runs/clean-4.rst) on the same RTL
(commit e17573d) and partitions, with three flow changes that run
clean-4's misses and this run's own first sign-off called for:

* the last ECO stage times the top's port paths against the reference
  registers that sign-off's one-corner sessions choose (commit 747ebf1);
* the route clean-up stage moves a setup path's load off a hold buffer
  that also serves other loads, and routes again, inside their pins' box,
  the clock nets that go far round them (commit d26d165);
* the route clean-up stage routes again in a session of its own when its
  detailed route stops on a pin without an access point, and reads the
  clock nets' lengths by their unescaped names (commit 862fbc9).

``highland_a`` ran in ``make THREADS=7`` from its placement (commit
6dd6138 had put the partition's views among its stages' inputs), and
``highland_b`` in ``make -o build/highland_a/2_floorplan.odb THREADS=8``
from its final stage, where run clean-4's build had stopped. Both ran
side by side. The route clean-up stage then ran again at every level at
commit 862fbc9, with ``-o`` on the partitions' last ECO databases (see
Partitions).

Partitions
----------

The partitions' databases are run clean-4's. Make redid ``decoder_a``'s
last ECO rounds at commit 747ebf1, since their rule file had changed
(commit 4368066 and this run's), and both rounds came out byte for byte
as in run clean-4: the same ``7_1_eco.def``, ``7_2_eco.def``,
``7_eco.def`` and views (MD5 compared), so the rule of commit 4368066
splits no net there, now run and not inferred. ``decoder_b``'s last ECO
rounds stand as built at commit 4368066; the port-budget shift of commit
747ebf1 acts only at levels with hardened blocks, so its rounds would
make the same edits (inferred from the code, not run). At commit 862fbc9
the route clean-up stage found nothing to do at either partition and took
the database over unchanged; ``decoder_a``'s ``7_eco.def`` and views
again matched run clean-4's.

Port budgets
------------

The last ECO stage writes the constraints as the timer resolves them and
shifts each port delay that counts from this session's reference
register. In ``highland_a``'s round 1::

    Port budgets: clk at the slow corner count from counts[11]_reg/CLK in sign-off, +12.4 ps against gen_lane[2].u_dec_credit_pipe.pulse[0]_reg/CLK
    Port budgets: clk at the fast corner count from decoder_llr_data[79]_reg/CLK in sign-off, +4.8 ps against gen_lane[2].u_dec_credit_pipe.pulse[0]_reg/CLK
    Port budgets: ring_clk at the slow corner count from snapshot_values[62]_reg/CLK in sign-off, +2.1 ps against snapshot_values[18]_reg/CLK
    Port budgets: 426 port delays shifted to sign-off's reference registers

Round 2 chose ``u_snapshot.hold[5]_reg`` at SS (+12.7 ps); sign-off, on
the final database, chose ``counts[95]_reg``. In ``highland_b``'s round 2
the offsets were +6.8 ps at SS and +1.5 ps at FF for ``clk``.

On run clean-4's final database the same shift read ``llr_valid`` to
``llr_ready_reg`` at -2.2 ps, where sign-off had read -3.0 ps and the
unshifted flow +10.4 ps; the register that it chooses at SS
(``counts[94]_reg``) is the one that sign-off chose. At FF it chose
``decoder_llr_data[104]_reg`` where sign-off chose
``gen_lane[1].u_llr_pipe.valid[0]_reg``, since the flow's two-corner
session reads the fast arrivals a little differently. A budget line that
the parser does not know stops the stage: a ``-rise`` line added to the
written file did so.

``highland_a``
--------------

The stages up to the ECO stage gave run clean-4's figures. The last ECO
rounds, now with the shifted budgets::

    highland_a  Timing last_eco_1_before: setup WNS -2.7 ps, TNS -2.7 ps, hold WNS -4.5 ps
    highland_a  Timing last_eco_1: setup WNS -3.2 ps, TNS -3.2 ps, hold WNS 2.7 ps
    highland_a  Timing last_eco_2: setup WNS -1.3 ps, TNS -1.3 ps, hold WNS 3.1 ps

The worst path stayed ``llr_valid`` to ``llr_ready_reg``. Repair read
its pin swaps on the path at +18.6 ps (round 1) and +16.4 ps (round 2)
on placement estimates, and the routed wires gave back about 2 ps each
time. 34 ps of the path (at SS) is ``hold4838``, a hold buffer that
repair had put on the input's net for the hold of its other load
(``_17388_/B``); the path's load on it, ``_13019_/B``, had 24.2 ps of hold
at FF through it, against the buffer's 16.7 ps there. The route clean-up
stage of commit d26d165 moves such a load to the buffer's input::

    Route clean-up: 1 loads on setup paths within 15 ps driven by hold buffers: _13019_/B
    Route clean-up: _13019_/B moved off hold4838 to its input; setup 50.6 ps and hold 6.6 ps through it on estimates

(figures in this session's own budgets). At a 10 ps hold margin the same
move was refused and the pin left where it was (scratch session on the
second round's database). The detailed route then stopped on
``gen_lane[2].u_llr_pipe.data[6]_reg/SE`` without an access point; started
again in the same session it had not ended after 40 minutes (scratch run
at four threads, stopped by its time-out), so commit 862fbc9 goes on in a
session of its own, which ended at 0 violations::

    highland_a  Timing route_clean: setup WNS 13.7 ps, TNS 0.0 ps, hold WNS 3.1 ps

``signoff run --record signoff/highland_a.toml`` at commit 862fbc9 read
**SIGNOFF PASS**, 29 passed: setup +0.2 ps at SS (``llr_start`` to
``llr_ready_reg``, which enters through two hold buffers in series,
``hold4882`` and ``hold2722``, ahead of the input buffer), hold +3.9 ps
(worst corner), cell area 2,462 um2, static drop within its bar, and the
DRC deck on 228 of 1,140 windows with no judged marker.

``highland_b``
--------------

::

    highland_b  Timing final: setup WNS -17.5 ps, TNS -111.8 ps, hold WNS -5.5 ps
    highland_b  Timing eco: setup WNS -2.3 ps, TNS -2.3 ps, hold WNS -14.2 ps
    highland_b  Timing last_eco_1: setup WNS 3.8 ps, TNS 0.0 ps, hold WNS -30.2 ps
    highland_b  Timing last_eco_2: setup WNS 10.0 ps, TNS 0.0 ps, hold WNS 2.2 ps

The ECO stage took 88 minutes, round 1 42 minutes and round 2 22
minutes. Round 1's hold miss was on the scan paths between ``counts``
registers on one leaf clock net: round 1 resized two of its registers,
routed the net again, and the incremental global route took it 161.9 um
for a box of 13.2 um. Round 2 repaired the hold, but the net stayed long.

``signoff run --record`` on that database (commit 747ebf1's flow, the
route clean-up of run clean-4) read **SIGNOFF FAIL**, 27 passed, failed:
clocks and ir::

    fail slew/func/TT: 137.84 ps (at most 60), counts[102]_reg/CLK; 9 of 3024 pins over
    fail drop/VSS: 1.7044 % (at most 1.6), 11.9 mV at clkbuf_0_clk_tree_1_1_1_0_0_tap_net (564.57, 81.54)

with setup +10.0 ps at SS, hold +3.2 ps, and DRC, LVS, electrical and the
rest passing. The clock slew is that net, detailed-routed 135.7 um with
26.2 fF of wire; the next longest clock nets stood at 2.5 times their
pins' half perimeter in B and 2.0 in A. The route clean-up stage of
commit d26d165 routed it again inside its pins' box::

    Route clean-up: clock net clknet_3_4__leaf_clk_tree_0_1_1_0_1_tap_net routed 135.7 um for a half perimeter of 13.2 um
    highland_b  Timing route_clean: setup WNS 10.0 ps, TNS 0.0 ps, hold WNS 4.0 ps

The drop is a supply gap in the floorplan's grid. The rails of the row
just outside an SRAM's halo get no via to the M5 straps that cross them
(the core grid leaves vias out inside the halo): 4 VSS crossings on the
rail at y = 81.54 um from x = 556.7 to 563.2 um at the east edge, just under lane 1's reorder-buffer SRAM (``gen_lane[1].u_reorder.u_memory.macro``, from y = 82.08 um), and 16
VDD crossings on the rail at y = 86.67 um in the west column, in both
revisions (a script that counts the M5 straps' crossings of M2 rails of
their net without a via stack, on both final databases: 20 of about
17,000). That stretch of the VSS rail is fed from x = 554.5 um alone, and
revision B's clock ECO put three tree buffers at its end
(``clk_tree_1_1_1``, ``clk_tree_1_1_1_0``,
``clkbuf_0_clk_tree_1_1_1_0_0_tap_net``), whose drop rises along the
rail from 2.9 mV at x = 556 um to 11.9 mV at x = 564.6 um; every other
row stays under 2.9 mV. Revision A has the same gap with less current on
it. The mend belongs in the floorplan: vias on those rails or no rows
under the halo. It needs both tops built again from the floorplan, and
was not made in this run.

``signoff run --record signoff/highland_b.toml`` at commit 862fbc9 read
**SIGNOFF FAIL**, 28 passed, failed: ir, with the same 1.70% on VSS. The
clock checks passed, setup was +10.0 ps at SS, hold +5.8 ps, cell area
2,434 um2, and the DRC deck ran on 206 of 1,026 windows with no judged
marker. The drop stands in signoff/pending as ``highland_b:ir``; the run
had read the pending list before that row was written, so it reads FAIL
and not OPEN.

Scripts
-------

The project's scripts on the final databases of this run, with ``-o`` on
the partitions' last ECO databases and on revision A's floorplan so that
make rebuilt nothing:

==============================  ==================================================
Script                          Outcome
==============================  ==================================================
Utilization                     ``highland_a`` 45.0% against 50%, ``highland_b``
                                47.3% against 54%, both fail (the listed misses);
                                partitions 51.8% and 55.0%, pass
SLVT share                      4.0% and 4.2%, partitions 0.3%, pass
Clock tree, ``highland_a``      pass: register skew 50.6 ps (SS), 37.9 ps (FF);
                                partitions -21.4 to +12.6 ps at SS, +10.9 to
                                +13.7 ps at FF
Clock tree, ``highland_b``      pass: register skew 38.5 ps (SS), 44.1 ps (FF);
                                partitions -28.6 to -1.1 ps at SS, -1.2 to
                                +12.3 ps at FF
Pin match                       pass: 160 of 160 partition pins, the top's 67
                                west, 63 south and 83 east pins, and the four
                                flags on B's north edge
Flat timing, A                  **func setup -3.1 ps** (SS, ``llr_start`` to
                                ``llr_ready_reg``), hold +14.4 ps (SS), +3.9 ps
                                (FF); shift setup +456.4 ps, hold +25.4 ps (SS),
                                +3.9 ps (FF)
Flat timing, B                  pass: func setup +10.0 ps, hold +13.4 ps (SS),
                                +3.9 ps (FF); shift setup +455.7 ps, hold
                                +30.5 ps (SS), +5.8 ps (FF)
``highland_b`` against          10,488 of 10,488 compared points proven
``highland_a``
Frame time, final netlists      ``decode_cycles`` 1,200 and
                                ``frame_interval_cycles`` 300 in both
                                revisions, BENCH PASS
Scan flush, A                   pass: 20 chains, 40,816 flops with the partitions
Hand-off check, A and B         pass, 19 items each: the LEF, GDS and database
                                name and place the same 219 pins, and the model
                                times every port within 2 ps of flat timing
                                (scan ports within 100 ps)
==============================  ==================================================

The flat analysis counts the port budgets from the register nearest the
mean arrival of every register, the partitions' among them (there
``u_decoder0/app_memory.bank[0].memory.write_data[122]_reg``, 575.0 ps
at SS), where sign-off counts from the top's registers alone
(``counts[95]_reg``, 571.7 ps); the path reads -3.1 ps there and +0.2 ps
at sign-off. The hand-off's func SDC, written from the flow's two-corner
session, read alone with the partition's model gives the same path -3.1
ps at SS.

What this run leaves open: revision B's static drop, whose mend is in the
floorplan; revision A's flat timing on the ``llr_start`` path; and, since
not every level passes, no ``signoff run --release`` was run.
