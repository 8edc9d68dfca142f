release-trial-1
===============

``signoff run --release`` at each level, on the build folder as it stands
at commit fdc8ca4: the partitions of run decoder-rebuild-1 and the tops of
run highland_a-last-eco-3, each with its own ``--out`` folder. This is not
release 1.0, which needs one ``make signoff`` from a clean checkout first;
it shows which release bars these databases meet before that run.

==========  =====================  ==============================================  ====================
Level       Database               Verdict                                         DRC windows
==========  =====================  ==============================================  ====================
decoder_a   decoder-rebuild-1      SIGNOFF PASS, 29 passed; not applicable:        50 of 247
                                   frozen, antenna, rebuilt, levels, faults
decoder_b   decoder-rebuild-1      SIGNOFF PASS, 29 passed; not applicable:        45 of 221
                                   frozen, antenna, rebuilt, levels, faults
highland_a  highland_a-last-eco-3  SIGNOFF PASS, 30 passed; not applicable:        228 of 1,140
                                   frozen, antenna, rebuilt, faults
highland_b  highland_b-last-eco-3  SIGNOFF PASS, 30 passed; not applicable:        206 of 1,026
                                   frozen, antenna, rebuilt, faults
==========  =====================  ==============================================  ====================

Each run took about 25 minutes, two side by side. Their figures equal those
of the levels' last sign-off runs (for example ``highland_b`` setup +12.0
ps, hold +3.0 ps; ``decoder_a`` setup +15.0 ps, hold +2.2 ps).

The release runs compare each level's figures with its last row in
runs/signoff.csv (the ``record`` check, not applicable in the runs with
``--record``) and judge the project's pending list: the rows
``utilization-highland_a``, ``utilization-highland_b``,
``utilization-decoder_b`` and ``clock-tree-decoder_b`` name the project's
own scripts, which ``signoff run`` does not run, so they do not open a
release verdict; they stay open in the README. DRC ran on the windows that
the command samples in release mode too.
