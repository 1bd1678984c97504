046 Top RTL mend and a new layout of both levels
================================================

Two faults of the top's RTL were found by tests written from the
Interface specification (sections 4, 5 and 10) and the Specification
(sections 2.5 and 7.1):

* More than four failed write-backs while ``viol_ready`` is low overran
  the policy's four-entry queue of failed lines. ``mtu_axi_manager``
  granted an eviction whenever its write channel was idle; the queue
  empties only as bus records enter the violation queue, which waits on
  ``viol_ready``, while ``axi_bready`` stays high. After the fifth failed B
  the queue's write pointer wrapped over waiting lines and its count
  wrapped to 0, so no bus record of those evictions was ever written.
* ``trace_ready`` was the registered readiness of ``mtu_intake``, which
  the synchronous reset clears only at the first clk edge after ``rst_n``
  falls, so a bundle offered at that edge was handed over and then
  discarded by the reset.

The RTL of e8142ab mends both: the manager grants no eviction while the
evictions granted and not yet answered and the failed lines waiting
reach four, and a reset synchronizer of the intake's own gates
``trace_ready`` from the moment ``rst_n`` falls. The machine had been
replaced with nothing under build/, so no routed database of the earlier
RTL was left for an ECO, and both levels were laid out again from a
clean build folder (flow of 27e7bda: the flow of 275eda8 and 9ce8daf
with the slew stage's margin raised from 20% to 40%).

Bench
-----

``axi_errors`` gains two rounds of eight failed write-backs, one per
bank, with ``viol_ready`` held low for 3,000 cycles and each write
answered with an error three cycles after its W beat; after the release
each failed B must have its eviction bus record, in B order.
``reset_clk`` gains twelve ``rst_n`` pulses that fall 0.1 to 1.0 ns after
a clk edge while a bundle is offered with ``trace_ready`` high, and the
monitor fails on ``trace_ready`` at any clk edge with ``rst_n`` low.
``signoff run --only lock,design,bench``, before and after the mend:

.. code-block:: text

   RTL of a884493 with the new bench
   FAIL  bench        11 of 16 items passed
     fail run/test=misses: ... trace_ready high at a clk edge with rst_n low (the first edge of the reset)
     fail run/test=axi_errors: %Error: mtu_policy_fifo.sv:56: Assertion failed in mtu_tb.dut.u_policy.u_evict_fifo
     fail run/test=ring: ... trace_ready high at a clk edge with rst_n low (the first edge of the reset)
     fail run/test=reset_clk: ... trace_ready high at a clk edge with rst_n low (the first edge of the reset)
     fail run/test=two_stores: ... 1.000 lookups per cycle, under 2.0 [open]

   RTL of e8142ab
   OPEN  bench        15 of 16 items passed
     fail run/test=two_stores: ... 1.000 lookups per cycle, under 2.0 [open]

The partition's gate-level runs, which run the top's bench with the
partition's netlists, pass 22 of 24 with the new bench (below).

Partition
---------

The partition flow from an empty build folder gave the figures of run
111 again (WNS +30.6 ps at SS, hold +33.1 ps at SS and +6.5 ps at FF,
no marker after the router's last pass, 53.0% utilization). Its
``signoff run`` (four jobs):

.. code-block:: text

   OPEN  gatesim      22 of 24 items passed, 1388 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN mtu_bank (not signed off): 24 passed; open: bench, coverage, mutants, gatesim;
     not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top: placement, tree and global route
-------------------------------------

.. code-block:: text

   placement      setup WNS -2.6 ps (2 failing endpoints; run 036: +0.5 ps)
                  cells 127782 (flops 13013), area 16819 um2, SLVT 30890 (24.2%)
                  channels 10.314 um, outline 815.40 x 407.70 um
   tree           insertion 597.7 ps SS, skew 98.0 ps SS and 101.2 ps FF (estimate),
                  1491 hold buffers (run 036: 1677)
   global route   overflow 3 (2 horizontal), at the mouth of the channel between
                  u_bank2 and u_bank3 on the spine (x 645.8 um, y 157.9 to 163.0 um),
                  on evict_data and AXI manager nets; 6 delay stages on the routes
                  slow  setup WNS -80.0 ps  TNS -9858.9 ps  hold WNS  +4.6 ps
                  fast  setup WNS +247.9 ps               hold WNS -19.7 ps
                  insertion 524.0 ps SS, skew 68.1 ps SS and 58.5 ps FF

Run 036 had no overflow and -45.6 ps (TNS -5.15 ns) at SS on its global
routes. The worst endpoints, read in a session of their own on
placement parasitics of the same database (-67.7 ps there), are input
paths from ``trace_data`` into ``u_intake`` (``alloc_plan``,
``e0_block``, ``ready_state``) and the output registers of
``u_xbar/g_queue[6]``. The intake paths start at the port budget of 500
ps and end at flops whose clock arrives about 100 ps before the mean
register arrival that the port budget refers to. The flow went on to the
detailed route of this database, and the route was let run: from run
036's global route to the repair stage of run 042 the routed top gained
65 ps at SS (-45.6 ps to +19.2 ps), and the 3 overflows lie at one
channel mouth.

Coverage and mutants
--------------------

With ``test=two_stores`` taken out of a copy of the configuration (the
check needs every run to pass), ``signoff run --only
design,bench,coverage,mutants`` on the RTL of e8142ab gives 99.6% of
lines and 99.3% of branches, and catches 28 of 30 mutants and 20 of 20
control mutants, as on fedb50e. The survivors are 14
(``settle_count[4]`` stuck at 1) and 23 (the snapshot gate on the
inverted clock), those of the draw on fedb50e.
