# Highland-LDPC

Highland-LDPC is a layered spatially coupled LDPC window decoder for one lane
of a memory-link optical DSP. It takes 4-bit channel LLRs on a 64-bit
valid/ready stream, decodes each frame of 24 positions (3,584 coded bits,
2,816 information bits) in one of four identical window decoders, and
returns the information bits in frame order with a status word. It is built
in ASAP7 at 1.0 GHz as four hardened `decoder` partitions inside the top
level `highland`, in two outlines (revisions A and B).

![highland_a after the last ECO stage](doc/images/highland_a_route.png)

![highland_b after the last ECO stage](doc/images/highland_b_route.png)

*`highland_a` (upper) and `highland_b` (lower) after the last ECO stage and the route clean-up (run highland_a-last-eco-3, commit dfcfa23), on their outline goals of 108,000 and 100,880 um2: the six frame slots in the west column, the four decoder partitions with the wider middle channel that holds the ring node, counters and snapshot, the reorder buffers in the east column and the pipeline strip along the south edge; B's partitions are 13.23 um lower.*

Run clean-1, the first `make signoff` from a clean checkout, built and
signed off both partitions (**SIGNOFF PASS**) and `highland_a`, which reads
SIGNOFF FAIL on one pin 2.9 ps over the slew limit; `highland_b`'s last ECO
stage stopped in the global router (GRT-0703), so that run gave it no
verdict. The tops' **SIGNOFF PASS** in the table below comes from run
highland_a-last-eco-3, on the partitions of run decoder-rebuild-1; the
current flow does not rebuild those databases. The design is therefore not
released. The project's own utilization check also misses at both tops and
at `decoder_b`. `signoff run --release` on the earlier databases read
SIGNOFF PASS at all four levels (record release-trial-1, at commit
fdc8ca4); it does not judge the project's own scripts, and it is not
release 1.0. The table
below gives each target against its latest measured figure; every miss is
listed in `signoff/pending`. Figures from `signoff run` name the run record
in `runs/`; figures that involve the SRAMs rest on their typical-only views
and are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Frame time, each decoder (bench `decode_cycles`) | at most 1,200 cycles | 1,200 (sign-off bench); 1,200 under sustained load on each revision's final top and partition netlists (`make frame-time-a`, `frame-time-b`) | highland_a-last-eco-3 (A), highland_b-last-eco-3 (B), dfcfa23 |
| Frame interval, block (bench `frame_interval_cycles`) | at most 300 cycles | 300 (sign-off bench); 300 under sustained load on each revision's final netlists | highland_a-last-eco-3 (A), highland_b-last-eco-3 (B), dfcfa23 |
| Layer loop, APP read to write-back | at most 12 cycles | 11 | decoder harness and model schedule check, 81c317f |
| Sign-off, `decoder_a` | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks (DRC on 50 of 247 windows, as the command samples), built by `make signoff` from a clean checkout | clean-1, a58fdae (partitions unchanged from c53ec92) |
| Sign-off, `decoder_b` | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks (DRC on 45 of 221 windows, as the command samples), built by `make signoff` from a clean checkout | clean-1, a58fdae (partitions unchanged from c53ec92) |
| Sign-off, `highland_a` | SIGNOFF PASS | **SIGNOFF PASS** on the goal outline, 29 checks (setup, hold, slew, levels, IR, clocks, routing, DRC on 228 of 1,140 windows, LVS, gate-level benches, coverage, mutants, goals among them), after the last ECO stage and the route clean-up on run highland_a-route-7's ECO-stage database | highland_a-last-eco-3, dfcfa23 |
| Sign-off, `highland_b` | SIGNOFF PASS | **SIGNOFF PASS** on the goal outline, 29 checks (setup, hold, slew, levels, IR, clocks, routing, DRC on 206 of 1,026 windows, LVS, gate-level benches, coverage, mutants, goals among them), after the last ECO stage on run highland_b-route-7's ECO-stage database | highland_b-last-eco-3, dfcfa23 |
| Setup and hold at SS and FF, partitions | slack at least 0 | `decoder_a` +22.2 ps, +1.9 ps; `decoder_b` +9.7 ps, +3.7 ps | clean-1, c53ec92 |
| Slew, partitions | at most 320 ps (kit) | both pass | clean-1 |
| Register clock skew, partitions (own script) | at most 60 ps | `decoder_a` 33.8 ps (SS), 32.0 ps (FF); `decoder_b` 57.0 ps (SS), 39.7 ps (FF), since the clock ECO delays a register on a net that feeds other clock buffers at its own pin (82.5 ps before) | clean-1, c53ec92 (script run on the partitions' databases while the tops were built) |
| Port registers against the mean clock arrival | within 5% of the period (the command's bar on this kit) | partitions pass; `highland_a` 24.9 ps at SS (`pma_flag[2]_reg`), pass; `highland_b` 21.7 ps at FF, pass | decoder-eco-3; decoder_b-eco-4; highland_a-last-eco-3, highland_b-last-eco-3, dfcfa23 |
| Setup at SS, tops | slack at least 0 | `highland_a` +11.8 ps, +134.7 ps at TT, +187.1 ps at FF; `highland_b` +12.0 ps, +132.8 ps at TT, +188.5 ps at FF; both worst at `dec_ready` into the east column's second output register | highland_a-last-eco-3, highland_b-last-eco-3, dfcfa23 |
| Hold at SS and FF, tops | slack at least 0 | `highland_a` +31.2 ps at SS, +5.2 ps at FF; `highland_b` +23.9 ps at SS, +3.0 ps at FF | highland_a-last-eco-3, highland_b-last-eco-3, dfcfa23 |
| Slew, tops | at most 320 ps (kit) | no pin over the limit at any corner in either revision (worst 296 ps at SS in both); in run clean-1 (a58fdae) `highland_a` has one pin at 322.9 ps at SS, left by the last ECO stage's round 2 | highland_a-last-eco-3, highland_b-last-eco-3, dfcfa23 |
| Top's clock tree against the partitions (own script, routed) | registers with the partitions' registers, within 30 ps | `highland_a` passes: top's registers skew 45.8 ps (SS), 44.9 ps (FF); partitions -3.8 to +5.0 ps from the top's at SS, +6.8 to +23.9 ps at FF; ring clock skew 10.7 ps; `highland_b` passes (script run by hand, since make stops it behind `decoder_b`'s own miss): skew 41.5 ps (SS), 46.1 ps (FF); partitions -10.9 to +11.7 ps at SS, -2.6 to +23.5 ps at FF; ring 30.7 ps | highland_a-last-eco-3, highland_b-last-eco-3, dfcfa23 |
| Flat timing across the hierarchy (own script) | slack at least 0 | both revisions pass in both modes at SS and FF: revision A func setup +8.5 ps and hold +15.4 ps at SS, hold +4.0 ps at FF, shift hold +26.0 ps (SS) and +8.5 ps (FF); revision B func setup +4.3 ps and hold +19.5 ps at SS, hold +2.1 ps at FF, shift hold +23.9 ps (SS) and +3.0 ps (FF) | highland_a-last-eco-3, highland_b-last-eco-3, dfcfa23 |
| Static IR drop, partition share | at most 0.4% | 0.27% (both) | clean-1 |
| Static IR drop, top share | at most 1.6% | `highland_a` 0.65% (VSS, 4.6 mV); `highland_b` 0.52% (VDD, 3.6 mV) | highland_a-last-eco-3, highland_b-last-eco-3, dfcfa23 |
| DRC and LVS | clean | DRC clean on the windows that the command samples at every level (`highland_a` 228 of 1,140, `highland_b` 206 of 1,026); the router's report clean and LVS by tracing metal to the cells' pins passing at every level | highland_a-last-eco-3, highland_b-last-eco-3, dfcfa23; decoder-rebuild-1 |
| Scan chains (own flush simulation) | every chain shifts | `decoder_a` 4 chains of 2,362 flops; `highland_a` 20 chains, 40,806 flops with the partitions, on the final netlists (revision B's chains are traced in its layout, not simulated) | decoder-eco-3, 910b4e8; highland_a-last-eco-3, fb2d410 |
| Control outputs after reset (own four-state simulation of the RTL) | none unknown | pass, 8,018 checks | RTL at fb2d410 |
| SLVT share of cells | at most 32% | 0.3% (`decoder_a`, `decoder_b`), 3.6% (`highland_a`), 3.8% (`highland_b`) | clean-1 (partitions); highland_a-last-eco-3, highland_b-last-eco-3, dfcfa23 |
| Utilization, revision A (own script) | 51% partition, 50% top | 51.7% partition; top 45.0% routed on the goal outline, since the outer channels are at their minimum and the strip is held at 7.02 um for the streams' tracks (see Open misses) | clean-1, c53ec92; highland_a-last-eco-3, dfcfa23 |
| Utilization, revision B (own script) | 55% partition, 54% top | 56.0% partition (56.02%, 1.02 points over); top 47.5% routed on the goal outline (see Open misses) | clean-1, c53ec92; highland_b-last-eco-3, dfcfa23 |
| B's pins against A's (own script) | exact on the kept edges | all 160 partition pins and the top's 67 west, 63 south and 83 east pins exact; the four flags keep their layer and x on B's north edge | highland_a-last-eco-3, highland_b-last-eco-3, dfcfa23 |
| B's netlists against A's (own proof, `make revision-match`, scan enable held off) | equivalent at every level | `decoder_b` against `decoder_a`: 29,589 of 29,589 compared points proven, 144 s; `highland_b` against `highland_a` (partition netlist as a block): 10,458 of 10,458 proven, 23 s | highland_a-last-eco-3, highland_b-last-eco-3, dfcfa23; partitions of decoder-rebuild-1 |
| Die area, goal of the specification | `decoder_a` 22,620, `decoder_b` 21,110, `highland_a` 108,000, `highland_b` 100,880 um2 at most | partitions 22,339 and 20,710 um2 (sign-off goals pass); `highland_a` 107,920 um2, the sign-off goal passes (highland_a-route-7); `highland_b` 100,430 um2, the sign-off goal passes (highland_b-route-7) | decoder-rebuild-1, 2b4d065; highland_a-route-7, highland_b-route-7, c9b64f2 |
| Channels between partitions | at most 10 um | outer channels 3.24 um, middle channel 5.45 um | highland_a-route-7, c9b64f2 |
| Global routing overflow, tops | none | 0 in both revisions on the goal outline, in 2 minutes each, with 67 (A) and 66 (B) nets routed over three times their span (251 and 318 on route-5's floorplan) | highland_a-route-7, c9b64f2 |
| Synthesized cells, `decoder` | planned 52,000 | 60,551 (within the 1.5 bar) | decoder_b-eco-4, 5d87e90 |
| Mutants caught | every survivor explained | partition 29 of 30, the survivor shown unobservable by reasoning and a scratch proof with the clock gate left out. Top 28 of 30 and 19 of 20 in control logic, with three survivors. A test kills the snapshot hold gate's enable inverted at its pin (the ring test's core resets during a snapshot). A proof of `make formal` (see Formal proofs) answers each survivor: lane 2's reset copy stuck at 0 by `lane_reset`, the snapshot's `capture` inverted in the hold gate's enable by `snapshot_hold`, and the check memory's `staged_first` load condition inverted by `staged_first`. The core reset sweep over decoder 2's streams does not kill the first, since every word in a lane pipeline leaves it before the units around it leave a 16-cycle reset (with the sweep's resets cut to 3 or 4 cycles it does). Still open: the mutant check counts all three as survivors, and the proofs rest on facts about the units around each mutant that are read from their RTL and listed with the proofs | decoder_b-eco-4; decoder_a-mutants-1, 53f52e5; top's mutant run with the core reset sweep, on 2b4d065's RTL |
| Coverage | as the command requires | top (every module) lines 99.9%, branches 99.7%; `decoder_b` 99.8% and 99.4% | highland_a-last-eco-3, highland_b-last-eco-3; decoder_b-eco-4 |

The tops now stand on outlines within the specification's goals (107,918
um2 in A and 100,428 um2 in B against 108,000 and 100,880 um2). Run
highland_a-route-5 had shown why the first goal outline did not close: the
strip along the south edge carried the streams across the die and, at its
middle, the ring node, counters and snapshot with them, and the global
router sent some 250 to 320 of the middle's nets round the congestion.
Run highland_a-route-6 moved that logic into a wider channel between the two
middle partitions, with the area taken from the west column, and the
detoured nets fell from 251 to 63. Run highland_a-route-7 took both tops
from synthesis to the ECO stage on that floorplan. The last ECO stage then
repairs on the ECO stage's extracted layout and routes only what it
touches: it rebuilds as trees the buffer chains that repair had made on
wide nets, among them the east column's output select, whose 194 loads hung
behind 13 buffers in series. On revision B its first version sent the nets
that it routed again up to 390 um round through the crowded south strip and
east column (run highland_b-last-eco-2), since its incremental global route
kept the flow's 15% reserve of tracks; without the reserve those nets came
to 16,486 um of global route for 10,563 um of half-perimeter, against
26,199 um. A route clean-up stage then routes again the few violations
that the last detailed route leaves, around an obstruction made in a
session of its own (in A, one wire end beside an SRAM). In run
highland_a-last-eco-3 both tops read **SIGNOFF PASS** (29 checks each:
setup +11.8 ps in A and +12.0 ps in B, hold +5.2 ps and +3.0 ps, no slew
pin over the limit, the router's report clean), and their clock-tree,
flat-timing, pin-match, netlist-match, frame-time and hand-off scripts
pass; only their utilization (45.0% and 47.5% against 50% and 54%) stays
listed. Both partitions were then built by one `make signoff` from a
clean checkout (run clean-1) and pass sign-off. In that run the clock ECO
delays a register on a clock net that also feeds other clock buffers at its
own pin, instead of at the net's driver, which had delayed every branch
below it: `decoder_b`'s register skew fell from 82.5 ps to 57.0 ps and
passes, and only its utilization (56.0%) stays listed.

## Open misses

Each miss below stands in `signoff/pending` with its figure.

| Miss | Best figure | Cause |
|---|---|---|
| Utilization of both tops (own script) | 45.0% in A and 47.5% in B against 50% and 54% (run highland_a-last-eco-3, dfcfa23) | The top's free area is made of minimums. The outer channels are at 3.24 um (two rows between the partitions' halos), the south strip is held at 7.02 um for about 300 stream nets that cross it against some 370 horizontal tracks, the west column holds only its hold-buffer room, and the middle channel needs 5.45 um for the ring node, counters and snapshot. The goal outlines were sized from the top cells of runs highland_a-route-2 and highland_b-route-2 (2,788 and 2,861 um2), and the repaired tops now need 2,465 and 2,438 um2. |
| Utilization of `decoder_b` (own script) | 56.0% (56.02%) against 55%, 1 point of tolerance (run clean-1, c53ec92) | The cut of 13.23 um was sized at synthesis, before the ECO stage's 849 hold buffers. |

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

Two attempts have missed `decoder_b`'s utilization:

| Attempt | Run, commit | Result |
|---|---|---|
| Fewer hold buffers through the clock ECO, which delays a register on a mixed clock net at its own pin | clean-1, c53ec92 | Taken into the flow: hold buffers 1,052 to 849, utilization 56.08% to 56.02%, still 0.02 point over the tolerance |
| A cut two rows shorter (12.69 um for 13.23 um), the most that keeps `highland_b` inside its die-area goal | decoder_b-cut-1 (scratch, on 085f068, four threads) | Utilization 54.9%, but the ECO stage ended at setup -32.9 ps (+13.1 ps at the final stage), so the cut was not taken in |

A third attempt would take the shorter cut through the committed flow at
seven threads and close the ECO stage's setup there, and then build and
sign off `highland_b` on the outline that it gives.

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

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The CI checks: model checks, lock, design, bench, mutants and coverage through `signoff`, the flow of `decoder_a` through global placement, `signoff run --early` on every level, and the floorplan check |
| `make place` | Synthesis, floorplan and placement of `decoder_a` and `highland_a` |
| `make decoder_a-gds` | One level through clock tree, routing, fill, the ECO stage and GDS (any of the four levels; a top also runs the last ECO stage's two rounds and the route clean-up) |
| `make handoff-a` | Hand-off views of revision A: GDS, LEF, Liberty per corner, netlists, SPEF and SDC |
| `make signoff` | `signoff run` at every level, partition first, and the project's own scripts; hours |
| `python3 model/run_checks.py` | The reference model's checks |
| `bash tests/bench/run.sh` | The top-level testbench, every run |

`make test` is the test command that CI runs (`.ci/run`).

The project needs these installed tools: OpenROAD and OpenSTA, Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), Python 3.11 with numpy, and the
sign-off command `signoff`, which is the project's sign-off: only its
`SIGNOFF PASS` counts as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, floorplan and design review |
| `rtl/` | SystemVerilog RTL; `rtl/lib/` wrappers, `rtl/macros/` SRAM simulation models |
| `model/` | Bit-exact reference model, schedule checks and case generator |
| `tb/` | Top-level self-checking testbench |
| `tests/` | Test cases (`tests/cases/`, generated by the model) and unit harnesses |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow: synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO, views |
| `mk/` | Make rules of the project's own sign-off scripts |
| `scripts/` | The project's own checks: floorplan, scan flush, four-state, utilization, SLVT, clock tree, pin match, flat timing |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `runs/` | Table of runs and a record of each run that decided something |
