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
