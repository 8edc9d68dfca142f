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
| Frame time, each decoder (bench `decode_cycles`) | at most 1,200 cycles | 1,200 | bench workload on RTL, 3c4f351 |
| Frame interval, block (bench `frame_interval_cycles`) | at most 300 cycles | 300 | bench workload on RTL, 3c4f351 |
| Layer loop, APP read to write-back | at most 12 cycles | 11 | decoder harness and model schedule check, 81c317f |
| Setup at SS, 1.0 GHz, `decoder_a` | slack at least 0 | +30.9 ps after the ECO stage (-2.3 ps before it) | decoder_a-eco-1, 78480e5 |
| Hold at SS and FF, `decoder_a` | slack at least 0 | +2.7 ps | decoder_a-eco-1, 78480e5 |
| Setup and hold, `decoder_b` | slack at least 0 | setup -9.9 ps, hold -3.1 ps (SS) | decoder_b-eco-1, 78480e5 |
| Setup at SS, `highland_a` | slack at least 0 | -71.3 ps after the clock tree and -451.7 ps after global routing (flow's figures; an unbuffered 982 ps wire into a partition pin, a scan end, cross-die paths); globally routed with no overflow, not routed in detail | highland_a-groute-1, a9736f2 |
| Top's clock tree, `highland_a` | registers with the partitions' registers | taps at 449 to 484 ps, registers 525 ps, partition pins within 12 ps of target (SS, placement parasitics); 2,607 hold buffers (6,063 on the first tree) | highland_a-cts-2, a9736f2 |
| Port registers against the mean clock arrival, `decoder_a` | within 5% of the period (the command's bar on this kit) | 55.8 ps (48 ps before the ECO's reroute) | decoder_a-eco-1, 78480e5 |
| Register clock skew, `decoder_a` (own script) | at most 60 ps | 92.6 ps at SS | decoder_a-eco-1, 78480e5 |
| Slew, `decoder_a` | at most 320 ps (kit) | 4 pins at up to 323 ps | decoder_a-eco-1, 78480e5 |
| Static IR drop, partition share | at most 0.4% | 0.27% | decoder_a-final-2, bd376cb |
| Static IR drop, top share | at most 1.6% | A: 1.31% VDD, 0.55% VSS at the floorplan, 1.38% and 1.13% at 3.5 W/mm2; B: 1.31% and 0.55%, 1.38% and 0.98% | highland_a-groute-1, a9736f2 |
| DRC and LVS, `decoder_a` | clean | clean (DRC on 50 of 247 windows, as the command samples) | decoder_a-eco-1, 78480e5 |
| Scan chains, `decoder_a` (own flush simulation) | every chain shifts | 4 chains of 2,362 flops shift | decoder_a-eco-1 netlist, 78480e5 |
| SLVT share of cells | at most 32% | 0.3% (`decoder_a`), 2.0% (`highland_a` placed) | decoder_a-eco-1, highland_a-cts-1 |
| Utilization, revision A | 51% partition, 50% top | 50.7% partition (routed, own script); top 40.4% at sizing, since the columns got the logic room that global routing needed | decoder_a-eco-1; highland_a-groute-1 |
| Utilization, revision B | 55% partition, 54% top | 55% partition at sizing, routed clean; top 42.7% at sizing | decoder_b-eco-1; highland_a-groute-1 |
| B's pins against A's | exact on the kept edges | 160 of 160 partition pins exact; top's 213 west, south and east pins exact at the floorplan (scratch run of the pin script), flags moved with the edge | decoder_b floorplan, ed219a7; highland_b floorplan, a9736f2 |
| Channels between partitions | at most 10 um | 3.24 um | highland_a-groute-1, a9736f2 |
| Global routing overflow, tops | none | `highland_a` 0; `highland_b` 8 (M6 over the partitions) | highland_a-groute-1, a9736f2 |
| Synthesized cells, `decoder` | planned 52,000 | 60,551 (within the 1.5 bar) | decoder_a-final-2, bd376cb |
| Mutants caught | every survivor explained | top bench 28 of 30; partition 29 of 30, the survivor shown unobservable by reasoning and a scratch proof with the clock gate left out | CI, 3c4f351; decoder_a-mutants-1, 53f52e5 |
| Coverage, `decoder_a` | as the command requires | lines 99.8%, branches 99.4% | decoder_a-final-2, bd376cb |
| Sign-off (`signoff run`, every level) | SIGNOFF PASS | `decoder_a`: 25 checks pass, port-register spread and 4 slew pins fail; `decoder_b`: slack, slew and port spread fail; the tops are not routed in detail, so they have no whole run | decoder_a-eco-1, decoder_b-eco-1, 78480e5 |

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The CI checks: model checks, lock, design and bench through `signoff`, the flow of `decoder_a` through global placement, `signoff run --early` on every level, and the floorplan check |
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
