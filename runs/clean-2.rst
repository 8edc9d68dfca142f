clean-2
=======

The rebuild of all four levels from an empty build folder on the mended
top RTL of commit 4fce384 (slot readers, ring node and framer) and the
flow of commit 53e637f, in which every level ends on the last ECO stage's
two rounds on the extracted layout and revision B's partition is cut two
rows less (12.69 um). It ran at seven threads a stage, the two partitions
side by side (``make -j2 THREADS=7``), then each top in its own ``make
THREADS=7`` as soon as its partition's views were written. The partitions
were signed off with ``make signoff-decoder_a signoff-decoder_b``
(``signoff run --record``) at commit 47c89e1, whose sign-off inputs (RTL,
testbench, constraints and flow) are those of the build. This record
covers ``decoder_a-clean-2``, ``decoder_b-clean-2``, ``highland_a-clean-2``
and ``highland_b-clean-2``.

Partitions
----------

The partitions' RTL did not change, and their flow figures are those of
run decoder_b-cut-2's rebuild on the same flow change::

    decoder_a  Timing final: setup WNS -2.3 ps, TNS -6.5 ps, hold WNS 7.3 ps
    decoder_a  Timing eco: setup WNS 22.2 ps, TNS 0.0 ps, hold WNS 0.6 ps
    decoder_a  Timing last_eco_2: setup WNS 16.5 ps, TNS 0.0 ps, hold WNS 3.4 ps
    decoder_b  Timing final: setup WNS 13.1 ps, TNS 0.0 ps, hold WNS 6.5 ps
    decoder_b  Timing eco: setup WNS -32.9 ps, TNS -163.9 ps, hold WNS 0.0 ps
    decoder_b  Timing last_eco_2: setup WNS 20.8 ps, TNS 0.0 ps, hold WNS 4.2 ps
    Route clean-up: no violation left by 7_2_eco; taken over

==============================  =======================  =======================
Item                            decoder_a                decoder_b
==============================  =======================  =======================
Verdict                         SIGNOFF PASS, 28         SIGNOFF PASS, 28
                                passed                   passed
Setup at SS, TT, FF             +16.5, +257.6, +348.9    +20.8, +254.3, +359.0
                                ps                       ps
Hold at SS, TT, FF              +6.7, +4.6, +0.8 ps      +11.9, +7.0, +4.3 ps
Port registers against the      13.9 ps                  13.7 ps
mean clock arrival (SS)
DRC                             0, on 50 of 247 windows  0, on 45 of 221 windows
Static IR drop                  0.27%                    0.27%
Die area (goal)                 22,339 um2 (22,620)      20,776 um2 (21,110)
Cell area                       9,270 um2                9,105 um2
Wire length                     434,570 um               415,520 um
Mutants caught, all / control   29 of 30 / 20 of 20      29 of 30 / 20 of 20
Coverage, lines / branches      99.8% / 99.4%            99.8% / 99.4%
==============================  =======================  =======================

The project's scripts on the same databases (``make utilization-decoder_a``
and the like):

==============================  =======================  =======================
Script                          decoder_a                decoder_b
==============================  =======================  =======================
Utilization (target)            51.8% (51%), pass        54.9% (55%), pass
SLVT share                      0.3%, pass               0.3%, pass
Register clock skew, SS / FF    33.0 / 32.6 ps, pass     **65.3** / 45.7 ps, fails
                                                         at SS (60 ps)
==============================  =======================  =======================

``make scan-flush-decoder_a`` shifted every chain of ``decoder_a``'s final
netlist (4 chains, 9,448 flops, ``scan_flush: PASS``), and ``make
revision-match-decoder`` proved ``decoder_b``'s netlist equal to
``decoder_a``'s with the scan enable held off (29,589 of 29,589 compared
points, one register that differs only in drive strength).

``decoder_b``'s utilization, a miss of run clean-1 (56.0%), is met. Its
register skew at SS rose from 57.0 ps (run clean-1) to 65.3 ps, and the
miss is already there after the ECO stage (65.2 ps on ``6_eco``), so the
shorter cut's placement and tree brought it, not the last ECO stage. Two
registers alone lie below the 60 ps window::

    290.0 ps  scheduler.pipe[8].source[34]_reg/CLK
    290.5 ps  row[0].unit.stage4[57]_reg/CLK
    306.3 ps  forward_stage[60]_reg/CLK     (the next)
    355.3 ps  row[4].unit.lane[2].app_row[6]_reg/CLK   (the latest)

Both hang on ``clknet_leaf_126_clk_regs``, a BUFx8 leaf with only these two
registers and the tree builder's dummy load ``clkload88``. That dummy load
is an INVx2, which the clock ECO's ``is_dummy_load`` does not take as one
(it looks for buffers), so the net counts as a mixed net and its registers
are delayed at their pins only where the group is early enough and their
launches have slack; the ECO stage's log lists no stage for this net. They
launch with 736.6 and 67.9 ps of setup slack on the routed layout, so a
stage of about 17 ps at their pins would take the skew to about 49 ps.
That repair changes the partition's mean clock arrival, which the top's
tree reads, so it was not made on this run: ``highland_b`` was already
being built on these views.

Tops
----

Both tops were started on their partitions' views at 02:33 and 02:35 UTC.
The flow's figures so far::

    highland_a  Timing global_route: setup WNS -2.0 ps, TNS -2.7 ps, hold WNS 1.9 ps
    highland_a  Timing final: setup WNS -80.6 ps, TNS -831.1 ps, hold WNS 0.6 ps
    highland_b  Timing global_route: setup WNS -10.6 ps, TNS -10.6 ps, hold WNS -6.5 ps

highland_a's detailed route took 49 minutes beside the partitions'
sign-off runs.
