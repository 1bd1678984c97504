041 Top slew repair on constant nets, routed
============================================

Run 038 left 1,389 pins over the slew limit at SS, nearly all on nets
that ``repair_design`` skips as constant: the buffers that synthesis put
behind tie cells for the constant fields of wide buses, and the
scan-enable tree, which the functional mode holds at 0. The repair stage
of baf8475 removes the buffers behind tie cells, places a tie cell next to
each load, and lifts the scan case analysis while it repairs slew. This
run took that stage through its route on the trimmed database of run 037
(RTL of fedb50e).

Repair
------

The repair is the same in both attempts below, and equal to the trial of
run 040:

.. code-block:: text

   eco: 209 of 259 buffers behind tie cells removed
   [INFO RSZ-0042] Inserted 612 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 95 tie TIEHIx1_ASAP7_75t_L instances.
   [INFO RSZ-0034] Found 205 slew violations.
   [INFO RSZ-0038] Inserted 235 buffers in 202 nets.
   [INFO RSZ-0032] Inserted 248 hold buffers.
   eco: 1206 instances new, moved or resized; 1636 nets touched, 446 wires removed

The 50 buffers that drive a port keep their place. Of the 202 nets that
got buffers, 52 are new scan-enable nets with 35 to 85 loads each.

First attempt: the router stops at DRT-1231
-------------------------------------------

With the flow of baf8475, the router (12 threads, alone) stopped in its
third pass, and eco_route.sh started it again with the pin's nets
cleared. The second attempt stopped at another pin in the same pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6301.      pass 0   30.1 min
   [INFO DRT-0199]   Number of violations = 626.       pass 1   33.2 min
   [ERROR DRT-1231] Pin u_ring/u_node/limit_q\[2\]\[28\]$_SDFFCE_PN0P_/SI does not have access point
   eco_route: 1 instances retried, 4 more wires removed
   [INFO DRT-0199]   Number of violations = 6304.      pass 0   41.1 min
   [INFO DRT-0199]   Number of violations = 625.       pass 1   38.5 min
   [ERROR DRT-1231] Pin u_ring/u_status/stat_data\[154\]$_DFF_P_/D does not have access point

Both pins belong to ring registers on the south edge, on nets that the
repair did not touch, and both registers have a scan-enable net that the
slew repair had built anew (``net21461``, 61 pins, and ``net21476``, 85
pins). The register of run 036's stop, ``base_q[2][16]``, is on a
scan-enable net of the tree stage that this repair kept, and did not stop
the router here. In the second attempt every net of ``limit_q[2][28]`` was
routed afresh and that register passed, which suggests that the router
finds access points afresh only for the pins that it routes and has none
for a routed pin of such an instance once a later pass tears its net up.
Each attempt cost about 75 minutes, and a third was stopped, since each
new stop needs another.

Second attempt: every net of a touched instance routed again
------------------------------------------------------------

The stage now also clears the wires of every other signal net of each
instance on a touched net, clock nets excepted (flow of 077e4fe):

.. code-block:: text

   eco: 14435 more nets on the instances of touched nets
   eco: 1206 instances new, moved or resized; 16071 nets touched, 14838 wires removed

The router then stopped at the start of its third pass, after 26,689 and
1,620 markers (47.7 and 41.8 minutes), at yet another register:

.. code-block:: text

   [ERROR DRT-1231] Pin u_xbar/g_queue\[4\].u_queue/out\[18\]$_DFFE_PP_/SI does not have access point

Its D, SI and QN nets kept their wires, but its scan-enable net
``net16301`` had been cleared as the neighbour of another touched
register on the same net, so the widening only moved the edge of the
cleared region. Each of this run's three stops is at an SI or D pin of a
scan register whose scan-enable net had no wires while its other nets
kept theirs. Whether run 036's two stops, at a ring register too, had the
same cause was not checked, since that database is gone. The run was
stopped.

Result and next step
--------------------

The outcomes are compared in the following table.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Wires cleared
     - Markers after passes 0 and 1
     - Outcome
   * - Run 038 (no constant-net repair)
     - 395
     - 3,851 and 191
     - routed in 66 min
   * - baf8475, attempt 1
     - 446
     - 6,301 and 626
     - DRT-1231, ``limit_q[2][28]/SI``
   * - baf8475, attempt 2
     - 450
     - 6,304 and 625
     - DRT-1231, ``stat_data[154]/D``
   * - 077e4fe
     - 14,838
     - 26,689 and 1,620
     - DRT-1231, ``out[18]/SI``

The repair stage returns to the form that routed in run 038, so that
``top-final`` again rebuilds the routed top of runs 038 and 039, and the
slew row stays open with run 038's figures. The scan-enable tree is to be
repaired before the detailed route, where its nets are routed for the
first time, and the tie-cell change can then be tried alone, since its
new nets touch one load each. Sign-off did not run on this run.

The stage in that form, run again on the same trimmed database, gave run
038's repair exactly:

.. code-block:: text

   [INFO RSZ-0034] Found 148 slew violations.
   [INFO RSZ-0038] Inserted 184 buffers in 145 nets.
   [INFO RSZ-0032] Inserted 248 hold buffers.
   eco: 448 instances new, moved or resized; 827 nets touched, 395 wires removed

Its route was not run again.
