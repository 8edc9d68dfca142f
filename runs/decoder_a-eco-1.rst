decoder_a-eco-1
===============

The routed-database ECO stage (``make decoder_a-gds``, eight threads) on the
database of run ``decoder_a-final-2``, which missed setup by 2.3 ps on four
endpoints and the kit's 320 ps slew limit on 11 pins. The stage read the
final stage's SPEF, removed the fillers, and ran ``repair_design`` and
``repair_timing`` by sizing first::

    [INFO RSZ-0034] Found 6 slew violations.
    [INFO RSZ-0038] Inserted 9 buffers in 6 nets.
    [INFO RSZ-0094] Found 7 endpoints with setup violations.
    [INFO RSZ-0051] Resized 20 instances: 3 up, 0 up match, 0 down, 17 VT

The first version then routed only the 84 touched nets. Detailed routing
stopped two minutes in on a pin of a net that had not been touched::

    [ERROR DRT-1231] Pin row\[12\].unit.lane\[2\].q\[0\]\[61\]_reg/SE does not have access point

The stage now takes the wires off every signal net, routes globally again and
routes in detail from the fresh guides; that took about 20 minutes and ended
with no violation.

========================  ==================  ==================
``signoff run``           decoder_a-final-2   decoder_a-eco-1
========================  ==================  ==================
Setup at SS, func         -2.3 ps (4)         passes
Hold                      +8.8 ps             passes
Slew over 320 ps at SS    11 pins, 346 ps     4 pins, 323 ps
Port registers' skew      48 ps               55.8 ps (bar 50)
Routing, DRC, LVS, IR     pass                pass
========================  ==================  ==================

Rerouting every net moved the clock wires too, and the port registers'
spread from the mean clock arrival at SS grew past the bar of 5% of the
period (``stat_fail_reg`` at 282 ps against a mean of 338 ps, 74 of 156 port
registers over). The four slew pins miss by 3 ps. Neither was repaired in
this run: the next ECO round needs a larger slew margin and a clock fix for
the port registers, which the stage does not make yet.

The same stage on ``decoder_b`` (from a database with +3.3 ps setup) ended
at -9.9 ps setup and -5.8 ps hold in the flow's own report, because the
complete reroute changed the parasitics of paths that the repair had not
touched.

The partition's mutation run in sign-off passed with one survivor, which no
test catches yet: bit 10 of ``~group_mask`` held at 1 in
``rtl/decoder_row.sv`` line 220 (row 14's merge). It is listed here until
the bench gets a case that sees it.
