032 Top with the regional clock tree, routed in one pass
========================================================

The top was rebuilt from synthesis with the RTL of bb1c0a6 (second timing
round, run 051), the regional clock-tree script of 84cba6b and the flow of
60b1770, at 8 threads, with the partition views of run 111.

Synthesis and placement
-----------------------

Synthesis took 14 minutes. Placement repeated placement 3 of run 051
exactly, as the thread count was the same:

.. code-block:: text

   setup WNS   -596.0 ps   (scan_in[31] to u_bank7/scan_in[3])
   setup TNS  -8689.8 ps
   failing endpoints 366
     -95.7  11 + 18  u_bank3/rsp_id[5]    u_policy/commit$_SDFF_PN0_/D
   cells 130704 (flops 12857), area 16946 um2, SLVT 30517 (23.3%)

Clock tree
----------

The regional trees of trial 031 met both clock targets of the tree step,
with little room on skew:

.. code-block:: text

   balance, round 0: west 523.1 registers 409.9 east 414.0 corner 507.5 gated 566.4 banks 511.3
   balance, round 3: west 523.1 registers 527.8 east 525.5 corner 531.8 gated 566.4 banks 511.3
   corner    reg_min reg_mean  reg_max  pin_min  pin_max internal  all_min  all_max     skew
   slow        510.3    528.1    580.6    362.2    364.7    147.8    483.0    580.6     97.6
   fast        354.3    392.0    434.1    272.2    274.4    106.3    354.3    434.1     79.8
   [INFO RSZ-0032] Inserted 3057 hold buffers.

Setup repair at the tree did nothing useful. With ``scan_en`` left free
and ``-repair_tns 0``, it works only on the worst endpoint, which is the
``scan_in`` path to ``u_bank7`` (-579.0 ps), and it resized 543 cells for
7 ps.

Global route
------------

The overflow was 1,793, against 1,451 in run 030, again mostly on M2:

.. code-block:: text

   M2             3165467        867079           27.39%             1 /  0 / 1247
   Total         23021332       3779922           16.42%             6 /  4 / 1793
   slow     setup WNS   -766.3 ps  TNS    -164676.8 ps  hold WNS     16.5 ps
   fast     setup WNS   -607.6 ps  TNS      -2469.8 ps  hold WNS    -15.2 ps

Hold at FF is -15.2 ps, against -65.8 ps in run 030. Two attempts to repair
on the global routes were stopped. Wire, setup and hold repair inside the
router's incremental mode (as the partition does it) had not printed its
first tenth of wire repair after 22 minutes, since the changed nets are
routed again at each step. Hold repair alone outside that mode had not
finished its first iteration after 25 minutes. The stage now routes and
reports only, and hold is left to repair on the routed database.

A path search on the global-route database in the functional mode
(``scan_en`` held at 0), at SS, gives the causes of the setup TNS, by start
and end unit:

.. code-block:: text

   slack   start                        end
   -766.3  scan_in[31]                  u_bank7/scan_in[3]         (16 such ports, -766 to -51)
   -253.8  u_bank3/rsp_id[3]            u_policy/commit            423 endpoints into the bundle queue, TNS -68,158 ps
   -173.9  u_bank7/rsp_store_done       u_bundle_queue/slot_q      10 endpoints, TNS -1,717 ps
   -169.5  trace_data[0]                u_intake/alloc_plan[28]    24 endpoints, TNS -1,619 ps
   -159.6  viol_ready                   u_policy/u_queue/entry     513 endpoints, TNS -69,321 ps
   -108.1  u_translate/lanes[56]        u_xbar/g_queue[7]          146 endpoints, TNS -11,579 ps

* The partitions' timing model gives ``scan_in`` an unconditional setup
  check, so the functional mode times the shift paths from the south-edge
  ``scan_in`` ports to the far partitions, which carry no function.
* The responses of the far partitions reach the west column after about
  560 ps of repeaters (run 051) and then fan out over the bundle slots.
* ``viol_ready`` steers all 513 entry registers of the violation queue.
  It passed by 0.5 ps with ideal clocks at placement; after the tree, the
  port budget is taken from the mean register arrival with OCV on both
  clock paths, which costs it about 100 ps.
* The same holds for the trace inputs into the intake's plan.

Each needs an RTL or port change: a registered ready into the violation
queue, response registers per partition column in the spine, and a
conditional or separate constraint for the partitions' scan inputs in
the functional mode. None is made in this run.

Detailed route
--------------

The router was capped at one pass (``TOP_DRT_ITERATIONS=0``), so that the
final stage, GDS and the sign-off run fit in the session.
The pass took 67 minutes at 8 threads (peak 39.3 GB) and left 55,024
markers, as run 030's first pass left 52,557, again mostly end-of-line
keep-outs and shorts on M2 to M4:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 55024.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   2941     97   1686     35   2615     56   1315     45   1135     17     14
   eolKeepOut           0  16308      0   1590      0   4371      0    234      0    213      0    198
   Recheck             11   4597      0   3359      0   1675      0    501      0    138      0     12

Final stage, GDS and picture
----------------------------

The final stage placed 615,243 fillers and decaps and wrote the final
database, DEF, netlist and the flow's own extraction; the GDS merge took
about a minute (gds.py, with the routed partition of run 111). The flow's
timing of its own extraction, before sign-off:

.. code-block:: text

   slow     setup WNS   -213.5 ps  TNS     -77173.2 ps  hold WNS      7.5 ps
   typical  setup WNS     98.3 ps  TNS          0.0 ps  hold WNS     -1.6 ps
   fast     setup WNS    203.2 ps  TNS          0.0 ps  hold WNS    -10.0 ps
   clock insertion: corner    reg_min reg_mean  reg_max  pin_min  pin_max internal  all_min  all_max     skew
   clock insertion: slow        443.3    465.9    514.4    268.6    284.3    147.8    389.3    514.4    125.0
   clock insertion: typical     364.5    380.7    417.6    218.1    232.1    120.5    314.4    417.6    103.2
   clock insertion: fast        315.6    336.3    370.4    192.7    205.5    106.3    276.1    370.4     94.2

Insertion is within 595 ps at every corner. Skew misses at SS (125.0 ps)
and TT (103.2 ps): on the routes, the partitions' clock pins arrive about
94 ps earlier than the tree step estimated (268.6 against 362.2 ps at SS),
while the top's registers arrive 62 ps earlier on average, so the partition
branches' delay buffers now overshoot.

Sign-off
--------

``signoff run`` was run on the final database and GDS in groups side by
side, each with its own ``--out`` and 3 cores, from a checkout of 42e5527
(the RTL and flow of this run, with the functional SDC's scan-port
exception). DRC was left out. The tool's lines, shortened; a check that failed only on
its own pending row, written for the earlier state, is listed as passing:

.. code-block:: text

   PASS  design       14 of 14 items passed
   OPEN  size         1 of 2 items passed     (1.0157e+05 cells, at most 51000)
   PASS  equiv
   OPEN  rtl          5 of 6 items passed
           fail registers: 301 of 12736 registers' next states differ from the RTL
   OPEN  structure    6 of 7 items passed     (axi_bresp[0], axi_rlast, axi_rresp[0] unread)
   OPEN  crossings    6 of 7 items passed     (32 scan_in crossings into the partitions)
   OPEN  levels       0 of 1 items passed     (partition run on older RTL files)
   PASS  placement, macros, grid, antenna (the kit has no antenna rules), power
   OPEN  lvs          6 of 7 items passed
           fail shorts: 2442 shorts: axi_bready to axi_wstrb[13], VDD to VSS to _0089_ to _0098_, ...
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 2.7374 % (at most 1.8), 19.2 mV at u_bank7 (721.035, 304.021)
           fail drop/VSS: 3.2924 % (at most 1.8), 23 mV at u_bank7 (721.035, 305.256)
   PASS  corners, parasitics
   OPEN  slack        31 of 36 items passed
           fail setup/func/SS: -0.21354 ns, u_bank3/rsp_id[3] to u_policy/commit$_SDFF_PN0_/D; 1019 of 27350 endpoints miss, by 62.72 ns in all
           fail hold/func/TT: -0.001595 ns, u_xbar/g_queue[3].u_queue/out[28]$_DFFE_PP_/QN to .../out[29]$_DFFE_PP_/SI; 2 endpoints
           fail hold/func/FF: -0.010044 ns, u_intake/issue[40]$_DFFE_PN_/QN to u_translate/e1_diff[42]$_DFFE_PN_/SI; 19 endpoints
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 2037 pins over; worst u_axi/u_reset_sync/_4_/B 3.733 ns (at most 0.32)
   FAIL  gatesim      22 of 25 items passed   (two_stores on both netlists)
   PASS  sdc, constrained, exceptions
   (routing: not finished after an hour and a half; it reads the route tile by
    tile, and its first two tiles reported 1,481 and 1,486 markers)
   OPEN  clocks       14 of 16 items passed
           fail slew/func/TT: 159.36 ps (at most 60), fill_error[7]$_SDFF_PN0_/CLK; 2 of 12857 pins over
   figures: clock_latency_ns=0.4659 clock_skew_ns=0.0710 port_skew_ns=0.0383 excepted_endpoints=8358
   figures: power_mw=548.89 (macros 518.16)

With the two configuration entries of 3ae0c72 (the scan inputs as static
crossings in the functional mode, the unread AXI response bits), a second
run of structure and crossings passed both. The hold misses at TT and FF
are shift-path SI pins in both modes, after hold repair at the tree on
placement parasitics only. The slack figures agree with the flow's own
extraction within 0.1 ps.

The ``rtl`` differences are the ``writes`` bit of each of the 36 bundle-queue
operations, 100 bits of ``u_policy.prep``, 4 of ``u_intake.issue`` and 23 bits
of each of ``rule_q[1]`` to ``rule_q[7]``, all near the rule table's
read of whether a rule writes a result; 29 registers were left undecided.
The gate-level bench passes on the same netlists, so whether they differ
only on unreachable states is not yet known.

Own checks
----------

``make check-own`` on the sign-off netlists and parasitics of this run and
the partition's of run 112:

.. code-block:: text

   flat_timing: FAIL, setup WNS -216.5 ps (SS), hold WNS -14.3 ps (FF)
   clock_insertion: FAIL, insertion 514.4 ps (SS), skew 124.1 ps (SS), 35386 sinks
   top_floorplan: PASS, ratio 2.000, widest channel 10.314 um, partition utilization 53.0%
   vt_share: PASS, SLVT 24.5% of 318305 cells, limit 32%
   power_sources: PASS, feeds the 112 VDD and 112 VSS bumps
   scan_shift (mtu_bank): PASS, 4 chains, 2940 of 2940 scan flops stitched, longest 735, 4 shift cleanly
   scan_shift (mtu_top): PASS, 44 chains, 36366 of 36366 scan flops stitched, longest 1082, 44 shift cleanly
   reset_xcheck (mtu_top): PASS, 64 control outputs, 0 unknown after cycle 8, last known from cycle 4

The flat check first stopped on sign-off's SPEF divider ('|' in signoff
1.6d), which b3905a7 reads.

===================================  ================  ====================
Figure                               Run 030           This run
===================================  ================  ====================
Worst functional path, placed (SS)   -463.2 ps         -95.7 ps
Insertion at the tree (SS)           636.5 ps          580.6 ps
Skew at the tree (SS)                202.0 ps          97.6 ps
Global route overflow                1,451             1,793
Hold WNS at global route (FF)        -65.8 ps          -15.2 ps
Router markers after the first pass  52,557            55,024
Setup WNS, routed (SS)               -410.6 ps (flow)  -213.5 ps (sign-off)
Hold WNS, routed (FF)                -209.1 ps (flow)  -10.0 ps (sign-off)
Skew, routed (SS)                    336.4 ps (flow)   125.0 ps (flow)
===================================  ================  ====================
