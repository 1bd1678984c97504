052 Both levels laid out with the line-end rules and the port reference of 07d626f
==================================================================================

Run 049 ended with the top in its repair stage's route, and its build
folder was lost. This run lays out both levels again
from an empty build folder with the flow of 07d626f (``make -j 2
bank-views top-final``, started at 06:36), so that one layout of both
levels carries the three mends: the router's line-end rule on M2 and M3
for the gaps at short edges, the port budgets timed against both the
top's and the flat session's reference with the partitions balanced on
their sinks' mean latency, and the 32 nm ``clk`` pin. The flow is that
of run 049 (the partition of 6d68d06, the top of 7fc5fa2), and each
stage that both runs reached gave the same figures.

Partition
---------

The partition took 33 minutes at four threads (06:36 to 07:09),
beside the top's synthesis and placement. Its detailed router left
9,832, 1,967, 1,623, 103, 1 and 0 markers after its six passes, in 26
min 40 s at a peak of 9.7 GB. The final database: setup +30.7 ps at SS,
hold +6.0 ps at FF (flow report), 22,687 cells, SLVT 24.2%,
utilization 53.0%; clock latency from the pin 165.4 to 210.7 ps at SS
(mean 183.8 ps, skew 45.3 ps), 99.8 to 138.1 ps at FF.

``check-metal-bank`` (scripts/metal_rules.py of 07d626f) on its final
GDS, 24 s:

.. code-block:: text

   metal_rules: PASS. no width multiple on M4 to M7, no short gap on M2, M3, M8, M9
   (polygons: M2 106999, M3 84846, M4 29705, M5 4426, M6 1078, M7 0, M8 0, M9 0)

Its whole ``signoff run signoff/mtu_bank.toml -j 6`` from the checkout of
aeeb71f, as ``make signoff`` calls it (10 min, beside the top's trim and
repair stages):

.. code-block:: text

   PASS  lock, size, structure, design, crossings, lvs, electrical, parasitics,
         corners, slack, grid, placement, equiv, constrained, clocks,
         exceptions, sdc, macros, routing, rtl, power, drc, ir, record
   OPEN  coverage, mutants, bench, gatesim: test=two_stores
   figures: setup_slack_ns=0.030729 hold_slack_ns=0.005981 power_mw=64.766
            ir_drop_pct=0.258 drc_stock_markers=12075 timed_endpoints=13730
   SIGNOFF OPEN mtu_bank (not signed off): 24 passed; open: bench, coverage, mutants, gatesim

The worst hold path at FF runs from ``u_write_buffer/line_data[180]`` into
the SRAM ``u_data_w2_lo`` (+6.0 ps). ``scan_shift (mtu_bank)`` on the
sign-off netlist: PASS, 4 chains, 2,940 of 2,940 scan flops, longest
735.

Top
---

.. code-block:: text

   placement      setup -2.6 ps at SS, 2 failing endpoints; 127,782 cells, SLVT 24.2%
   tree           insertion 597.7 ps SS, skew 98.0 ps SS, 101.2 ps FF (estimate);
                  port reference 9.6 ps from the earlier mean, budgets 4.9 ps tighter
   global route   6 delay stages; shift -2.1 ps SS, -5.4 ps FF
                  slow  setup WNS -100.3 ps  TNS -11602.1 ps  hold WNS +8.0 ps
                  fast  setup WNS +238.1 ps                   hold WNS -16.0 ps
   detailed route 52,009, 10,412, 6,742, 240, 12, 1, 1, 0 markers after eight passes,
                  1 h 13 min at 12 threads, peak 42.8 GB
   trim           slow setup +0.1 ps, fast hold -16.9 ps; skew 71.8 ps SS;
                  shift -11.6 ps SS, -12.0 ps FF; budgets 12.2 ps tighter
   repair         partition sinks 17.5 ps SS, 18.4 ps TT, 18.0 ps FF before the top's
                  registers; one BUFx4 stage (26.5, 19.1, 15.0 ps) in front of
                  clk_bank_root; after it shift -6.8 ps SS, -11.3 ps TT, -13.3 ps FF
                  and budgets 13.3 ps tighter; 3,139 hold buffers, 213 flavour
                  swaps for setup, setup -3.7 ps at SS (u_intake/alloc_plan[19])
                  on the session's estimate; 4,253 instances new, moved or resized

The clock report right after the balance
(reports/10_eco_balance_clock.txt) gives the partition pins only 6.8 ps
later at SS and 2.3 ps earlier at FF, where the stage's own measure of
one stage gave 26.5 and 15.0 ps: the nets around the new stage carry no
extracted parasitics in that session. On the extraction of the repair
stage's detailed route (reports/10_eco_clock.txt) the partition pins
come at 354.0 to 368.4 ps at SS, and the mean over every sink of both
levels lies 3.6 ps after the top registers' mean at SS, 0.7 ps before it
at TT and 2.7 ps before it at FF (-11.6, -12.2 and -12.0 ps after the
trim stage).

The repair stage's report before its repair (reports/10_eco_before.txt)
is written before the SDC's second part is read, so it has no port
budgets and no exception between clk and ring_clk, and its hold figure
(-367.5 ps at SS) is of the clock crossings.

The repair stage's detailed route (12 threads) left 52,030, 10,065,
6,644, 208, 3 and 0 markers after six passes, in 1 h 14 min at a peak
of 43.2 GB.

.. code-block:: text

   swap           port reference 1.3 ps from the earlier mean; means top/flat
                  SS 494.5/498.1 ps, TT 398.9/398.2 ps, FF 348.1/345.4 ps;
                  budgets 3.6 ps tighter
                  before: slow setup -30.8 ps (TNS -49.8 ps), fast hold +12.0 ps
                  83 cells change flavour, 22 drivers for slew; 43 pins over the
                  slew limit remain
                  after:  slow setup +15.0 ps, typical hold +22.6 ps, fast hold +12.0 ps
                  138,900 cells, SLVT 24.9%
   clock          insertion 543.1 ps SS, skew 80.9 ps SS, 70.2 ps TT, 66.6 ps FF
   slew           43 pins on 34 nets; 53 buffers, none at partition pins;
                  35 wires removed

The slew stage's route stopped in its first attempt at a pin without an
access point (``u_ring/u_node/rule_q[1][10]``, DRT-1231); its second
attempt, with that instance's nets routed afresh, left 1,042, 58, 31,
10, 3, 3 and 0 markers after seven passes, in 41 min at a peak of 44.6
GB. ``make -j 2 bank-views top-final`` ended at 11:36, 5 h 0 min after
its start.

.. code-block:: text

   final          slow setup +11.0 ps, typical +200.8 ps, fast +289.0 ps
                  hold: slow +38.1 ps, typical +22.6 ps, fast +12.1 ps
                  port reference 1.4 ps from the earlier mean; means top/flat
                  SS 495.3/499.9 ps, TT 399.6/399.6 ps, FF 348.7/346.6 ps;
                  budgets 4.6 ps tighter
                  insertion 460.1 to 545.4 ps SS over both levels, skew 85.3 ps SS,
                  70.7 ps TT, 67.1 ps FF; partition pins 356.2 to 370.7 ps SS
                  4 pins over the slew limit, none over the capacitance limit
                  (flow's count)

.. code-block:: text

   check-metal-top (scripts/metal_rules.py of 07d626f) on the final GDS, 8 min 16 s:
   metal_rules: PASS. no width multiple on M4 to M7, no short gap on M2, M3, M8, M9
   (polygons: M2 1509802, M3 1503377, M4 683127, M5 89712, M6 31586, M7 6250, M8 81, M9 32)

The eight partition copies are read flat with the top's own metal, so
no gap at a short edge is left at either level, and the 32 nm ``clk``
pin has no width multiple.

Not run
-------

The top's whole ``signoff run``, and with it ``make signoff`` as one
run, had not run when this record was written: the top's run took 2 h
53 min in run 047, and the build ended at 11:36. So ``check-flat``, the scan, reset, floorplan, SLVT and
feed-point checks, and ``check-route-markers``, which read the netlists,
SPEFs and routing reports that the whole run writes, have not run on
this top either. ``signoff run signoff/mtu_top.toml --only drc --seed 8``
on the final GDS started at 11:40 and had not finished when this record was written
(its deck cuts the die's windows one by one before it runs). The stage
databases and the partition's sign-off folder are kept in the build
folder; ``make signoff`` goes on from them if they are kept.
