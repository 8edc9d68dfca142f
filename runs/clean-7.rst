clean-7
=======

Every level built again from an empty build folder at commit 18301b3, on a
machine whose build folder of run clean-6 was gone (15 cores, Intel Xeon
at 2.0 GHz, 47 GiB). The RTL (commit e17573d) and every flow input but one
are those of run clean-6; commit 18301b3 changes the last ECO stage's
handling of a detailed route that stops on a pin without an access point
(DRT-1231), the stop that ended revision B's run clean-6.

The change
----------

Until 18301b3 the stage went on, after such a stop, in a session of its
own that took up only the stopped pin's cell's nets; in revision B's
run clean-6 that session stopped again on another pin, and the third
session held 13 violations through iteration after iteration. The
session of its own now takes up the wires of every signal net, keeps the
clock nets' wires, and routes on the guides of the round's incremental
global route, as the ECO stage routes every signal net (runs
decoder_a-eco-1 and decoder-eco-2 had shown an incremental route stop so
and, with the pin's net taken up, stall at 1,556 violations, while the
complete route ended clean). A stop in that session fails the stage. The
procedure stops the stage where a routed signal net has no guides, since
such a net could not be routed again.

Scratch checks of the change, outside the flow:

* On ``decoder_a``'s detailed-route database of this run, the procedure
  took up 64,704 signal nets and left 1,330 clock nets wired, and no
  signal net kept a wire. With one routed net's guides destroyed first it
  stopped with ``Last ECO: 1 routed signal nets have no guides to be
  routed again on, such as _000000_``. The guides are kept in the
  database: ``decoder_b``'s global-route database held guides on 65,674
  nets and none on 8, none of which had a wire.
* The session of its own, run as the stage runs it (``ECO_ROUND=1``, a
  stand-in pin name in ``ECO_NO_ACCESS``, 3 threads) on ``decoder_b``'s
  detailed-route database of this run in place of round 1's database
  before its route, took up 64,347 signal nets, routed them from 24,293
  violations after the first iteration to 0, and wrote, extracted and
  timed the result: setup +18.2 ps, hold +6.8 ps in the flow's own
  figures (13 pins over the slew limit on that database, which has had no
  ECO repair). It took 2 h 23 min on 3 threads beside the partitions' ECO
  stages.

Neither check is a run of the change on the database that stopped; the
stage's path after a stop has not yet run inside a build.

Partitions
----------

``make -j2 THREADS=7`` built both partitions side by side, with their GDS
and views. The flow's figures equal run clean-4's at every stage::

    decoder_a  Timing final: setup WNS -2.3 ps, TNS -6.5 ps, hold WNS 7.3 ps
    decoder_a  Timing eco: setup WNS 22.2 ps, TNS 0.0 ps, hold WNS 0.6 ps
    decoder_a  Timing last_eco_1: setup WNS 13.1 ps, TNS 0.0 ps, hold WNS 3.4 ps
    decoder_a  Timing last_eco_2: setup WNS 16.5 ps, TNS 0.0 ps, hold WNS 3.4 ps
    decoder_b  Timing final: setup WNS 13.1 ps, TNS 0.0 ps, hold WNS 6.5 ps
    decoder_b  Timing eco: setup WNS -13.2 ps, TNS -28.7 ps, hold WNS 2.4 ps
    decoder_b  Timing last_eco_1: setup WNS 20.5 ps, TNS 0.0 ps, hold WNS 3.1 ps
    decoder_b  Timing last_eco_2: setup WNS 20.5 ps, TNS 0.0 ps, hold WNS 3.1 ps

Global routing had no overflow, and the route clean-up found no
violation, no pin over the slew limit and no load to move off a hold
buffer in either partition, and took the database over. Neither
partition's last ECO route stopped, so the changed path did not run. The final netlists are byte for byte those that the hand-off
listings of runs clean-6 and clean-5 name: ``decoder_a``'s
``7_eco.v`` 12,070,549 bytes, SHA-256 beginning 6398d9b4e5bbdd60
(runs/highland_a-handoff-7.txt), ``decoder_b``'s 11,760,968 bytes,
749d12c774ad3802 (runs/highland_b-handoff-5.txt). The parasitics files
carry their date in the header and were not compared. ``signoff run`` was
not run on them in this run; their recorded sign-off stays run clean-4's.

Stage times on this machine, each partition at 7 threads beside the
other: synthesis 3 minutes, placement 15, clock tree 5, global route 6
and 8, detailed route 61, ECO stage 73 and 74, last ECO rounds 35 to 37
and 24 to 32, route clean-up under 2, views 1 a corner; 4 h 14 min from
the empty folder to both partitions' views. The ECO and last ECO stages
ran beside the 3-thread scratch session above. Run clean-1 had recorded
about 11, 30 and 36 minutes for placement, detailed route and ECO stage.

Tops
----

``make THREADS=7`` for ``highland_a`` and ``make -o
build/highland_a/2_floorplan.odb THREADS=8`` for ``highland_b`` started
once the partitions' views were written (04:20 UTC). Their placement gave
run clean-6's figures::

    highland_a  Timing place: setup WNS 2.7 ps, TNS 0.0 ps, hold WNS -14.8 ps
    highland_b  Timing place: setup WNS 12.1 ps, TNS 0.0 ps, hold WNS -14.3 ps

and so did their clock trees and global routes::

    highland_a  Timing cts: setup WNS 14.4 ps, TNS 0.0 ps, hold WNS 1.6 ps
    highland_a  Timing global_route: setup WNS -7.0 ps, TNS -7.0 ps, hold WNS 2.4 ps
    highland_b  Timing cts: setup WNS 11.2 ps, TNS 0.0 ps, hold WNS 12.2 ps
    highland_b  Timing global_route: setup WNS -3.2 ps, TNS -16.3 ps, hold WNS -5.5 ps

Both tops' detailed routes started at about 04:40 UTC and were still
running when this record was written (05:15 UTC); the working session
ends them. Their global-route databases (``5_1_grt.odb``) are the last
stage written, and a later ``make`` with the same commands starts from
their detailed routes if the build folder is kept.

What this run leaves open
-------------------------

Neither top reached sign-off in this run. Since the runs repeat exactly at
a fixed thread count, revision B is expected to reach run clean-6's ECO
stage database again (setup -75.6 ps) and its last ECO stage's round 1
to stop on ``decoder_llr_data[132]_reg/SE``, where the changed path takes
over; that is yet to be seen. From an empty build folder the partitions
alone took over four hours on this machine, and revision B's top took
over five in run clean-6, so a release needs the build folder to outlast
a working session.
