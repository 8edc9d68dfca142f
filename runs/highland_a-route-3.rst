highland_a-route-3
==================

Both tops from placement towards the ECO stage with the frozen RTL's netlist and
the changes below, six threads a level. This record also covers
``highland_b-route-3``.

Causes taken from highland_a-route-2
------------------------------------

* Slew repair buffers a net of many loads as one chain along its route.
  Lane 2's read select (384 loads) crossed ten buffers in series, 320 ps of
  the -40.0 ps setup miss. Every data net of more than 48 loads now gets a
  buffer tree by place before repair (commit 55b47ca): loads split along
  the wider side into groups of 16, a BUFx6f at each group's centre, and
  branches of eight above them. 501 buffers on each revision. At placement
  the global-placement WNS fell from -9.8 ns to -0.77 ns on A (before
  repair), since the long nets are no longer single drivers.
* The ECO stage routed every net again, clock nets too, after balancing the
  top's clock on the extracted wires of the final stage, so the balance was
  undone by the reroute (revision B's taps 718 to 838 ps). Clock nets whose
  terminals are unchanged now keep their wires where a level balances its
  clock (commit a61b948).

Trial on route-2's final database
---------------------------------

The ECO stage with kept clock wires was run on ``highland_a-route-2``'s
final database (three threads, scratch folder). 591 clock nets kept their
wires, and the detailed route converged as before (18,813 violations after
the first pass, 0 after the twelfth). The clock script on its result::

    clock clk registers 2807 min 604.8 max 643.4 mean 626.6 skew 38.6
    clock ring_clk registers 195 min 304.8 max 315.9 mean 310.1 skew 11.1
    partition u_decoder0 pin 258.5 registers 599.6 offset -27.0
    partition u_decoder1 pin 244.5 registers 585.6 offset -41.0
    partition u_decoder2 pin 263.5 registers 604.6 offset -22.0
    partition u_decoder3 pin 230.6 registers 571.7 offset -54.9

=========================  ====================  ====================
Item (SS)                  route-2 ECO stage     Trial, kept wires
=========================  ====================  ====================
Top register skew          76.0 ps               38.6 ps
Ring clock skew            85.8 ps               11.1 ps
Partitions against top     -22.0 to -39.0 ps     -22.0 to -54.9 ps
=========================  ====================  ====================

The balance had put the registers at 586.9 ps, but the clock ECO that
follows measured them at 626.1 ps on the same parasitics: the SRAM feeds
that the balance moved up the tree afterwards loaded its nets. The balance
now sets the SRAMs first, pads the taps again, and sets the register delay
and the partition lines last (commit ba3f403); on the same database the
register mean then stays at 583.7 ps to the end of the balance. SRAM feeds
also move up only to a buffer within 30 um.

Failures on the way
-------------------

=============================================  ===========================================
Failure                                        Fix
=============================================  ===========================================
B: GRT-0116, 36 overflows in the south strip   the top passes global routing's last
(M2, M4, M6) after the first global route      overflows to the detailed router (b97ba4f)
A: GRT-0232 in the incremental route after     -allow_congestion at the start of the
repair, twice                                  incremental route as well
B: -157.2 ps at global route, the port reset   a tree's branches stand at the point of
through a branch at the centre of loads in     their loads' box nearest the driver
both columns, moved 70 um up a channel         (b41f08c); worst slack of those paths at
                                               placement 39 ps before, 207 ps after
=============================================  ===========================================

The runs of the first two rows were stopped once the third was found, and
both revisions were placed again.

Stages
------

============================  ====================  ====================
Stage (flow's own figures)    highland_a            highland_b
============================  ====================  ====================
Placement, setup              -49.4 ps              -24.5 ps
Clock tree, setup / hold      +19.1 / +2.3 ps       +19.7 / +9.3 ps
Global route, setup / hold    -68.2 / -78.9 ps      -193.4 / -71.0 ps
Global route, run time        52 min                128 min
Detailed route                0 violations, 44 min  87 violations after 16
                                                    passes, 72 min, stopped
Final stage, setup / hold     -132.7 / -78.3 ps     not run
ECO stage, detailed route     1,201 violations      not run
                              after 13 passes,
                              100 min, stopped
============================  ====================  ====================

The worst placed paths of both revisions are now scan outputs at ideal
clocks, which the tree's budgets relieve. Revision B's port reset, the
-47.9 ps miss of ``highland_b-route-2``, no longer shows among the worst
paths at any stage.

Global routing got much slower and its repairs much weaker. Both runs spent
most of their time in the incremental routes of setup repair, which now run
with congestion allowed, and the hold repair stopped early with
RSZ-0064 (A: 528 endpoints, -125.8 ps to -87.7 ps with 2 buffers; B: 775
endpoints, 23 resized cells and no buffer). In ``highland_a-route-2`` the same
stage ended at -3.8 / +11.1 ps. The worst paths after it:

* A: ``pma_flag[2]_reg`` to its port on the north edge, -68.2 ps (-132.7 ps at
  the final stage): the flag registers stand in the south strip, and the
  170 um to the north edge run through two repair buffers with 98 and 125 ps
  of wire between them.
* A: ``gen_lane[1].u_dec_pipe.data[71]_reg`` to ``u_snapshot.hold[136]_reg``,
  hold -78.9 ps on the scan input: the snapshot's gated clock reaches its
  registers late on the global routes.
* B: ``scan_out[14]`` from ``u_decoder3``, -193.4 ps of its functional-mode
  output budget, and ``dec_ready`` to ``u_output.second_data``, -68.2 ps, now
  through the input's buffer tree.
* B: ``u_decoder1`` to ``gen_lane[1].u_dec_pipe`` registers, hold -71.0 ps.

Neither setup nor hold was near enough after global routing to route in
detail, and both detailed routes converged far more slowly than in
``highland_a-route-2`` (violations after each pass)::

    A, droute stage:  22459 6712 5289 1055 468 124 64 29 15 12 4 4 0
    B, droute stage:  23931 7871 5923 1880 1231 909 707 619 492 447 198 180 179 112 112 87
    A, ECO stage:     27118 7253 5218 3633 3039 2537 2240 2126 1992 1939 1452 1269 1201
    route-2, A, ECO:  19367 5877 4467 657 132 22 16 16 0

The last pass of A's ECO stage left mostly spacing and end-of-line markers
on M2 to M4 (``Metal Spacing`` 44, 84 and 19, ``EOL`` 52, 24 and 16). Both
runs were stopped, since neither could end within the working time; the
ECO stage's routing on this database is not judged, and whether the kept
clock wires add to its markers was not separated from the denser global
routes.

Clock balance measure
---------------------

The register delay was set on the midway mean of the early and late clock
arrivals, which the port budgets use, while the partition pins are timed
by their late arrival and the partition's latency is its registers' late
mean. On the top the two means differ by 42 ps, which is the partitions'
early offset seen in the trial. The balance now sets the register delay and
the lines on the late mean (commit 770934c). On route-2's final database it
puts the top's registers at 593.6 ps late and the four partition pins at
241.5 to 263.7 ps against a target of 253.0 ps, so the partitions' registers
land within the 25 ps pad step of the top's. This was run only as far as the
balance itself: the ECO stage of this run had started with commit ba3f403.

Trees taken out again
---------------------

Global routing is where an idea is judged, and there the trees made both
revisions far worse than ``highland_a-route-2`` (A -68.2 / -78.9 ps against
-3.8 / +11.1 ps) and needed congestion allowed through the repairs'
incremental routes. The trees and that allowance are taken out of the flow
again, so that ``make`` rebuilds the flow of the best databases; the ECO
stage's kept clock wires and the balance's changes stay, since the trial
above shows them on a routed top. Whether the trees themselves crowd the
strip, or the congestion allowance slows and weakens the repairs, was not
separated.

What was not done, and what comes next
--------------------------------------

The databases of ``highland_a-route-2`` and ``highland_b-route-2`` stay the
best routed results, and their figures stand in the pending list, but the
build folders now hold this run's earlier stages: ``make`` rebuilds them from
the committed flow. No sign-off run was made on this run's databases. The
next run needs:

* for lane 2's read select (-40.0 ps in route-2), a buffer tree on that net
  alone, judged at global routing, with the first route free of overflow
  (the router suggests a layer adjustment of 11 to 12% in place of 15%) so
  that setup and hold repair run their incremental routes without
  congestion allowed;
* the ``pma_flag`` registers placed beside their pins on the north edge
  rather than in the south strip;
* the scan ports along the south edge under their partitions' scan pins, so
  that a functional-mode scan output reaches its port within its budget
  (``scan_out[14]`` and ``scan_out[15]`` from ``u_decoder3``);
* no buffer tree on a net that an input port drives, since the input's
  own buffer and the tree put two extra stages into its budget
  (``dec_ready``).
