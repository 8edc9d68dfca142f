decoder_b-cut-1
===============

A scratch run of ``decoder_b`` alone, from floorplan to the ECO stage, with
revision B's cut two rows shorter, as the second attempt on its utilization
miss (56.0%, 56.02%, against 55% with 1 point of tolerance in run clean-1).
It ran at commit 085f068 with one change to flow/decoder/floorplan.tcl,
which was not committed::

    set cut_relief_rows 2
    if {$revision eq "b"} {
      set cut [snap_up [expr {$core_height * (1 - $utilization / $utilization_b)}] $row_height]
      set cut [expr {$cut - $cut_relief_rows * $row_height}]

The cut went from 13.23 um to 12.69 um, the most that keeps highland_b's
outline inside its die-area goal (about 100,733 um2 against 100,880 um2, by
arithmetic on run highland_b-route-7's outline; the top was not built).
Synthesis and ``decoder_a``'s floorplan came from run clean-1's build
folder. The run used four threads a stage, where ``make signoff`` uses
seven, so its placement and routes are not those that the committed flow
would give at seven.

==============================  ===============================================
Item (flow's own figures)       decoder_b-cut-1
==============================  ===============================================
Core                            120.96 x 166.59 um (the cut 12.69 um)
Placement                       setup +48.1 ps, hold -15.1 ps
Clock tree                      setup +25.6 ps, hold +13.3 ps
Global route                    setup +20.7 ps, hold +15.0 ps
Final stage                     setup +13.1 ps, hold +6.5 ps
ECO stage                       clock ECO 625 buffers on 298 groups (452 on
                                209 in run clean-1); 503 hold buffers (835);
                                setup **-32.9 ps**, TNS -163.9 ps, hold 0.0
                                ps
Utilization (own script)        **54.9%**, within 1 point of 55%: pass
                                (cells 9,092 um2 without fill, decap and
                                taps)
==============================  ===============================================

The worst path after the ECO stage runs from ``load.fetch[57]_reg``
(clock at 349.5 ps) to ``row[0].unit.lane[0].sum[8]_reg`` (clock at 310.1
ps): 938.7 ps of data path against a capture clock 39.4 ps earlier than
the launch. The final stage had read +13.1 ps, so the ECO stage's clock
ECO and its route of every signal net took 46 ps from this path; the run
did not go on to find which part.

Outcome: the shorter cut meets the utilization target with room (54.9%)
but the partition's ECO stage misses setup by 32.9 ps, so the change was
not taken into the flow, and the utilization miss stays listed. The run
was not signed off.
