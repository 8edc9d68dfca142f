clean-6
=======

Both tops built again from the floorplan after run clean-5
(runs/clean-5.rst) on the same RTL (commit e17573d) and partitions, with
one flow change: the SRAMs' power grid takes half the rows' halo (commit
83b25dd), so that the core grid drops its M2 to M5 via stacks on the rail
of each row that the row cut leaves beside an SRAM.

Cause and check
---------------

The rows are cut 0.54 um round each SRAM, and the SRAMs' macro grid had
the same 0.54 um halo. Where an SRAM's edge stands on the rail pitch, the
rail of the row just outside the cut lies on the macro grid's edge, and
the core grid, which leaves its vias out inside a macro grid, gave it
none along the SRAM. A script that counts the M5 straps' crossings of
the M2 rails of their own net that have no VIA23 cut (a scratch probe on
the floorplan databases, not part of the flow) found on the floorplans of
run clean-5, in both revisions, 16 VDD crossings at y = 86.67 um in the
west column and 4 VSS crossings at y = 81.54 um under lane 1's
reorder-buffer SRAM, and 0 of 18,075 (A) and 0 of 16,602 (B) on the
floorplans of commit 83b25dd, each written in a scratch folder before
the run.

``highland_a`` and ``highland_b`` ran side by side from their floorplans
in ``make THREADS=7`` and ``make -o build/highland_a/2_floorplan.odb
THREADS=8``, with ``-o`` on both partitions' last ECO databases, whose
rule files have not changed in content since they were built (make's
record of their inputs agreed). Make wrote both partitions' views again
from their unchanged databases, and they came out byte for byte as the
views that run clean-5's sign-off had read (SHA-256 against its report).

Partitions
----------

The partitions' databases are run clean-4's, as in run clean-5. Their
release runs, ``signoff run -j 3 --release`` each with its own output
folder, read at commit 83b25dd::

    SIGNOFF PASS decoder_a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS decoder_b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the DRC deck on 50 of 247 and 45 of 221 windows.

``highland_a``
--------------

::

    highland_a  Timing place: setup WNS 2.7 ps, TNS 0.0 ps, hold WNS -14.8 ps
    highland_a  Timing cts: setup WNS 14.4 ps, TNS 0.0 ps, hold WNS 1.6 ps
    highland_a  Timing global_route: setup WNS -7.0 ps, TNS -7.0 ps, hold WNS 2.4 ps
    highland_a  Timing final: setup WNS -46.4 ps, TNS -326.3 ps, hold WNS 1.4 ps
    highland_a  Timing eco: setup WNS 5.3 ps, TNS 0.0 ps, hold WNS -3.6 ps
    highland_a  Timing last_eco_1: setup WNS -6.5 ps, TNS -6.5 ps, hold WNS 7.8 ps
    highland_a  Timing last_eco_2: setup WNS 14.9 ps, TNS 0.0 ps, hold WNS 7.7 ps

Global routing had no overflow and detailed routing ended at 0
violations (33 minutes); the ECO stage took 30 minutes, round 1 of the
last ECO stage 52 and round 2 18. The route clean-up found nothing to do
and took the database over. Round 1's worst path was again ``llr_start``
to ``llr_ready_reg`` (-6.5 ps in the flow's own budgets), which round 2
took to +14.9 ps.

``signoff run --record signoff/highland_a.toml`` at commit 83b25dd read
**SIGNOFF PASS**, 29 passed: setup +15.7 ps at SS (``llr_start`` to
``llr_ready_reg``), hold +4.4 ps (FF,
``gen_lane[0].u_reader.slot_closed[4]_reg`` to
``u_framer.u_queue.entry[13]_reg/SI``), static drop 0.61% on VSS (4.3 mV
at ``u_decoder1``), clock slew 42.4 ps at TT, port skew 17.4 ps at SS,
cell area 2,453 um2, and the DRC deck on 228 of 1,140 windows with no
judged marker. ``signoff run -j 6 --release`` with its own output folder
read **SIGNOFF PASS**, 30 passed.

The project's scripts on this database, with ``-o`` as above:

==============================  ==================================================
Script                          Outcome
==============================  ==================================================
Utilization                     **44.9%** against 50%, fail (the listed miss)
SLVT share                      4.1%, pass
Clock tree                      pass: register skew 53.0 ps (SS), 37.8 ps (FF);
                                partitions -19.5 to -1.8 ps at SS, -0.5 to
                                +14.9 ps at FF
Flat timing, A                  pass: func setup +18.0 ps, hold +14.4 ps (SS),
                                +4.4 ps (FF); shift setup +455.8 ps, hold
                                +25.4 ps (SS), +4.4 ps (FF)
Frame time, final netlists      ``decode_cycles`` 1,200 and
                                ``frame_interval_cycles`` 300, BENCH PASS
Scan flush                      pass: 20 chains, 40,816 flops with the partitions
Hand-off check                  pass: LEF, GDS and database pins agree, the model
                                within 2 ps of flat timing (scan ports within
                                100 ps, worst 6.9 ps); the func SDC read alone
                                with the partition's model gives setup +16.3 ps
                                and hold +22.0 ps at SS
==============================  ==================================================

Revision A's flat-timing miss of run clean-5 (-3.1 ps on the same path)
is closed in this run; the layout changed everywhere from placement on,
so no single cause of the gain is claimed. The hand-off listing is
runs/highland_a-handoff-7.txt; it names its commit as 83b25dd with
uncommitted changes, which were the sign-off record's new rows in
runs/signoff.csv, read by no stage.

``highland_b``
--------------

::

    highland_b  Timing place: setup WNS 12.1 ps, TNS 0.0 ps, hold WNS -14.3 ps
    highland_b  Timing cts: setup WNS 11.2 ps, TNS 0.0 ps, hold WNS 12.2 ps
    highland_b  Timing global_route: setup WNS -3.2 ps, TNS -16.3 ps, hold WNS -5.5 ps
    highland_b  Timing final: setup WNS -21.1 ps, TNS -110.3 ps, hold WNS 1.4 ps
    highland_b  Timing eco: setup WNS -75.6 ps, TNS -78.3 ps, hold WNS -8.2 ps

Detailed routing took 69 minutes and the ECO stage 93. The ECO stage's
worst path, ``gen_lane[1].u_reader.read_slot[1]_reg`` to
``gen_lane[0].u_reader.slot_written[37]_reg``, ends on an ``AND4x1``
whose output takes 151.3 ps and a 50.5 ps setup time at the register,
the mark of a long wire on a weak driver; the other two misses are
-2.0 and -0.8 ps. Round 1 of the last ECO stage stopped in its detailed
route on ``decoder_llr_data[132]_reg/SE`` without an access point
(DRT-1231) and went on in a session of its own, as the stage does.
The session of its own stopped again, on
``gen_lane[3].reorder_status[5]_reg/SE`` (DRT-1231), and the third
session's route came down to 13 violations by its 21st iteration and
held them through the guide-tile iterations that followed, the 23rd of
which took 24 minutes. Neither stopped pin stands beside an SRAM
(``decoder_llr_data[132]_reg`` at x = 270.1 um, y = 6.75 um in the south
strip; ``gen_lane[3].reorder_status[5]_reg`` at x = 549.4 um, y = 23.49
um in the east column, 25 um below the lowest reorder-buffer SRAM), so the
new vias are not their cause; the cause was not analysed further. The
route was not converging and the session's time was running out, so the
run was stopped at 20:46 UTC, in round 1 of the last ECO stage.

What this run leaves open: revision B's layout on the mended floorplan
has no sign-off; its recorded sign-off stays run clean-5's, SIGNOFF FAIL
on static drop, and ``highland_b:ir`` stays in signoff/pending. Since not
every level passes, no release is declared, though the release runs of
``decoder_a``, ``decoder_b`` and ``highland_a`` read SIGNOFF PASS. The
next run of revision B starts from its ECO stage's database,
``build/highland_b/6_eco.odb`` of commit 83b25dd.
