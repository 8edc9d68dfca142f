decoder_b-cut-2
===============

The third attempt on ``decoder_b``'s utilization miss (56.0%, 56.02%,
against 55% with 1 point of tolerance in run clean-1): revision B's cut two
rows shorter, as in run decoder_b-cut-1, now through the flow at seven
threads, and then the last ECO stage's two rounds of repair on the
extracted layout, which the flow so far runs only at the tops. It ran in
scratch clones and build folders at commit 4e6b496, with these changes,
which are not committed:

* flow/decoder/setup.tcl and flow/decoder/floorplan.tcl: ``set
  cut_relief_rows 2``, and revision B's cut less that many rows (12.69 um
  for 13.23 um).
* flow/highland/setup.tcl and flow/highland/floorplan.tcl: ``set
  partition_cut_relief_rows 2``; revision B's die and its check of the
  partition's abstract follow the partition's own cut, while the columns
  and the core width stay sized on the planned cut, so that revision A's
  outline does not change. The top was not built.

Steps and figures
-----------------

==========================================  ===================================================
Step                                        Outcome
==========================================  ===================================================
Flow of revision A with the changes,        ``decoder_a``'s 1_synth.v, 2_floorplan, 3_place,
seven threads (dev build)                   6_final and 7_eco databases are byte for byte those
                                            of run clean-1 (md5), so the changes leave revision
                                            A as released
Flow of revision B to the final stage,      3_place, 5_1_grt, 5_2_route and 6_final are byte for
seven threads                               byte those of run decoder_b-cut-1 at four threads;
                                            final stage setup +13.1 ps, hold +6.5 ps (flow)
ECO stage, seven threads, with a setup      The added repair found no violation: after the
repair added after the reroute's global     reroute the global-route estimate read setup
route (scratch)                             +16.0 ps, hold +3.1 ps, and no cell changed. On the
                                            extracted layout the stage ended at setup
                                            **-32.9 ps**, TNS -163.9 ps, hold 0.0 ps, as in
                                            run decoder_b-cut-1: 625 clock ECO buffers on 298
                                            groups, 503 hold buffers
Last ECO round 1 (flow/last_eco.tcl as      3 buffer chains rebuilt as trees (forward_shift[9],
committed, on the ECO database taken as     forward_shift[1], row[0].unit.stage4[57]: 717 loads
6_eco; scratch, about 14 minutes)           through 28 buffers, 6 in series, now through 73);
                                            23 setup endpoints repaired, 4 hold buffers; 108
                                            cells changed, 133 nets routed again, 0 of them
                                            over 100 um round; setup -0.9 ps, hold +3.0 ps,
                                            0 pins over the slew limit, 0 route violations
Last ECO round 2 (scratch, about 14         7 setup endpoints (23 cells resized, 19 of them to
minutes)                                    SLVT), 1 hold buffer; 76 nets routed again; setup
                                            **+20.8 ps**, hold +4.2 ps, 0 slew pins, 0 route
                                            violations
Utilization (own script,                    **54.9%**, 9,105 um2 of cells without fill, decap
scripts/utilization.py)                     and taps, on a core of 120.96 x 166.59 um: pass
``signoff run`` (scratch, no record)        28 passed, failed: record. Setup +20.8 ps, hold
                                            +4.3 ps, die 20,776 um2 against the goal of
                                            21,110 um2, 39,206 timed endpoints; DRC, LVS,
                                            equivalence, bench, coverage, clocks and power
                                            pass. The record item compares the figures with
                                            the last recorded run's (wire length 415,520 um
                                            against 431,230 um of run clean-1) and fails, as
                                            it must for a new layout that was not recorded
==========================================  ===================================================

The worst path after the ECO stage is the one that run decoder_b-cut-1
named: ``load.fetch[57]_reg`` to ``row[0].unit.lane[0].sum[8]_reg``,
938.7 ps of data path, through a BUFx24 that drives 88 loads with 70.7 ps
of wire delay to the next gate, against a capture clock 39.4 ps ahead of
the launch. The ECO stage judges its repairs on global-route estimates,
which read that layout 48.9 ps more kindly than extraction of the detailed
routes, so a setup repair there finds nothing; only a repair on the
extracted wires sees the miss, which is what the last ECO stage does at
the tops.

The same two rounds on ``decoder_a``'s released ECO database (scratch,
not signed off) took the flow's figures from setup +22.2 ps, hold +0.6 ps
to +13.1 ps and +3.4 ps with 33 pins over the slew limit after round 1 (13
chains rebuilt), and to +16.5 ps, +3.4 ps and 0 slew pins after round 2;
its utilization came to 51.8% (own script), within 1 point of 51%.

Outcome
-------

The shorter cut with the repair rounds on the extracted layout meets
``decoder_b``'s utilization (54.9%) with every sign-off item but the record
passing, so this attempt is the way to close the miss. It is not yet in the
flow: running the last ECO stage at the partitions changes ``decoder_a``'s
database too, and with it both tops, which must be built and signed off
again on the partitions' new views, and revision B's top on its new outline
(100,733 um2 by arithmetic on run clean-1's outline, against the goal of
100,880 um2). That rebuild takes about five hours at seven threads; the released
databases of run clean-1 stay the signed-off ones until it ends with
SIGNOFF PASS at all four levels.

The rebuild on that flow
------------------------

The flow change stood on branch ``partition-last-eco`` (commit 6616be3,
never on main, and lost with the machine that held it; the same change is
commit 53e637f on main, built in run clean-2): every level takes the last ECO stage's two rounds and the
route clean-up, each ECO stage that writes a database writes the clock
latency file again, and the cut relief above. ``make -j2 THREADS=7`` of
all four levels started from run clean-1's build folder at 15:53 UTC:

=========================  ========================================================
Level, stage               Outcome
=========================  ========================================================
decoder_b, to 7_eco        The ECO stage's and round 1's databases are byte for
                           byte those of the scratch steps above; round 2 setup
                           +20.8 ps, hold +4.2 ps; the route clean-up took it over
                           (no violation). ``signoff run`` (own --out, no record):
                           28 passed, failed: record (the new wire length against
                           run clean-1's recorded one), setup +20.8 ps, hold
                           +4.3 ps, die 20,776 um2
decoder_a, to 7_eco        Round 1 setup +13.1 ps, hold +3.4 ps; round 2 +16.5 ps,
                           +3.4 ps; ``signoff run`` (own --out, no record):
                           **SIGNOFF PASS**, 29 passed, setup +16.5 ps, hold
                           +0.8 ps, cell area 9,270 um2
highland_a, to 6_final     2_floorplan, 3_place, 4_cts, 5_2_route and 6_final are
                           byte for byte those of run clean-1, although the
                           partition's views and mean clock arrival (339.4 ps for
                           339.2 ps at SS) changed; flow setup -21.7 ps, hold
                           +5.3 ps after the ECO stage (run clean-1: -22.2 ps),
                           +14.7 ps and +3.5 ps after round 1 of the last ECO
                           stage; round 2 was running when the session ended
highland_b, to 6_final     The die is 566.14 x 177.93 um (100,733 um2), 217 pins
                           copied from revision A, 4 moved down with the north
                           edge; flow setup at the final stage -64.2 ps, hold
                           -7.2 ps (run clean-1: -95.5 ps, -14.1 ps); the ECO
                           stage was running when the session ended
=========================  ========================================================

Open on this rebuild: both tops' ECO and last ECO stages and their
sign-off, the project's scripts on the new databases (flat timing of both
revisions, clock trees, utilization, hand-off checks, frame time,
revision match), and ``decoder_a``'s hold of +0.8 ps at sign-off, which
the flat timing of revision A must still show holding once the partition
sits in the top.
