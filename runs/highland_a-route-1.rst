highland_a-route-1
==================

The top's first pass through detailed routing, in both revisions (``make
highland_a-gds`` and ``make highland_b-gds``, commits 275d087 and 0b1a282,
four to eight threads). The partitions' views for placement and the clock
stage came from the partitions' complete-reroute ECO (``decoder-eco-3``, its
first version); the tops' own ECO stages ran with the second version.

Causes found in highland_a-groute-1
-----------------------------------

The worst path of the previous run, 982 ps of wire from an inverter to
``u_decoder0/dec_credit``, was a placement fault. A chain of registers between
two far points pulls towards neither end, so wirelength placement had stacked
all three credit stages of lane 0 at x = 411 to 419 um, 290 um from the
partition pin; the data stages of the same bus stood at 337 to 483 um. The
placement script now finds every chain of registers that passes a partition
pin's signal on one to one and spaces its stages evenly between the pin and
the register or SRAM pin at the chain's far end (1,180 registers). Long wires
get repeaters every 120 um.

The second cause was the short-frame flags: written by the framer in the west
column, placed in the east column, and read through a 16-way multiplexer whose
select comes from the output logic. Moved to the west, the multiplexer followed
the flags, and the path crossed the die twice (-344.8 ps at placement). The
output logic now reads a registered copy of the flags (RTL change in
``top_output``), so the crossing is one register to register wire. The copy
has no reset, since the flags are cleared during reset; the bench passes all
twelve runs.

The ring clock's gated branch arrived 205 ps after its free branch at FF. The
free registers now hang on a buffer of their own, and both branches are padded
towards each other.

Global routing
--------------

With the stages spaced, 33 overflows appeared at x = 249 to 337 um, where the
counter and snapshot logic packs the middle of the strip next to five stage
columns. The fenced spreading step now runs routability-driven (+17.6%
inflation), and the top reserves 15% of each layer's tracks instead of 25%.
Both revisions then route globally with no overflow.

================================  =====================  =====================
Stage (flow's figures, SS)        highland_a             highland_b
================================  =====================  =====================
Placement, ideal clock            -38.0 ps               -
Clock tree                        +7.4 ps, hold +2.0 ps  +11.5 ps, hold +5.3 ps
Hold buffers at the clock stage   2,225                  1,575
Global route overflow             0                      0
After global-route repair         -0.1 ps, hold +4.4 ps  -278.5 ps, hold -17.3 ps
Detailed route                    0 violations, 57 min   0 violations, 64 min
Extracted (final stage)           -78.7 ps, hold -7.5    -235.9 ps, hold -12.2
================================  =====================  =====================

The clock stage put the taps at 462 to 484 ps and the registers at 536.8 ps;
the partition pins came within -7.8 to +25.1 ps of their targets (u_decoder3,
one pad buffer of 37 ps where the gap was 12.4 ps). The ring clock's branches
came out at 154.0 and 189.9 ps at SS.

Remaining misses
----------------

In both revisions the worst path starts at ``core_reset_reg``, whose tap is
clocked late once the wires are routed (626.6 ps against 525.6 ps at the
capturing register in A, 730.4 ps in B at global route), and runs through
the reset's repeater tree across the die to ``short_event_reg`` beside the
framer. In revision B the distribution nets to that tap detour over the
partitions on M7 in the crowded strip (``clk_tree_1_0_1_repeater_2_net``:
99 um of M7 and 27 um of M2 and M3, against 65 um in revision A), and most
of its 219 failing endpoints are reset paths. The reset register stands alone
for the whole die; a reset register per area, and distribution nets routed
above the strip, are the next changes.

The ECO stage on the top
------------------------

Revision A's ECO stage ran its clock ECO (44 buffers on 31 groups), its
first repair (337 cells changed) and the complete global route, and stopped
after its second repair, in the incremental global route::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Its congestion report has 27 overflows at x = 243 to 250 um, y = 0 to
10 um, beside ``u_decoder1``'s pins, where the lane 1 buses leave the
partition. Revision B's ECO stage was stopped after an hour in its first hold
repair, since it could not end within the session. Neither top has an
ECO-stage database, GDS or views, so ``make signoff`` does not reach them.

Sign-off on the final stage's databases
---------------------------------------

``signoff run`` on each top's final-stage database (a scratch configuration
whose ``odb`` is ``6_final.odb``, with a GDS streamed from ``6_final.def`` by
the Makefile's own recipe), every check but bench, mutants, coverage and the
lock, which CI covers on RTL:

================================  =====================  =====================
Check                             highland_a             highland_b
================================  =====================  =====================
equiv, rtl, structure,            pass                   pass
crossings, placement, macros,
grid, routing, power, corners,
parasitics, constrained, sdc,
exceptions
lvs                               pass                   pass
drc (sampled windows)             pass (232 of 1,160)    pass (209 of 1,044)
gatesim (24 items)                pass                   not run
clocks                            pass                   port registers 59.8 ps
                                                         from the mean (50 ps)
slack                             setup -78.7 ps,        setup -235.9 ps (118
                                  hold -4.9 ps (FF)      endpoints), hold
                                                         -16.0 ps (FF)
electrical                        438 slew pins, up to   426 slew pins, up to
                                  499 ps                 613 ps
ir                                VSS 6.84%              VSS 6.64%
levels                            pass                   decoder_b has no whole
                                                         run of its own
================================  =====================  =====================

Every VSS point over 1.6% lies on one rail, the strip's top VSS rail at
y = 8.64 um, from x = 75 to 536 um under the partitions: the grid's M5
straps stop short of it. The floorplan's own analysis, which draws the top's
logic through the tap cells, read 0.63% and did not see it. VDD passes.

The project's scripts on the same databases: flat timing of revision A
-78.7 ps setup and -34.1 ps hold (func, SS), -17.8 ps hold (func, FF),
-19.4 and -10.2 ps hold in shift; revision B -235.9 ps setup and -16.5 ps
hold (func, SS). The clock-tree script puts the top's registers at 634.4 ps
on average (598.9 to 682.5 ps) and the partitions' registers 25.9 to 98.3 ps
earlier: on routed wires the register tree is about 100 ps later than the
clock stage's estimate on M5, and the partition lines gained less. Revision
B's pins equal A's on the three kept edges; revision A's 20 scan chains
(40,788 flops with the partitions) shift; SLVT 1.4% and 1.6%;
utilization 42.5% and 45.3%.

Next changes, from these figures: strap the strip's top rail, time the
register tree and the lines on global-route parasitics before the lines are
padded, give the core reset one register per area, and find why the
incremental global route after the ECO's second repair overflows at the top.
