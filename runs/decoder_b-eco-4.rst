decoder_b-eco-4
===============

The ECO stage of ``decoder_b`` again, from its ``6_final`` database of run
``decoder-eco-3``, at three threads with the stage of commit 5d87e90. The
stage now repairs slew with a 20% margin on the new global routes (10%
before), and its incremental global route may end with overflows left for
the detailed router. The partition's views and GDS were written again from
the result, and ``signoff run`` judged it whole.

Cause
-----

In ``decoder-eco-3`` one scan enable net (driven by ``load_slew1028``, a
BUFx24 at x = 71 um, y = 129 um) reached 31 SE pins spread over 60 um of
height. Its driver's output slew was 18 ps, but the far pins read 345 ps at FF
and 325 ps at TT in sign-off, against the kit's 320 ps::

    row[13].unit.set[0][2]_reg/SE   0.320000   0.345594   -0.025594 (VIOLATED)

The wire's resistance sets that slew, and the global-route estimate that the
second repair is timed on read it about 20% lower than extraction did, inside
the old 10% margin.

Result
------

The second repair found 10 slew violations on the new global routes and
inserted 18 buffers, and 15 hold buffers. ``signoff run signoff/decoder_b.toml``
(whole run, 2,055 s at three cores, recorded in ``runs/signoff.csv``)::

    SIGNOFF PASS decoder_b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ====================  ====================
Item                        decoder-eco-3         decoder_b-eco-4
==========================  ====================  ====================
Setup at SS                 +9.1 ps               +5.1 ps
Hold (SS and FF)            +1.0 ps               +2.0 ps (FF)
Slew pins over 320 ps       6 (TT), 12 (FF)       0
Register skew (script)      82.1 ps SS            82.5 ps SS
Mean clock arrival at SS    335.5 ps              334.6 ps
Cell area                   9,295 um2             9,297 um2
Verdict                     SIGNOFF OPEN          SIGNOFF PASS
==========================  ====================  ====================

The whole run's other figures: IR drop 0.27%, DRC clean on the 45 of 221
windows that the command sampled, LVS clean, coverage 99.8% of lines and
99.4% of branches, mutants 29 of 30 and 20 of 20 in control logic (the
survivor is the known one of run ``decoder_a-mutants-1``, bit 10 of
``~group_mask`` held at 1 in row 14's merge).

The project's own scripts on the new database: SLVT 0.3% (pass),
utilization 56.1% against 55% (fail, 1.1 points off), register clock skew
82.5 ps at SS against 60 ps (fail, latest ``retire_unit.decision[0][77]``).
Both stay in ``signoff/pending``. ``decoder_a`` was not run again with this
stage; its last whole run is ``decoder-eco-3``.
