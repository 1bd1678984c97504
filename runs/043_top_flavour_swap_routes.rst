043 Top flavour swaps on the final routes
=========================================

Run 042 ended with one setup path 1.3 ps short at SS and 114 slew misses
over all corners on the flow's extraction. Both sit on routed nets whose
drivers can take a faster threshold flavour of the same cell, which keeps
every route. This run adds a swap stage between the repair route and the
final stage and applies it to the routed database of run 042 (flow of
f4d9cf8, RTL of fedb50e). Nothing was placed or routed again.

Swap stage
----------

The stage fills the rows as the final stage does, extracts the routes and
reads the slew checker's report at every corner. Each net with a pin over
the limit gets its driver in SLVT, in up to three rounds. Setup is then
repaired with ``repair_timing -sequence vt_swap`` at a margin of 15 ps,
and any swapped cell with an output under 5 ps of hold slack would go
back to its own flavour. A second session applies the list to the
router's database:

.. code-block:: text

   slow     setup WNS      5.9 ps  TNS          0.0 ps  hold WNS     35.9 ps
   fast     setup WNS    256.7 ps  TNS          0.0 ps  hold WNS      7.3 ps
   swap: round 0, 108 pins over the slew limit
   swap: round 1, 80 pins over the slew limit
   swap: 21 drivers swapped for slew, 80 pins over the limit remain
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   swap: 0 cells restored for hold
   slow     setup WNS     19.2 ps  TNS          0.0 ps  hold WNS     35.9 ps
   cells 138999, area 17953 um2, SLVT 34653 (24.9%)
   swap_apply: 22 cells swapped

The 80 pins left have an SLVT driver or none that can change:

=======================================================  =====
Driver                                                   Pins
=======================================================  =====
wire21440 (BUFx16f), scan enable of 64 loads                38
wire16304 (BUFx24), scan enable of 64 loads                 16
Partition outputs                                           13
Other SLVT drivers, in u_policy, u_bundle_queue, u_axi      13
=======================================================  =====

These need a split net or a buffer at the partition pin, so new cells and
routes.

The fillers were placed before extraction in the hope of matching the
final stage's extraction, which read run 042's worst path at -1.3 ps
where the router's own session and this stage read +5.9 ps. They changed
nothing (+5.9 ps again), so the cause of the 7.2 ps lies elsewhere in the
final stage, and the margin of 15 ps covers it. The final stage of this
run read:

.. code-block:: text

   slow     setup WNS     14.7 ps  TNS          0.0 ps  hold WNS     35.8 ps
   typical  setup WNS    177.0 ps  TNS          0.0 ps  hold WNS     22.8 ps
   fast     setup WNS    257.0 ps  TNS          0.0 ps  hold WNS      7.6 ps
   clock insertion: slow        458.6    507.3    535.0    345.6    372.0    147.8    458.6    546.9     88.3
   final: max slew violations: 84
   final: max capacitance violations: 0

Sign-off
--------

A whole ``signoff run`` of the top from a checkout of f4d9cf8, with
``--record``, judged this database at 14 cores. The verdicts that had come
in at the time of this record:

.. code-block:: text

   PASS  lock, design, structure, equiv, rtl, crossings, placement, grid,
         macros, lvs, drc, power, parasitics, corners
   OPEN  size, bench, coverage, mutants, gatesim       (pending rows)
   PASS  drc          3 of 3 items passed, 7782 s
           note: the deck ran on 673 of the die's 3362 windows; --seed draws others
           note: 647417 markers lie in 19 rules that stock blocks break too, and are not judged
   OPEN  electrical   7 of 13 items passed, 9465 s
           fail slew/func/SS: 66 pins over; worst wire20715/A 0.3928 ns (at most 0.32)
           fail slew/func/TT: 41 pins over; fail slew/func/FF: 56 pins over (shift the same)
   FAIL  slack        36 of 37 items passed, 9478 s
           fail pending/*: nothing fails under the pending row mtu_top:slack: remove the row

Slack fails only because the checkout still held the pending row of run
042's miss. Its timing reports give the worst path of each mode and
corner (runs/043_paths.txt):

.. code-block:: text

   func SS setup: worst slack 0.0147 ns     func SS hold: worst slack 0.0358 ns
   func TT setup: worst slack 0.1894 ns     func TT hold: worst slack 0.0228 ns
   func FF setup: worst slack 0.2719 ns     func FF hold: worst slack 0.0076 ns
   shift SS setup: worst slack 0.4318 ns    shift SS hold: worst slack 0.0358 ns

Commit 9a86cf2 removes that row, and ``signoff run --only
slack,electrical`` from a checkout of it, with its own ``--out``, gives:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 2861 s
   PASS  slack        36 of 36 items passed, 2862 s

Own checks
----------

``make check-own`` ran from the same checkout of f4d9cf8 on the whole
run's netlist and SPEFs, with the partition's recorded sign-off netlist
and SPEFs, and every check passed:

.. code-block:: text

   flat_timing: PASS, setup WNS 12.6 ps (SS), hold WNS 1.8 ps (FF)
   clock_insertion: PASS, insertion 538.7 ps (SS), skew 80.1 ps (SS), 35536 sinks
   power_sources: PASS, ... feeds the 224 VDD and 224 VSS bumps of ... bumps.txt
   reset_xcheck (mtu_top): PASS, 64 control outputs, 0 unknown after cycle 8, last known from cycle 4
   scan_shift (mtu_bank): PASS, 4 chains, 2940 of 2940 scan flops stitched, longest 735, 4 shift cleanly
   scan_shift (mtu_top): PASS, 44 chains, 36516 of 36516 scan flops stitched, longest 1084, 44 shift cleanly
   top_floorplan: PASS, ratio 2.000, widest channel 10.314 um, partition utilization 53.0%
   vt_share: PASS, SLVT 24.5% of 320495 cells, limit 32%

The worst setup path across the hierarchy is the path that this run
swapped, at +12.6 ps, 2.1 ps under sign-off's figure for the top alone.
Hold across the hierarchy is +1.8 ps at FF. The worst hold path through
a partition pin has +30.0 ps there and the top alone +7.6 ps, so the
worst lies inside a partition, as in run 038 (+1.7 ps).

Routing check
-------------

The routing check runs the router's checker afresh in strips across the
die, on wires read back from a DEF. Four hours into the run, its first
seven strips (x below 268.5 um, where the west column lies) had reported
150 markers, the eighth (up to 392.8 um) 7 more, and the later strips had
not ended:

.. code-block:: text

   tile17.log MARKERS 7      tile17-4.log MARKERS 23
   tile17-1.log MARKERS 12   tile17-5.log MARKERS 22
   tile17-2.log MARKERS 9    tile17-6.log MARKERS 10
   tile17-3.log MARKERS 67   tile17-7.log MARKERS 7

    first seven strips: 99 Lef58EolKeepOut, 19 Metal Spacing, 16 Corner Spacing,
    9 Lef58SpacingEndOfLine, 7 Min Width; 68 on M2, 53 on M3, 9 on M4, 17 on M5, 3 on M6

The router of run 042 ended with no marker, and run 038's routing check
passed. ``drt::check_drc`` on 6 um boxes around four of the markers found
none on the flow's routed, swapped and final databases, nor after
replacing the wires from the check's own DEF. That scratch check kept the
flow's gcell grid, where the check sets a coarser one, and some clock nets
of the DEF were not found by name, so it is no replica. The cause is not
known, and the item stands in signoff/pending with these figures.

Of the rest of the whole run, sdc (21 of 21 items), clocks (16 of 16)
and constrained (19 of 19) passed. Exceptions, ir, levels and the record
had not ended at landing.

Figures
-------

The figures of sign-off are compared in the following table.

=================================  ===================  ===================
Figure                             Run 042              This run
=================================  ===================  ===================
Setup WNS at SS                    -1.3 ps              +14.7 ps
Hold WNS at FF                     +7.6 ps              +7.6 ps
Slew pins over at SS               109                  66
Slew pins over at TT               51                   41
Slew pins over at FF               56                   56
=================================  ===================  ===================

At FF the count did not fall. Most of those pins are the scan-enable
loads of wire21440, whose slew reads higher at FF (0.384 ns) than at TT
(0.365 ns) on the same extraction. The cause was not looked into.
