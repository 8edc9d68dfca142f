highland_a-cts-2
================

The top's second clock tree, built by the top's own distribution script
(``make highland_a-groute`` at commit a9736f2, eight threads, the partition's
views from ``decoder_a-eco-1``'s database), on the floorplan of trial 4 in
``highland_a-groute-1``. The figures below are the flow's own, at SS on
placement parasitics.

Why the builder's tree was dropped
----------------------------------

With the partitions and SRAMs taken off the clock net, the tree builder's
own H-tree over the top's registers alone gave a mean arrival of 472 ps and
spread the registers from 498 ps (1st percentile) to 679 ps (99th). Its
upper levels run over the partitions, where no buffer can be placed, so the
legalizer moved them to the strip and the columns, and the leaves took
long wires::

    68.9  524.7 ^ clkbuf_leaf_84_clk_regs/A (BUFx8_ASAP7_75t_L)
    62.5  587.1 ^ clkbuf_leaf_84_clk_regs/Y (BUFx8_ASAP7_75t_L)

The distribution tree
---------------------

The clock script now groups the registers into taps on a 40 um grid (a clock
gate gets a tap of its own), and drives the taps through a binary tree of
buffers that the script places itself: each half of the taps hangs on a
buffer at its tap nearest the driver, with repeaters every 50 um, so every
path runs away from the clock pin without turning back. The tree builder
then builds only each tap's local tree, the gated branches and the ring
clock's tree (``-clk_nets``). Taps are padded to the latest one, each
partition's clock pin gets a line of its own from the trunk, padded to the
registers' arrival less the partition's insertion delay (338.1 ps from its
ECO stage), and each SRAM hangs on the nearest distribution net that arrives
early enough, padded to 80 ps before the registers.

The first version placed each tree buffer at the centre of its taps' spread;
its paths zig-zagged up and down the east column, and the latest tap arrived
at 615 ps (revision B), which set every register's latency. Placing each
buffer at the tap nearest its driver brought the latest tap to 473 ps, and
the registers' latency is now set by the partitions' lines. Before padding
the taps spread from 257 to 459 ps::

    Clock tree: 26 taps on a grid of 40.0 um
    Clock tree: 100 pad buffers put the taps at 448.7 to 483.6 ps (target 458.9 ps)
    Clock tree: registers at 525.4 ps (target 530.5 ps, slowest line 182.5 ps, partition latency 338.1 ps)
    Clock tree: 10 SRAMs clocked at 436.0 to 520.5 ps (target 445.4 ps)
    [INFO RSZ-0046] Found 1597 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2607 hold buffers.
    Timing cts: setup WNS -71.3 ps, TNS -525.5 ps, hold WNS 6.2 ps

==============================  ====================  ====================
Clock stage                     highland_a-cts-1      highland_a-cts-2
==============================  ====================  ====================
Registers' spread (SS)          300 to 583 ps         taps 449 to 484 ps
Hold endpoints before repair    2,738                 1,597
Hold buffers                    6,063                 2,607
Setup WNS after repair          -254.1 ps             -71.3 ps
==============================  ====================  ====================

The remaining setup misses run from ``core_enable_reg`` in the middle of the
strip to the ``short_flags`` registers in the east column, about 290 um in
one cycle (``highland_a-groute-1`` gives the cause). The padded taps still
spread over 35 ps, since padding one tap loads its driver and moves its
neighbours, and two SRAMs of the east column arrive up to 75 ps after their
target, since no distribution net near them arrives early enough.

Two constraint faults showed on the built tree and were fixed in the SDC:
the reset inputs' delays counted from a register's arrival while their
bound ignores clock latency (-144 ps on ``rst_n``), and in the flow's own
mode ``scan_en`` was bounded to the ring clock's registers by the core
handshakes' one-period bound (-303 ps), though it changes only under the
shift clock.
