045 Rebuild of both levels from a clean checkout
================================================

The build machine was replaced with nothing kept under build/, so every
result of the earlier runs had to be made again from committed files.
``make -j 2 signoff`` was started in a new checkout of 275eda8 (flow of
275eda8, RTL of fedb50e) with an empty build folder. This is the first
run of ``make signoff`` from a clean checkout. Under ``-j 2`` the top's
synthesis and placement ran beside the partition's clock tree and
routing.

Partition
---------

The partition flow took 75 minutes from the platform set-up to the
views for the top. Its figures equal those of run 111 to the last
digit:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   ss   wns_ps       30.6
   ss   hold_ps      33.1
   ff   hold_ps       6.5

``signoff run`` of the rebuilt partition from the same checkout, with an
output folder of its own and four jobs, took 25 minutes:

.. code-block:: text

   PASS  size         2 of 2 items passed, 52 s
           note: the design has 19181 of the 42000 cells planned
   PASS  electrical   13 of 13 items passed, 683 s
   PASS  slack        36 of 36 items passed, 684 s
   PASS  ir           2 of 2 items passed, 1382 s
   OPEN  gatesim      22 of 24 items passed, 1441 s
   PASS  drc          3 of 3 items passed, 1519 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN mtu_bank (not signed off): 24 passed; open: bench, coverage, mutants, gatesim;
     not applicable: frozen, antenna, rebuilt, levels, goals, faults

The record check compared the run's figures with runs/signoff.csv and
found them equal. Bench, coverage, mutants and gatesim are open on
``test=two_stores`` alone, as in run 114.

Top
---

The top's synthesis took 20 minutes, and its placement and report 11
minutes more. The placed top and its tree on the global routes give the
figures of run 036 again:

.. code-block:: text

   setup WNS      0.5 ps
   cells 128036 (flops 13007), area 16854 um2, SLVT 31385 (24.5%)
   slow     setup WNS    -45.6 ps  TNS      -5151.1 ps  hold WNS     18.7 ps
   fast     setup WNS    246.4 ps  TNS          0.0 ps  hold WNS    -16.4 ps
   corner    reg_min reg_mean  reg_max  pin_min  pin_max internal  all_min  all_max     skew
   slow        433.0    491.1    516.5    350.6    351.5    147.8    433.0    526.4     93.3

The clock tree took 12 minutes and the global route 26. The detailed
router then ran alone at 12 threads, in 170 minutes against 146 in run
037 (the partition's sign-off ran beside its first half hour) with a
peak of 43.6 GB, and its passes left the markers of run 037 again:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 47410.     pass 0   55.4 min
   [INFO DRT-0199]   Number of violations = 9756.      pass 1   64.0 min
   [INFO DRT-0199]   Number of violations = 5955.      pass 2   30.3 min
   [INFO DRT-0199]   Number of violations = 159.       pass 3   13.3 min
   [INFO DRT-0199]   Number of violations = 0.

Every stage so far has reproduced its earlier run exactly at the pinned
thread counts.

The trim stage took 13 minutes and gave run 037's result again:

.. code-block:: text

   trim: round 2, skew 85.0 ps (459.2 to 544.3)
   trim: 71 cells change flavour
   cells 135161, area 17656 um2, SLVT 34558 (25.6%)

The repair stage ran from 22:52 to 23:39 and ended with:

.. code-block:: text

   eco: 4077 instances new, moved or resized; 7360 nets touched; 135972 wires removed

Its full route had just started when the session stopped, which ended
the build.

Repair route, swaps and slew stage
----------------------------------

``make -j 2 signoff`` was started again in the same build folder from a
checkout of 9ce8daf, whose changes since 275eda8 are in README.md and
runs/ only, so every stamp up to the repair stage held and the build
went on with the repair stage's full route. That route ran alone at 12
threads in 163 minutes, in the first attempt, and its passes left the
markers of run 042 again:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 47864.     pass 0   52.4 min
   [INFO DRT-0199]   Number of violations = 9156.      pass 1   57.7 min
   [INFO DRT-0199]   Number of violations = 5751.      pass 2   28.0 min
   [INFO DRT-0199]   Number of violations = 184.       pass 3   11.8 min
   [INFO DRT-0199]   Number of violations = 0.         pass 4    2.1 min
   slow     setup WNS      5.9 ps  TNS          0.0 ps  hold WNS     35.9 ps
   fast     setup WNS    256.7 ps  TNS          0.0 ps  hold WNS      7.3 ps

The swap stage (15 minutes) and the slew stage (13 minutes) gave the
figures of runs 043 and 044 again:

.. code-block:: text

   swap: 21 drivers swapped for slew, 80 pins over the limit remain
   swap: 22 cells change flavour
   slew: 80 pins over the limit on 24 nets
   slew: 3 buffers at partition pins
   slew: 35 instances new, moved or resized; 61 nets touched; 29 wires removed
   slow     setup WNS     19.2 ps  TNS          0.0 ps  hold WNS     35.9 ps
   fast     setup WNS    256.7 ps  TNS          0.0 ps  hold WNS      7.3 ps

Slew stage's route
------------------

The slew stage's route, new in this run, kept the wires of every net
that the stage had not changed and ran alone at 12 threads. It took 97
minutes with the database load, in the first attempt, with a peak of
44.2 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 906.       pass 0   44.2 min
   [INFO DRT-0199]   Number of violations = 35.        pass 1   41.6 min
   [INFO DRT-0199]   Number of violations = 12.        pass 2    1.0 min
   [INFO DRT-0199]   Number of violations = 0.         pass 3    0.5 min
   slow     setup WNS     19.2 ps  TNS          0.0 ps  hold WNS     35.9 ps
   fast     setup WNS    256.7 ps  TNS          0.0 ps  hold WNS      7.1 ps

The first two passes took over 40 minutes each, although fewer than a
thousand markers were left, and the last two about a minute. The final
stage (10 minutes) removed the
bump pads from M9 and wrote the database, the GDS and the picture:

.. code-block:: text

   final: 448 bump pads removed from M9, 448 bumps
   final: max slew violations: 36
   final: max capacitance violations: 0
   slow     setup WNS     16.9 ps  TNS          0.0 ps  hold WNS     35.8 ps
   typical  setup WNS    177.0 ps  TNS          0.0 ps  hold WNS     22.8 ps
   fast     setup WNS    257.0 ps  TNS          0.0 ps  hold WNS      7.4 ps

``top-final`` thus took 5 hours from the repair stage's route to the
GDS, and the whole top flow from synthesis about 11 hours.

Slew after the route
--------------------

The final stage's extraction still has 36 pins over the slew limit at
some corner, against 84 in run 043, so the slew stage's estimates did
not hold on its routes. A session of OpenSTA on the final database and
its SPEF, one corner at a time, listed 32 pins at SS, 27 at TT and 29
at FF:

.. code-block:: text

   wire24630/A                                     320.00  404.89  -84.89 (VIOLATED)
   wire24628/A                                     320.00  376.90  -56.90 (VIOLATED)
   u_xbar/g_queue[7].u_queue/out[24]$_DFFE_PP_/SE  320.00  337.56  -17.56 (VIOLATED)
   u_xbar/g_queue[7].u_queue/out[23]$_DFFE_PP_/SE  320.00  337.52  -17.52 (VIOLATED)

Two kinds of net remain. The inputs of ``wire24630`` and ``wire24628``,
two long-wire buffers that the slew stage itself added, have 0.405 and
0.377 ns at SS, which is worse than the worst pin of run 043 (0.393
ns). At FF all 29 pins, and at SS 28 of them, are scan-enable pins of
the request queue of bank 7 in the crossbar, ``u_xbar/g_queue[7]``, on
one scan-enable net whose new route is longer than the stage estimated.
The next slew step must judge these nets on the routed extraction,
which the repair stage's own estimates do not do.

Sign-off of the final top
-------------------------

``signoff run --only slack,electrical`` of the final top, from the same
checkout with an output folder of its own and six jobs, took 36
minutes:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 2163 s
           fail slew/func/SS: 32 pins over; worst wire24630/A 0.4049 ns (at most 0.32), ...
           fail slew/func/TT: 27 pins over; worst u_xbar/g_queue[7].u_queue/out[24]$_DFFE_PP_/SE 0.3414 ns ...
           fail slew/func/FF: 29 pins over; worst u_xbar/g_queue[7].u_queue/out[24]$_DFFE_PP_/SE 0.3581 ns ...
   PASS  slack        36 of 36 items passed, 2165 s
   figures: period_ns=1.25 setup_slack_ns=0.016891 hold_slack_ns=0.007358

The shift mode gives the same slew counts. Sign-off's counts equal the
OpenSTA session's above, so the slew row of signoff/pending now gives
these figures. The partition's ``signoff run`` of the same ``make
signoff`` gave SIGNOFF OPEN again, with 24 checks passing and only
bench, coverage, mutants and gatesim open on ``test=two_stores``.
``check-router`` passed on the slew stage's route log and report, and
the top floorplan and feed-point checks passed on the final database:

.. code-block:: text

   router_markers: PASS, 0 violations after pass 4, 0 markers in the report
   top_floorplan: PASS, ratio 2.000, widest channel 10.314 um, partition utilization 53.0%
   power_sources: PASS, ... feeds the 224 VDD and 224 VSS bumps of ... bumps.txt

==================================  ===============  ===============
Figure (sign-off, both modes)       Run 043          This run
==================================  ===============  ===============
Setup WNS at SS                     +14.7 ps         +16.9 ps
Hold WNS at FF                      +7.6 ps          +7.4 ps
Pins over the slew limit, SS        66               32
Pins over the slew limit, TT        41               27
Pins over the slew limit, FF        56               29
Worst slew                          0.393 ns         0.405 ns
==================================  ===============  ===============

The own checks that read sign-off's netlist were run on the netlist and
SPEFs of that ``--only`` run and of the partition's run, each check on
its own, and these passed:

.. code-block:: text

   vt_share: PASS, SLVT 24.5% of 320527 cells, limit 32%
   scan_shift (mtu_bank): PASS, 4 chains, 2940 of 2940 scan flops stitched, longest 735, 4 shift cleanly
   scan_shift (mtu_top): PASS, 44 chains, 36516 of 36516 scan flops stitched, longest 1084, 44 shift cleanly
   reset_xcheck (mtu_top): PASS, 64 control outputs, 0 unknown after cycle 8, last known from cycle 4

Not run
-------

Flat timing and clock insertion across the hierarchy (``check-flat``)
had finished its SS and TT sessions and not its FF session at the time
of this record, so no figure of it comes from this database. The chain
was stopped after the partition's ``signoff run``, before the top's
whole ``signoff run``, which would not have ended in the time
available. The top's whole run (lock, design, equiv, routing, drc, lvs,
ir and the rest) and flat timing have not run on this database. ``make
signoff`` in the same build folder goes on with them, since every
stage is up to date.
