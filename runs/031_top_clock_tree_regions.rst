031 Top clock tree by region, scratch trials
============================================

The clock tree of run 030, built on the 815.40 x 407.70 um outline, missed
both clock targets after balancing:

.. code-block:: text

   clock insertion: corner    reg_min reg_mean  reg_max  pin_min  pin_max internal  all_min  all_max     skew
   clock insertion: slow        434.5    520.8    636.5    351.1    377.0    147.8    434.5    636.5    202.0
   clock insertion: fast        323.9    384.6    491.9    260.7    286.5    106.3    323.9    491.9    167.9

The arrival of every register clock pin was read from the clock-tree
database by location and unit. The west column's registers arrived within
498 to 526 ps at SS. Three groups fell outside that band:

* The 772 registers of the AXI manager hung on one clone of the register
  root, 773 loads behind four wire buffers, and arrived at 431 to 455 ps.
  The clone was made inside the tree step, not by the later repair.
* The crossbar queues, next to the register root in the spine, sat at the
  far east end of a tree whose centre the tree builder put in the west
  column (17 stages), and the edge-register step had then moved 58 of
  their leaf buffers onto nets 130 to 180 um away. They arrived at 559 to
  638 ps.
* The registers behind the ring's two clock gates arrived at 567 to
  596 ps.

The tree script was changed in scratch, on the placed database of run 030,
and stopped after balancing. The register pins are split by region, and the
west column, the spine and the east column each get a tree from a root at
the centroid of their registers, fed straight from the trunk. Feeding the
west root through five buffers along the spine instead put it at 644 ps,
so the feed was dropped. The balance now fixes its reference in the first
round at the latest group but the gated one, and counts 37 ps per BUFx4
stage, the figure measured above a tree root, instead of 25, which had
overshot. The edge-register step moves a leaf at most 60 um. The ring's
feed along the south edge has one buffer every 75 um instead of 60.

.. code-block:: text

   balance, round 0: west 517.4 registers 419.5 east 406.8 corner 524.8 gated 570.3 banks 515.1
   balance, round 3: west 517.4 registers 547.1 east 517.4 corner 524.8 gated 570.3 banks 515.1
   clock insertion: slow        505.0    526.8    583.8    354.3    380.3    147.8    475.1    583.8    108.8
   clock insertion: fast        375.5    393.4    436.7    264.0    289.9    106.3    347.5    436.7     89.2

The earliest sink was then a partition's (its pin plus the least internal
latency of its timing view), and the partition pins themselves spread by
26 ps. The east partitions' pins were 25 ps late because wire repair had
put a buffer at the root on the east branch and one halfway on the west
branch. The partition tree therefore gets a buffer of its own halfway to
each branch, after which the eight pins lie within 1.9 ps and the balance
adds one stage above the partition root:

.. code-block:: text

   balance, round 3: west 517.4 registers 547.1 east 517.4 corner 524.8 gated 570.3 banks 554.4
   clock insertion: slow        505.0    526.8    583.8    405.7    407.6    147.8    505.0    583.8     78.8
   clock insertion: fast        375.5    393.4    436.7    293.2    295.0    106.3    375.5    436.7     61.2

Taking the clock gates off the ring feed one stage earlier moved the gated
group by 1 ps only and was not kept.

=========================  ===============  ===============  ===============
Figure at SS               Run 030          Regional trees   Half buffers
=========================  ===============  ===============  ===============
Register arrival           434.5 to 636.5   505.0 to 583.8   505.0 to 583.8
Partition pins             351.1 to 377.0   354.3 to 380.3   405.7 to 407.6
Insertion, all sinks       636.5 ps         583.8 ps         583.8 ps
Skew                       202.0 ps         108.8 ps         78.8 ps
Skew at FF                 167.9 ps         89.2 ps          61.2 ps
=========================  ===============  ===============  ===============

Not checked: the trial stopped before repair, so hold buffers, routing and
extracted timing of the new tree are not measured, and run 030 was routed
with the old tree.
