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
