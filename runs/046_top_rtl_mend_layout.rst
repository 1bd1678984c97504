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

Top: detailed route to the final database
-----------------------------------------

The machine was replaced again before the detailed route ended, with no
build folder left. ``make -j 2 bank-views top-final`` from an empty
build folder at 6ad906f (flow unchanged since 27e7bda) gave the same
partition, placement, tree and global-route figures as above, and went
on to the final database in 5 h 10 min at the pinned thread counts:

.. code-block:: text

   detailed route   passes 44942 7987 5090 108 7 0, 76 min at 12 threads, peak 42.9 GB
                    slow  setup WNS -59.5 ps  TNS -343.6 ps   fast hold WNS -23.3 ps
   flavour trim     94 cells; slow setup WNS -19.0 ps (one endpoint), skew 82.7 ps
   repair stage     4268 instances new, moved or resized; 3170 hold buffers;
                    7667 nets touched; route from the guides, passes
                    45750 8446 5061 170 1 0, 73 min, peak 42.6 GB
                    slow  setup WNS +1.8 ps   hold WNS +37.9 ps
                    fast  setup WNS +258.0 ps hold WNS +12.4 ps
   flavour swap     78 cells (30 drivers for slew); 25 pins over the slew
                    limit left; slow setup WNS +15.1 ps
   slew stage       25 pins on 23 nets to 0 on its estimates; 40 instances
                    new, moved or resized; 24 wires removed; route in the
                    second attempt (the first stopped with DRT-1231 at the
                    scan-enable pin of u_ring/u_node/rule_q[1][10]),
                    passes 725 25 17 0, 37 min, peak 43.1 GB
   final            slow  setup WNS +14.9 ps  hold WNS +37.8 ps
                    typ   setup WNS +176.4 ps hold WNS +22.3 ps
                    fast  setup WNS +259.8 ps hold WNS +12.8 ps
                    3 slew misses over all corners (36 in run 045), no
                    capacitance miss; insertion 531.9 ps SS, skew 81.8 ps SS,
                    80.3 ps TT, 79.5 ps FF; 448 bump pads removed from M9

The flow's timing figures above are its own extraction of the routes.
The own checks that read the flow's files pass on this database:
``check-router`` (no marker after the slew stage's route, by the flow's
own router), ``check-top-floorplan`` (ratio 2.000, widest channel
10.314 um, partition utilization 53.0%) and ``check-power-sources``
(224 VDD and 224 VSS bumps fed).

``check-vt`` on the netlist that ``signoff`` wrote of this database and
the partition's final netlist gives SLVT 24.8% of the top's own 138,949
cells and 24.5% of 320,445 cells with eight partition copies (limit 32%).

Top: sign-off checks on the final database
------------------------------------------

``signoff run --only slack,electrical`` (six jobs, own output folder):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1244 s
   OPEN  electrical   7 of 13 items passed, 1243 s
     fail slew/func/SS: 3 pins over; worst wire23909/A 0.4069 ns (at most 0.32), wire4363/A 0.347 ns
     fail slew/func/TT: 2 pins over; worst wire4363/A 0.3415 ns, wire4367/A 0.3369 ns
     fail slew/func/FF: 2 pins over; worst wire4363/A 0.3409 ns, wire4367/A 0.3352 ns
     (the same three in the shift mode)
   figures: period_ns=1.25 setup_slack_ns=0.01333 hold_slack_ns=0.006551

Setup is +13.3 ps at SS and hold +6.6 ps at FF in both modes (run 045:
+16.9 ps and +7.4 ps). The pins over the slew limit fell from 32, 27
and 29 to 3, 2 and 2; the slew stage left none over on its estimates,
so these are pins whose routed wires are longer than it estimated.

``signoff run --only routing`` (eight jobs) was started on the same
database and was ended unfinished by the end of the working session.
At the first tile size (17 um) it had checked the four westmost strips
of the die (x up to 128.5 um, the west column), with 12, 22, 21 and 53
markers, 108 in all: 68 end-of-line keep-out, 16 metal spacing, 12
corner spacing, 8 end-of-line spacing and 4 minimum width; 56 on M2, 26
on M3, 13 on M4 and 13 on M5. The check keeps only markers that show
again at tile sizes of 21.3 and 13.1 um, which had not run, so these
are not its findings. One place was read against the DEF: four of the
markers (metal spacing, end-of-line spacing and end-of-line keep-out on
M2, x 36.419 to 36.427 um, y 54.990 to 55.008 um, net
``u_translate/g_match[0].u_match/_0623_``) lie in the 8 nm between the
M2 pads of a VIA23 at x 36.405 um and a VIA12 at x 36.441 um, inside
the M2 wire of that net from x 36.405 to 36.441 um (36.396 to 36.450 um
with its ends), which the check's own copy of the wires holds
unchanged. The checker marks a gap that the drawn wire fills, as in run
044. The other markers were not read. The check's full run on this
database, with each marker shown false or repaired, is open.

Coverage and mutants
--------------------

With ``test=two_stores`` taken out of a copy of the configuration (the
check needs every run to pass), ``signoff run --only
design,bench,coverage,mutants`` on the RTL of e8142ab gives 99.6% of
lines and 99.3% of branches, and catches 28 of 30 mutants and 20 of 20
control mutants, as on fedb50e. The survivors are 14
(``settle_count[4]`` stuck at 1) and 23 (the snapshot gate on the
inverted clock), those of the draw on fedb50e.
