# Highland-LDPC

Highland-LDPC is a layered spatially coupled LDPC window decoder for one lane
of a memory-link optical DSP. It takes 4-bit channel LLRs on a 64-bit
valid/ready stream, decodes each frame of 24 positions (3,584 coded bits,
2,816 information bits) in one of four identical window decoders, and
returns the information bits in frame order with a status word. It is built
in ASAP7 at 1.0 GHz as four hardened `decoder` partitions inside the top
level `highland`, in two outlines (revisions A and B).

![highland_a, released](doc/images/highland_a_route.png)

![highland_b, released](doc/images/highland_b_route.png)

*`highland_a` (upper) and `highland_b` (lower) as released (run clean-1, commit 9a86316), on outlines of 107,917 and 100,427 um2 within the goals of 108,000 and 100,880 um2: the six frame slots in the west column, the four decoder partitions with the wider middle channel that holds the ring node, counters and snapshot, the reorder buffers in the east column and the pipeline strip along the south edge; B's partitions are 13.23 um lower.*

## Status

Release 1.0 (below) has four defects at its ports, which the top's RTL of
commit e17573d mends (see RTL freeze): a frame whose input paused after
its position 0 held back the complete frames before it, a ring reset
inside a gapless packet stream put this lane and the lanes after it out of
step, a frame whose start word ended the frame before it short took the
saturation level in force when its slot freed, and a start word taken in
the cycle in which a write that clears enable reached the core took that
write's level. Runs clean-4 to clean-7 build every level on that RTL
(runs/clean-4.rst to runs/clean-7.rst). Run clean-6 builds both tops again
from the floorplan, where the SRAMs' power grid now takes half the rows'
halo (83b25dd): the rail of a row cut beside an SRAM had lain on that
grid's edge and got no vias to its straps, which gave revision B 1.70% of
static drop in run clean-5.

**Revision B is not signed off with the mended RTL, and no release of it
is declared; release 1.0 at commit 9a86316 is the only release, and it has
the four defects.** The last finished layout of each level: `decoder_a`
and `decoder_b`, run clean-4 (commits 2c30236 and 4368066), SIGNOFF PASS,
with release runs SIGNOFF PASS at commit 83b25dd; `highland_a`, run
clean-6 at commit 83b25dd, SIGNOFF PASS and its release run SIGNOFF PASS,
its flat timing passing; `highland_b`, run clean-5 at commit 862fbc9,
SIGNOFF FAIL on static drop alone (1.70% against the top's 1.6% share).
Revision B's run clean-6, on the floorplan that mends that drop, was
stopped in round 1 of its last ECO stage, whose detailed route stopped
twice on pins without an access point and then held 13 violations
through iteration after iteration (its ECO stage had ended at setup
-75.6 ps, hold -8.2 ps, in the flow's own figures). Commit 18301b3 routes
every signal net again after such a stop. Run clean-7 builds every level
at that commit from an empty build folder: the partitions came out with
run clean-4's figures and byte for byte its netlists, and both tops were
still being built when that working session ended (runs/clean-7.rst).
Run clean-8 did the same again on another machine whose build folder was
empty, with the same figures and netlists; both tops were in their
detailed routes when this was written (runs/clean-8.rst). The table
below gives each level's last finished figures; the table under Release
1.0 gives the released figures of run clean-1, on the RTL before the
mends.

![highland_a, run clean-6](doc/images/highland_a_clean6.png)

![highland_b, run clean-5](doc/images/highland_b_clean5.png)

*`highland_a` (upper, SIGNOFF PASS, run clean-6 at commit 83b25dd) and `highland_b` (lower, SIGNOFF FAIL on static drop, run clean-5 at commit 862fbc9), drawn by scripts/layout_image.py from the final databases; B's drop stood at the east end of the rail at y = 81.54 um, just under lane 1's reorder-buffer SRAM (`gen_lane[1].u_reorder.u_memory.macro`) at the east edge.*

| Target | Specification | Runs clean-5 and clean-6 (RTL of e17573d; partitions of run clean-4; `highland_a` run clean-6 at 83b25dd; `highland_b` run clean-5 at 862fbc9) |
|---|---|---|
| Sign-off, `decoder_a` | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks, run clean-4 at 2c30236 on the same database (its last ECO rounds and route clean-up, run again at 747ebf1 and 862fbc9, came out byte for byte the same); release run **SIGNOFF PASS**, 29, at 83b25dd (DRC on 50 of 247 windows) |
| Sign-off, `decoder_b` | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks, run clean-4 at 4368066 (DRC on 45 of 221 windows); its route clean-up at 862fbc9 took the database over unchanged; release run **SIGNOFF PASS**, 29, at 83b25dd |
| Sign-off, `highland_a` | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks, run clean-6 at 83b25dd (DRC on 228 of 1,140 windows); release run **SIGNOFF PASS**, 30 |
| Sign-off, `highland_b` | SIGNOFF PASS | **SIGNOFF FAIL** at 862fbc9, 28 passed, failed: ir (VSS 1.70% against 1.6%); at 747ebf1 it also failed clocks (137.8 ps of clock slew at TT on one leaf net routed 135.7 um for a 13.2 um box), which the route clean-up of d26d165 mended |
| Setup and hold at SS and FF | slack at least 0 | `decoder_a` setup +16.5 ps, hold +0.8 ps; `decoder_b` setup +20.5 ps, hold +3.9 ps; `highland_a` setup +15.7 ps (`llr_start` to `llr_ready_reg`), hold +4.4 ps (FF); `highland_b` (clean-5) setup +10.0 ps, hold +5.8 ps |
| Static IR drop, top share | at most 1.6% | `highland_a` 0.61% (VSS, 4.3 mV); `highland_b` **1.70%** (VSS, 11.9 mV, run clean-5) |
| Frame time and interval (bench, through the top's RTL) | 1,200 and 300 cycles | 1,200 and 300 (sign-off bench at every level) |
| Frame time and interval on the final netlists (`make frame-time-a`, `make frame-time-b`) | 1,200 and 300 cycles | 1,200 and 300 in both revisions, BENCH PASS (A run clean-6, B run clean-5) |
| Flat timing across the hierarchy (own script) | slack at least 0 | A (clean-6): pass, func setup +18.0 ps, hold +14.4 ps (SS), +4.4 ps (FF); shift setup +455.8 ps, hold +25.4 ps (SS), +4.4 ps (FF). B (clean-5): func setup +10.0 ps, hold +13.4 ps (SS), +3.9 ps (FF); shift setup +455.7 ps, hold +30.5 ps (SS), +5.8 ps (FF) |
| Top's clock tree against the partitions (own script) | within 30 ps | pass in both: A (clean-6) register skew 53.0 ps (SS), 37.8 ps (FF), partitions -19.5 to -1.8 ps at SS, -0.5 to +14.9 ps at FF; B (clean-5) 38.5 ps (SS), 44.1 ps (FF), partitions -28.6 to -1.1 ps at SS, -1.2 to +12.3 ps at FF |
| Scan chains, revision A (own flush simulation) | every chain shifts | `highland_a` 20 chains, 40,816 flops with the partitions, pass |
| Utilization of the tops (own script) | 50% in A, 54% in B | **44.9%** (clean-6) and **47.3%** (clean-5), the listed misses |
| SLVT share | at most 32% | `highland_a` 4.1% (clean-6), `highland_b` 4.2% (clean-5), partitions 0.3% |
| Register clock skew, partitions (own script) | at most 60 ps | `decoder_a` 33.0 ps (SS); `decoder_b` 50.6 ps (SS) |
| Utilization, partitions (own script) | 51% in A, 55% in B | 51.8% and 55.0% |
| B's pins against A's (own script) | exact on the kept edges | run clean-5: all 160 partition pins and the top's 67 west, 63 south and 83 east pins exact; the four flags keep their layer and x on B's north edge |
| B's netlists against A's (`make revision-match`) | equivalent | `decoder_b` against `decoder_a`: 29,589 of 29,589 points proven (run clean-4); `highland_b` against `highland_a`: 10,488 of 10,488 proven (run clean-5) |
| Hand-off views against the layout (`make handoff-check-a`, `handoff-check-b`) | agree | agree in both revisions: pins of the LEF, GDS and database, and the model within 2 ps of flat timing on every other port (scan ports within 100 ps); listings runs/highland_a-handoff-7.txt (clean-6) and runs/highland_b-handoff-5.txt (clean-5) |

## Release 1.0

**Release 1.0 is declared at commit 9a86316.** Run clean-1 built all four
levels with `make signoff` from a clean checkout and signed each off with
`signoff run --record`: `decoder_a`, `decoder_b`, `highland_a` and
`highland_b` all read **SIGNOFF PASS**, and `signoff run --release` at each
level, each with its own output folder, read **SIGNOFF PASS** at all four
levels (record release-1). The run's build folder went through five passes
of `make signoff` as faults that only a clean build showed were fixed; make
redoes a stage only when the content of its inputs changes, and the record
runs/clean-1.rst lists each pass, what it redid and why. The levels' sign-off
runs were made at commit 1a40349; commit 9a86316 changes only the project's
frame-time cell models, its netlist-match script and their make rules,
which no sign-off run reads (each report lists the files that it read,
with their hashes), and the scripts that it changes were run again at
9a86316. Later commits change only records and documents.

What is not met: the project's own utilization check misses at both tops
(44.9% in A and 47.4% in B against 50% and 54%) and in `decoder_b` (56.0%
against 55%, 1 point of tolerance). These stand in `signoff/pending` and
under Open misses below, with their causes and the attempts on them; they
change no view and no timing figure. Every other target of the table
below is met. Figures that involve the SRAMs rest on their typical-only
views and are estimates.

The hand-off views of each revision come from `make handoff-a` and
`make handoff-b` (GDS, LEF abstract, Liberty model for each corner, the
top's and the partition's netlists and SPEF, an SDC for each mode, and the
sign-off reports); their listings with sizes and hashes are
runs/highland_a-handoff-5.txt and runs/highland_b-handoff-4.txt, and the
integration notes (Highland-LDPC integration) tell chip integration how to
use them.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Frame time, each decoder (bench `decode_cycles`) | at most 1,200 cycles | 1,200 (sign-off bench at every level); 1,200 under sustained load on revision A's final top and partition netlists, 1,200 on revision B's (`make frame-time`) | clean-1, 1a40349 (sign-off), 9a86316 (sustained load) |
| Frame interval, block (bench `frame_interval_cycles`) | at most 300 cycles | 300 (sign-off bench); 300 under sustained load in revision A, 300 in revision B | clean-1, 1a40349, 9a86316 |
| Layer loop, APP read to write-back | at most 12 cycles | 11 | decoder harness and model schedule check, 81c317f |
| Sign-off, `decoder_a` | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks (DRC on 50 of 247 windows, as the command samples); release run **SIGNOFF PASS**, 29 | clean-1, 1a40349; release-1 |
| Sign-off, `decoder_b` | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks (DRC on 45 of 221 windows); release run **SIGNOFF PASS**, 29 | clean-1, 1a40349; release-1 |
| Sign-off, `highland_a` | SIGNOFF PASS | **SIGNOFF PASS** on the goal outline, 29 checks (DRC on 228 of 1,140 windows); release run **SIGNOFF PASS**, 30 | clean-1, 1a40349; release-1 |
| Sign-off, `highland_b` | SIGNOFF PASS | **SIGNOFF PASS** on the goal outline, 29 checks (DRC on 206 of 1,026 windows); release run **SIGNOFF PASS**, 30 | clean-1, 1a40349; release-1 |
| Setup and hold at SS and FF, partitions | slack at least 0 | `decoder_a` setup +22.2 ps, hold +1.9 ps (FF); `decoder_b` setup +9.7 ps, hold +3.7 ps (FF) | clean-1 |
| Setup at SS, tops | slack at least 0 | `highland_a` +13.7 ps (`dec_ready` into `u_output.second_data[27]_reg`), +116.5 ps at TT, +170.0 ps at FF; `highland_b` +15.5 ps (lane 3's `read_slot` into lane 0's `slot_written[6]`), +123.8 ps at TT, +179.2 ps at FF | clean-1 |
| Hold at SS and FF, tops | slack at least 0 | `highland_a` +25.1 ps at SS, +1.2 ps at FF; `highland_b` +23.0 ps at SS, +5.1 ps at FF | clean-1 |
| Slew | at most 320 ps (kit) | no pin over the limit at any level or corner; worst at SS 296.7 ps (`decoder_a`), 276.0 ps (`decoder_b`), 271.9 ps (`highland_a`), 270.5 ps (`highland_b`) | clean-1 |
| Port registers against the mean clock arrival | within 5% of the period (the command's bar on this kit) | `decoder_a` 14.4 ps, `decoder_b` 13.9 ps, `highland_a` 26.5 ps (`pma_flag[0]_reg` at SS), `highland_b` 18.6 ps | clean-1 |
| Register clock skew, partitions (own script) | at most 60 ps | `decoder_a` 33.8 ps (SS), 32.0 ps (FF); `decoder_b` 57.0 ps (SS), 39.7 ps (FF) | clean-1 |
| Top's clock tree against the partitions (own script, routed) | registers with the partitions' registers, within 30 ps | `highland_a`: top's registers skew 48.1 ps (SS), 44.5 ps (FF); partitions -9.4 to +0.7 ps from the top's at SS, +4.5 to +21.0 ps at FF; ring clock skew 9.3 ps; `highland_b`: 37.5 ps (SS), 42.7 ps (FF); partitions -23.0 to -4.3 ps at SS, -9.0 to +17.4 ps at FF; ring 27.7 ps | clean-1 |
| Flat timing across the hierarchy (own script) | slack at least 0 | both revisions pass in both modes at SS and FF: A func setup +12.0 ps, hold +14.3 ps (SS), +3.3 ps (FF), shift hold +22.7 ps (SS), +6.7 ps (FF); B func setup +11.4 ps, hold +20.1 ps (SS), +5.1 ps (FF), shift hold +23.0 ps (SS), +5.1 ps (FF) | clean-1 |
| Static IR drop, partition share | at most 0.4% | 0.27% (both) | clean-1 |
| Static IR drop, top share | at most 1.6% | `highland_a` 0.66% (VSS, 4.6 mV); `highland_b` 0.51% (VDD, 3.6 mV) | clean-1 |
| DRC and LVS | clean | DRC clean on the windows that the command samples at every level; the router's report clean and LVS by tracing metal to the cells' pins passing at every level (0 of 16,950 nets open in `highland_b`) | clean-1 |
| Scan chains (own flush simulation) | every chain shifts | `decoder_a` 4 chains of 2,362 flops; `highland_a` 20 chains, 40,806 flops with the partitions, on the final netlists (revision B's chains are traced in its layout, not simulated) | clean-1 |
| Control outputs after reset (own four-state simulation of the RTL) | none unknown | pass, 8,018 checks | clean-1 |
| SLVT share of cells | at most 32% | 0.3% (`decoder_a`, `decoder_b`), 3.5% (`highland_a`), 4.1% (`highland_b`) | clean-1 |
| Utilization, revision A (own script) | 51% partition, 50% top | 51.7% partition; top **44.9%**, a miss (see Open misses) | clean-1 |
| Utilization, revision B (own script) | 55% partition, 54% top | partition **56.0%** (56.02%), 1.02 points over; top **47.4%**; both misses (see Open misses) | clean-1 |
| B's pins against A's (own script) | exact on the kept edges | run clean-5: all 160 partition pins and the top's 67 west, 63 south and 83 east pins exact; the four flags keep their layer and x on B's north edge | clean-1 |
| B's netlists against A's (own proof, `make revision-match`, scan enable held off) | equivalent at every level | `decoder_b` against `decoder_a`: 29,589 of 29,589 compared points proven; `highland_b` against `highland_a` (partition netlist as a block): 10,458 of 10,458 proven, with 37 registers that differ only in drive strength | clean-1, 9a86316 |
| Die area, goal of the specification | `decoder_a` 22,620, `decoder_b` 21,110, `highland_a` 108,000, `highland_b` 100,880 um2 at most | 22,339, 20,710, 107,917 and 100,427 um2; the sign-off goals pass at every level | clean-1 |
| Channels between partitions | at most 10 um | outer channels 3.24 um, middle channel 5.45 um | highland_a-route-7, c9b64f2 (floorplan unchanged since) |
| Global routing overflow, tops | none | 0 in both revisions | clean-1 |
| Synthesized cells, `decoder` | planned 52,000 | 60,551 (within the 1.5 bar) | decoder_b-eco-4, 5d87e90 |
| Mutants caught | every survivor explained | partitions 29 of 30 and 20 of 20 in control logic; tops 28 of 30 and 19 of 20, with three survivors, each answered by a proof of `make formal` (formal/README.rst): lane 2's reset copy stuck at 0 by `lane_reset`, the snapshot's `capture` inverted in the hold gate's enable by `snapshot_hold`, and the check memory's `staged_first` load condition inverted by `staged_first`. Still open: the mutant check counts all three as survivors, and the proofs rest on facts about the units around each mutant that are read from their RTL and listed with the proofs | clean-1; top's mutant run with the core reset sweep, on 2b4d065's RTL |
| Coverage | as the command requires | tops (every module) lines 99.9%, branches 99.7%; partitions 99.8% and 99.4% | clean-1 |

How the design came to close: run highland_a-route-5 showed that the
first goal outline's south strip carried the streams across the die with
the ring node, counters and snapshot at its middle, and the global router
sent some 250 to 320 nets round the congestion; run highland_a-route-6
moved that logic into a wider channel between the two middle partitions,
and run highland_a-route-7 took both tops to the ECO stage on that
floorplan. The last ECO stage repairs on the ECO stage's extracted layout
and routes only what it touches: it rebuilds as trees the buffer chains
that repair had made on wide nets, routes its incremental global route
without the flow's reserve of tracks (run highland_b-last-eco-2 had sent
nets up to 390 um round with it), sizes up the drivers whose extracted
nets come within the slew margin, and leaves buffers in place in its setup
repair (run clean-1, commit 4d2c4be). When its detailed route stops on a
pin without an access point (DRT-1231), it routes again in a session of
its own from the database as it stood before the route (commit 6078f05),
since the same route restarted in the same session had stalled at 2,760
violations, and that session takes up every signal net and routes it on
the round's guides (commit 18301b3), since taking up only the stopped
pin's nets led revision B's round 1 to a second stop and then to a route
that held 13 violations through iteration after iteration (run clean-6).
In the partitions the clock ECO delays a register on a clock net that also feeds other clock buffers at its own pin (commit c53ec92),
which took `decoder_b`'s register skew from 82.5 ps to 57.0 ps.

## Open misses

Each miss below stands in `signoff/pending` with its figure. Run clean-5 closed run clean-4's setup miss of `highland_a` at sign-off (-3.0 ps, then +0.2 ps) and revision B's clock slew miss of its first sign-off (137.8 ps at TT against 60 ps); run clean-6 closed revision A's flat-timing miss of run clean-5 (-3.1 ps, now +18.0 ps) and gives the mend of revision B's drop, whose layout has not reached sign-off (run clean-6 stopped in its last ECO stage, and run clean-7 had not reached it).

| Miss | Best figure | Cause |
|---|---|---|
| Utilization of both tops (own script) | 45.0% in A (runs clean-3 to clean-5; 44.9% in run clean-6) and 47.6% in B (run clean-2, 4fce384; 47.3% in run clean-5) against 50% and 54% | The top's free area is made of minimums. The outer channels are at 3.24 um (two rows between the partitions' halos), the south strip is held at 7.02 um for about 300 stream nets that cross it against some 370 horizontal tracks, the west column holds only its hold-buffer room, and the middle channel needs 5.45 um for the ring node, counters and snapshot. The goal outlines were sized from the top cells of runs highland_a-route-2 and highland_b-route-2 (2,788 and 2,861 um2), and the repaired tops need 2,449 and 2,423 um2 (run clean-1). |
| Static IR drop of `highland_b` (sign-off, `highland_b:ir`) | 1.70% on VSS against 1.6%, 11.9 mV at `clkbuf_0_clk_tree_1_1_1_0_0_tap_net` (run clean-5, 862fbc9); 0.51% in run clean-1 | The core grid left out the vias from a rail to the M5 straps where the rail lay on the edge of an SRAM's macro grid, while the row under it kept its cells: 4 VSS crossings at y = 81.54 um from x = 556.7 to 563.2 um, and 16 VDD crossings at y = 86.67 um in the west column, in both revisions, and revision B's clock tree put three buffers at the unfed end of the VSS stretch. Commit 83b25dd gives the SRAMs' grid half the rows' halo, and its floorplans leave no crossing without vias (runs/clean-6.rst); revision B's run clean-6 on it was stopped in its last ECO stage, whose detailed route did not converge; commit 18301b3 routes every signal net again after such a stop, and run clean-7 on it had not reached that stage, so the row stays. |

Three different attempts missed the tops' utilization:

| Attempt | Run, commit | Result |
|---|---|---|
| A thinner south strip | highland_a-place-1 (81c317f), a trial of highland_a-route-4, highland_a-route-5 (7747eb3) | At 4.32 um and 6.48 um detailed placement failed (DPL-0036). At 7.02 um, with the middle logic in the strip, the global router sent 251 (A) and 318 (B) nets round it and setup missed by 909.8 ps after the final stage. |
| A fuller east column | highland_a-route-6 (b71ad7d) | At 60% fill instead of 45%, 90 (A) and 86 (B) nets were routed round and setup missed by 161.3 and 143.3 ps at global route, so the column went back to 45%. |
| The middle logic in a wider middle channel, with the area taken from the west column, now at its hold room alone | highland_a-route-6, highland_a-route-7 (c9b64f2) | Taken into the flow: the detoured nets fell from 251 to 63 in A, and the tops rose from 43.0% and 45.9% (run highland_a-route-2) to 44.8% and 47.3%. |

With the strip at the 5.40 um that its own logic needs and the east column
at 60%, both refused above, A would reach only about 48.3% and B about
51.1% (arithmetic on the measured areas, not run), so no change within
the measured limits closes this miss. A larger top or smaller partitions
would give the channels and strip their room back.

Three attempts on `decoder_b`'s utilization, a miss of release 1.0 (56.0%); the third is in the flow since commit 53e637f and met it in run clean-2 (54.9%):

| Attempt | Run, commit | Result |
|---|---|---|
| Fewer hold buffers through the clock ECO, which delays a register on a mixed clock net at its own pin | clean-1, c53ec92 | Taken into the flow: hold buffers 1,052 to 849, utilization 56.08% to 56.02%, still 0.02 point over the tolerance |
| A cut two rows shorter (12.69 um for 13.23 um), the most that keeps `highland_b` inside its die-area goal | decoder_b-cut-1 (scratch, on 085f068, four threads) | Utilization 54.9%, but the ECO stage ended at setup -32.9 ps (+13.1 ps at the final stage), so the cut was not taken in |
| The same cut at seven threads, then the last ECO stage's two rounds of repair on the extracted layout, which the flow runs only at the tops | decoder_b-cut-2 (scratch, on 4e6b496) | Utilization 54.9%; `signoff run` passed every item but the record (setup +20.8 ps, hold +4.3 ps, die 20,776 um2); not yet in the flow |

At seven threads the cut's placement, routes and ECO stage came out byte
for byte as at four, so the ECO stage's miss is no chance of the draw: it
repairs on global-route estimates, which read the worst path 48.9 ps
better than extraction (run decoder_b-cut-2). Taking the last ECO stage
into the partitions' flow changes `decoder_a`'s database too (setup
+16.5 ps, hold +0.8 ps, utilization 51.8%), and revision B's die becomes
100,733 um2 against the goal of 100,880 um2. The shorter cut also brought
`decoder_b`'s register skew miss above.

Known weaknesses, none of which changes a released figure:

* The hand-off SDC of each mode is written from the flow's session with
  both corners loaded, so its port budgets count from the register that
  that session takes as nearest the mean clock arrival, not the one that
  sign-off chooses one corner at a time; read alone with the partition's
  model, revision A's func SDC gave setup -3.1 ps at SS in run clean-5,
  where sign-off read +0.2 ps, and +16.3 ps in run clean-6, where
  sign-off read +15.7 ps (`make handoff-check-a`).
* `highland_a`'s worst setup path at SS is `llr_start` to
  `llr_ready_reg` in runs clean-4 to clean-6 (-3.0, +0.2 and +15.7 ps at
  sign-off): the input passes some ten gates to the register, and its
  margin has moved by up to 15 ps from run to run of the same RTL.
* The route clean-up moves a load off a hold buffer when the hold through
  it reads at least 5 ps on placement estimates of the changed nets; the
  move in revision A read 6.6 ps there, and sign-off read the level's hold
  at +3.9 ps (FF) after the route.
* The last ECO stage's detour report (`report_route_detours`) passes the
  nets' names with their escapes to `report_wire_length`, which leaves
  such nets out without a message, as the route clean-up's clock length
  count found for 180 of `decoder_a`'s clock nets; the report is a record
  only, and its names were not mended.
* `decoder_b`'s last ECO rounds stand as built at commit 4368066; the
  port-budget shift of commit 747ebf1 acts only at levels with hardened
  blocks, so the rounds would come out the same (read from the code, not
  run; `decoder_a`'s rounds, run again, did).
* Revision B's scan chains are traced in its layout, not simulated.
* DRC runs on the windows that `signoff` samples at each level (for
  example 228 of 1,140 in `highland_a`), and LVS traces metal to the
  cells' pins, since the kit has no LVS deck.
* The SRAMs are the kit's placeholder macros with typical-only timing
  views, so figures that touch them are estimates.
* The mutant check still counts the tops' three survivors; each is
  answered by a formal proof that rests on facts read from the RTL of the
  units around it (formal/README.rst).
* Up to commit 1189cb7, `report_nets` in flow/eco_procs.tcl dropped the
  backslashes of escaped net names, so the ECO stages could not route such
  a net again by name; no released database depends on it (every ECO
  detailed route of run clean-1 ended at 0 violations). The reader now
  splits on spaces, and CI's test-flow checks it.
* The partition ECO stage's repair after the clock ECO runs before any new
  parasitics estimate (OpenROAD prints EST-0027), so the inserted clock
  buffers' nets are timed without wires there, and its later repairs judge
  global-route estimates, which read decoder_b-cut-2's worst path 48.9 ps
  better than extraction (a setup repair added there found nothing); the
  partitions' final setup is what the extracted layout gives, with no
  repair on it (+13.1 ps at the final stage fell to -32.9 ps in runs
  decoder_b-cut-1 and decoder_b-cut-2).
* A detailed route of the last ECO stage that stops on a pin without an
  access point (DRT-1231) is started again in a session of its own that
  routes every signal net, which costs about a complete detailed route; the
  cause at those pins (the scan-enable, scan and data inputs of registers,
  some on nets that the round had not touched) was not analysed, and the
  route clean-up still takes up only the stopped pin's nets.
* From an empty build folder on the machine of run clean-7 (15 cores at
  2.0 GHz) the partitions took 4 h 14 min to their views (4 h 26 min in
  run clean-8 on another machine of that kind), about twice run
  clean-1's stage times, and revision B's top took over five hours more
  in run clean-6, so a release build does not fit in one working session
  of the flow's machine and needs its build folder to survive between
  sessions.
* The release build of run clean-1 took five passes of `make signoff` in
  one build folder; one uninterrupted pass at the release commit has not
  been run.
* The interface's bound of 3,126 cycles from a frame's last word taken to
  its last word out is derived for decoders that do not wait for output
  credits (specification, Frames and idle); no input that makes one wait
  there was found or ruled out. The testbench checks the bound on every
  frame whose output stays ready, and its longest case, a frame behind
  one that just missed its join, took 2,578 cycles. Frames that end
  short after one word, back to back, are not among the testbench's
  cases.
* The testbench does not cover a frame paused after some words and then
  ended short, a ring input that is high on the first edge after
  `ring_rst_n` rises and low only on the second, or the paused-input rule
  with `dec_ready` toggling, since its timer skips any frame whose output
  was not ready throughout. Its ring checker takes the node as out of reset
  from the third edge after the rise, one edge earlier than the interface
  promises.
* The mutant check on the top draws a survivor in the scheduler (mutant
  13, `slide == 5'd19` with bit 2 stuck at 0 in the logic of
  `load_active`), which makes slide 23 write one load word in its first
  cycle when a late frame's position 0 is already held. With the mutant
  applied by hand, both `gaps` runs still pass, though their late-follower
  probes put such a frame on every decoder, and the write carries no
  column 9, which alone releases held words. Whether any input makes it
  visible was not settled, and no proof was run.

## RTL freeze

The RTL is frozen at commit 5d87e90, whose last change registers the core
reset once for each area of the die. From that commit on, CI also runs
coverage on the top, which holds every module (lines 99.9%, branches 99.4%).

Two changes to the top's RTL were made after the freeze, each for a setup
miss of a routed top whose cause lay in the RTL's structure, so that no ECO
on the database could remove it:

* Slot reader select (`rtl/top_slot_reader.sv`). In run highland_a-route-2
  the worst path (-40.0 ps at SS) was lane 2's read-multiplexer select, a
  3-bit slot register whose decode had 384 loads and reached them through
  ten repair buffers in series. Each reader now decodes its slot one stage
  earlier and registers the select once for each half of every slot's bus,
  kept apart through synthesis, so that no select register drives more than
  32 gates (24 select registers in all, since each lane reads three slots).
* Port reset (`rtl/top_output.sv`). In run highland_b-route-2 the port
  reset missed setup by -47.9 ps on its way from the core reset
  synchronizer at the south edge to about 160 output registers in the east
  column. It now clears only the two valid flags of the decoded output, and
  the data registers take the east column's registered reset copy. At the
  ports only one thing changes: during a core reset `dec_data`, `dec_last`
  and `dec_status` clear one cycle after `dec_valid` and may show one more
  word while `dec_valid` is low.

The bench, coverage (lines 99.9%, branches 99.4%) and mutants (28 of 30 and
19 of 20, the same three survivors) were run again on the changed RTL, and a
random comparison of the old and new modules over 400,000 cycles found no
difference in any transferred word.

Three later changes to the top's RTL mend behaviour at the ports, each with
a testbench check that fails on the RTL before it (tests/bench/README.rst):

* Frame start at the slot readers (`rtl/top_slot_reader.sv`). A reader
  sends a frame to its decoder only once 60 of its words (positions 0 to 5)
  are in the slot or the frame has ended, so that a frame's paused input no
  longer holds back the frames before it. A frame into an idle block
  leaves about 50 cycles later than before, and the interface's Throughput
  section bounds the cycles from a frame's last word taken to its last word
  out.
* Byte numbering after a ring reset (`rtl/top_ring_node.sv`). The node
  takes no byte after a ring reset until `ring_in_valid` has been low, so
  that a packet stream that runs on through the reset is taken up again at
  a packet boundary.
* Saturation level of a frame (`rtl/top_framer.sv`). The level is the one
  in force in the cycle before the start word is taken, the cycle whose
  enable raised `llr_ready`, also for a start word that ends a frame short
  and opens its slot later. Commit 4fce384 sampled it with the start word,
  and commit e17573d moved it one cycle earlier, since a write that clears
  enable could change the level in the very cycle of the transfer.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The CI checks: model checks, a unit test of the ECO stages' violation-report readers (tclsh), lock, design, bench, mutants and coverage through `signoff`, the flow of `decoder_a` through global placement, `signoff run --early` on every level, and the floorplan check |
| `make place` | Synthesis, floorplan and placement of `decoder_a` and `highland_a` |
| `make decoder_a-gds` | One level through clock tree, routing, fill, the ECO stage, the last ECO stage's two rounds, the route clean-up and GDS (any of the four levels) |
| `make handoff-a` | Hand-off views of revision A: GDS, LEF, Liberty per corner, netlists, SPEF and SDC |
| `make handoff-b` | The same for revision B |
| `make integration-tables RUN_A=... RUN_B=... PARTITION_RUN_A=... PARTITION_RUN_B=...` | The integration notes' tables from the built databases, reports and models (needs `make highland_a-ir highland_b-ir` first) |
| `make signoff` | `signoff run` at every level, partition first, and the project's own scripts; hours |
| `python3 model/run_checks.py` | The reference model's checks |
| `bash tests/bench/run.sh` | The top-level testbench, every run |

`make test` is the test command that CI runs (`.ci/run`).

The project needs these installed tools: OpenROAD and OpenSTA, Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), Python 3.11 with numpy, Tcl 8.6
(`tclsh`, which `.ci/run` installs where it is missing), and the
sign-off command `signoff`, which is the project's sign-off: only its
`SIGNOFF PASS` counts as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, floorplan and design review |
| `rtl/` | SystemVerilog RTL; `rtl/lib/` wrappers, `rtl/macros/` SRAM simulation models |
| `model/` | Bit-exact reference model, schedule checks and case generator |
| `tb/` | Top-level self-checking testbench |
| `tests/` | Test cases (`tests/cases/`, generated by the model), unit harnesses, and unit tests of flow procedures (`tests/flow/`) |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow: synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO, views |
| `mk/` | Make rules of the project's own sign-off scripts |
| `scripts/` | The project's own checks: floorplan, scan flush, four-state, utilization, SLVT, clock tree, pin match, flat timing |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `runs/` | Table of runs and a record of each run that decided something |
