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

Not run
-------

The repair stage ran from 22:52 to 23:39 and ended with:

.. code-block:: text

   eco: 4077 instances new, moved or resized; 7360 nets touched; 135972 wires removed

Its full route had just started at the time of this record. The stages
after the repair (its full route, swaps, the slew stage and its route,
final, GDS), the top's
``signoff run`` and the own checks had not run at the time of this
record, and a stop of the session ends the build. Since every stage is
kept with a hash of its inputs, a later ``make -j 2 signoff`` in the same
build folder goes on from the last stage that ended.
