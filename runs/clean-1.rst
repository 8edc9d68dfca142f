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

Where the run stood
-------------------

When this record was last written, pass 2 was in highland_a's last ECO
stage (round 1, from 04:20 UTC) and highland_b's ECO stage. The tops'
sign-off, the project's scripts and ``signoff run --release`` at each level
are still to come. The build folder is kept outside the checkout, so that
``make signoff`` in the same checkout can go on from the last finished
stage; any commit between passes is named in this record.

