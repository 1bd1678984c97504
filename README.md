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

![Placed partition mtu_bank, run 106](doc/img/mtu_bank_place.png)

The picture shows the placed partition of run 106: four way columns of three
macros (tag nearest the north pin edge) in facing pairs around two logic
channels, with the write buffer (blue), pseudo-LRU state (green), lookup
(red) and request queue (orange). The placed top of run 022, by unit, is in
[doc/img/mtu_top_place.png](doc/img/mtu_top_place.png).

**The design is not signed off.** It has been taken through placement at both
levels. Clock trees, routing, GDS and the full `signoff run` are not built
yet, and the top misses timing at placement.

## Targets and results

The figures below were measured at commit dcb0912 (bench, partition) and
c54cbcb (top placement, run 023); runs/ holds the table of runs and their
records. Figures that rest on placement parasitics, ideal clocks or the
typical-only fakeram timing views are estimates.

| Target | Specification | Result | Source |
|---|---|---|---|
| Lookup rate | at least 2.0 per cycle | 2.000 | bench `workload` |
| Hit latency | at most 9 cycles | 8 in `workload`; worst qualifying hit 9 over all runs | bench |
| Two stores per bundle | 2.0 lookups per cycle | 1.000, open | bench `two_stores` |
| clk, partition | 1.25 ns at SS, OCV 5%, 40 ps uncertainty | WNS +66 ps placed (estimate) | run 106 |
| clk, top | as above | WNS -519 ps after capped setup repair at placement (estimate), open | run 023 |
| Hold at SS and FF | no violation | not run (no clock tree) | |
| Insertion delay, skew | at most 595 ps, 100 ps | not run (no clock tree) | |
| SLVT share | at most 32% of cells | partition 25.6%; top 22.6% in run 022 | runs 106, 022 |
| Partition utilization | 53% | 52.1% | run 106 |
| Top channels | at most 12 um | 10.15 um | run 022 |
| Top outline | 2:1 | 681.48 x 340.74 um | run 022 |
| Routing layers | partition M1-M6; top M1-M7, M8-M9 power | partition checked by `bank-check`; top set in its flow | run 106 |
| Static IR drop | at most 2.5% (0.7% partition, 1.8% top) | not run | |
| Partition cells | 21,000 planned, limit 42,000 | 21,464 at WB_DEPTH 6 | run 105 |
| Top cells | 17,000 planned, limit 34,000 | 112,707, open | run 023 |
| Mutants | 85% of 30, 70% of 20 control | 25 of 30, 19 of 20 (run without `two_stores`), open | bench |

## Closed and open

Closed at this commit:
- Specification, interface, design review and integration documents (doc/).
- RTL of both levels, with the twelve-macro rebank of every partition.
- Murphi models of the bank and L2 messages and of the commit pipeline, both
  passing, each rule shown necessary by a run without it (`make model`).
- Python reference model with its unit tests.
- Self-checking testbench of twelve runs; eleven pass.
- Constraints by mode for both levels; the early sign-off checks (sdc,
  constrained, exceptions, taps) pass on the placed partition and on the
  synthesized top.
- Partition flow through placement with its floorplan check (seven checks,
  all passing); top flow through placement.

Open, with their rows in signoff/pending where `signoff` judges them:
- Two stores per bundle run at 1.000 lookups per cycle, because the store
  queue drains one entry per cycle and holds each of its 16 entries about 14
  cycles (second review case 3).
- Mutants are not in CI, because the check needs every bench run to pass.
- The top is far over its planned size (specification, section 12).
- Top timing at placement misses by about 0.5 ns (run 023).
- Clock trees, hold, routing, GDS, DRC, LVS, power, IR drop, equivalence,
  gate-level simulation, coverage, crossings, the scan shift simulation, the
  four-state reset simulation and flat timing are not built or run yet, so
  `make signoff` stops with a message.

## Use

The test command, which CI runs:

    make ci

It runs the reference-model tests, `signoff run` of the bench on `mtu_top`,
the partition flow through placement with `scripts/check_floorplan.py`, the
top's synthesis, and `signoff run --early` on both levels. It took 37 minutes
on a clean checkout, most of it the top's synthesis on one thread. Other targets: `make model` (Murphi
models, outside CI), `make bank-place`, `make top-place`, `make views`.

Tools the project needs, all installed on the build machine: `signoff` (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator,
Icarus Verilog, KLayout's Python module, and rumur for `make model`.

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
