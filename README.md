# pheasant-mtu

pheasant-mtu is the shadow-metadata translation and cache engine of one
monitored core in a safety processor's instruction monitor. It takes the
core's committed-instruction trace at four instructions per cycle, translates
the data address of each load and store to a 4-bit metadata tag address,
looks the tags up in eight cache banks, applies a per-class rule table to
register and memory tags, and reports violations. Misses go to the cluster L2
over one AXI4 manager. It is built in ASAP7 at 800 MHz as the top level
`mtu_top` with eight hardened copies of the partition `mtu_bank`, each holding
twelve SRAM macros (96 in all).

![Routed top mtu_top, run 052](doc/img/mtu_top_route.png)

The picture shows the final top of run 052 (RTL of e8142ab, flow of 07d626f, not signed off) by unit, with its clock wires
(white) and its M7 wires (blue): the eight partitions in two rows facing the
119.88 um spine, the west column with intake, translation, bundle queue,
policy and store queue, and the AXI manager in the east column. The placed
top of run 046 is in
[doc/img/mtu_top_place.png](doc/img/mtu_top_place.png), the final
partition of run 052 (its GDS) in [doc/img/mtu_bank_route.png](doc/img/mtu_bank_route.png).

**The design is not signed off.** The last layout that sign-off judged
is run 046's (RTL of e8142ab, flow of 27e7bda, built at 6ad906f). Its
whole `signoff run` (run 047, from a checkout of 82ceadd) ends SIGNOFF
OPEN for the partition, on the items that `two_stores` holds open, and
for the top, on size, electrical (3 slew pins), levels and those items;
the top's first whole run failed `record` until a second one with
`--record` wrote its row. Three faults keep that layout from hand-off:

- Port budgets read flat: the own check of flat timing (`check-flat`)
  misses the budget of the `viol_data` outputs by 8.7 ps (setup at SS)
  and of `trace_data` by 15.9 ps (hold at FF), where the top's own
  session meets them (run 047).
- Its `clk` pin on M7 is 64 nm wide, twice the minimum width, which
  rule M7.W.3 forbids, at (495.504, 0.600) um, in none of the 673
  windows that the DRC deck read in that run.
- Gaps at short edges on M2 and M3: laid out with the same router
  rules, run 048's final GDS has 488 in the partition and 3,953 in the
  top with its eight copies (`metal_rules.py` as it stood at 743faea).

The flow of this commit holds a mend of each, unchanged since 07d626f:
the router keeps a line-end rule on M2 and M3, the top's repair stages
time the port budgets against the tighter of the top's and the flat
session's reference and balance the partitions' mean latency on the
routes, and the floorplan draws the `clk` pin 32 nm wide. Run 052 lays
both levels out with it from an empty build folder. The partition's whole `signoff
run` ends SIGNOFF OPEN on the `two_stores` items only, and
`check-metal-bank` finds no marker on its final GDS. The top of run 052
reached its final database and GDS: the flow's own report gives setup
+11.0 ps at SS and hold +12.1 ps at FF with the port budgets timed
against both references, clock insertion at most 545.4 ps and skew 85.3
ps at SS across both levels, and `check-metal-top` finds no marker on
its final GDS. Its whole `signoff run`, `check-flat` and the other own
checks on the sign-off netlists have not run on it, and `signoff run --only drc --seed 8` had not
finished on it when this commit was written, so the
three faults stay open. The last finished layout of both levels is run
050's, built from 07d626f; the last signed-off one is run 046's, built
at 6ad906f.

## Targets and results

The figures below come from the runs named in the table; runs/ holds the
table of runs and their records. The partition figures are from run 052
(RTL of 97c96fd): the final database that `make -j 2 bank-views
top-final` built from a checkout of 07d626f, and its whole `signoff run`
from a checkout of aeeb71f. The top's sign-off
figures of run 043 come from a whole `signoff run` from a checkout of
f4d9cf8 (RTL of fedb50e), and its worst paths are in runs/043_paths.txt.
The top's figures of run 045 come from the final database that `make
signoff` built from checkouts of 275eda8 and 9ce8daf (flow of 275eda8,
RTL of fedb50e) and from `signoff run --only slack,electrical` at
9ce8daf.
The top's figures of run 046 (RTL of e8142ab) come from the final
database that `make -j 2 bank-views top-final` built from a checkout of
6ad906f and from `signoff run --only slack,electrical` on it. The top's
figures of run 047 come from the whole `signoff run` on that same
database from a checkout of 82ceadd, and from the own checks on the
netlists and SPEFs that it and the partition's `signoff run` wrote; its
worst paths are in runs/047_paths.txt. The drop figures of run 047 come
from its second whole run, with `--record`, from the working tree between
82ceadd and ef1f42c (only the text of pending rows differed). Top figures named as runs before
046 are of the RTL of fedb50e. Figures named as run 038 (flow of ae8fa25) were judged by `signoff run`
in groups, and its own checks ran on its sign-off netlists and SPEFs. Run
039 is that database with the M9 bump pads removed by the final stage.
The bench, coverage and mutant figures are from e8142ab. Figures that rest
on placement parasitics, ideal clocks or the typical-only fakeram timing
views are estimates.

| Target | Specification | Result | Source |
|---|---|---|---|
| Lookup rate | at least 2.0 per cycle | 2.000 | bench `workload`, e8142ab |
| Hit latency | at most 9 cycles | 8 in `workload`; worst qualifying hit 9 over all runs | bench, e8142ab |
| Two stores per bundle | 2.0 lookups per cycle | 1.000, open | bench `two_stores`, run 201 |
| clk, partition | 1.25 ns at SS, OCV 5%, 40 ps uncertainty | WNS +30.7 ps at SS routed, extracted parasitics (`signoff`) | run 052 |
| clk, top | as above | +13.3 ps at SS in both modes (`signoff`, runs 046 and 047); run 052, not signed off: +11.0 ps at SS by the flow's report, port budgets against both references; between registers +14.9 ps at SS in flat timing across the hierarchy, and -8.7 ps at the `viol_data` outputs against the port budget when the mean clock arrival is read flat (`flat_sta.py`, run 047), open; run 045: +16.9 ps; +14.7 ps at SS (`signoff`, run 043; run 042: -1.3 ps on one path); +12.6 ps at SS in flat timing across the hierarchy (`flat_sta.py`, run 043) | runs 042, 043, 046, 047 |
| Hold at SS and FF | no violation | partition +6.0 ps at FF (`signoff`, run 052); top +6.6 ps at FF in both modes (`signoff`, runs 046 and 047); run 052, not signed off: +12.1 ps at FF by the flow's report; between registers and macros +6.5 ps at FF in flat timing, and -15.9 ps from `trace_data` into `u_intake` against the port budget read flat (`flat_sta.py`, run 047), open; run 045: +7.4 ps; +7.6 ps at FF, +22.8 ps at TT, +35.8 ps at SS in both modes (`signoff`, run 043; run 037: -24.8 ps at FF); +1.8 ps at FF, +16.7 ps at TT, +33.2 ps at SS in flat timing (`flat_sta.py`, run 043) | runs 052, 043, 046, 047 |
| Slew | Liberty's limit (0.32 ns) | partition clean (run 052); top 3 pins over at SS, 2 at TT, 2 at FF in both modes, worst 0.407 ns, after the slew stage and its route (`signoff --only slack,electrical`, run 046), open; run 045: 32, 27 and 29; run 043: 66 at SS, 41 at TT, 56 at FF; run 042: 109 at SS; run 038: 1,389 at SS | runs 052, 038, 042, 043, 045, 046 |
| Insertion delay | at most 595 ps | partition 165.4 to 210.7 ps at SS from its pin (flow, run 052); top 531.9 ps at SS, 435.6 ps at TT, 385.4 ps at FF at the top's registers and partition pins (flow, run 046); 531.9 ps at SS, 435.6 ps at TT, 385.4 ps at FF over 35,542 sinks, partitions included (`flat_sta.py`, run 047); run 052: at most 545.4 ps at SS over every sink of both levels, each partition's from its pin by its timing view's latest clock path (flow) | runs 052, 046, 047 |
| Skew | at most 100 ps | partition 45.3 ps at SS (flow, run 052); top 81.8 ps at SS, 80.3 ps at TT, 79.5 ps at FF to the top's registers and partition pins (flow, run 046); 81.0 ps at SS, 79.8 ps at TT, 79.1 ps at FF across the hierarchy (`flat_sta.py`, run 047); run 052: 85.3 ps at SS, 70.7 ps at TT, 67.1 ps at FF (flow) | runs 052, 046, 047 |
| SLVT share | at most 32% of cells | partition 24.2% routed (run 052); top 24.8% of its own 138,949 cells; 24.5% of 320,445 cells with eight partition copies (`vt_share.py`) | runs 052, 046 |
| Partition utilization | 53% | 53.0% (`signoff`, run 052; `check_top_floorplan.py`, run 046) | runs 052, 046 |
| Top channels | at most 12 um | 10.31 um (`check_top_floorplan.py` on the final database) | run 046 |
| Top outline | 2:1 | ratio 2.000, 815.40 x 407.70 um, spine 119.88 um (`check_top_floorplan.py`) | run 046 |
| Routing layers | partition M1-M6; top M1-M7, M8-M9 power | partition routed on M2-M6, `signoff`'s routing check clean; top on M2-M7 (2.19 m of wire, 1,746,195 vias): `signoff`'s routing check ran to its end with 0 rule violations, no open in 140,304 signal nets and no short; the 182 markers of its 17 um tiles and the 50 of its 21.3 um tiles, none at both, each judged false on the merged metal (`route_markers.py`); the flow's own router ended each of its routes with no marker (`check-router`) | runs 047, 046 |
| Static IR drop | at most 2.5% (0.7% partition, 1.8% top) | partition 0.26% (`signoff`, run 052); top 1.71% on VSS and 1.41% on VDD with 549.6 mW, 518.1 mW of it in the partitions (`signoff`, run 039, without the M9 bump pads; 1.67% with them in run 038); run 047: 1.71% on VSS and 1.41% on VDD with 549.8 mW, each partition copy at the 64.77 mW of its own run (second whole run; the first, started before the partition's run existed, counted none of it: 0.29% with 31.7 mW) | runs 052, 039, 047 |
| DRC, LVS | no class beyond a stock block's | partition clean (`signoff`, run 052; 12,075 markers in rules that stock blocks break, which sign-off does not judge); top drc and lvs pass in the whole `signoff` run of run 047 (the deck on 673 of 3,362 windows; 647,304 markers in rules that stock blocks break; no open in 140,306 nets, no short), but the GDS of run 046 breaks M7.W.3 at its 64 nm `clk` pin outside those windows, open; the top of run 052, with a 32 nm pin, has no width multiple by `metal_rules.py` and has not been judged by sign-off's DRC | runs 052, 047 |
| Width multiples and gaps at short edges | none (ASAP7 rules W.3 of M4 to M7; S.1 to S.6 of M2 and M3; S.1 to S.3 of M8 and M9) | both floorplans after their supply grids clean (`metal_rules.py`, CI); partition final GDS clean (run 052); top final GDS of run 052 clean, eight partition copies included (`metal_rules.py`); run 048's layout, with the router rules of the signed-off one: 488 markers in the partition and 3,953 in the top (`metal_rules.py` as it stood at 743faea), open until a top without them is signed off | runs 052, 048 |
| Partition cells | 21,000 planned, limit 42,000 | 21,452 in synthesis at WB_DEPTH 6 | run 052 |
| Top cells | 17,000 planned, limit 34,000 | 112,104 in synthesis; 99,544 without buffers and ties as `signoff` counts them, open | run 047 |
| Coverage | 90% of lines and branches | 99.6% and 99.3% (run without `two_stores`), open | bench, e8142ab (run 046) |
| Mutants | 85% of 30, 70% of 20 control | 28 of 30, 20 of 20 (run without `two_stores`), open | bench, e8142ab (run 046) |
| Gate-level runs | every bench run on the netlists | partition 22 of 24, top 22 of 24, each on the synthesized and the final netlist: all but `two_stores` | runs 113, 032 |
| Scan chains | every chain shifts its length | 44 top chains (36,520 flops, longest 1,084) and 4 partition chains (735 each) on the final netlists (`scan_shift.py`) | run 047 |
| Reset | no control output unknown after reset | 64 outputs known from cycle 4 on the final netlists (`reset_xcheck.py`) | run 047 |

## Closed and open

Closed at this commit:
- Specification, interface, design review and integration documents (doc/).
- RTL of both levels, frozen from commit 97c96fd (specification, section
  13.3). Later RTL changes name their reason from a report, a review or a
  failing test (bb1c0a6: the placed timing report of run 030; 0b6295c: the
  path search on the global routes of run 032; 229d693: the `rtl` check of
  run 032; fedb50e: the routed timing report of run 032; e8142ab: the
  bench cases of `axi_errors` and `reset_clk` that failed on the RTL
  before it, run 046).
- Murphi models of the bank and L2 messages and of the commit pipeline, both
  passing, each rule shown necessary by a run without it (`make model`).
- Python reference model with its unit tests.
- Self-checking testbench of twelve runs; eleven pass.
- Constraints by mode for both levels; the early sign-off checks pass on the
  placed partition and on the synthesized top (RTL of e8142ab, run 046).
- Partition flow to GDS and its whole `signoff run`, recorded in
  runs/signoff.csv. On the layout of run 052 it passes 24 checks, record,
  routing and drc among them, with only the four items that `two_stores`
  holds open (bench, coverage, mutants, gate-level runs);
  `check-metal-bank` and the partition's scan shift pass on it.
- The partition's placed timing within the goal of -62 ps at SS.
- Width multiples (W.3 of M4 to M7) and gaps at short edges (M2, M3, M8,
  M9) on the whole die by `scripts/metal_rules.py`: in CI on both levels'
  floorplans after their supply grids, which pass, and in `make
  check-own` on both final GDS files, which pass on the layout of run
  050.

Reached on the top of the RTL of e8142ab (runs 046 and 047):
- Placement within the goal of -62 ps at SS (-2.6 ps, two failing
  endpoints), a floorplan with empty channels and a clock tree; global
  routing with 3 overflows at one channel mouth.
- Every stage of `top-final` from an empty build folder: detailed route,
  flavour trim, the repair stage with a full route from the guides, the
  flavour swap, the slew stage with its route, the final database and
  GDS, each route to the flow's router's end with no marker by its count.
- In the whole `signoff run` of run 047: lock, design, structure, equiv,
  rtl, lvs (no open in 140,306 nets, no short, every port labelled),
  crossings, grid, placement, macros, power, parasitics, slack (setup
  +13.3 ps at SS, hold +6.6 ps at FF, 36 of 36 items), corners, ir,
  exceptions, constrained, clocks, sdc, drc (no rule beyond a stock
  block's on 673 of the 3,362 windows), routing and goals.
- Routing: the check ran to its end with 0 rule violations, no open and
  no short. Its checker found 182 markers at a tile size of 17 um and 50
  at 21.3 um, none at both, and the check keeps only those found at
  every size. `route_markers.py` judged each of the 232 on the merged
  metal of its sources in the check's own copy of the wires: 177 lie on
  one merged polygon of one net, 1 between two polygons of one net that
  keep the rules, and 54 between two sources whose merged metal keeps
  the LEF's spacing, end-of-line, keep-out and corner rules. No routing
  item is pending, so the check fails on any marker of a later run, and
  `check-route-markers` fails on any marker of either tile size that
  signoff/mtu_top.route_markers.txt does not list as judged false.
- The own checks on the sign-off netlists and SPEFs of both levels: scan
  shift of all 48 chains, the four-state reset check, clock insertion and
  skew across the hierarchy, top floorplan, SLVT share, drop-analysis
  feed points, router markers and routing markers (run 047).

Open, with their rows in signoff/pending where `signoff` judges them, and
under keys without a colon for the project's own checks:
- Two stores per bundle run at 1.000 lookups per cycle, because the store
  queue drains one entry per cycle and holds each of its 16 entries about 14
  cycles (second review case 3). Because that run fails, the coverage,
  mutant and gate-level checks refuse to judge, and the figures above come
  from a copy of the configuration without it.
- Record: runs/signoff.csv had no row of the top, so the `record` check
  of run 047's first whole run failed and its verdict is SIGNOFF FAIL.
  Its second whole run, with `--record` on the same database, wrote the
  row and ends SIGNOFF OPEN; the top's record is judged only by a later whole
  run against that row.
- Flat timing (`check-flat`) fails on port paths of the signed-off top
  of run 046: -8.7 ps at SS at the `viol_data` outputs and -15.9 ps at
  FF from `trace_data` into `u_intake` (run 047). The top's SDC takes
  the port budgets from the register nearest the mean clock arrival;
  read flat, with the 23,616 clock sinks of the partitions, that
  register is clocked 22 ps earlier at SS than in sign-off's session,
  where the partitions are timing views and the same ports pass.
  Between registers the flat session's worst setup is +14.9 ps at SS
  and its worst hold +6.5 ps at FF. The flow's mend (Use) times the port budgets
  against both references; on run 052's final top the flat mean of
  every sink lies 4.6 ps after the top registers' mean at SS and 2.1 ps
  before it at FF, and the budgets, 4.6 ps tighter than the SDC's, are
  met at SS and FF by the flow's report. `check-flat` has not run on a
  top of this flow.
- Slew: on the final top of run 046, 3 pins at SS, 2 at TT and 2 at FF
  are over the limit, worst 0.407 ns at the input of a long-wire buffer
  (run 045: 32, 27 and 29); the pending row gives them. The slew stage
  repairs at a 40% margin on the swap stage's extraction and left none
  over on its estimates; a repair that reads the routed extraction is
  not written. On run 052's final top the flow counts 4 pins over the
  limit.
- Gaps at short edges (`check-metal-bank`, `check-metal-top`): where
  two facing edges of M2 or M3 are closer than the ASAP7 design rule
  manual asks for their lengths. Sign-off's DRC does not report them:
  the kit's deck, as the flow ships it, runs these rules through filters
  that drop their errors (S.2 drops every error that touches an edge of
  36 nm or more, which is every S.2 error, and S.1, S.4, S.5 and S.6
  drop the errors next to longer edges). The technology LEF gives the
  router 18 nm, with end-of-line rules only for ends under 25 nm, and
  run 048's layout had 488 gaps in the partition and 3,953 in the top;
  in the partition 482 lay on M3, where a wire passed 21 nm from the 34
  nm end of a pad of the supply grid's via stack from M2 to M5 (25 nm
  asked). The flow's platform copy of the technology LEF adds a
  line-end rule on M2 and M3 for the router: an end shorter than 37 nm
  keeps 27 nm to an edge in front of it and 31 nm to another end. The
  partition of run 052, laid out with it, has none. On the final GDS of
  run 052's top, eight partition copies included, `check-metal-top`
  finds none, and no width multiple.
- Width multiple at the `clk` pin: the top of run 046, which sign-off
  judged, draws the pin 64 nm wide on M7 and breaks M7.W.3 at (495.504,
  0.600) um, outside the 673 windows that its DRC deck read (run 047);
  `signoff run --only drc --seed 8` draws a window over that place. The
  top of run 052 draws the pin 32 nm wide; its final GDS has
  no width multiple by `metal_rules.py`, and sign-off's DRC with
  `--seed 8` had not finished on it when this commit was written.
- The top of run 052 has not been judged by its whole `signoff run`,
  `check-flat` or the own checks on sign-off netlists, so none of the
  three faults above is closed on it.
- The routing markers' judgement is the project's own reading of five
  LEF rules (spacing, end-of-line spacing, end-of-line keep-out, corner
  spacing, minimum width) on merged metal, in their strictest form
  except for one point: rule values are taken on the 1 nm database grid,
  as OpenDB reads them for the router. On M4 and M5 the keep-out's side
  extension of 0.02425 um is then 24 nm, and a wire on the next track
  stands 24 nm away; read exactly, it would reach 0.25 nm into that
  track, and 7,687 of 10,210 ends of line on M4 in a 40 by 50 um window
  would break it, at places the checker does not mark. Nine of the 54
  two-source markers are false only by the grid reading (run 047).
- Hand-off views: `make views` writes only the partition's LEF, Liberty,
  netlist and SPEF; the top's LEF, Liberty, netlist and SPEF views and
  the SDC views of both levels are not yet written (Integration notes,
  section 7).
- The top is far over its planned size (specification, section 12).
- The partition's recorded run is SIGNOFF OPEN on the two_stores items,
  which keeps the top's `levels` check open.
- Partition hold at FF is +6.0 ps alone (run 052, into the SRAM
  `u_data_w2_lo`; +6.5 ps on run 046's layout alone and in flat timing
  across the hierarchy, run 047), which leaves almost no margin for a
  later change of the partition or its views.
- `make signoff` has not been run through. Run 046 built both levels to
  GDS from an empty build folder, and run 047 ran both levels' whole
  `signoff run` and the own checks on that build; run
  050 built the partition from an empty build folder and ran its whole
  `signoff run`, and built the top to its final GDS.

## Use

The test command, which CI runs:

    make ci

It runs the reference-model tests, `signoff run` of the bench and coverage
on `mtu_top`, the partition flow through placement with
`scripts/check_floorplan.py`, the top's synthesis, `signoff run --early`
on both levels, the top's floorplan through its supply grid, and
`scripts/metal_rules.py` on both levels' databases after their supply
grids and on its failing case (`check-metal-plan`, `check-metal-fail`). CI calls it as `make -j 4 ci`, so the top's synthesis, which
reads views of the partition written once its pins and grid are placed, runs
beside the partition's placement. It took 12 minutes 51 seconds on a
clean checkout of commit aeeb71f, with an empty HOME, at low priority
beside the top's build on the same machine. Mutants are not in CI, because
their check refuses while `two_stores` fails and a run takes about 30
minutes.

`make signoff` builds both levels to GDS, runs `signoff run` on `mtu_bank`
and `mtu_top`, and runs the project's own checks, and fails if any of them
fails. It takes hours and runs outside CI. Under `make -j 2 signoff` the
top's synthesis and placement run beside the partition's clock tree and
routing. The top's detailed router runs
alone at 12 threads and needs about 43 GB; it reached its own end, with no
marker, after eight passes in 1 h 13 min (run 052).
`TOP_DRT_ITERATIONS=N` caps it after pass N (counted from 0), as runs 035
and 036 did with one pass. After the router, the top's trim stage swaps
threshold flavours only, which keeps every route, to narrow the clock skew
and repair setup. The repair stage with new cells (`top-10_eco`) then
puts BUFx4 delay stages in front of the partition tree's root where the
partitions' sinks, at their mean latency from each partition's view
stage, come earlier than the top's registers on the routes (at most
four, within 95 ps of skew), repairs slew, hold and setup on the
extracted routes and removes every wire, and its router (`top-10_eco_route`) routes the whole top again from
the guides, in 1 h 14 min, six passes, at 12 threads (run 052). The swap stage
(`top-10_swap`) then moves the drivers of nets over the slew limit and the
cells of paths near the setup limit to SLVT on those routes, in 8 minutes (run 052). The slew stage (`top-10_slew_pre`) buffers the nets still over
the slew limit and removes only their wires, and its router
(`top-10_slew_route`) routes them again among the kept wires, in 41 minutes at 12 threads
(run 052). From an empty build folder,
`make -j 2 bank-views top-final` took 5 h 0 min at these thread counts
(run 052); the partition's 33 minutes ran beside the top's synthesis
and placement.
The tree, trim, repair, swap and final stages read the SDC in two
parts (flow/mtu_top/port_reference.tcl): the clocks, loads and derates
with the database, and the port budgets once the parasitics are read,
timed against the top register nearest the earlier of two means, that
of the top's registers and that over every sink of both levels, with
input setup and output hold tightened by the two means' distance. The
sign-off SDC is not changed.
`scripts/path_excerpts.py` writes the worst setup and hold path of each mode
and corner from a sign-off run's timing reports (runs/043_paths.txt). Other targets: `make model`
(Murphi models, outside CI), `make bank-final`, `make views`, `make
top-place`, `make check-own` and the failing demonstrations of the own
checks, `make check-own-fail` and `make check-sim-fail`.

Tools the project needs, all installed on the build machine: `signoff` (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator,
Icarus Verilog, KLayout's Python module, and rumur for `make model`.

## Own checks

Some targets of the specification lie outside what `signoff` judges, and
short scripts in scripts/ cover them. `make check-own` runs them all on the
final netlists and parasitics that `signoff run` writes
(build/signoff/LEVEL/layout/final.v and parasitics/CORNER.spef) and on the
final databases and GDS of both flows. Every check runs even when an earlier one
fails. Each prints one summary line (`NAME: PASS` or `NAME: FAIL`, with its
figures) and writes its figures as JSON to build/checks/. A check that cannot
run, because of a missing file, an unparsed line, a crash or a time-out,
fails. `make signoff` builds both levels to GDS, runs `signoff run` on each
level and then these checks, and fails if any of them failed.

The checks are listed in the following table.

| Target | Check | Limit | Script |
|---|---|---|---|
| Timing across the hierarchy | Setup and hold at SS, TT and FF in one flat OpenSTA session of both netlists, with the top's SPEF and each partition copy's SPEF | No negative slack, every driver annotated | `flat_sta.py` |
| Clock insertion and skew | Latency from the `clk` pin to every flip-flop and macro clock pin, partitions included, at SS, TT and FF | 595 ps, skew 100 ps | `flat_sta.py` |
| Top floorplan | Outline ratio and the channels between neighbouring partitions | 2:1 within 1%, channels at most 12 um | `check_top_floorplan.py` |
| Partition utilization | Cells, taps and macros over the partition core | 53% within 2% | `check_top_floorplan.py` |
| SLVT share | SLVT cells over all standard cells of the top and the eight partition copies, taps and fillers excluded | At most 32% | `vt_share.py` |
| Scan shift | A walking one and a random word through every chain of each level in Icarus, with data inputs left unknown | Each chain shifts exactly its length | `scan_shift.py` |
| Reset | Four-state simulation of the top with eight partition copies, started from an unknown state with both resets held for 8 clk cycles | No control output unknown from cycle 8 | `reset_xcheck.py` |
| Drop-analysis feed points | The [power] sources of the top's sign-off configuration against the bumps that the grid stage draws | Every bump fed at its three points, nothing else | `power_sources.py` |
| Width multiples and gaps at short edges | All metal that the design draws in each level's final GDS, whole die: width across the routing direction on M4 to M7, on the design's metal; the gap between facing edges on M2, M3, M8 and M9 by the full lengths of both merged edges, corner to corner on M2 and M3, on the design's metal merged with the standard cells' metal, counted where one of the two edges touches the design's metal (gaps between the kit's own shapes are left out; the SRAM abstracts have no metal). M1 (the cells' own drawing), W.4 of M4 to M7, their adjacent-track line-end rules and S.4 to S.8 of M8 and M9 are not measured. In CI, the same on the DEF of each level's database after its supply grid (`check-metal-plan`) | ASAP7 design rule manual, sections 3.12, 3.14, 3.16 and 3.18: no width that is an even multiple of the minimum width (24 nm on M4 and M5, 32 nm on M6 and M7) up to the maximum; M2 and M3: 18 nm between edges over 36 nm, 25 nm from an edge of 36 nm or less to one over 36 nm, 27 nm between edges of 24 to 36 nm, 31 nm where either is under 24 nm and neither over 36 nm, 20 nm corner to corner; M8 and M9: 40, 43 and 46 nm by edges of 80 nm or more | `metal_rules.py` |
| Router markers (the flow's own router's count; not an independent check of the rules) | The last pass of the slew stage's detailed route in its log, and the router's DRC report | No marker, every line read | `router_markers.py` |
| Routing markers by place | Every marker that the checker of `signoff`'s routing check of the top found at any of its tile sizes (routing/tile*.rpt) and every one that the check kept (routing/violations.txt), read with the check's own copy of the wires (routing/nets.def), against signoff/mtu_top.route_markers.txt. A marker listed as false is judged again on the merged metal of its sources: for one net, its box lies on one merged polygon that is at least the minimum width and has no gap under the minimum spacing within 100 nm; for two sources (nets with their cell pins, or a cell's own shapes), the LEF's spacing, end-of-line spacing, end-of-line keep-out and corner spacing hold between their merged metal within 100 nm, each in its strictest form (PARALLELEDGE not required, ENDTOEND in front of every end). Only those rules and one-net minimum width are judged | Every marker listed; every false one judged false again; every miss with its cause | `route_markers.py` |

Neither level's SDC limits the clock-path slew (it has no
`set_max_transition -clock_path`), so no slew check is written. The
clock-pin slew that `signoff` judges still applies.

`make check-own-fail` shows that each check fails on a bad input from
tests/cases/. It passes only when every check exits with a failure and prints
the expected line. The cases are listed in the following table.

| Check | Case | Expected line |
|---|---|---|
| Flat timing | Twelve buffers ahead of one capture flop (`late_clock_*`) | `FAIL  SS hold WNS -999.6 ps` |
| Clock insertion | The same case | `FAIL  TT insertion 676.6 ps at capture/CLK` |
| Missing parasitics | A SPEF path that does not exist | `no SPEF ... late_clock_top_SS.spef` |
| Channels | `wide_channel_top.def`, a 14 um channel in each row | `u_bank0 to u_bank1 is 14.000 um` |
| Outline and utilization | `long_outline_top.def` with `sparse_bank.def` | `FAIL  outline ... ratio 2.197` and `FAIL  utilization ... 14.9%` |
| SLVT share | `slvt_heavy_top.v` | `FAIL  SLVT 41.4%` |
| Scan shift | `scan_cut_bank.v`, chain 2 cut by a tie cell | `FAIL chain 2: cut at tie_cell` |
| Reset | `reset_unreset_top.v`, a valid flop without reset | `FAIL viol_valid: never known` |
| Feed points | `moved_bump.txt`, two bumps that the configuration does not list | `power_sources: FAIL` |
| Router markers | `router_capped.log` and `router_capped.rpt`, a route capped after pass 3 with two markers | `router_markers: FAIL, 2 violations after pass 3` |
| Width multiples and gaps at short edges | `metal_rules/bad.def`: a 64 nm M7 pin beside a 32 nm one, 48 nm of M4, 64 nm of M6, an M2 line end 20 nm from a long side, M2 tips 28 nm apart, 30 nm M3 squares 26 nm apart, M2 corners 14 nm apart, an M8 end 42 nm from a strap, an M2 tip 20 nm from the end of an M2 pin of a standard cell (`SDFHx1`); an M2 end 26 nm from a side, two M2 wires of two nets meeting end to end, 72 nm of M5, a 544 nm M7 strap, an M2 tip 31 nm from the same pin's other end and two pads 8 nm apart on that pin are kept | `metal_rules: FAIL. M2.S.2 1; M2.S.4 2; M2.S.6 1; M3.S.3 1; M4.W.3 1; M6.W.3 1; M7.W.3 1; M8.S.2 1`, `FAIL  M7.W.3: 1, worst width 64 nm, at (1.016, 0.3) um` and `FAIL  M2.S.4: 2, worst gap 20 nm, edges 18 and 18 nm, at (16.446, 16.117) um` |
| Routing markers by place | `route_markers/`: a 10 nm gap inside one net, two line ends 12 and 10 nm apart diagonally, two ends 20 nm apart on one track, two wires 12 nm apart and a lone 9 nm patch, each listed as false, and one marker left out of the table | `route_markers: FAIL, 6 markers: 0 listed false and judged false` and `FAIL  not listed: Lef58EolKeepOut/M2: padnet` |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | testbench of `mtu_top` |
| model/ | Murphi models and the Python reference model |
| tests/cases/ | inputs written by the project |
| doc/ | specification, interface, design review, integration notes |
| flow/ | platform set-up, constraints and the flow stages of both levels |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, locked limits, pending items |
| runs/ | table of runs and run records |
