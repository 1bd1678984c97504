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

![Placed top mtu_top, run 030](doc/img/mtu_top_place.png)

The picture shows the placed top of run 030 by unit: the eight partitions
in two rows facing the 119.88 um spine, the west column with intake,
translation, bundle queue, policy and store queue, and the AXI manager in
the east column. The routed partition of run 110 is in
[doc/img/mtu_bank_route.png](doc/img/mtu_bank_route.png).

**The design is not signed off.** The partition is routed, filled, streamed
and through a full `signoff run`, recorded in runs/signoff.csv. The top is
placed with the routable spine and routed in two passes of the detailed
router, which left 11,288 markers; its GDS and sign-off run are not
finished.

## Targets and results

The figures below come from the runs named in the table; runs/ holds the
table of runs and their records. The partition figures are from run 111
(flow of 91550be, RTL of 97c96fd), recorded by run 112. The top's routed
figures are from run 030, built with the flow of ee1fd92 (detailed routing
capped as 08375fb allows) from the RTL of 97c96fd. The top's clock-tree
script (84cba6b, trial 031) and the RTL (bb1c0a6, run 051) were changed
after that run, so the next top run starts again from synthesis. The bench figures are from bb1c0a6 and its testbench of e1737c7. Figures that rest
on placement parasitics, ideal clocks or the typical-only fakeram timing
views are estimates.

| Target | Specification | Result | Source |
|---|---|---|---|
| Lookup rate | at least 2.0 per cycle | 2.000 | bench `workload`, bb1c0a6 |
| Hit latency | at most 9 cycles | 8 in `workload`; worst qualifying hit 9 over all runs | bench, bb1c0a6 |
| Two stores per bundle | 2.0 lookups per cycle | 1.000, open | bench `two_stores`, run 201 |
| clk, partition | 1.25 ns at SS, OCV 5%, 40 ps uncertainty | WNS +30.6 ps routed, extracted parasitics | run 111 |
| clk, top | as above | functional paths -95.7 ps placed with the RTL of bb1c0a6 (estimate, goal -62 ps), open; run 030 (earlier RTL) -463.2 ps placed, -619.0 ps at global route, -410.6 ps on the route with markers left (flow extraction) | runs 051, 030 |
| Hold at SS and FF | no violation | partition +6.5 ps at FF, routed; top -65.8 ps at FF at global route, -209.1 ps on the route with markers left (flow extraction), open | runs 111, 030 |
| Insertion delay | at most 595 ps | partition 165.8 to 210.8 ps at SS from its pin; top 636.5 ps in run 030, open; 583.8 ps in trial 031 before repair (estimate) | runs 111, 030, 031 |
| Skew | at most 100 ps | partition 45.0 ps at SS; top 202.0 ps in run 030, open; 78.8 ps at SS and 61.2 ps at FF in trial 031 before repair (estimate) | runs 111, 030, 031 |
| SLVT share | at most 32% of cells | partition 24.2% routed; top 21.6% placed (run 030), 23.3% (run 051) | runs 111, 030, 051 |
| Partition utilization | 53% | 53.0% | run 111 |
| Top channels | at most 12 um | 10.31 um | run 030 |
| Top outline | 2:1 | 815.40 x 407.70 um, spine 119.88 um | run 030 |
| Routing layers | partition M1-M6; top M1-M7, M8-M9 power | partition routed on M2-M6; top on M2-M7, global route overflow 1,451, detailed routing stopped after two passes with markers left | runs 111, 030 |
| Static IR drop | at most 2.5% (0.7% partition, 1.8% top) | partition 0.26%; top not run on a routed grid | run 111 |
| DRC, LVS | no class beyond a stock block's | partition clean (0 router markers, `signoff` DRC and LVS pass); top 11,288 router markers after two passes, no GDS | runs 111, 030 |
| Partition cells | 21,000 planned, limit 42,000 | 21,452 in synthesis at WB_DEPTH 6 | run 111 |
| Top cells | 17,000 planned, limit 34,000 | 114,924 in synthesis (RTL of bb1c0a6), open | run 051 |
| Coverage | 90% of lines and branches | 99.6% and 99.3% (run without `two_stores`), open | bench, bb1c0a6 |
| Mutants | 85% of 30, 70% of 20 control | 28 of 30, 20 of 20 (run without `two_stores`), open | bench, e1737c7 |
| Gate-level runs of the partition | every bench run on the netlists | 22 of 24 (both netlists, all but `two_stores`) | run 113 |

## Closed and open

Closed at this commit:
- Specification, interface, design review and integration documents (doc/).
- RTL of both levels, frozen from commit 97c96fd (specification, section
  13.3). Later RTL changes name their reason from a report, a review or a
  failing test (bb1c0a6: the placed timing report of run 030).
- Murphi models of the bank and L2 messages and of the commit pipeline, both
  passing, each rule shown necessary by a run without it (`make model`).
- Python reference model with its unit tests.
- Self-checking testbench of twelve runs; eleven pass.
- Constraints by mode for both levels; the early sign-off checks pass on the
  placed partition and on the synthesized top.
- Partition flow to GDS and its full `signoff run`, recorded in
  runs/signoff.csv. It fails only on the items that `two_stores` holds open
  (bench, coverage, mutants, gate-level runs).
- Top floorplan with a spine wide enough to route globally (overflow 1,451
  against 794,434 at 40 um), flow through global routing, and the own
  checks with their failing cases.

Open, with their rows in signoff/pending where `signoff` judges them, and
under keys without a colon for the project's own checks:
- Two stores per bundle run at 1.000 lookups per cycle, because the store
  queue drains one entry per cycle and holds each of its 16 entries about 14
  cycles (second review case 3). Because that run fails, the coverage,
  mutant and gate-level checks refuse to judge, and the figures above come
  from a copy of the configuration without it.
- Top timing misses by 95.7 ps on functional paths in placement with the
  RTL of bb1c0a6 (run 051): responses of the far partitions into the commit
  decision, the head selects and the E1 region compare.
- The top is far over its planned size (specification, section 12).
- The top's clock tree of run 030 missed insertion (636.5 ps) and skew
  (202.0 ps). The tree script now builds a tree per region and balances the
  partition branches, which gave 583.8 ps and 78.8 ps before repair in trial
  031, not yet routed.
- The top's detailed routing did not finish in this session: each pass of
  the router takes about an hour at 8 threads, and two passes left 11,288
  markers, mostly end-of-line keep-outs, shorts and spacing on M2 to M4
  (run 030).
  The top therefore has no final database, GDS, IR run, DRC, LVS or full
  `signoff run`, and `make signoff` has not been run through. Hold at FF
  was -65.8 ps at global route, and the flow has no post-route hold repair
  yet.
- Partition hold at FF is +6.5 ps, below the margin of about 5 ps by which
  hold inside a block can read worse in flat timing.
- The project's own checks (flat timing, insertion and skew across the
  hierarchy, top floorplan, SLVT share, scan shift, four-state reset) have
  run only on placed or partly routed netlists; each is seen to
  fail on its bad input in tests/cases/ (`make check-own-fail`, `make
  check-sim-fail`).

## Use

The test command, which CI runs:

    make ci

It runs the reference-model tests, `signoff run` of the bench and coverage
on `mtu_top`, the partition flow through placement with
`scripts/check_floorplan.py`, the top's synthesis, and `signoff run --early`
on both levels. CI calls it as `make -j 4 ci`, so the top's synthesis, which
reads views of the partition written once its pins and grid are placed, runs
beside the partition's placement. It took 24.8 minutes on a clean
checkout of commit 0f6b2fb, with an empty HOME, while the top's detailed
routing ran at 8 threads. Mutants are not in CI, because
their check refuses while `two_stores` fails and a run takes about 30
minutes.

`make signoff` builds both levels to GDS, runs `signoff run` on `mtu_bank`
and `mtu_top`, and runs the project's own checks, and fails if any of them
fails. It takes hours and runs outside CI. Other targets: `make model`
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
final databases of both flows. Every check runs even when an earlier one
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
