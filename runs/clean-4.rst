clean-4
=======

The rebuild of all four levels from an empty build folder on the RTL of
commit e17573d, after the build folder of run clean-3 was lost with the
machine that held it. It takes three flow changes that run clean-3's
misses called for:

* the clock ECO gives a register group more than 50 ps before the latest
  register delay stages against that register, held back by a 5 ps launch
  margin (commit d499cf0), for ``decoder_b``'s register skew;
* a level's ``clock_latency.txt`` also gives its registers' mean late
  latency at SS and FF from the clock port's loads (commit 80d6e82);
* the top pads its partition lines after the clock ECO against the
  offset that the clock tree check reads, averaged over SS and FF
  (commits 5e8d7a2 and 2c30236), for ``highland_a``'s miss at FF.

It ran the two partitions side by side (``make -j3 THREADS=7``, with the
top's synthesis), then ``highland_a`` in ``make THREADS=7`` and
``highland_b`` in ``make -o build/highland_a/2_floorplan.odb THREADS=8``
side by side once the partitions' views and revision A's floorplan were
written.

Partitions
----------

The flow's figures::

    decoder_a  Timing final: setup WNS -2.3 ps, TNS -6.5 ps, hold WNS 7.3 ps
    decoder_a  Timing eco: setup WNS 22.2 ps, TNS 0.0 ps, hold WNS 0.6 ps
    decoder_a  Timing last_eco_2: setup WNS 16.5 ps, TNS 0.0 ps, hold WNS 3.4 ps
    decoder_b  Timing final: setup WNS 13.1 ps, TNS 0.0 ps, hold WNS 6.5 ps
    decoder_b    pins:clknet_leaf_126_clk_regs: 2 registers at 322.2 ps, launch slack 35.8 ps, 1 stages (skew, earliest 62.6 ps before the latest rule)
    decoder_b  Timing eco: setup WNS -13.2 ps, TNS -28.7 ps, hold WNS 2.4 ps
    decoder_b  Timing last_eco_2: setup WNS 8.0 ps, TNS 0.0 ps, hold WNS 3.2 ps

The skew rule chose one group in ``decoder_b``, the two registers of
``clknet_leaf_126_clk_regs`` that run clean-2 left 65.3 ps before the
latest, and none in ``decoder_a``, whose ECO stage gave the same figures
as run clean-2. ``signoff run --record`` at commit 2c30236:

==============================  =======================  =======================
Item                            decoder_a                decoder_b
==============================  =======================  =======================
Verdict                         SIGNOFF PASS, 28         **SIGNOFF FAIL**, 27
                                passed                   passed; failed:
                                                         electrical
Setup at SS                     +16.5 ps                 +8.0 ps
Hold (worst corner)             +0.8 ps                  +3.9 ps
Cell area                       9,270 um2                9,110 um2
==============================  =======================  =======================

``decoder_a``'s figures equal run clean-2's, and runs/signoff.csv kept
them. ``decoder_b`` failed on 15 pins over the slew limit at FF, in both
modes, all on one net::

    fail slew/func/FF: 15 pins over; worst _100493_/A1 0.34 ns (at most 0.32), _104520_/A1 0.3399 ns (at most 0.32)

The net, ``net2937``, is driven by a BUFx24 (``place2938``) with 73 loads.
On the last ECO stage's extracted wires the flow read its worst pin at
308.7 ps at SS and 298.6 ps at FF, both under the limit, in its session
with both corners loaded. The last ECO stage's rule that sizes up a
driver within 15% of the limit (272 ps) found it, but a BUFx24 has no
larger size, so the rule passed it by. Commit 4368066 gives such a
driver's loads to two buffers, each at the centre of one half of the loads
(on the same database, tried alone: one net chosen, two BUFx12f inserted).

The project's scripts on the partitions:

==============================  =======================  =======================
Script                          decoder_a                decoder_b
==============================  =======================  =======================
Register clock skew (SS / FF)   33.0 / 32.6 ps, pass     **50.6** / 35.6 ps, pass
                                                         (65.3 ps in run clean-2)
Utilization                     51.8%, pass              55.0%, pass
SLVT share                      0.3%, pass               0.3%, pass
``decoder_b`` against           29,589 of 29,589 points proven
``decoder_a``
==============================  =======================  =======================

``decoder_b`` at commit 4368066
-------------------------------

make redid only ``decoder_b``'s last ECO stages, route clean-up and views,
since the rule is the only input that changed::

    decoder_b  Last ECO: net2937 drove 73 loads from a driver of the largest size; split behind two buffers
    decoder_b  Timing last_eco_1: setup WNS 20.5 ps, TNS 0.0 ps, hold WNS 3.1 ps
    decoder_b  Timing last_eco_2: setup WNS 20.5 ps, TNS 0.0 ps, hold WNS 3.1 ps
    decoder_b  Route clean-up: no violation left by 7_2_eco

``signoff run --record signoff/decoder_b.toml`` at commit 6dd6138, whose
sign-off inputs are those of commit 4368066, read **SIGNOFF PASS**, 28
passed: setup +20.5 ps at SS, hold +3.9 ps (worst corner), 0 pins over
the slew limit, cell area 9,110 um2, DRC on 45 of 221 windows. Its
register skew stayed at 50.6 ps (SS) and 35.6 ps (FF), utilization 55.0%
and SLVT share 0.3%, all passing, and ``decoder_b`` against ``decoder_a``
proved 29,589 of 29,589 points.

The rule chooses no net in ``decoder_a`` or ``highland_a``: tried alone on
the input databases of both their rounds, it sized up drivers (1 in
``decoder_a``, 109 and 10 in ``highland_a``) and split none, so those
rounds would make the same edits as under commit 2c30236 (inferred, not
run).

``highland_a``
--------------

Its stages up to the final stage gave run clean-3's figures, since its
partition's layout and views came out the same. The ECO stage's new line
balance::

    Clock balance: registers at 572.2 ps (target 563.6 ps, slowest line 214.3 ps, partition latency 339.4 ps)
    Clock ECO: 2828 registers in 266 groups, mean arrival 572.2 ps at SS
    Clock ECO: 0 buffers on 0 groups
    Clock balance: u_decoder0 clock pin at 226.9 ps, registers -4.0 ps (SS) and +6.0 ps (FF) from the top's
    Clock balance: u_decoder1 clock pin at 243.6 ps, registers +12.8 ps (SS) and +7.1 ps (FF) from the top's
    Clock balance: u_decoder2 clock pin at 233.0 ps, registers +2.1 ps (SS) and +4.7 ps (FF) from the top's
    Clock balance: u_decoder3 clock pin at 214.3 ps, registers -16.6 ps (SS) and +6.5 ps (FF) from the top's
    highland_a  Timing eco: setup WNS 14.7 ps, TNS 0.0 ps, hold WNS -4.5 ps
    highland_a  Timing last_eco_1: setup WNS 10.1 ps, TNS 0.0 ps, hold WNS 4.0 ps
    highland_a  Timing last_eco_2: setup WNS 10.4 ps, TNS 0.0 ps, hold WNS 4.0 ps

``u_decoder3``'s line lost its pad. ``signoff run --record
signoff/highland_a.toml`` at commit 2c30236 read **SIGNOFF FAIL**, 28
passed, failed: slack::

    fail setup/func/SS: -0.003011 ns (at least 0), llr_valid to llr_ready_reg/D; 1 of 7102 endpoints miss, by 0.003011 ns in all

Hold was +4.0 ps (worst corner), the cell area 2,462 um2, and the DRC
deck ran on 228 of 1,140 windows with no judged marker. The failing path
is the input port ``llr_valid`` to ``llr_ready_reg``, whose input budget
counts from the register that the SDC's ``at_mean_arrival`` takes as
nearest the mean clock arrival. On the final database the flow's session,
with SS and FF loaded together, took
``gen_lane[2].u_dec_credit_pipe.pulse[0]_reg``, clocked at 558.6 ps at SS,
and read the path at +10.4 ps; sign-off, one corner at a time, took
``counts[94]_reg``, 13.4 ps later, and read -3.0 ps. The last ECO stage
repairs setup to a 15 ps margin, which this path did not reach. A
reference register chosen as sign-off chooses it, or a larger margin on
port paths, is the next change.

The project's scripts on revision A:

==============================  ==================================================
Script                          Outcome
==============================  ==================================================
Top's clock tree                pass: register skew 50.7 ps (SS), 38.0 ps (FF);
                                partitions -21.3 to +12.9 ps from the top's
                                registers at SS and +11.4 to +13.9 ps at FF
                                (run clean-3: up to +33.3 ps at FF, a miss)
Utilization                     45.0% against 50%, fails (the listed miss)
SLVT share                      4.0%, pass
Flat timing, func               **setup -3.4 ps** (SS), the same port path;
                                hold +14.4 ps (SS), +4.0 ps (FF)
Flat timing, shift              setup +456.4 ps, hold +25.4 ps (SS), +4.0 ps (FF)
Frame time on the final         ``make frame-time-a``: ``decode_cycles`` 1,200,
netlists                        ``frame_interval_cycles`` 300, BENCH PASS
Scan flush                      20 chains, 40,816 flops with the partitions, pass
==============================  ==================================================

Revision A's hand-off check was not run in this run.

``highland_b``
--------------

Its first build ran to its ECO stage on ``decoder_b``'s views of commit
2c30236 (global route setup -5.0 ps, TNS -28.8 ps, hold -5.4 ps; detailed
route 70 minutes; final stage setup -17.5 ps, TNS -111.8 ps, hold -5.5 ps)
and was stopped when ``decoder_b``
failed sign-off. Once ``decoder_b`` was built again, make redid
``highland_b``'s floorplan and clock tree but took its placement, routes
and final stage over, since the floorplan came out byte for byte the same
and those stages did not record the partition's views among their
inputs; commit 6dd6138 records them, and ``highland_b`` was started again
from its placement.
