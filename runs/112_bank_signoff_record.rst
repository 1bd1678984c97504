112 Partition sign-off record
=============================

The routed partition of run 111 was run through ``signoff run`` once more,
unchanged, with ``--record``, so that its main figures now stand in
runs/signoff.csv and later runs are compared against them. The run took 29
minutes at four jobs.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 499 s
   PASS  ir           2 of 2 items passed, 1249 s
   OPEN  gatesim      0 of 24 items passed, 1550 s
   PASS  drc          3 of 3 items passed, 1737 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row mtu_bank:record: remove the row
           note: 14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mtu_bank (not signed off): 23 passed; failed: record; open: bench, coverage, mutants, gatesim

Record failed only because its pending row had become stale, and the row
was removed. The recorded figures are those of run 111: setup slack
+30.6 ps, hold slack +6.5 ps, 21,452 cells in synthesis, 64.8 mW at the
workload's activity and 216,690 um of wire.

Every gate-level run failed at its start. The cause lies in the testbench,
not in the netlist. Both resets were held low from time 0 by their
declarations, which gives no falling edge, so the asynchronous clear of the
reset synchronizers never acted and their random start state held until
the first clk edge. ``viol_valid`` (cycle 1), the AXI ready output (cycle 0)
and the violation queue's count assertion then saw a released reset. The
ring monitor also judged ``ring_out_valid``, a register without reset, at
the first ``ring_clk`` edge. The testbench now drops both resets at 0.05 ns,
before the first edge, and judges the ring output from the second
``ring_clk`` edge on. With that change, 44 of the 48 gate-level runs of the
final netlist passed in scratch, and the four failures were ``two_stores``.

=====================  ================  ================
Figure                 Run 111           This run
=====================  ================  ================
Sign-off checks        not recorded      23 passed, figures recorded
Gate-level runs        0 of 24 pass      0 of 24 pass (testbench fixed after)
=====================  ================  ================

Not checked here: the gate-level check with the corrected testbench, which
is run on its own (see the table of runs).
