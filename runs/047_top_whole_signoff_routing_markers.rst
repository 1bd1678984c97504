047 Whole sign-off of the final top and its routing markers
===========================================================

The final database of run 046 (top of the RTL of e8142ab, built at
6ad906f with the flow of 27e7bda) had been judged only by ``signoff run
--only slack,electrical``, and its routing check had been ended at its
first tile size. This run judges it with the whole ``signoff run``,
runs the partition's ``signoff run`` on the GDS that the top reads, runs
the own checks on the netlists and SPEFs that both runs write, and reads
every marker of the routing check against the drawn metal. The database
and the flow are unchanged since run 046.

Whole sign-off of the top
-------------------------

``signoff run signoff/mtu_top.toml -j 6`` from the checkout of 82ceadd,
2 h 53 min with the partition's run and the own checks beside it for
part of the time:

.. code-block:: text

   PASS  lock, design, structure, equiv, rtl, lvs, crossings, grid, placement,
         macros, power, parasitics, slack, corners, ir, exceptions,
         constrained, clocks, sdc, drc, routing, goals
   OPEN  size         99544 cells (at most 51000), buffers and ties aside
   OPEN  bench, coverage, mutants, gatesim: test=two_stores
   OPEN  electrical   slew 3 pins at SS, 2 at TT, 2 at FF (both modes), worst wire23909/A 0.4069 ns
   OPEN  levels       mtu_bank: no run of its own has judged this GDS
   ERROR record       runs/signoff.csv has no row for mtu_top: run once with --record
   figures: setup_slack_ns=0.01333 hold_slack_ns=0.006551 timed_endpoints=56074
            wire_length_um=2.1924e+06 vias=1746195 power_mw=31.719 ir_drop_pct=0.28986
   SIGNOFF FAIL mtu_top (not signed off): 22 passed; failed: record; open: bench,
     coverage, mutants, gatesim, size, electrical, levels

``lvs``: no open in 140,306 nets, no short, every one of the 1,050 ports
labelled on its pin, every n-well tapped. ``drc``: no marker in a rule
beyond a stock block's on the sampled 673 of the 3,362 windows (647,304
markers in 19 rules that stock blocks break too, which sign-off does not
judge). ``slack``: setup +13.3 ps at SS and hold +6.6 ps at FF in both
modes; the worst path of each mode and corner is in runs/047_paths.txt.
``ir``: 0.290% on VDD and 0.258% on VSS with 31.7 mW. That figure leaves
out the partitions: at the top each partition copy counts with the power
of its own sign-off run on the same GDS, its timing views hold no power
groups, and this run started before the partition's run below existed,
so its ``levels`` check found no run of the partition on this GDS and
its power and drop counted none for them (runs 038 and 039: 549.6 mW,
1.71% on VSS with the bump pads removed).

The ``record`` check had never had a row of the top, so it failed. A
second whole run with ``--record`` (ten jobs, after the partition's run
below) on the same database wrote the top's figures to runs/signoff.csv
and ends SIGNOFF OPEN. Its power check counts each partition copy with the 64.77
mW of the partition's own run, and its drop is 1.71% on VSS and 1.41% on
VDD with 549.8 mW, as in run 039; its other checks give the figures
above.

The partition's ``signoff run`` (four jobs, 30 min) on its final GDS of
run 046 is SIGNOFF OPEN: 24 checks pass, record included, and bench,
coverage, mutants and gatesim are open on test=two_stores; its routing
check has no marker.

Routing check
-------------

The routing check ran to its end: ``rules`` passes with 0 violations,
and opens (0 of 140,304 signal nets), shorts, the die edge and both
layer limits pass. The check runs the router's checker in 12 strips at a
tile size of 17 um and again at 21.3 um, and keeps a marker only if the
same rule, layer and sources show again at an overlapping box; a third
size of 13.1 um runs only if any marker is left. At 17 um the strips
gave 182 markers, at 21.3 um 50, and none of them showed at both sizes,
so the third size did not run.

Every one of the 232 markers was judged against the drawn metal by
``scripts/route_markers.py``, which reads the check's own copy of the
wires (routing/nets.def), the cells' shapes from the DEF and the LEFs,
and merges the metal of each source on the marker's layer:

========================================  =======  ======================================
Markers                                   Count    Judgement
========================================  =======  ======================================
One net, box on one merged polygon        177      no edge there: via pads, patches and
                                                   wire pieces of one net meet in the box
One net, box between two of its polygons  1        the rules hold between them
Two sources (nets, or a net and a cell)   54       spacing, end-of-line spacing,
                                                   end-of-line keep-out and corner
                                                   spacing hold between their merged metal
========================================  =======  ======================================

By rule and layer: end-of-line keep-out 52 on M2, 50 on M3, 24 on M4,
14 on M5 and 3 on M6; corner spacing 10 on M2, 10 on M3, 6 on M4 and 1
on M5; metal spacing 13, 5, 2, 2 and 1 on M2 to M6; end-of-line spacing
4, 2, 5, 2 and 1 on M2 to M6; minimum width 23 on M3 and 2 on M5. The
markers of minimum width are patches of 18 by 9 nm that the router added
at the end of a via pad, which the checker takes as a shape of their
own. The two-source markers lie where two line ends on neighbouring
tracks stand about 1 nm apart along the track, with a patch or via pad
at one of them. All 232 are listed with their evidence in
signoff/mtu_top.route_markers.txt, which ``check-route-markers`` holds
each later routing check to.

The script judges the rules at the database grid of 1 nm, which is also
the LEF's manufacturing grid, as OpenDB reads the LEF for the router and
its checker. The end-of-line keep-out of M4 and M5 has a side extension
of 0.02425 um, and a wire on the next track stands 24 nm away. Read
exactly, that extension reaches 0.25 nm into the next track: in a window
of 40 by 50 um (x 200 to 240 um, y 150 to 200 um), 7,687 of the 10,210
ends of line on M4 and 1,496 of the 3,018 on M5 would then break the
rule, and at 24 nm none does. The checker marked none of those places,
so it reads 24 nm too. At 24 nm, nine two-source markers on M4 and M5
are judged false; read exactly, their places would break the keep-out
like the other ends above. This rests on that reading of the rule.

Own checks on the sign-off netlists and SPEFs
---------------------------------------------

On the netlists and SPEFs that both sign-off runs wrote:

.. code-block:: text

   scan_shift (mtu_bank): PASS, 4 chains, 2940 of 2940 scan flops stitched, longest 735
   scan_shift (mtu_top): PASS, 44 chains, 36520 of 36520 scan flops stitched, longest 1084
   reset_xcheck (mtu_top): PASS, 64 control outputs, 0 unknown after cycle 8, last known from cycle 4
   clock_insertion: PASS, insertion 531.9 ps (SS), skew 81.0 ps (SS), 35542 sinks
   flat_timing: FAIL, setup WNS -8.7 ps (SS), hold WNS -15.9 ps (FF)
   top_floorplan, vt_share, power_sources, router_markers: PASS (figures of run 046)
   route_markers: PASS, 232 markers: 232 listed false and judged false

Flat timing fails on port paths only. In the flat session, with both
netlists and every partition copy's SPEF, the worst setup paths end at
``viol_data[42]`` and ``viol_data[40]`` (-8.7 and -7.3 ps at SS, from
``u_policy/u_queue/head[1]``), and the worst hold paths start at
``trace_data`` and end at ``u_intake`` flops (-15.9 ps at FF on
``trace_data[288]`` to ``skid_plan[37]``, six paths under 0). Between
registers and macros the flat session's worst setup is +14.9 ps at SS
(``u_bundle_queue/head_select[0]`` to ``u_policy/prep[60]``) and its
worst hold +6.5 ps at FF (``u_bank*/u_write_buffer/line_data[180]`` to
the SRAM ``u_data_w2_lo``); across partition pins +15.5 ps and +54.5 ps.
The top's SDC sets the port budgets from the register nearest the mean
clock arrival (``at_mean_arrival``). Read flat, the mean includes the
23,616 clock sinks of the partitions, and the chosen register
(``u_bundle_queue/slot_q[1394]``) is clocked at 520.4 ps at SS; in
sign-off's session, with the partitions as timing views, it is
``u_store_queue/entry_tag[44]`` at 542.4 ps. The port budgets are met
against the second and missed against the first; which reference the
chip takes is open.
