decoder-rebuild-1
=================

Both partitions from synthesis to GDS in an empty build folder, with the
flow of commit 2b4d065 (unchanged for the partitions since the ECO stage of
5d87e90), at seven threads each, side by side. This is the first time that
``make`` has rebuilt ``decoder_a`` with the current ECO stage; its earlier
database (run decoder-eco-3, 910b4e8) predated it. ``signoff run`` then
judged each level whole, at two cores each, by ``make signoff-decoder_a``
and ``make signoff-decoder_b``, and the project's layout scripts ran on the
ECO stage's databases.

Stages
------

The flow's own figures (placement and global-route parasitics, then the
extracted ECO stage)::

    decoder_a  Timing place: setup WNS 90.4 ps, TNS 0.0 ps, hold WNS -13.6 ps
    decoder_a  Timing cts: setup WNS 51.5 ps, TNS 0.0 ps, hold WNS 14.2 ps
    decoder_a  Timing global_route: setup WNS 22.7 ps, TNS 0.0 ps, hold WNS 14.3 ps
    decoder_a  Timing final: setup WNS -2.3 ps, TNS -6.5 ps, hold WNS 7.3 ps
    decoder_a  Timing eco: setup WNS 15.0 ps, TNS 0.0 ps, hold WNS 1.9 ps
    decoder_b  Timing final: setup WNS 3.3 ps, TNS 0.0 ps, hold WNS 5.9 ps
    decoder_b  Timing eco: setup WNS 5.1 ps, TNS 0.0 ps, hold WNS -3.0 ps

The final stage's figures equal those of runs decoder_a-final-2 and
decoder_b-final-1, and ``decoder_b``'s ECO stage those of run
decoder_b-eco-4, so the flow repeats at a fixed thread count. Detailed
routing ended with 0 violations in both, about 20 minutes each; the ECO
stage took about 33 minutes.

Sign-off
--------

==============================  =======================  =======================
Item                            decoder_a                decoder_b
==============================  =======================  =======================
Verdict                         SIGNOFF PASS, 28         SIGNOFF PASS, 28
                                passed                   passed
Setup at SS                     +15.0 ps                 +5.1 ps
Hold, worst of SS and FF        +2.2 ps (FF)             +2.0 ps (FF)
Die area (goal)                 22,339 um2 (22,620)      20,710 um2 (21,110)
DRC                             0, on 50 of 247 windows  0, on 45 of 221 windows
Mutants                         96.7%, control 100%      96.7%, control 100%
Coverage, lines and branches    99.8%, 99.4%             99.8%, 99.4%
Static IR drop                  0.27%                    0.27%
Run time at two cores           2,911 s                  2,855 s
==============================  =======================  =======================

The project's scripts on the same databases:

==============================  =======================  =======================
Script                          decoder_a                decoder_b
==============================  =======================  =======================
Utilization (target)            51.7% (51%), pass        56.1% (55%), fails by
                                                         0.1 point
Register clock skew, SS / FF    37.8 / 32.4 ps, pass     82.5 ps at SS, fails
SLVT share                      0.3%                     0.3%
Scan flush                      4 chains of 2,362        not run (revision A
                                flops, pass              only)
B against A, scan enable off    29,589 of 29,589 points  -
                                proven                   
==============================  =======================  =======================

``decoder_b``'s two misses are those of run decoder_b-eco-4, with the same
causes: the ECO stage's 1,052 hold buffers lift the routed utilization over
the cut's 55%, and the late leaves (``retire_unit.decision[0][77]`` at
374.7 ps) lie beyond what the clock ECO, which only delays early groups, can
reach. Both stay listed.
