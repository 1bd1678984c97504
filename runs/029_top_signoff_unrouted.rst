029 Top sign-off without a routed layout
========================================

Sign-off was run on the top in both modes with the routing of run 026
stopped, so no final database, GDS or final netlist existed. Every check
that reads them stopped at the file:

.. code-block:: text

   ERROR slack        0 of 1 items passed, 0 s
           error run: files.odb: there is no file build/mtu_top/final.odb
   FAIL  gatesim      0 of 13 items passed, 354 s
   OPEN  size         1 of 2 items passed, 46 s
   OPEN  bench        15 of 16 items passed, 129 s
   SIGNOFF FAIL mtu_top (not signed off): 3 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels, record; open: bench, coverage, mutants, size

Lock, design and goals passed. Bench, coverage, mutants and size are open
on their existing items (the two-store lookup rate and the cell count).
Gatesim failed on the synthesized netlist as well, from the third random
start and from all ones, with a ring frame that appeared with none sent.
That failure does not depend on the layout and is left to the bench and
netlist work. Record fails because the project has no row for the top in
its sign-off record yet. The layout, timing, logic and crossing checks
are listed as open, each with the routing cause of run 026.

To give the timing a first reading, the clock-tree database of run 025 was
timed in fresh sessions, one for each mode, with SS and FF loaded and
placement parasitics (clock wires on M5). The worst path of each mode,
corner and check is given in the following table, in ps.

======  ======  =======  ========================================================================
Mode    Corner  Check    Worst slack and path
======  ======  =======  ========================================================================
func    SS      setup    -996.9, ``u_translate/lanes[146]`` to ``u_policy/prep[201]``
func    FF      setup    -501.6, the same path
func    SS      hold     +10.9, ``u_xbar/g_queue[4].u_queue/count[0]`` to ``out[62]``
func    FF      hold     -33.7, ``u_xbar/g_queue[4].u_queue/entry[141]`` to ``out[69]``
shift   SS      setup    +292.6, ``rst_n`` to ``axi_wvalid``
shift   FF      setup    +537.7, the same path
shift   SS      hold     +10.9, as in func
shift   FF      hold     -33.7, as in func
======  ======  =======  ========================================================================

The FF hold miss was not seen in the clock-tree stage, whose hold repair
ended at +10.0 ps with both corners loaded. Its capture clock passes a
buffer that clock-net repair put on a long leaf wire, and it arrives 124 ps
after the launch clock:

.. code-block:: text

    15.0  317.1 ^ clkbuf_7_57__f_clk_register_root/Y (BUFx12f_ASAP7_75t_SL)
    58.1  375.2 ^ wire14217/Y (BUFx6f_ASAP7_75t_SL)
    48.6  423.8 ^ clkbuf_leaf_736_clk_register_root/Y (BUFx8_ASAP7_75t_SL)
     0.3  424.1 ^ u_xbar/g_queue[4].u_queue/out[69]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   -33.7   slack (VIOLATED)

Why the fresh session differs from the repair session by 44 ps was not
found. The FF setup figure and both shift figures are first readings, and
the shift mode had not been timed before.

====================================  ===============  ===============
Figure                                Run 024          This run
====================================  ===============  ===============
Sign-off checks passed                not run          3 of 31 judged
Setup WNS, func SS                    -969.3 ps        -996.9 ps
Hold WNS, func FF                     not timed        -33.7 ps
Setup WNS, shift SS                   not timed        +292.6 ps
====================================  ===============  ===============

Not checked: every check after routing, the drop at the workload's power,
and the partition's own run at this RTL (the levels check).
