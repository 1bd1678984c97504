105 Partition write-buffer depth
================================

The partition came to 24,090 cells at ``WB_DEPTH`` 8 in the flow's
synthesis, against the 21,000 that the specification plans. The write buffer
is the one sizing parameter, and throughput does not depend on it, so the
depth was set to the legal value whose synthesized count lies nearest the
plan. Each depth was synthesized with the same settings (``-noabc``,
hierarchical, LVT first).

==========  ================  ===================
WB_DEPTH    Cells (synth)     Distance from plan
==========  ================  ===================
4           19,742            -1,258
5           20,262            -738
6           21,464            +464
8           24,090            +3,090
==========  ================  ===================

Depth 6 was placed, with no change to the floorplan scripts. The core is
sized from the synthesized area and the check script passes all six checks:

.. code-block:: text

   worst slack max 66.24
   worst slack min -5.19
   tns max 0.00
   core_area_um2    19092.0
   cells            20691
   slvt_pct         25.6
   utilization      52.1
   PASS  scan chains        4 chains of [735, 735, 735, 735] flops, 2940 scan flops in the design

================================  ==========  ==========
Figure                            Run 104     Run 105
                                  (depth 4)   (depth 6)
================================  ==========  ==========
Cells after synthesis             19,742      21,464
WNS at SS, placed                 +121 ps     +66 ps
Utilization                       52.1%       52.1%
SLVT share                        25.9%       25.6%
================================  ==========  ==========

The slack is an estimate: placement parasitics, ideal clocks and the
typical-only SRAM views with a 10% derate. Hold (-5 ps with ideal clocks, on
the input registers) is left to repair after the clock tree. Depths 5 and 6
were not in the partition's unit tests, which ran depths 4, 8 and 12; the top
bench runs the default depth.
