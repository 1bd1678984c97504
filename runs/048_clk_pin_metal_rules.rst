048 Clock pin width, metal rules on the whole die, event counts
================================================================

The final GDS of run 046 breaks rule M7.W.3 of the ASAP7 design rule
manual (section 3.16): the top's ``clk`` pin on M7 was drawn 64 nm
wide, twice the minimum width, and the fault lies at (495.504, 0.600)
um, the pin's upper edge. The whole ``signoff run`` of run 047 passed
``drc`` because its deck reads 673 of the die's 3,362 windows of 10 um,
and none of them holds that place. Its deck also does not measure the
gaps that face a short edge on M2 and M3: its rules S.2 to S.6 of those
layers either drop every gap that touches a long edge or are counted
among the rules that stock blocks break, which sign-off does not judge.
A bank mutant that counts the run after a fill as a hit passed every
bench run.

Changes
-------

* flow/mtu_top/floorplan.tcl: the ``clk`` pin is 32 nm wide, the width
  of a wire on its M7 track (commit 1de4108).
* scripts/metal_rules.py: rule W.3 of M4 to M7 and the spacing rules of
  M2, M3, M8 and M9 that depend on the lengths of both facing edges,
  on all the metal that the design draws, whole die, the kit's cells
  left out. ``check-metal-top`` and ``check-metal-bank`` run it on the
  final GDS of each level in ``make check-own``; ``check-metal-plan``
  runs it in CI on the DEF of each level's database after its supply
  grid; ``check-metal-fail`` shows it failing on
  tests/cases/metal_rules/bad.def.
* tb/mtu_tb.sv: the ``misses`` run ends with sixteen loads to new lines
  after a reset and the same loads again, and reads the hit and miss
  counts over the ring after each pass (0 and 16, then 16 and 16).

Results
-------

Metal rules on the floorplans (DEF of ``4_pdn``, 22 s for the top):

.. code-block:: text

   top, flow of ab7cf3e   metal_rules: FAIL. M7.W.3 1  (64 nm, at (495.504, 0.3) um)
   top, flow of 1de4108   metal_rules: PASS
   partition              metal_rules: PASS

On the flow's stock ``gcd`` design for asap7, built here with the
flow's own scripts, the check finds 13 markers (3 M2.S.2, 3 M2.S.6, 7
M3.S.2), so stock blocks break these rules too.

The partition was laid out again from an empty build folder with the
unchanged flow and RTL, in 37 minutes at four threads; its final
timing equals run 111 (WNS +30.6 ps at SS). ``check-metal-bank`` on its
final GDS (13 s, 0.5 GB):

.. code-block:: text

   FAIL  M2.S.2: 2, worst gap 18 nm, edges 964 and 28 nm, at (111.321, 119.277) um
   FAIL  M2.S.4: 2, worst gap 8 nm, edges 18 and 18 nm, at (109.107, 108.117) um
   FAIL  M2.S.6: 2, worst gap 19.75 nm, edges 18 and 18 nm, at (49.563, 97.803) um
   FAIL  M3.S.2: 482, worst gap 21 nm, edges 1378 and 34 nm, at (108.2445, 70.56) um
   PASS  M4, M5, M6 (no width multiple)
   metal_rules: FAIL. M2.S.2 2; M2.S.4 2; M2.S.6 2; M3.S.2 482

``signoff run signoff/mtu_bank.toml --only drc,lvs`` on the same GDS
passes both (drc on 42 of the die's 210 windows, 12,027 markers in 14
rules that stock blocks break and that it does not judge, none of them
read here; lvs 7 of 7 items): none of these gaps fails sign-off.

The 482 M3 markers lie where a vertical wire passes 21 nm from the
34 nm end of a 90 by 34 nm M3 pad of the supply grid's via stack from
the M2 rails to the M5 straps (at (108.255, 70.723) um, for example);
the manual asks 25 nm from an edge of 36 nm or less to an edge over
36 nm. The M2.S.4 pair at (109.107, 108.117) um is a 28 nm M2 piece
ending 8 nm before the next piece on the same track. The router keeps
the technology LEF's M2 and M3 values, 18 nm with end-of-line rules
only for ends under 25 nm, so it does not avoid these. No repair was
written; they are listed as a miss.

The top was laid out again as well, from the same empty build folder
(``make -j 2 top-final`` from 1de4108, 5 h 19 min with the partition).
Its stages follow run 046 within a few picoseconds: global route SS
setup -80.0 ps (TNS -9.86 ns), swap stage +15.5 ps; the slew stage's
route needed a second attempt after a pin-access stop, and the final
database has SS setup +15.4 ps, TT +177.8 ps, FF hold +11.7 ps by the
flow's own report. ``check-metal-top`` on its final GDS (3 min 50 s,
5.6 GB):

.. code-block:: text

   FAIL  M2.S.2: 61, worst gap 18 nm, edges 964 and 28 nm, at (612.009, 284.103) um
   FAIL  M2.S.4: 18, worst gap 8 nm, edges 18 and 18 nm, at (609.795, 295.263) um
   FAIL  M2.S.6: 18, worst gap 19.75 nm, edges 208 and 28 nm, at (700.677, 305.577) um
   FAIL  M3.S.2: 3856, worst gap 21 nm, edges 604 and 34 nm, at (603.5325, 302.463) um
   PASS  M4, M5, M6, M7, M8, M9 (no width multiple; the clk pin is 32 nm)

3,904 of the 3,953 markers are the partition's 488 in each of its
eight copies; 49 are on the top's own M2 (45 S.2, 2 S.4, 2 S.6). The
whole ``signoff run`` of this top, its DRC with ``--seed 8`` and the own
checks on sign-off netlists did not run before the session's end.

Mutant of the replay marker
---------------------------

With ``if (!(!rst_n))`` for the reset of the replay marker in
rtl/mtu_bank_lookup.sv, built into the bench with sign-off's own
Verilator command line, ``+test=misses`` fails:

.. code-block:: text

   ERROR cycle 213100: pass 0: hit count 16, expected 0: a run after a fill is not a hit
   ERROR cycle 213686: pass 1: hit count 32, expected 16: a run after a fill is not a hit
   BENCH FAIL

On the RTL it passes (16 hits, 16 misses), and ``signoff run --only
bench`` passes every run but ``two_stores``, as before; the twelve runs
took 21 s together on the loaded machine.

CI
--

``.ci/run`` on a clean clone of 61e3dc9 with an empty HOME passed in
13 min 10 s at low priority beside the partition's route.

A second rehearsal, on a clean clone of 96ba70b (the commit that these
figures were recorded with, apart from the record itself), passed in
11 min 29 s beside the top's slew stage.
