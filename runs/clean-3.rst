clean-3
=======

Both tops built again on the framer's level mend of commit e17573d, with
the flow of commit 1d68bd4, whose route clean-up routes a net over the
slew limit again inside its pins' box (run clean-2). The partitions'
layouts are run clean-2's: their RTL and flow inputs are unchanged, and
make redid only their route clean-up, which took their databases over
byte for byte. ``highland_a`` ran in ``make THREADS=7`` from synthesis,
and ``highland_b`` in ``make -o build/highland_a/2_floorplan.odb
THREADS=8`` once revision A's floorplan was written, side by side.

Partitions
----------

The partitions' test bench is the top's (``highland_tb`` through the top's
RTL), which the mend changes, so both were signed off again with
``signoff run --record`` at commit 4e4d1b3, whose sign-off inputs are
those of the later commits of this run::

    SIGNOFF PASS decoder_a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS decoder_b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Their figures equal run clean-2's, so runs/signoff.csv did not change.

Tops
----

The flow's figures::

    highland_a  Timing global_route: setup WNS -13.5 ps, TNS -63.4 ps, hold WNS 3.9 ps
    highland_a  Timing final: setup WNS -46.9 ps, TNS -796.4 ps, hold WNS -2.5 ps
    highland_a  Timing eco: setup WNS 12.5 ps, TNS 0.0 ps, hold WNS 0.8 ps
    highland_a  Timing last_eco_1: setup WNS 15.7 ps, TNS 0.0 ps, hold WNS -4.4 ps
    highland_a  Timing last_eco_2: setup WNS 15.7 ps, TNS 0.0 ps, hold WNS 3.1 ps
    highland_a  Slew: 0 pins over their limit, after round 2
    highland_a  Route clean-up: no violation and no pin over the slew limit left by 7_2_eco; taken over
    highland_b  Timing global_route: setup WNS -7.8 ps, TNS -48.9 ps, hold WNS 0.1 ps
    highland_b  Routing: 8 violations left, see build/highland_b/5_2_route_drc.rpt
    highland_b  Timing final: setup WNS -54.6 ps, TNS -268.1 ps, hold WNS 5.9 ps

Detailed routing took 40 minutes in ``highland_a`` and 106 in
``highland_b`` (130 in run clean-2).

Round 1 of ``highland_a``'s last ECO stage stopped once on a pin without an
access point (DRT-1231, ``gen_lane[0].u_reader.slot_written[27]_reg/D``)
and went on in a session of its own.

``signoff run --record signoff/highland_a.toml`` at commit ed0009d read
**SIGNOFF PASS**, 29 checks passed:

==============================  ==================================================
Item                            highland_a
==============================  ==================================================
Setup at SS, TT, FF             +15.7, +151.0, +208.6 ps
Hold at SS, TT, FF              +20.6, +11.9, +6.2 ps
Port registers against the      16.8 ps
mean clock arrival (SS)
Static IR drop                  0.61%
DRC                             0, on 228 of 1,140 windows
Die area (goal)                 107,917 um2 (108,000)
Cell area                       2,464 um2
Mutants caught, all / control   27 of 30 / 19 of 20, the survivors of run clean-2
Coverage, lines / branches      99.9% / 99.4%
==============================  ==================================================

The project's scripts on revision A's final databases:

==============================  ==================================================
Script                          Outcome
==============================  ==================================================
Utilization (own script)        45.0% against 50%, fails (the listed miss)
SLVT share                      4.0%, pass
Top's clock tree                **fails at FF**: register skew 50.6 ps (SS),
                                38.0 ps (FF); partitions -3.9 to +18.6 ps from
                                the top's registers at SS, +12.2 to +33.3 ps at
                                FF (``u_decoder3`` over 30 ps); ring clock skew
                                10.2 ps (SS), 5.7 ps (FF)
Flat timing, func               setup +9.5 ps, hold +14.4 ps (SS), +6.2 ps (FF)
Flat timing, shift              setup +456.1 ps, hold +22.5 ps (SS), +6.2 ps (FF)
Scan flush                      20 chains, 40,816 flops with the partitions, pass
Frame time on the final         ``make frame-time-a``: ``decode_cycles`` 1,200,
netlists                        ``frame_interval_cycles`` 300, BENCH PASS
==============================  ==================================================

The ECO stage's clock balance left ``u_decoder3``'s clock pin late::

    Clock balance: registers at 572.2 ps (target 563.6 ps, slowest line 214.3 ps, partition latency 339.4 ps)
    Clock balance: u_decoder0 clock pin at 226.9 ps (target 232.9 ps)
    Clock balance: u_decoder1 clock pin at 243.6 ps (target 232.9 ps)
    Clock balance: u_decoder2 clock pin at 233.0 ps (target 232.9 ps)
    Clock balance: u_decoder3 clock pin at 249.2 ps (target 232.9 ps)

The balance takes a pad off a line only when the line is more than half
its step (35 ps) from the target, and ``u_decoder3``'s line, 16.3 ps late,
kept its one pad (``clk_pad_u_decoder3_0``). At FF the top's registers
come earlier against the partitions than at SS, so the line's lateness
shows there as +33.3 ps. A finer step on the lines, or a pad of a smaller
buffer, would be the next change; it was not made, because the ECO stage
that it touches was running in ``highland_b``.

Open at the end of the working session: ``highland_b`` was in its ECO
stage (started at 18:35 UTC) when the machine that ran it was replaced, and
the build folder, with every level's databases, was lost with it. Its last
ECO stage, sign-off, frame time, the pin match, the tops' revision match
and its hand-off check did not run, and revision A's hand-off check, which
had started, did not finish. Run clean-4 builds all four levels again from
an empty build folder on the same RTL and flow.
