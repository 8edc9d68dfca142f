clean-1
=======

The first ``make signoff`` from a clean clone of the repository into an
empty build folder, at seven threads a stage and two stages side by side
(``make -j2 THREADS=7 signoff``). It rebuilds all four levels from the RTL
to GDS, ECO stages included, signs each off with ``signoff run --record``
and then runs the project's own scripts. This record covers
``decoder_a-clean-1``, ``decoder_b-clean-1``, ``highland_a-clean-1`` and
``highland_b-clean-1``.

Starts and passes
-----------------

==========================  ========  ==========================================
Start                       Commit    Outcome
==========================  ========  ==========================================
First start                 557c522   Stopped after two minutes. The project's
                                      scripts read the final databases by name
                                      and do not build them, so make ran them
                                      first and each failed on a missing file
                                      (``FAIL  build/decoder_a/7_eco.odb does
                                      not exist``). Commit a9fe71b signs off
                                      every level before it runs the scripts,
                                      and lets the top's clock check read the
                                      partition's report whatever the
                                      partition's own verdict.
Second start                a9fe71b   Stopped in the partitions' clock tree
                                      stage to take in the clock ECO change of
                                      commit c53ec92 (below), which the ECO
                                      stage reads.
Pass 1, from 23:26 UTC      c53ec92   Both partitions built and signed off
                                      (SIGNOFF PASS). Both tops built to their
                                      ECO stage; highland_a's last ECO stage
                                      then stopped (below).
Pass 2, from 02:42 UTC      a58fdae   The same checkout, fast-forwarded to the
                                      fix, and ``make -j4 THREADS=7 signoff``
                                      again: make redid the stages whose
                                      recorded inputs had changed.
Pass 3, from 05:59 UTC      085f068   Fast-forwarded to the last ECO stage's
                                      fix of commit 4d2c4be; cut off by the
                                      end of the working session in the tops'
                                      last ECO stages.
Pass 4, from 06:55 UTC      085f068   ``make -j4 THREADS=7 signoff`` again:
                                      both partitions signed off again
                                      (SIGNOFF PASS, the same figures).
                                      highland_a's last ECO stage was killed
                                      by the kernel's out-of-memory killer
                                      (below) and built again by ``make
                                      THREADS=7 build/highland_a/7_eco.odb``;
                                      highland_b's stalled in its detailed
                                      route (below) and was stopped.
Pass 5, from 08:52 UTC      6078f05   Fast-forwarded to the fix of the
                                      detailed route's restart; ``make -j2
                                      THREADS=7 highland_a-gds
                                      highland_b-gds`` built both tops' last
                                      ECO stages, then ``make -j4 THREADS=7
                                      signoff`` signed off every level and
                                      ran the project's scripts.
==========================  ========  ==========================================

Pass 1 stopped in highland_a's last ECO stage::

    [ERROR ORD-0054] odb file build/highland_a/6_eco.odb is invalid: basic_ios::clear: iostream error

The top's ECO stage had written its database as ``GCLK.odb``. It keeps its
output name in a variable, and the top's clock balance, which it sources at
the same scope, had reused that variable for a clock gate's output pin. The
stage's rule then dated the missing database with ``touch``, which left an
empty file. Earlier top runs had not shown it, since their ECO-stage
databases came from before the last ECO stage existed (run
highland_a-route-7). Commit a58fdae gives the variable a name of its own and
makes a stage fail when its database is missing or empty.

In pass 2 make redid the partitions' ECO stage, whose script had changed,
and everything after it. The partitions' databases, netlists, DEF files and
timing and abstract views came out byte for byte equal to pass 1's (their
SPEF files differ only in the date line), so the tops' stages up to their
final stage were not redone: their recorded inputs, the partitions' views
among them, were unchanged.

In pass 1 the partitions' sign-off found no locked limits beside the clone,
so its ``lock`` check was not applicable. ``signoff run --only lock`` on
each partition then passed. The locked limits were in place for pass 2.

Clock ECO
---------

The ECO stage delays early groups of registers by inserting buffers at the
driver of their clock net. In ``decoder_b`` one early register hung on
``clknet_4_0__leaf_clk_regs``, a net that also drives eleven leaf buffers.
Its three stages at that net's driver delayed all eleven leaves by about 51
ps, and some of those leaves got stages of their own as well. The latest
registers of run decoder-rebuild-1 (``retire_unit.decision[0][77]`` at
374.7 ps) sat under that net. Since commit c53ec92 a register on a net that
also feeds other clock buffers is delayed at its own clock pin.

A scratch timing of the clock ECO alone on ``decoder_b``'s final-stage
database, with the old nets' parasitics and none on the new ones, gave::

    before the ECO             min 281.5  max 377.7  mean 353.5  skew 96.2 ps
    after, delay at the net    min 324.8  max 404.4  mean 361.1  skew 79.6 ps
    after, delay at the pins   min 324.8  max 377.7  mean 360.4  skew 52.9 ps

Partitions
----------

The flow's own figures::

    decoder_a  Timing final: setup WNS -2.3 ps, TNS -6.5 ps, hold WNS 7.3 ps
    decoder_a  Timing eco: setup WNS 22.2 ps, TNS 0.0 ps, hold WNS 0.6 ps
    decoder_b  Timing final: setup WNS 3.3 ps, TNS 0.0 ps, hold WNS 5.9 ps
    decoder_b  Timing eco: setup WNS 9.7 ps, TNS 0.0 ps, hold WNS 1.6 ps

The final stage repeats run decoder-rebuild-1 exactly. Placement took about
11 minutes, detailed routing about 30 and the ECO stage about 36 for each
partition, side by side.

==============================  =======================  =======================
Item                            decoder_a                decoder_b
==============================  =======================  =======================
Verdict                         SIGNOFF PASS, 28         SIGNOFF PASS, 28
                                passed                   passed
Setup at SS, TT, FF             +22.2, +258.0, +304.6    +9.7, +247.2, +301.3
                                ps                       ps
Hold at SS, TT, FF              +6.6, +4.6, +1.9 ps      +20.1, +13.8, +3.7 ps
Port registers against the      14.4 ps                  13.9 ps
mean clock arrival
DRC                             0, on 50 of 247 windows  0, on 45 of 221 windows
Static IR drop                  0.27%                    0.27%
Die area (goal)                 22,339 um2 (22,620)      20,710 um2 (21,110)
Cell area                       9,235 um2                9,285 um2
Mutants caught, all / control   29 of 30 / 20 of 20      29 of 30 / 20 of 20
Coverage, lines / branches      99.8% / 99.4%            99.8% / 99.4%
==============================  =======================  =======================

Pass 2 signed the partitions off again (its sign-off runs each level whole,
about 30 minutes a partition beside the tops' ECO stages) with the
same figures as pass 1, and its ``lock`` check passed.

The project's scripts on the same databases, run on their own on pass 1's
databases while the tops were built (``make signoff`` runs them again once
every level is signed off):

==============================  =======================  =======================
Script                          decoder_a                decoder_b
==============================  =======================  =======================
Utilization (target)            51.7% (51%), pass        56.0% (55%), fails: 1.02
                                                         points over
Register clock skew, SS / FF    33.8 / 32.0 ps, pass     57.0 / 39.7 ps, pass
==============================  =======================  =======================

Against run decoder-rebuild-1, ``decoder_b``'s register skew at SS fell from
82.5 ps to 57.0 ps, and the ECO stage's hold buffers from 1,052 to 849, since
fewer registers now arrive late. Its cell area fell from 9,297 to 9,285
um2, which leaves its utilization 0.02 point outside the tolerance.
``decoder_a``'s skew went from 37.8 to 33.8 ps and its hold buffers from 477
to 452.

Tops
----

The flow's own figures up to the ECO stage::

    highland_a  Timing global_route: setup WNS -14.7 ps, TNS -100.5 ps, hold WNS 5.5 ps
    highland_a  Timing final: setup WNS -49.8 ps, TNS -468.2 ps, hold WNS -5.2 ps
    highland_a  Timing eco: setup WNS -22.2 ps, TNS -70.8 ps, hold WNS 5.4 ps
    highland_b  Timing global_route: setup WNS 0.3 ps, TNS 0.0 ps, hold WNS 0.6 ps
    highland_b  Timing final: setup WNS -95.5 ps, TNS -317.9 ps, hold WNS -14.1 ps

Global routing took under three minutes with no overflow. Detailed routing
took 26 minutes in A (0 violations) and 43 minutes in B (1 violation left
for the ECO stage), against 21 and 55 minutes in run highland_a-route-7.

highland_a's ECO stage left 0 violations and the same figures in both
passes (52 minutes in pass 2, beside the partitions' sign-off). Its clock
ECO inserted no buffers at the top (``Clock ECO: 0 buffers on 0 groups``,
after the top's own clock balance), so the change of commit c53ec92 did not
act there.

Last ECO stage and sign-off of highland_a
-----------------------------------------

====================  ==============================================
Stage                 highland_a
====================  ==============================================
Last ECO, round 1     11 chains rebuilt, 311 cells changed, 328 nets
(20 min)              global-routed in 11,634 um for 8,301 um of
                      half-perimeter (none over 100 um round), 0
                      violations; setup +15.9 ps, hold +4.7 ps, no
                      slew pin over the limit
Last ECO, round 2     21 slew misses at the margin, 8 buffers, 1
(15 min)              resize; 0 violations; setup +15.9 ps, hold
                      +4.7 ps; 1 pin over the slew limit after it
Route clean-up        no violation, the database taken over
====================  ==============================================

``signoff run --record signoff/highland_a.toml``::

    SIGNOFF FAIL highland_a (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
    fail slew/func/SS: 1 pins over; worst _10886_/Y 0.3229 ns (at most 0.32)

==============================  ==============================================
Check                           highland_a-clean-1
==============================  ==============================================
Setup at SS, TT, FF             +14.2, +119.4, +171.0 ps
Hold at SS, TT, FF              +25.9, +13.7, +1.8 ps
Slew over 320 ps                1 pin at SS (``_10886_/Y``, 322.9 ps)
Port registers against the      25.1 ps at SS (``pma_flag[0]_reg``)
mean clock arrival
IR drop                         VDD 0.59%, VSS 0.65%
DRC                             0 on 228 of 1,140 windows
LVS (metal traced to pins)      0 of 17,321 nets open, no shorts
Mutants                         28 of 30, control 19 of 20
Coverage                        lines 99.9%, branches 99.7%
Every other check               pass
==============================  ==============================================

The pin is an inverter (``INVx1``) at x = 150 um in the south strip that
drives ``decoder_llr_data[100]`` 73 um east to ``u_decoder1``'s
``llr_data[36]`` pin. Round 2 did not route that net again, yet its
extracted wire grew from 19.3 fF to 22.5 fF between the rounds' extractions
(slew 281 ps after round 1, 322.9 ps after round 2), as the router's
rework around it moved its wire. Round 2's repair uses a 15% slew margin
(272 ps) but did not resize or buffer this driver, and no later stage
repairs slew. A scratch run of round 2's first steps on round 1's database
showed why: ``repair_design`` judges slew on its own placement estimate,
which reads this pin at 195.9 ps, while the extracted wires that the round
reads for timing give 281.2 ps; after ``repair_design`` the pin was
unchanged. On the signed database, 37 pins lie within the 15% margin of the
limit on the extracted wires, most of them on the ``llr_data`` nets from
the south strip into the partitions.

Last ECO stage of highland_b
----------------------------

highland_b's ECO stage took 70 minutes (setup -61.1 ps, hold -1.1 ps, 0
violations). Its last ECO stage stopped in round 1, at the first move of
the setup repair, after the chain rebuild and ``repair_design`` (114 slew
misses at the margin, 73 buffers, 25 resizes)::

    0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -61.123 | -177.3 | -221.8 | 55 | gen_lane\[0\].u_reader.slot_written\[6\]_reg/D
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The setup repair's move sequence begins with removing buffers, which on
a routed database makes the incremental global router merge two nets'
routes. A scratch run of the same round with that move left out
(``-sequence "sizeup,swap,buffer,vt_swap"``) went past the point of
failure and ended its setup repair at +13.8 ps with the 15 ps margin.

The project's scripts
---------------------

``make signoff`` ran the scripts once every level that it could build was
signed off:

==================================  ============================================
Script                              Result
==================================  ============================================
Utilization                         ``decoder_a`` 51.7%, pass; ``decoder_b``
                                    56.0%, fails; ``highland_a`` 44.9%, fails
SLVT share                          0.3%, 0.3%, 3.5% (``highland_a``), pass
Clock tree, SS / FF                 ``decoder_a`` 33.8 / 32.0 ps; ``decoder_b``
                                    57.0 / 39.7 ps; ``highland_a`` 47.3 / 45.4
                                    ps, partitions -11.9 to +0.5 ps (SS) and
                                    +4.6 to +20.4 ps (FF) from the top's, ring
                                    9.0 / 7.0 ps: pass
Flat timing, revision A             func setup +13.7 ps, hold +14.3 ps (SS),
                                    +3.3 ps (FF); shift setup +455.7 ps, hold
                                    +20.7 ps (SS), +6.9 ps (FF): pass
Scan flush                          ``decoder_a`` 4 chains, 9,448 flops;
                                    ``highland_a`` 20 chains, 40,806 flops: pass
Four-state                          8,018 checks: pass
B against A, ``decoder``            29,589 of 29,589 points proven: pass
Frame time, revision A              ``decode_cycles`` 1200,
                                    ``frame_interval_cycles`` 300: pass
Hand-off check, revision A          pins of LEF, GDS and database agree; model
                                    port timing within 2 ps of flat timing
                                    (scan ports within 100 ps): pass
Refusal checks                      scan, four-state, netlist-match and
                                    hand-off refusals pass; the layout
                                    refusals stopped at the step that breaks
                                    ``highland_b``'s database, so the flat
                                    timing refusal after it did not run
Everything of highland_b            not run: no database
==================================  ============================================

``make signoff`` ended with exit status 2 at 05:23 UTC.

Changes after the run
---------------------

Commit 4d2c4be changes the last ECO stage in two ways, each tried in a
scratch run from this run's databases (not yet in a ``make signoff``):

* The setup repair no longer removes buffers. highland_b's round 1 without
  that move went past the point where the run had stopped (setup +13.8 ps
  at the end of its repair, with the 15 ps margin).
* Before each round's ``repair_design``, every driver whose net reaches
  over 272 ps (the limit less the 15% margin) on the extracted wires is
  sized up one drive strength in its family and threshold voltage. On
  highland_a's round 1 database that sized up 29 drivers (26 inverters,
  most on nets into the partitions' ``llr_data`` pins, an
  ``SDFHx1``, two ``BUFx6f``). Round 2 then routed again with 0
  violations, setup +15.9 ps and hold +4.9 ps (its own figures), and no
  pin over the limit: the worst slew on the extracted wires is 272.3 ps,
  47.7 ps inside the limit (322.9 ps in the run), and ``_10886_/Y`` reads
  150.7 ps as an ``INVx2``.

Passes 3 to 5: the tops' last ECO stage again
---------------------------------------------

Pass 4 ran both partitions' sign-off and both tops' last ECO stages side by
side, with a scratch run of ``decoder_b`` beside them (the cut trial of run
decoder_b-cut-1). The kernel's out-of-memory killer then stopped
highland_a's round 1 in its detailed route::

    Out of memory: Killed process 18273 (openroad.bin) total-vm:8541404kB, anon-rss:7574588kB

The partitions' sign-off runs each keep a dozen tools in flight, so from
then on no scratch run went beside a sign-off run and a top stage at once.

highland_a's last ECO stage (commit 4d2c4be's), built again on its own:

====================  ==============================================
Stage                 highland_a
====================  ==============================================
Last ECO, round 1     11 chains rebuilt; 104 drivers sized up whose
(22 min)              nets reached over 272 ps on the extracted
                      wires; 326 cells changed, 521 nets routed
                      again (273 globally: 8,906 um for 6,020 um, none
                      over 100 um round); detailed route from 4,783
                      violations after its first pass to 0 after its
                      seventh; setup +16.4 ps, hold +4.2 ps, no slew
                      pin over the limit
Last ECO, round 2     10 drivers sized up, 12 cells changed, 24 nets
(17 min)              routed again; 0 violations; setup +16.4 ps,
                      hold +4.1 ps, no slew pin over the limit
Route clean-up        no violation, the database taken over
====================  ==============================================

Pass 5 built it once more at commit 6078f05; make found the route
clean-up's recorded inputs unchanged, so round 2's database came out byte
for byte equal to pass 4's, and the sign-off database and GDS stood.

highland_b's round 1 stopped in its detailed route on a pin without an
access point, at 40% of its first pass (1,851 violations by then)::

    [ERROR DRT-1231] Pin gen_lane\[0\].u_reorder.status_first\[4\]_reg/SE does not have access point

The stage took up that cell's five nets and ran the detailed route again
in the same session, as the ECO stage's procedure does. That route ended
its first pass at 17,159 violations and its 32nd at 2,760; round 2 began
from that database, ended its first pass at 6,731 and its second at 737,
and stopped on another pin (``gen_lane\[0\].u_reader.written_copy\[1\]_reg/D``),
after which it would have restarted in the same session again, so the run
was stopped. Run highland_a-last-eco-3 had shown the same pattern (17,420
and 18,122 violations after the restarted route's first pass, against
5,268 and 6,197 at the first start). A scratch run of round 1 with the
route started again in a session of its own, from the database as it
stood before the route, ended its first pass at 5,943 violations and its
fifth at 57. Commit 6078f05 takes that into the last ECO stage.

highland_b's last ECO stage at commit 6078f05
---------------------------------------------

====================  ==============================================
Stage                 highland_b
====================  ==============================================
Last ECO, round 1     14 chains rebuilt; 110 drivers sized up; 409
(45 min)              cells changed, 642 nets routed again (355
                      globally: 12,552 um for 8,174 um, none over 100
                      um round). The detailed route stopped on
                      ``gen_lane[0].u_reorder.status_first[4]_reg/SE``
                      (DRT-1231); the route in a session of its own
                      ended its first pass at 5,943 violations and
                      reached 0 (35 minutes). Setup -0.8 ps, hold
                      +5.7 ps, no slew pin over the limit
Last ECO, round 2     19 cells changed, 36 nets routed again; the
                      detailed route stopped on
                      ``gen_lane[3].u_llr_pipe.data[126]_reg/SE``
                      (DRT-1231) and its own session's route reached
                      0 violations from 633 after its first pass.
                      Setup +8.2 ps, hold +5.7 ps, no slew pin over
                      the limit
Route clean-up        no violation, the database taken over
====================  ==============================================

Sign-off at commit 1a40349
--------------------------

``make -j4 THREADS=7 signoff`` from 10:04 UTC signed off every level
(``signoff run --record``), then ran the project's scripts::

    SIGNOFF PASS decoder_a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS highland_a: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS decoder_b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS highland_b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ========================  ========================
Check                           highland_a-clean-1        highland_b-clean-1
==============================  ========================  ========================
Setup at SS, TT, FF             +13.7, +116.5, +170.0 ps  +15.5, +123.8, +179.2 ps
Hold at SS, TT, FF              +25.1, +11.1, +1.2 ps     +23.0, +12.4, +5.1 ps
Worst slew at SS                271.9 ps                  270.5 ps
Port registers against the      26.5 ps                   18.6 ps
mean clock arrival
IR drop, VDD / VSS              0.59% / 0.66%             0.51% / 0.41%
DRC                             0 on 228 of 1,140         0 on 206 of 1,026
                                windows                   windows
LVS (metal traced to pins)      pass                      pass, 0 of 16,950 nets
                                                          open
Die area (goal)                 107,917 um2 (108,000)     100,427 um2 (100,880)
Mutants, all / control          28 of 30 / 19 of 20       28 of 30 / 19 of 20
Coverage, lines / branches      99.9% / 99.7%             99.9% / 99.7%
==============================  ========================  ========================

The partitions' figures equal pass 1's (table under Partitions).
Each top's worst setup path at SS: ``dec_ready`` into
``u_output.second_data[27]_reg`` in A; lane 3's ``read_slot[1]`` into lane
0's ``slot_written[6]`` in B.

The project's scripts in the same ``make signoff``:

==================================  ============================================
Script                              Result
==================================  ============================================
Utilization                         ``decoder_a`` 51.7%, pass; ``decoder_b``
                                    56.0%, fails; ``highland_a`` 44.9%,
                                    ``highland_b`` 47.4%, fail
SLVT share                          0.3%, 0.3%, 3.5%, 4.1%: pass
Clock tree, SS / FF                 partitions as in pass 1; ``highland_a``
                                    48.1 / 44.5 ps, partitions -9.4 to +0.7
                                    ps (SS) and +4.5 to +21.0 ps (FF) from
                                    the top's, ring 9.3 / 7.1 ps;
                                    ``highland_b`` 37.5 / 42.7 ps, partitions
                                    -23.0 to -4.3 ps (SS) and -9.0 to +17.4
                                    ps (FF), ring 27.7 / 19.2 ps: pass
Flat timing                         A: func setup +12.0 ps, hold +14.3 ps
                                    (SS), +3.3 ps (FF); shift setup +455.6
                                    ps, hold +22.7 ps (SS), +6.7 ps (FF). B:
                                    func setup +11.4 ps, hold +20.1 ps (SS),
                                    +5.1 ps (FF); shift setup +456.1 ps, hold
                                    +23.0 ps (SS), +5.1 ps (FF): pass
Scan flush                          ``decoder_a`` 4 chains, 9,448 flops;
                                    ``highland_a`` 20 chains, 40,806 flops:
                                    pass
Four-state                          8,018 checks: pass
Pins of B against A                 pass (160 partition pins; the top's 67
                                    west, 63 south, 83 east pins; the four
                                    flags' layer and x)
B against A, ``decoder``            29,589 of 29,589 points proven: pass
B against A, ``highland``           **failed**: "matched state elements keep
                                    their masters", on 37 registers
Frame time                          **failed**: the bench did not build
                                    (``Cannot find file containing module:
                                    'SDFHx2_ASAP7_75t_L'``)
Hand-off checks, A and B            pins of LEF, GDS and database agree (219
                                    pins); model port timing within 0.50 ps
                                    (A) and 0.44 ps (B) of flat timing, scan
                                    ports within 6.90 and 7.20 ps; each SDC
                                    reads alone: pass
Refusal checks                      every broken input refused
==================================  ============================================

``make signoff`` ended with exit status 2: the three utilization misses
and the two script faults. Both faults came from commit 4d2c4be's sizing
of drivers in the last ECO stage, which sized up some scan flops
(``SDFHx2``: 22 in highland_a, 17 in highland_b, not the same registers):
the frame-time bench had a model for ``SDFHx1`` alone, and the netlist
match required equal masters. Commit 9a86316 adds the flop's models in
every drive strength and makes the match compare each register's function
(its master without drive strength and threshold voltage), cutting at the
masters of both revisions; a new refusal case turns one register from a
rising-edge into a falling-edge scan flop. It changes no file that a
sign-off run reads. At that commit ``make -k THREADS=7 revision-match
revision-match-refuse frame-time`` in the same checkout gave:

==================================  ============================================
Script                              Result at 9a86316
==================================  ============================================
B against A, ``decoder``            29,589 of 29,589 points proven: pass
B against A, ``highland``           10,458 of 10,458 points proven, 37
                                    registers differ only in drive strength:
                                    pass
Refusal of the match                changed gate, renamed register and
                                    changed register refused
Frame time, A                       ``decode_cycles`` 1200,
                                    ``frame_interval_cycles`` 300: pass
Frame time, B                       ``decode_cycles`` 1200,
                                    ``frame_interval_cycles`` 300: pass
==================================  ============================================

Outcome
-------

Every level reads SIGNOFF PASS, and every project script passes but the
utilization check, which misses at both tops (44.9%, 47.4%) and at
``decoder_b`` (56.0%). ``signoff run --release`` at each level then read
SIGNOFF PASS (record release-1), and release 1.0 is declared at commit
9a86316. The hand-off listings of this run are
runs/highland_a-handoff-5.txt and runs/highland_b-handoff-4.txt.

Weaknesses seen in this run:

* The clean build took five passes, since each pass showed a fault that no
  earlier run on older databases could: the order of sign-off and scripts
  in ``make signoff``, a clobbered variable in the top's ECO stage, the
  extracted-slew blind spot and the buffer removal of the last ECO stage,
  the detailed route's restart in the same session, and the scripts' view
  of resized registers. Make redid only the stages whose inputs' content
  had changed, and the databases that passes redid came out byte for byte
  equal where their inputs were unchanged; a single uninterrupted pass at
  the release commit has not been run.
* A stop on a pin without an access point now costs a second detailed
  route from the start (35 minutes in highland_b's round 1); the pins
  (``status_first[4]_reg/SE``, ``data[126]_reg/SE``) were not analysed.
* ``report_nets`` in flow/eco_procs.tcl still drops the backslashes of
  escaped net names (run highland_a-last-eco-3), and the last ECO stage's
  detour report cannot find such nets by name (STA-0361 warnings); neither
  changed a database in this run, since every detailed route ended at 0
  violations.
* The out-of-memory stop of pass 4 shows that two partition sign-off runs,
  two top stages and a scratch run do not fit in 47 GB together.
