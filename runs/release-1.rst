release-1
=========

``signoff run --release`` at each level on the databases of run clean-1,
in the checkout and build folder of that run at commit 1a40349 (the top
levels' runs ended after the checkout had moved to 9a86316, whose changes
no sign-off run reads), each with its own output folder
(``--out build/release/LEVEL``) and four to six cores (``-j``). The release
bars apply, an open item fails, and the ``record`` check compares each
level's figures with the rows that the run's ``make signoff`` had just
written to runs/signoff.csv.

==========  ==============================================  ====================  ===========
Level       Verdict                                         DRC windows           Time
==========  ==============================================  ====================  ===========
decoder_a   SIGNOFF PASS, 29 passed; not applicable:        50 of 247             about 45 min
            frozen, antenna, rebuilt, levels, faults
decoder_b   SIGNOFF PASS, 29 passed; not applicable:        45 of 221             about 40 min
            frozen, antenna, rebuilt, levels, faults
highland_a  SIGNOFF PASS, 30 passed; not applicable:        228 of 1,140          about 45 min
            frozen, antenna, rebuilt, faults
highland_b  SIGNOFF PASS, 30 passed; not applicable:        206 of 1,026          about 45 min
            frozen, antenna, rebuilt, faults
==========  ==============================================  ====================  ===========

Each run's ``record`` check found all its compared figures (16 in a
partition, 17 in a top) within 2% of the
rows of ``make signoff``'s runs (for example ``decoder_a`` setup +22.2 ps,
hold +1.9 ps; ``decoder_b`` setup +9.7 ps, hold +3.7 ps). The partitions'
runs went beside the tops' sign-off runs of ``make signoff``, the tops'
beside the project's scripts, each with its out-of-memory score raised so
that the kernel would stop a release run before a run of ``make signoff``.

The pending list of the checkout holds three rows, ``utilization-highland_a``,
``utilization-highland_b`` and ``utilization-decoder_b``, which name the
project's own utilization check; ``signoff run`` does not run it, so they
do not open a release verdict, and they stay open in the README.
