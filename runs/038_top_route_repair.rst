038 Top repair on the routes, routed to the router's end
=========================================================

The repair stage on the routes (``top-10_eco``) of run 037 was kept, and
its detailed route (``top-10_eco_route``) was given the machine alone
(flow of ae8fa25, RTL of fedb50e). The final stage then read the repaired
database instead of the trimmed one, so that the repair stage became part
of ``top-final``.

Repair and its route
--------------------

The repair read the trimmed database of run 037 with the SPEF that
extract.tcl wrote in a session of its own, and repaired slew, then hold at
every corner with a margin of 10 ps, then setup:

.. code-block:: text

   [INFO RSZ-0034] Found 148 slew violations.
   [INFO RSZ-0038] Inserted 184 buffers in 145 nets.
   [INFO RSZ-0046] Found 232 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 248 hold buffers.
       0* | ... |  -44.054 | ... | u_intake/ready_state$_SDFF_PN0_/D
   [WARNING RSZ-0075] makeBufferedNet failed for driver u_intake/_6854_/Y
       final | 0 | 1 | 0 | 0 | 1 | +0.0% |    0.200 | ...
   eco: 448 instances new, moved or resized; 827 nets touched, 395 wires removed

The router ran at 12 threads in a new session started by eco_route.sh,
and its first attempt ran to the end with no DRT-1231, so no net was
cleared for a retry:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3851.     pass 0   31.6 min
   [INFO DRT-0199]   Number of violations = 191.      pass 1   31.8 min
   [INFO DRT-0199]   Number of violations = 103.      pass 2    1.6 min
   [INFO DRT-0199]   Number of violations = 2.        pass 3    1.2 min
   [INFO DRT-0199]   Number of violations = 0.        pass 4    0.1 min
   [INFO DRT-0267] cpu time = 10:44:04, elapsed time = 01:06:21, memory = 39295.00 (MB), peak = 42992.03 (MB)
   eco_route: routed in attempt 1

Its first pass took two thirds of the time of the full route's first pass
(48.2 min) and as much memory (43.0 GB at its peak, against 43.3). The two trials of run 036 stopped at
DRT-1231 on a route that had run one pass and still held 47,410 markers;
on this route, which the router had finished, every pin found an access
point. Which of the differences removed the message is not known, so
eco_route.sh keeps its retry.

Final stage
-----------

The final stage filled the rows and extracted the routes:

.. code-block:: text

   slow     setup WNS     -1.5 ps  TNS         -3.8 ps  hold WNS     32.0 ps
   typical  setup WNS    161.4 ps  TNS          0.0 ps  hold WNS     17.8 ps
   fast     setup WNS    249.6 ps  TNS          0.0 ps  hold WNS      8.9 ps
   corner    reg_min reg_mean  reg_max  pin_min  pin_max internal  all_min  all_max     skew
   slow        459.2    506.8    533.8    343.4    369.4    147.8    459.2    544.3     85.0
   typical     366.2    408.1    434.3    272.1    295.5    120.5    366.2    440.1     74.0
   fast        316.5    355.3    381.7    234.5    256.3    106.3    316.5    385.3     68.8

The figures on the flow's extraction are compared in the following table.

=================================  ===================  ===================
Figure                             Run 037              This run
=================================  ===================  ===================
Setup WNS at SS                    -45.5 ps             -1.5 ps
Setup TNS at SS                    -0.05 ns             -0.004 ns
Hold WNS at TT                     -14.4 ps             +17.8 ps
Hold WNS at FF                     -24.8 ps             +8.9 ps
Skew at SS                         85.0 ps              85.0 ps
Insertion at SS                    544.3 ps             544.3 ps
Router time after the tree         146 min             146 + 66 min
=================================  ===================  ===================

Sign-off
--------

``signoff run`` judged the final database in groups from a checkout of
ae8fa25, each with its own ``--out``:

.. code-block:: text

   PASS  design, structure, equiv, crossings, rtl, placement, lvs, grid, macros, parasitics,
         corners, constrained, exceptions, clocks, sdc, power
   FAIL  routing      6 of 7 items passed, 7127 s
           fail pending/*: nothing fails under the pending row mtu_top:routing: remove the row
           (rules: 0 violations; opens: 0 of 136991 signal nets open; shorts: 0 shorts)
   PASS  ir           ir drop/VSS 1.6736 % (at most 1.8), ir drop/VDD 1.3631 %, 549.6 mW
   FAIL  slack        36 of 37 items passed, 2245 s
           fail pending/*: nothing fails under the pending row mtu_top:slack: remove the row
   figures: setup_slack_ns=0.008564 hold_slack_ns=0.008938 timed_endpoints=56051 clock_skew_ns=0.0745
   OPEN  electrical   7 of 13 items passed, 2239 s
           fail slew/func/SS: 1389 pins over; worst u_xbar/g_queue[3].u_queue/_1627_/A 1.807 ns (at most 0.32)
   OPEN  drc          3 of 4 items passed, 5957 s
           fail rule/M9.W.5: 206 of 'Max. width of M9 : 2000nm' at (795.84, 185.00) in mtu_top,
                (145.84, 135.00) in mtu_top, (570.84, 160.00) in mtu_top and 203 more; stock blocks have none
           note: the deck ran on 673 of the die's 3362 windows; --seed draws others
           note: 639821 markers lie in 19 rules that stock blocks break too, and are not judged

Setup and hold now pass at every corner in both modes (worst setup
+8.6 ps at SS, worst hold +8.9 ps at FF), and the routing check, which
runs the router's checker afresh over the die, finds no violation, so
both pending rows were removed.
The worst path of each mode and corner is in runs/038_paths.txt. The DRC
ran to its end for the first time, with eight jobs in 99 minutes.

Slew
----

The repair stage mended 148 nets, yet 1,389 pins stay over the limit at
SS. A scratch session on the final database with the final SPEF showed
that ``repair_design`` passes over them:

.. code-block:: text

   slew violators before: 1389                      (report_check_types, final SPEF)
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0034] Found 12 slew violations.
   slew violators after_repair: 1384

With ``estimate_parasitics -placement`` ahead of it, STA counted 789
pins, and ``repair_design`` found 25 slew violations and left 753, also
with ``-max_wire_length 250`` (47 long wires, 135 buffers). A count of
the violating pins by the driver of their net, from the final netlist,
gives the cause:

=======================================================  ====  =====
Nets                                                     Nets  Pins
=======================================================  ====  =====
Behind tie cells (buffers that synthesis put after a      26    558
TIEHI or TIELO for the constant fields of wide buses,
such as the store queue's 58-bit drain request, which
runs about 320 um along the spine to eight queues)
Scan-enable tree (held at 0 by the functional mode's      29    689
case analysis)
Gates fed by the nets above, partition outputs, others    47    142
=======================================================  ====  =====

``repair_design`` skips a driver whose value is constant, which both of
the first two kinds are in the flow's session. ``drain_request[28]``, for
example, is one of eight outputs of a BUFx2 group behind one TIELOx1,
with 108 fF of wire and 16 loads. The repair stage was changed
accordingly: it removes the buffers behind tie cells, except those that
drive a port, gives each load a tie cell of its own next to it
(``repair_tie_fanout``), and lifts the case analysis of ``scan_en`` and
``scan_mode`` while ``repair_design`` runs. Run on the trimmed database
of run 037 (run 040), the changed stage gave:

.. code-block:: text

   eco: 209 of 259 buffers behind tie cells removed
   [INFO RSZ-0042] Inserted 612 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 95 tie TIEHIx1_ASAP7_75t_L instances.
   [INFO RSZ-0034] Found 205 slew violations.
   [INFO RSZ-0038] Inserted 235 buffers in 202 nets.
   eco: 1206 instances new, moved or resized; 1636 nets touched, 446 wires removed

Its first trial passed the buffer names to ``remove_buffers`` as one
list, which the command took for one unknown name; it then began to
remove every buffer and stopped with GRT-0703, so the stage now removes
them by odb. The route of the changed repair, and the final stage and
sign-off after it, have not yet been run.

Own checks
----------

``make check-own`` ran from the same checkout on the sign-off netlists
and SPEFs of this run; the partition's came from the ``signoff run --only
parasitics`` of the partition used for run 037:

.. code-block:: text

   flat_timing: PASS, setup WNS 8.6 ps (SS), hold WNS 1.7 ps (FF)
   clock_insertion: PASS, insertion 536.1 ps (SS), skew 76.9 ps (SS), 35536 sinks
   top_floorplan: PASS, ratio 2.000, widest channel 10.314 um, partition utilization 53.0%
   vt_share: PASS, SLVT 24.8% of 317076 cells, limit 32%
   power_sources: PASS, ... feeds the 224 VDD and 224 VSS bumps of .../build/mtu_top/bumps.txt
   scan_shift (mtu_bank): PASS, 4 chains, 2940 of 2940 scan flops stitched, longest 735, 4 shift cleanly
   scan_shift (mtu_top): PASS, 44 chains, 36516 of 36516 scan flops stitched, longest 1084, 44 shift cleanly
   reset_xcheck (mtu_top): PASS, 64 control outputs, 0 unknown after cycle 8, last known from cycle 4

Flat timing passed for the first time. Its worst hold at FF, +1.7 ps, is
on no path through a partition pin (the worst of those is +21.2 ps), and
the top's own paths read +8.9 ps in ``signoff``, so it lies inside a
partition, 4.8 ps below the partition's own +6.5 ps at FF.

DRC
---

The one rule beyond a stock block's, M9.W.5, marks each 16 um bump
landing pad that the grid stage draws on the 2 um M9 straps. The drop
analysis feeds three points on the strap under each bump, which stay
when the pads go. The final stage now removes
them (flow of 82ed219) and stops unless exactly one pad per bump of
bumps.txt went; its scratch run removed 448 pads for 448 bumps.
