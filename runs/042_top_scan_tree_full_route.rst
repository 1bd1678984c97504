042 Top slew repair of the scan trees and tie-cell loads, full route
====================================================================

Run 038 left 1,389 pins over the slew limit at SS, and run 041 showed that
an incremental route of a repair that rebuilds the scan-enable tree stops
with DRT-1231. This run keeps the repair of run 041 on the trimmed
database of run 037, narrows the scan-tree part of it, and removes every
wire afterwards, so that the router runs from the guides as in the
detailed-route stage (flow of 65ba234, RTL of fedb50e).

Cause of the scan-tree misses
-----------------------------

A scratch session on the final database of run 038 with its SPEF found the
29 scan-enable nets over the limit driven by BUFx24 buffers in RVT, with
54 to 90 loads each and a worst slew of 0.421 ns (median 0.339 ns). The
tree was built at placement on estimated wires. Swapping the 93 buffers
above those nets to SLVT left 516 of the 736 SE pins over, so the misses
come from the wires, and the nets must be split.

Repair
------

The repair stage now runs ``repair_design`` on the extracted wires as
before, removes the buffers behind tie cells and places a tie cell at each
load, and then repairs the scan-enable and scan-mode trees alone: the case
analysis of ``scan_en`` and ``scan_mode`` is lifted, every other net is
held by a dont-touch flag, and the margin is 20% for slew and
capacitance. Hold is repaired at a margin of 15 ps and setup at 10 ps,
since every net is routed again:

.. code-block:: text

   [INFO RSZ-0034] Found 148 slew violations.
   [INFO RSZ-0038] Inserted 184 buffers in 145 nets.
   eco: 209 of 259 buffers behind tie cells removed
   [INFO RSZ-0042] Inserted 612 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 95 tie TIEHIx1_ASAP7_75t_L instances.
   [INFO RSZ-0034] Found 136 slew violations.
   [INFO RSZ-0038] Inserted 135 buffers in 136 nets.
   eco: 212 scan tree nets repaired with 137028 nets held
   [INFO RSZ-0046] Found 3035 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3035 hold buffers.
   [INFO RSZ-0094] Found 10 endpoints with setup violations.
       final | 0 | 27 | 0 | 0 | 1 | +0.0% |   12.681 | ...
   eco: 4077 instances new, moved or resized; 7360 nets touched; 135972 wires removed

The hold margin of 15 ps, against 10 ps in run 038, raised the hold
buffers from 248 to 3,035, most of them on scan inputs.

Route
-----

The router ran at 12 threads, alone, from the guides of every net:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 47864.     pass 0   65.4 min
   [INFO DRT-0199]   Number of violations = 9156.      pass 1   72.2 min
   [INFO DRT-0199]   Number of violations = 5751.      pass 2   32.3 min
   [INFO DRT-0199]   Number of violations = 184.       pass 3   14.5 min
   [INFO DRT-0199]   Number of violations = 0.         pass 4    2.6 min
   [INFO DRT-0267] cpu time = 30:55:34, elapsed time = 03:07:09, memory = 37215.89 (MB), peak = 43028.21 (MB)

No pin stopped the router. The route took 187 minutes, against 146 for the
detailed-route stage of run 037 and 66 for the incremental route of run
038, so ``top-final`` now routes the top twice in full.

Final stage
-----------

The final stage filled the rows, removed the M9 bump pads and wrote the
database, DEF, netlist and SPEF, and counted the misses of the functional
mode over all corners:

.. code-block:: text

   slow     setup WNS     -1.3 ps  TNS         -1.3 ps  hold WNS     35.8 ps
   typical  setup WNS    177.0 ps  TNS          0.0 ps  hold WNS     22.8 ps
   fast     setup WNS    257.0 ps  TNS          0.0 ps  hold WNS      7.6 ps
   clock insertion: slow        458.6    507.3    535.0    345.6    372.0    147.8    458.6    546.9     88.3
   final: max slew violations: 114
   final: max capacitance violations: 0

It then stopped with a segmentation fault in ``sta::CheckFanouts::check``,
the fanout count, since neither Liberty nor the SDC sets a fanout limit.
f4dde7a removes that count. Every output had been written, so the final
stage was not run again: the GDS (235 cells) and the picture were made by
gds.py and image.py from a copy of its DEF, and sign-off read a copy of
the database.

A scratch session on that database with the final SPEF at SS listed 109
pins over the limit, most of them within 40 ps of it:

==========================================================  =====  =========
Nets                                                         Pins  Worst
==========================================================  =====  =========
Two scan-enable nets of 64 loads, one of them new              49  0.373 ns
Single wires from partition outputs                            13  0.393 ns
Single wires between buffers                                   11  0.390 ns
Gates in the crossbar queues, west column and AXI manager      36  0.393 ns
==========================================================  =====  =========

The scan-enable net of the repair was estimated on placement wires inside
the repair round, as the tree of run 038 was, and the 20% margin did not
cover its route.

Figures
-------

The figures on the flow's extraction are compared in the following table.

=================================  ===================  ===================
Figure                             Run 038              This run
=================================  ===================  ===================
Setup WNS at SS                    -1.5 ps              -1.3 ps
Hold WNS at FF                     +8.9 ps              +7.6 ps
Skew at SS                         85.0 ps              88.3 ps
Insertion at SS                    544.3 ps             546.9 ps
Slew misses, functional mode       1,389 pins at SS     114 over all corners
                                   (sign-off)           (flow)
Hold buffers of the repair         248                  3,035
Router time after the tree         146 + 66 min         146 + 187 min
=================================  ===================  ===================

Sign-off
--------

``signoff run`` judged a copy of the final database in groups from a
checkout of f4dde7a, each with its own ``--out``. At the time of this
record these groups had ended:

.. code-block:: text

   PASS  design, structure, equiv, crossings, rtl          (logic group)
   OPEN  size         1 of 2 items passed                  (pending row)
   OPEN  levels       0 of 1 items passed                  (pending row)
   PASS  placement    4 of 4 items passed, 1002 s
   PASS  grid         7 of 7 items passed, 2039 s
   PASS  lvs          7 of 7 items passed, 2616 s
   PASS  macros       7 of 7 items passed, 3282 s
   PASS  power        4 of 4 items passed, 2144 s

The timing group's reports for the functional mode at SS, TT and FF and
the shift mode at SS and TT were read before its verdict:

.. code-block:: text

   func SS   setup -0.0013 ns  hold 0.0358 ns  slew 110 pins over
   func TT   setup  0.1894 ns  hold 0.0228 ns  slew  52 pins over
   func FF   setup  0.2719 ns  hold 0.0076 ns  slew  57 pins over
   shift SS  setup  0.4318 ns  hold 0.0358 ns  slew 110 pins over
   shift TT  setup  0.5355 ns  hold 0.0228 ns  slew  52 pins over

   u_bank0/evict_data[5] (mtu_bank)
   u_axi/wire15289 ... u_axi/wire15279   12 buffers, 8 LVT, 4 SLVT
   u_axi/_6159_ (OR4x1) _6160_ (OR3x1) _6161_ (OA21x2 RVT)
   u_axi/axi_wdata[5]$_DFFE_PP_/D        -0.0013   slack (VIOLATED)

The timing group's verdicts then came in:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 3662 s
           fail slew/func/SS: 109 pins over; worst u_axi/_3710_/Y 0.3931 ns (at most 0.32)
           fail slew/func/TT: 51 pins over; fail slew/func/FF: 56 pins over (shift the same)
   PASS  parasitics   3 of 3 items passed, 3672 s
   FAIL  slack        35 of 36 items passed, 3676 s
           fail setup/func/SS: -0.001302 ns (at least 0), u_bank0/evict_data[5] to u_axi/axi_wdata[5]$_DFFE_PP_/D;
                1 of 27650 endpoints miss, by 0.001302 ns in all
   PASS  corners      11 of 11 items passed, 3679 s

The checkout had no pending row for slack, which a33c92e adds.
Setup at SS misses by 1.3 ps on that one path, and the next one has
+16.9 ps. The repair had left +12.7 ps on the extraction of run 037's
routes, so the full route cost about 14 ps on this path; sign-off's
slack equals the flow's here, where run 038 read 10 ps better at
sign-off. A flavour swap on the path keeps every route and is the next
step. The routing, drc and ir checks, the clocks, sdc, constrained and
exceptions checks and the project's own checks had not ended, and are
not recorded here.
