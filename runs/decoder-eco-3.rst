decoder-eco-3
=============

The partition's ECO stage with its clock ECO, 15% slew and capacitance
margins and the complete reroute (commit 275d087), run on both partitions
from their ``6_final`` databases at six threads, and then again with a second
repair on the new global routes (commit of this record, three threads). The
second version is the one in the flow, and its databases are the partitions'
current ones.

Complete reroute alone
----------------------

The first repair is timed on the wires of the routed database, and the
complete reroute then draws new ones. ``signoff run --only
slack,clocks,electrical,routing`` on the result:

========================  ===========================  ===========================
Item                      decoder_a                    decoder_b
========================  ===========================  ===========================
Setup, hold               pass                         -3.8 ps setup (SS), -8.0 ps
                                                       hold (FF)
Port registers            pass (within 50 ps)          pass
Routing                   pass                         pass
Slew                      7 pins at SS up to 338 ps,   19 pins at SS up to 370 ps,
                          5 SE pins at FF up to 324    12 SE pins at FF up to 346
========================  ===========================  ===========================

The 338 ps pins are one net, ``row[3].unit.lane[2].saturated[1]`` (an
SDFHx1 driving eight loads 32 um away, 18.7 fF of wire), which the first
repair left at 272 ps or less on the old wire.

A second round in a separate session, repairing on the extracted parasitics
and routing only the touched nets again, cleared ``decoder_b`` (148 hold
buffers, 303 nets, 0 violations after the incremental route), but on
``decoder_a`` the incremental route stopped at once on a scan enable pin
without an access point::

    [ERROR DRT-1231] Pin load.half\[1\].entry\[5\].stored\[34\]_reg/SE does not have access point

Repair on the new global routes
-------------------------------

The stage now repairs slew (10% margin) and hold (5 ps) once more after the
complete global route and before the detailed route, on the global-route
parasitics, which the detailed routes follow far more closely than the old
wires. The detailed route is then still a complete one, so no pin needs an
incremental access point. The second repair changed 5 cells on
``decoder_a`` and 22 on ``decoder_b``::

    decoder_a  Timing eco: setup WNS 13.4 ps, TNS 0.0 ps, hold WNS 2.3 ps
    decoder_b  Timing eco: setup WNS 9.1 ps, TNS 0.0 ps, hold WNS -3.9 ps

``signoff run --only slack,electrical`` on both, and the project's clock-tree
script:

========================  ===========================  ===========================
Item                      decoder_a                    decoder_b
========================  ===========================  ===========================
Setup and hold            pass (36 of 36)              pass (37 of 37)
Slew                      pass                         6 SE pins at TT up to
                                                       325 ps, 12 at FF up to
                                                       340 ps, one scan enable net
Register skew (script)    38.6 ps SS, 31.0 ps FF       82.1 ps SS (fails 60 ps)
Mean clock arrival        340.5 ps SS, 198.7 ps FF     335.5 ps SS, 194.7 ps FF
Routing                   0 violations                 0 violations
========================  ===========================  ===========================

``decoder_b``'s remaining slew is the scan enable net of
``row[13].unit.set[0]``, within the limit at SS and over it at TT and FF;
the flow's repair did not buffer it, and the cause is not found yet. Its skew
comes from late leaves (``retire_unit.decision[0][77]`` at 373.9 ps) that the
clock ECO, which only delays early groups, cannot advance.

The tops of this session (``highland_a-route-1``) were placed and clocked
against the views of the complete-reroute version; the mean clock arrival
moved by 0.9 ps and 0.0 ps between the two, and the tops' ECO stages run with
the second version.

Whole runs
----------

``signoff run signoff/decoder_a.toml`` on the second version gives SIGNOFF
PASS with 28 checks (DRC on 50 of 247 windows, coverage 99.8% of lines and
99.4% of branches, mutants 29 of 30 with the known survivor), and
``signoff run signoff/decoder_b.toml`` gives SIGNOFF OPEN with 27 checks
passing and the scan enable net's slew and the record row open. The flush
simulation shifts ``decoder_a``'s four chains of 2,362 flops on its ECO
netlist.
