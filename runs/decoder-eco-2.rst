decoder-eco-2
=============

The partition's ECO stage was reworked for the misses of ``decoder_a-eco-1``
and ``decoder_b-eco-1``: the port registers' spread, the register clock skew
between the gated and the free branches, the slew pins and decoder_b's
setup and hold.

Changes
-------

- A clock ECO before repair. For each leaf clock net whose registers arrive
  more than 20 ps before the mean at SS, the stage puts up to three BUFx12f
  stages (about 17 ps each) at the leaf net's driver, fewer where the paths
  that those registers launch have less than 25 ps of setup slack. The tree
  has one late gated branch (6,965 flops at about 345 ps) and two early
  ones at about 296 ps, the load unit's gates and the free branch with all
  156 port registers. The buffers' instance and net names differ, since with
  equal names the sign-off extraction missed 431 nets.
- ``repair_design`` with 15% slew and capacitance margins, setup repair as
  before, then hold repair with a 10 ps margin.
- Legalization with every untouched cell locked, so that only new and
  resized cells move.

Trial runs in a scratch folder
------------------------------

The first version routed only the touched nets, incrementally. Figures from
``signoff run --only slack,clocks,electrical,parasitics`` on those
databases, register skew from ``scripts/clock_tree.tcl`` at SS:

==============================  ==============  ==============  ==============  ==============
Figure                          decoder_a-eco-1 decoder_a trial decoder_b-eco-1 decoder_b trial
==============================  ==============  ==============  ==============  ==============
Setup at SS                     +30.9 ps        +18.7 ps        -9.9 ps         +26.0 ps
Hold                            +2.7 ps         +3.7 ps         -3.1 ps         -5.6 ps (FF)
Slew pins over 320 ps           4 (323 ps)      0               14 (344 ps)     0
Port registers from the mean    55.8 ps         19.5 ps         50.04 ps        18.3 ps
Register skew (limit 60 ps)     92.6 ps         43.1 ps         not run         82.9 ps
Routing violations              0               1,556           0               0
==============================  ==============  ==============  ==============  ==============

decoder_a's incremental detailed route stopped again on
``row[12].unit.lane[2].q[0][61]_reg/SE`` (DRT-1231), the pin that stopped
``decoder_a-eco-1``; with that net's wires taken up as well, the router
stalled at 1,556 shorts and spacing violations on M2 to M4 from its fifth
iteration to its 64th. decoder_b's remaining hold miss is one scan path
(``row[0].unit.group_mask[6]`` to ``row[2].unit.lane[1].q[0][33]`` SI),
which needs a repair round after extraction. In decoder_b some leaves now
arrive late (``retire_unit.decision[0][77]`` at 375.6 ps) and one stays early
where its launch slack held its stages back.

The stage therefore keeps the clock ECO and the repairs and routes every
signal net again from fresh guides, as ``decoder_a-eco-1`` did, which
routed clean. That version was started on both partitions
(``make decoder_a-eco decoder_b-eco``, three threads each) and had not
finished detailed routing when this record was written, so no sign-off
figure of it is given here; the pending list keeps the eco-1 figures.
