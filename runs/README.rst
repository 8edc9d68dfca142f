Runs
====

Each row is one run of the flow at a commit. Slack is setup slack at SS in
the ``func`` mode with OCV and uncertainty; hold is the worst hold slack at
SS or FF. Before routing the figures are the flow's own (placement
parasitics); from the routed database on they are ``signoff run``'s (or
the flow's own, with the stage named, where a routed run was not taken to
sign-off), whose
DRC count is the deck's markers that stock blocks do not also have. Area is
the placed standard-cell area without fill and taps. A record of each run
that decided something is in this folder.

====================  =======  ==============  ========  =======  ======  ========  ======  ==========
Run                   Commit   Stage reached   WNS (ps)  TNS      Hold    Overflow  DRC     Area (um2)
====================  =======  ==============  ========  =======  ======  ========  ======  ==========
decoder_a-place-1     81c317f  detailed place  +61.9     0        -       -         -       10,242
highland_a-place-1    81c317f  floorplan       -         -        -       -         -       -
decoder_a-route-1     ed219a7  global route    +20.2     0        +14.7   769       -       -
decoder_a-final-1     ed219a7  sign-off        +2.9      0        +3.0    0         12,423  8,988
decoder_a-final-2     bd376cb  sign-off        -2.3      -6.5     +8.8    0         0       9,022
decoder_b-final-1     bd376cb  detailed route  +3.3      0        +5.9    0         -       -
decoder_a-eco-1       78480e5  sign-off        +30.9     0        +2.7    0         0       9,023
decoder_b-eco-1       78480e5  sign-off        -9.9      -10.8    -3.1    0         -       -
highland_a-cts-1      04b616f  clock tree      -254.1    -50,818  +7.5    -         -       -
highland_a-place-2    d2187a8  detailed place  -6.6      -13.7    -       -         -       -
highland_a-cts-2      a9736f2  clock tree      -71.3     -525.5   +6.2    -         -       -
highland_a-groute-1   a9736f2  global route    -451.7    -6,060   -126.8  0         -       -
highland_b-groute-1   a9736f2  global route    -         -        -       8         -       -
decoder_a-eco-3       910b4e8  sign-off        +13.4     0        +2.3    0         0       9,236
decoder_b-eco-3       910b4e8  sign-off part   +9.1      0        +1.0    0         -       9,295
highland_a-route-1    0b1a282  final stage     -78.7     -209.8   -4.9    0         -       2,698
decoder_b-eco-4       5d87e90  sign-off        +5.1      0        +2.0    0         0       9,297
highland_a-route-2    3dfb7f5  sign-off        -40.0     -3,045   +3.4    0         0       2,788
highland_b-route-2    925cbd1  sign-off        -47.9     -923     +1.0    0         0       2,861
highland_b-route-1    0b1a282  final stage     -235.9    -10,560  -16.0   0         -       2,748
highland_a-route-3    b41f08c  final stage     -132.7    -391.5   -78.3   0         -       2,817
highland_b-route-3    b41f08c  global route    -193.4    -2,869   -71.0   2         -       -
decoder_a-rebuild-1   2b4d065  sign-off        +15.0     0        +2.2    0         0       9,238
decoder_b-rebuild-1   2b4d065  sign-off        +5.1      0        +2.0    0         0       9,297
highland_a-route-4    2b4d065  global route    -         -        -       168       -       -
highland_b-route-4    2b4d065  global route    -         -        -       387       -       -
highland_a-route-5    7747eb3  final stage     -909.8    -18,504  -321.5  0         -       -
highland_b-route-5    7747eb3  global route    -611.3    -13,039  -349.0  0         -       -
highland_a-route-4    017d305  global route    +18.8     0        +9.3    0         -       -
highland_b-route-4    017d305  global route    +13.2     0        +8.8    0         -       -
highland_a-route-6    b71ad7d  ECO stage       -11.7     -41.6    +6.6    0         -       -
highland_b-route-6    b71ad7d  final stage     -101.5    -527.1   -20.8   0         -       -
highland_a-route-7    c9b64f2  sign-off        -3.7      -6.7     +6.2    0         0       2,443
highland_b-route-7    c9b64f2  sign-off        -23.4     -98.0    -3.3    0         0       2,415
highland_a-last-eco-1 none     sign-off        -3.8      -3.8     +6.2    0         0       2,457
highland_a-last-eco-2 48ed3a7  sign-off        +12.6     0        +6.4    0         0       2,464
highland_b-last-eco-2 022a87a  last ECO        -204.6    -204.6   +5.2    -         0       -
highland_a-last-eco-3 dfcfa23  sign-off        +11.8     0        +5.2    0         0       2,465
highland_b-last-eco-3 dfcfa23  sign-off        +12.0     0        +3.0    0         0       2,438
decoder_a-clean-1     c53ec92  sign-off        +22.2     0        +1.9    0         0       9,235
decoder_b-clean-1     c53ec92  sign-off        +9.7      0        +3.7    0         0       9,285
highland_a-clean-1    1a40349  sign-off        +13.7     0        +1.2    0         0       2,449
highland_b-clean-1    1a40349  sign-off        +15.5     0        +5.1    0         0       2,423
decoder_b-cut-1       none     ECO stage       -32.9     -163.9   +0.0    0         -       9,092
decoder_b-cut-2       6616be3  sign-off        +20.8     0        +4.3    0         0       9,105
decoder_a-cut-2       6616be3  sign-off        +16.5     0        +0.8    0         0       9,270
decoder_a-clean-2     53e637f  sign-off        +16.5     0        +0.8    0         0       9,270
decoder_b-clean-2     53e637f  sign-off        +20.8     0        +4.3    0         0       9,105
highland_a-clean-2    4fce384  sign-off        +27.4     0        +7.0    0         0       2,468
highland_b-clean-2    4fce384  sign-off, FAIL  +14.9     0        +3.9    0         0       2,476
highland_b-clean-2rc  1d68bd4  route clean-up  +16.7     0        +3.6    -         -       2,476
highland_a-clean-3    e17573d  sign-off        +15.7     0        +6.2    0         0       2,464
highland_b-clean-3    e17573d  final           -54.6     -268.1   +5.9    0         -       -
decoder_a-clean-4     2c30236  sign-off        +16.5     0        +0.8    0         0       9,270
decoder_b-clean-4     2c30236  sign-off, FAIL  +8.0      0        +3.9    0         0       9,110
decoder_b-clean-4s    4368066  sign-off        +20.5     0        +3.9    0         0       9,110
highland_a-clean-4    2c30236  sign-off, FAIL  -3.0      -3.0     +4.0    0         0       2,462
highland_b-clean-4    2c30236  final stage     -17.5     -111.8   -5.5    0         -       -
highland_b-clean-5a   747ebf1  sign-off, FAIL  +10.0     0        +3.2    0         0       2,434
highland_a-clean-5    862fbc9  sign-off        +0.2      0        +3.9    0         0       2,462
highland_b-clean-5    862fbc9  sign-off, FAIL  +10.0     0        +5.8    0         0       2,434
highland_a-clean-6    83b25dd  sign-off        +15.7     0        +4.4    0         0       2,453
highland_b-clean-6    83b25dd  last ECO, stop  -75.6     -78.3    -8.2    0         -       -
decoder_a-clean-7     18301b3  route clean-up  +16.5     0        +3.4    0         -       -
decoder_b-clean-7     18301b3  route clean-up  +20.5     0        +3.1    0         -       -
highland_a-clean-7    18301b3  global route    -7.0      -7.0     +2.4    0         -       -
highland_b-clean-7    18301b3  global route    -3.2      -16.3    -5.5    0         -       -
decoder_a-clean-8     0764ec5  route clean-up  +16.5     0        +3.4    0         -       -
decoder_b-clean-8     0764ec5  route clean-up  +20.5     0        +3.1    0         -       -
highland_a-clean-8    0764ec5  last ECO, 1     +1.1      0        +8.1    0         -       -
highland_b-clean-8    0764ec5  final report    -21.1     -110.3   +1.4    0         -       -
====================  =======  ==============  ========  =======  ======  ========  ======  ==========

Records:

* :doc:`decoder_a-place-1`
* :doc:`highland_a-place-1`
* :doc:`decoder_a-route-1`, which also covers decoder_a-final-1 and decoder_a-final-2
* :doc:`decoder_a-eco-1`, which also covers decoder_b-eco-1
* :doc:`highland_a-place-2`
* :doc:`highland_a-cts-1`
* :doc:`decoder_a-mutants-1`
* :doc:`decoder-eco-2`, the reworked ECO stage's trials
* :doc:`highland_a-cts-2`
* :doc:`highland_a-groute-1`, which also covers highland_b-groute-1
* :doc:`decoder-eco-3`, which covers decoder_a-eco-3 and decoder_b-eco-3
* :doc:`highland_a-route-1`, which also covers highland_b-route-1
* :doc:`decoder_b-eco-4`
* :doc:`highland_a-route-2`, which also covers highland_b-route-2
* :doc:`highland_a-route-3`, which also covers highland_b-route-3
* :doc:`decoder-rebuild-1`, which covers decoder_a-rebuild-1 and decoder_b-rebuild-1
* :doc:`highland_a-route-4`, which also covers highland_b-route-4
* :doc:`highland_a-route-5`, which also covers highland_b-route-5
* :doc:`highland_a-route-6`, which also covers highland_b-route-6
* :doc:`highland_a-route-7`, which also covers highland_b-route-7
* :doc:`highland_a-last-eco-1`, which also covers highland_b-last-eco-1
* :doc:`highland_a-last-eco-2`, which also covers highland_b-last-eco-2
* :doc:`highland_a-last-eco-3`, which also covers highland_b-last-eco-3
* :doc:`release-trial-1`, ``signoff run --release`` at each level on the databases of decoder-rebuild-1 and highland_a-last-eco-3
* :doc:`clean-1`, the first ``make signoff`` from a clean checkout, which covers decoder_a-clean-1,
  decoder_b-clean-1, highland_a-clean-1 and highland_b-clean-1
* :doc:`decoder_b-cut-1`, a scratch run of decoder_b with its cut two rows shorter
* :doc:`decoder_b-cut-2`, the same cut at seven threads with the last ECO stage's two rounds at the partition,
  which also covers decoder_a-cut-2
* :doc:`release-1`, ``signoff run --release`` at each level on the databases of run clean-1
* :doc:`clean-2`, the rebuild of every level on the mended top RTL and the flow with the last ECO stage at every
  level, which covers decoder_a-clean-2, decoder_b-clean-2, highland_a-clean-2 and highland_b-clean-2, and
  highland_b-clean-2rc, its route clean-up run again with the nets over the slew limit guided inside their pins'
  box (flow's own figures)
* :doc:`clean-3`, both tops built again on the framer's level mend, which covers highland_a-clean-3 and
  highland_b-clean-3
* :doc:`clean-4`, every level built again from an empty build folder with the clock ECO's skew rule and the
  top's two-corner line balance, which covers decoder_a-clean-4, decoder_b-clean-4, decoder_b-clean-4s (its last
  ECO stages again with the slew split rule), highland_a-clean-4 and highland_b-clean-4
* :doc:`clean-5`, both tops built again with the port budgets counted as sign-off counts them and the route
  clean-up's hold-buffer and clock-detour rules, which covers highland_b-clean-5a (its first sign-off, on the route
  clean-up of run clean-4), highland_a-clean-5 and highland_b-clean-5
* :doc:`clean-6`, both tops built again from the floorplan with the SRAM grid's halo at half the rows' halo,
  which covers highland_a-clean-6 and highland_b-clean-6, and the partitions' release runs
* :doc:`clean-7`, every level built again from an empty build folder with the last ECO stage routing every
  signal net after a stopped route, which covers decoder_a-clean-7 and decoder_b-clean-7 (flow's own figures
  after the route clean-up, equal to run clean-4's) and highland_a-clean-7 and highland_b-clean-7, stopped in
  their detailed routes at the end of the working session
* :doc:`clean-8`, every level built again from an empty build folder on another machine, which covers
  decoder_a-clean-8 and decoder_b-clean-8 (equal to run clean-4's figures and netlists) and highland_a-clean-8 (flow's own
  figures after round 1 of its last ECO stage, the first in-build run of the route of every signal net after a stop)
  and highland_b-clean-8 (final report), both still running when recorded
