049 Line-end rules for the router, port budgets against both references, partition balance on the routes
=========================================================================================================

Three faults of the current layout each need a new layout of both
levels, so their mends went into one flow and both levels were laid out
again from it:

* gaps at short edges: the partition's final GDS of run 048 had 488
  places where facing M2 or M3 edges stand closer than the ASAP7 design
  rule manual asks for their lengths (sections 3.12 and 3.18, S.2 to
  S.6), the top's 3,953;
* port budgets read flat: the top's SDC takes every port budget of clk
  from the register nearest the mean clock arrival, and a flat session
  of both levels, which counts the partitions' 23,616 sinks, sets that
  reference 22 ps earlier at SS than the top's own session (run 047:
  -8.7 ps setup at SS to ``viol_data``, -15.9 ps hold at FF from
  ``trace_data``);
* the 64 nm ``clk`` pin of run 046 (M7.W.3), drawn 32 nm wide since
  1de4108, which only a new top that sign-off judges can close.

Changes
-------

* flow/platform.py (6d68d06): the platform copy's technology LEF gets one
  more line-end rule on M2 and M3 for the router: an end shorter than 37
  nm keeps 27 nm to any edge in front of it (12.5 nm to the side) and 31
  nm to another end. The LEF gave 18 nm, for ends under 25 nm only.
* flow/mtu_bank/views.tcl (6d68d06): beside each Liberty view of the
  routed partition, the mean clock latency of its 2,952 sinks from its
  pin (mtu_bank_CORNER.clock): 139.1 ps at SS, 113.2 ps at TT, 99.6 ps at
  FF on run 048's partition, where the Liberty view's midpoint of the
  earliest and latest sink gives 147.8, 120.5 and 106.3 ps.
* flow/mtu_top/setup.tcl (6d68d06): the tree and global-route balance
  take the partitions' sinks at that mean; the clock report adds the
  mean over every sink of both levels (``all_mean``) and its distance from
  the top's register mean (``shift``). On run 048's final database the
  report gives a shift of -22.5 ps at SS, -22.8 ps at TT and -22.4 ps at
  FF, where run 047's flat session measured 22 ps on run 046's.
* flow/mtu_top/port_reference.tcl (7fc5fa2): the tree, trim, repair, swap
  and final stages read the SDC in two parts, the clocks, loads and
  derates with the database and the port budgets once the parasitics are
  read. The budgets of clk take the top register nearest the earlier of
  the two means at every corner, and input setup and output hold get the
  two means' distance at the worst corner, so each check meets the
  tighter reference. Until now each stage chose its reference before the
  parasitics were read. The sign-off SDC is unchanged.
* flow/mtu_top/eco.tcl (7fc5fa2): before its repair, the repair stage
  reads the offset of the partitions' sinks from the top's registers on
  the routes, puts one BUFx4 stage in front of the partition tree's root,
  reads its delay at each corner and keeps the count with the least
  worst offset (an early partition counting twice) that keeps the skew
  within 95 ps.
* scripts/metal_rules.py (fdea1d3): the gaps are measured on all the metal
  of a layer, the standard cells' included, and count where one of the
  two edges touches the design's own metal.

Trials on run 048's final database
----------------------------------

On a copy of run 048's final top and its SPEF, in sessions of their own:

.. code-block:: text

   port budgets against the flat reference (register nearest the mean of every sink)
     setup SS  to viol_valid/viol_data     -6.4 ps   (top's reference as the flow chose it: +33.4)
     hold  FF  from trace_valid/trace_data -16.3 ps  (+20.4)
   partition balance in the repair stage
     offset of the partitions' sinks   33.8 ps SS, 34.3 ps TT, 33.8 ps FF (early)
     one BUFx4 stage in front of clk_bank_root   26.7 ps SS, 19.3 ps TT, 15.1 ps FF
     count kept 1 (2 would take the skew at SS to 110 ps)
   threshold-flavour swaps of all 18 partition-only tree cells, SLVT to LVT to RVT (36)
     partition pins later by 109 ps at SS, 38 ps at FF; shift -22.5 to +51.7 ps SS,
     -22.4 to +3.4 ps FF

The flavour swaps add three times as much delay at SS as at FF, a BUFx4
stage 1.8 times, so the balance inserts stages.
A stage's delay scales with the corner and the offset does not, so one
stage leaves the partitions 7.1 ps early at SS and 18.7 ps at FF on that
database; the port budgets against both references cover the rest.

Partition
---------

``make -j 2 bank-views top-final`` from 6d68d06 built the partition from
an empty stage chain (the platform copy changed) in 49 minutes at four
threads. The detailed router ended after its fifth pass with no marker
(33 min 52 s); the final database has setup +30.7 ps at SS, hold +6.0 ps
at FF by the flow's report, 22,687 cells, SLVT 24.2%.

``check-metal-bank`` on its final GDS with the script of 743faea found 8
markers where run 048 had 488: no M3 marker, M2.S.2 2 (18 nm), M2.S.4 2
(8 nm), M2.S.6 4 (19.75 nm). Each lies on a standard cell's M2 pin: at
(109.107, 108.117) um the two "line ends" 8 nm apart are a router's
via pad and the end of a wire that both sit on the ``D`` pin of an
``SDFHx1`` cell, one polygon on the mask. The script left the kit's
metal out before merging and so took the pin's two attachments for
separate shapes. With the script of fdea1d3, which merges the standard
cells' metal and counts a gap where one edge touches the design's own
metal:

.. code-block:: text

   metal_rules: PASS. no width multiple on M4 to M7, no short gap on M2, M3, M8, M9
   (polygons: M2 106999, M3 84846, M4 29705, M5 4426, M6 1078)

Both floorplans (``check-metal-plan``) pass with it, and
``check-metal-fail`` finds the new case, an M2 tip 20 nm from the end of
a standard cell's M2 pin, and keeps two pads 8 nm apart on one pin.

The partition's whole ``signoff run`` on this GDS (four jobs, 15 min):

.. code-block:: text

   PASS  lock, size, structure, design, placement, equiv, lvs, parasitics,
         electrical, slack, crossings, corners, grid, rtl, exceptions, clocks,
         constrained, sdc, routing, power, macros, ir, drc, record
   OPEN  bench, coverage, mutants, gatesim: test=two_stores
   figures: setup_slack_ns=0.030729 hold_slack_ns=0.005981 power_mw=64.766
            wire_length_um=2.1666e+05 timed_endpoints=13730
   SIGNOFF OPEN mtu_bank (not signed off): 24 passed; open: bench, coverage, mutants, gatesim

``scan_shift (mtu_bank)`` on its netlist: PASS, 4 chains, 2,940 of 2,940
scan flops, longest 735.

Top
---

The top's stages from the tree on ran from 7fc5fa2 (the tree stage of
6d68d06 was stopped before its repair, when the port reference was
rewritten).

.. code-block:: text

   tree           insertion 597.7 ps SS, skew 98.0 ps SS, 101.2 ps FF (estimate)
                  port reference 9.6 ps from the earlier mean; means top/flat
                  SS 497.3/502.2 ps, FF 370.5/373.3 ps; budgets 4.9 ps tighter
                  after repair: setup -8.4 ps SS (placement parasitics), hold +10.0 ps
   global route   6 delay stages on the routes; partition sinks at 485.6 ps against
                  the top registers' 487.0 ps at SS; shift -2.1 ps SS, -5.4 ps FF
                  slow  setup WNS -100.3 ps  TNS -11602.1 ps  hold WNS +8.0 ps
                  fast  setup WNS +238.1 ps                   hold WNS -16.0 ps

The detailed router (12 threads, with the added line-end rules) left
52,009, 10,412, 6,742, 240, 12, 1, 1 and 0 markers after its eight
passes, in 1 h 24 min at a peak of 43.0 GB (run 037, with the LEF's
rules: 47,410, 9,756, 5,955, 159 and 0 after five passes).
``metal_rules.py`` of fdea1d3 on the DEF of the trimmed database, the
partition abstracts left out with the kit cells: PASS, no width multiple
and no gap at a short edge on the top's own metal (run 048's final top
had 49 on its own M2 by the script of 743faea).

.. code-block:: text

   trim           port reference 2.4 ps from the earlier mean; means top/flat
                  SS 485.5/473.9 ps, TT 390.9/378.7 ps, FF 340.7/328.7 ps; budgets 12.2 ps tighter
                  slow setup +0.1 ps, fast hold -16.9 ps (before the repair stage)
                  skew 71.8 ps SS, partition sinks 11.6 ps before the mean of all
   repair         partition sinks before the top's registers by 17.5 ps SS,
                  18.4 ps TT, 18.0 ps FF; one stage adds 26.5, 19.1 and 15.0 ps;
                  1 stage in front of clk_bank_root
                  hold repair to +15.0 ps, setup -3.7 ps at SS after repair (1
                  endpoint, u_intake/alloc_plan[19]), on the session's estimate

The repair stage's report before its repair (reports/10_eco_before.txt)
is written before the SDC's second part is read, so it has no port
budgets and no exception between clk and ring_clk, and its hold figure
(-367.5 ps at SS) is of the clock crossings; it is not comparable with
the same report of earlier runs. The trim, swap and final stages read
the second part before their reports.

Not run
-------

The run ended while the top's repair stage was in its detailed
route, and the build folder was lost. The swap, slew and final
stages, the final GDS, the top's whole ``signoff run``, its DRC draw
with ``--seed 8``, ``check-metal-top``, ``check-flat`` and the other own
checks have not run on this layout. Run 052 lays out both levels again
from 07d626f, whose flow differs from the one above only in comments and
in ``metal_rules.py``.

Run 048's record says that sign-off's DRC counts some of the M2 and M3
rules among those that stock blocks break. It does not: the kit's deck
runs them through filters that drop their errors (S.2 drops every error
that touches an edge of 36 nm or more, which is every S.2 error).
