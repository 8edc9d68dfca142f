clean-8
=======

Every level built again from an empty build folder, for the second time
in a row, on another machine of the same kind (15 cores, Intel Xeon at
2.0 GHz, 47 GiB) whose build folder of run clean-7 was gone. The flow
inputs are those of commit 18301b3 (the checkout was 0764ec5, whose
changes after 18301b3 are records only) and the RTL is that of e17573d.

Partitions
----------

``make -j2 THREADS=7 build/decoder_a/7_eco.gds build/decoder_b/7_eco.gds``
and then ``make -j2 THREADS=7 decoder_a-views decoder_b-views`` gave run
clean-4's figures at every stage, as in run clean-7::

    decoder_a  Timing final: setup WNS -2.3 ps, TNS -6.5 ps, hold WNS 7.3 ps
    decoder_a  Timing eco: setup WNS 22.2 ps, TNS 0.0 ps, hold WNS 0.6 ps
    decoder_a  Timing last_eco_2: setup WNS 16.5 ps, TNS 0.0 ps, hold WNS 3.4 ps
    decoder_b  Timing final: setup WNS 13.1 ps, TNS 0.0 ps, hold WNS 6.5 ps
    decoder_b  Timing eco: setup WNS -13.2 ps, TNS -28.7 ps, hold WNS 2.4 ps
    decoder_b  Timing last_eco_2: setup WNS 20.5 ps, TNS 0.0 ps, hold WNS 3.1 ps
    Route clean-up: no violation, no pin over the slew limit and no load to move off a hold buffer left by 7_2_eco; taken over

The final netlists are again byte for byte those of the hand-off
listings: ``decoder_a``'s ``7_eco.v`` 12,070,549 bytes, SHA-256 beginning
6398d9b4e5bbdd60, and ``decoder_b``'s 11,760,968 bytes, 749d12c774ad3802.
Neither last ECO route stopped. ``signoff run`` was not run on them.

Stage times, each partition at 7 threads beside the other and nothing
else running:

=================  ==========  ==========
Stage              decoder_a   decoder_b
=================  ==========  ==========
synthesis          3 min       (copied)
floorplan          2 min       2 min
placement          16 min      16 min
clock tree         5 min       5 min
global route       8 min       5 min
detailed route     67 min      66 min
final report       4 min       4 min
ECO stage          86 min      84 min
last ECO, round 1  39 min      37 min
last ECO, round 2  31 min      25 min
route clean-up     1 min       1 min
=================  ==========  ==========

From the empty folder to both partitions' views took 4 h 26 min (15:36 to
20:02 UTC), 12 minutes more than in run clean-7.

Tops
----

Both tops started at 20:02 UTC from the same commands as in run clean-7
(``make THREADS=7`` for ``highland_a``, ``make -o
build/highland_a/2_floorplan.odb THREADS=8`` for ``highland_b`` once A's
floorplan was written). Their placement, clock-tree and global-route
figures equal runs clean-6 and clean-7, with no overflow::

    highland_a  Timing cts: setup WNS 14.4 ps, TNS 0.0 ps, hold WNS 1.6 ps
    highland_a  Timing global_route: setup WNS -7.0 ps, TNS -7.0 ps, hold WNS 2.4 ps
    highland_b  Timing place: setup WNS 12.1 ps, TNS 0.0 ps, hold WNS -14.3 ps
    highland_b  Timing cts: setup WNS 11.2 ps, TNS 0.0 ps, hold WNS 12.2 ps
    highland_b  Timing global_route: setup WNS -3.2 ps, TNS -16.3 ps, hold WNS -5.5 ps

Both detailed routes started at 20:23 UTC. ``highland_b``'s took 125
minutes and its final report repeated run clean-6's figure (setup WNS
-21.1 ps, TNS -110.3 ps, hold WNS 1.4 ps); its ECO stage was running when
this record was written. ``highland_a``'s ECO stage also repeated run
clean-6 (setup WNS 5.3 ps, hold WNS -3.6 ps, 62 minutes).

Round 1 of ``highland_a``'s last ECO stage stopped in its detailed route::

    [ERROR DRT-1231] Pin gen_lane\[0\].u_reader.slot_written\[27\]_reg/D does not have access point

and went on in a session of its own, the path of commit 18301b3, which
ran inside a build here for the first time::

    Last ECO: 16601 signal nets taken up and routed again on their guides; 697 clock nets keep their wires
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 05:17:23, elapsed time = 00:54:23, memory = 6743.62 (MB), peak = 8390.50 (MB)
    Timing last_eco_1: setup WNS 1.1 ps, TNS 0.0 ps, hold WNS 8.1 ps
    Slew: 16 pins over their limit, after round 1

Run clean-6's round 1, whose session of its own took up only the stopped
pin's nets, had ended at setup -6.5 ps and hold 7.8 ps. Round 2 was
running when this record was written.

What this run leaves open
-------------------------

Neither top reached sign-off, and no level has a sign-off or a release
run at this commit. The route of every signal net after a stop has run
once inside a build, on ``highland_a``, not yet on revision B's stop. The chain from an empty
folder to revision B's sign-off takes about 4.5 hours for the partitions
and over 5 hours for the top on this kind of machine, more than one
working session, and the build folder has not outlasted the last two.
