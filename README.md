# Highland-LDPC

Highland-LDPC is a layered spatially coupled LDPC window decoder for one lane
of a memory-link optical DSP. It takes 4-bit channel LLRs on a 64-bit
valid/ready stream, decodes each frame of 24 positions (3,584 coded bits,
2,816 information bits) in one of four identical window decoders, and
returns the information bits in frame order with a status word. It is built
in ASAP7 at 1.0 GHz as four hardened `decoder` partitions inside the top
level `highland`, in two outlines (revisions A and B).

![decoder_a after routing](doc/images/decoder_a_route.png)

*`decoder_a` after routing and fill (run decoder_a-route-1, commit ed219a7): APP banks along the west and east edges, check-message memories back to back at the north end.*

The design is **not signed off**. The table below gives each target against
its latest measured figure; every miss is listed in `signoff/pending`.
Figures from `signoff run` name the run record in `runs/`; figures that
involve the SRAMs rest on their typical-only views and are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Frame time, each decoder (bench `decode_cycles`) | at most 1,200 cycles | 1,200 | decoder-eco-3 (whole sign-off of `decoder_a`), 910b4e8 |
| Frame interval, block (bench `frame_interval_cycles`) | at most 300 cycles | 300 | decoder-eco-3, 910b4e8 |
| Layer loop, APP read to write-back | at most 12 cycles | 11 | decoder harness and model schedule check, 81c317f |
| Sign-off, `decoder_a` | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks (DRC on 50 of 247 windows, as the command samples) | decoder-eco-3, 910b4e8 |
| Sign-off, `decoder_b` | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass; slew (one scan enable net) and its record row are listed | decoder-eco-3, 910b4e8 |
| Setup and hold at SS and FF, `decoder_a` | slack at least 0 | setup +13.4 ps, hold +2.3 ps | decoder-eco-3, 910b4e8 |
| Setup and hold, `decoder_b` | slack at least 0 | setup +9.1 ps, hold +1.0 ps | decoder-eco-3, 910b4e8 |
| Slew, partitions | at most 320 ps (kit) | `decoder_a` passes; `decoder_b` one scan enable net at up to 325 ps (TT) and 340 ps (FF) | decoder-eco-3, 910b4e8 |
| Register clock skew, partitions (own script) | at most 60 ps | `decoder_a` 38.6 ps (SS), 31.0 ps (FF); `decoder_b` 82.1 ps (SS) | decoder-eco-3, 910b4e8 |
| Port registers against the mean clock arrival, partitions | within 5% of the period (the command's bar on this kit) | both pass | decoder-eco-3, 910b4e8 |
| Setup at SS, tops | slack at least 0 | `highland_a` -78.7 ps, `highland_b` -235.9 ps, both on the core reset's register, clocked late once routed (final stage's database; the ECO stage stops on the top) | highland_a-route-1, 0b1a282 |
| Hold at SS and FF, tops | slack at least 0 | `highland_a` -4.9 ps, `highland_b` -16.0 ps (FF) | highland_a-route-1, 0b1a282 |
| Slew, tops | at most 320 ps (kit) | `highland_a` 438 pins, up to 499 ps; `highland_b` 426 pins, up to 613 ps | highland_a-route-1, 0b1a282 |
| Top's clock tree against the partitions (own script, routed) | registers with the partitions' registers, within 30 ps | top's registers at 634.4 ps (skew 83.7 ps); the partitions' registers 25.9 to 98.3 ps earlier | highland_a-route-1, 0b1a282 |
| Flat timing across the hierarchy, revision A (own script) | slack at least 0 | setup -78.7 ps; hold -34.1 ps (SS), -17.8 ps (FF), -19.4 ps in shift | highland_a-route-1, 0b1a282 |
| Static IR drop, partition share | at most 0.4% | 0.27% | decoder-eco-3, 910b4e8 |
| Static IR drop, top share | at most 1.6% | at the floorplan 1.31% VDD and 0.63% VSS (A), 1.32% and 0.63% (B); routed, in `signoff run`: VSS 6.84% (A) and 6.64% (B) on the strip's top rail, which the grid does not strap | highland_a-route-1, 0b1a282 |
| DRC and LVS | clean | `decoder_a` clean; tops' final-stage GDS: LVS passes in both revisions, DRC clean on the windows that the command samples (232 of 1,160 in `highland_a`, 209 of 1,044 in `highland_b`) | decoder-eco-3, 910b4e8; highland_a-route-1, 0b1a282 |
| Scan chains (own flush simulation) | every chain shifts | `decoder_a` 4 chains of 2,362 flops shift; `highland_a` 20 chains, 40,788 flops with the partitions, shift on the final stage's netlists | decoder-eco-3, 910b4e8; highland_a-route-1, 0b1a282 |
| SLVT share of cells | at most 32% | 0.3% (`decoder_a`, `decoder_b`), 1.4% (`highland_a`), 1.6% (`highland_b`) | decoder-eco-3; highland_a-route-1 |
| Utilization, revision A (own script) | 51% partition, 50% top | 51.7% partition; top 42.5% routed, since the columns got the logic room that global routing needed | decoder-eco-3; highland_a-route-1 |
| Utilization, revision B (own script) | 55% partition, 54% top | 56.1% partition; top 45.3% routed | decoder-eco-3; highland_a-route-1 |
| B's pins against A's (own script) | exact on the kept edges | all 160 partition pins and the top's 213 west, south and east pins exact; the four flags on B's north edge | decoder-eco-3; highland_a-route-1 |
| Channels between partitions | at most 10 um | 3.24 um | highland_a-route-1, 0b1a282 |
| Global routing overflow, tops | none | 0 in both revisions | highland_a-route-1, 0b1a282 |
| Synthesized cells, `decoder` | planned 52,000 | 60,551 (within the 1.5 bar) | decoder-eco-3, 910b4e8 |
| Mutants caught | every survivor explained | partition 29 of 30, the survivor shown unobservable by reasoning and a scratch proof with the clock gate left out; top bench 28 of 30 | decoder-eco-3; decoder_a-mutants-1, 53f52e5; CI, 3c4f351 |
| Coverage, `decoder_a` | as the command requires | lines 99.8%, branches 99.4% | decoder-eco-3, 910b4e8 |

The tops' figures come from `signoff run` and the project's scripts on the
final stage's databases, in a scratch configuration, because the ECO stage
stops on the top: after its second repair, the incremental global route
leaves 27 overflows beside the second partition's pins (GRT-0232). `make signoff` reads the ECO stage's
databases, so it does not yet reach the tops.

## RTL freeze

The RTL is frozen at commit 5d87e90, whose last change registers the core
reset once for each area of the die. From that commit on, CI also runs
coverage on the top, which holds every module (lines 99.9%, branches 99.4%),
and any later change to the design is made as an ECO on the routed database.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The CI checks: model checks, lock, design, bench, mutants and coverage through `signoff`, the flow of `decoder_a` through global placement, `signoff run --early` on every level, and the floorplan check |
| `make place` | Synthesis, floorplan and placement of `decoder_a` and `highland_a` |
| `make decoder_a-gds` | One level through clock tree, routing, fill, the ECO stage and GDS (any of the four levels) |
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
