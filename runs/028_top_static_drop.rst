028 Top static drop on the placed grid
======================================

Sign-off computes the drop on the final database, which run 026 did not
reach, so the drop was estimated in the flow on the clock-tree database of
run 025. The grid is complete there and every cell is placed. Each of the
156 bumps of the M9 array (section 10 of the specification) is a 16 um
source at 0.7 V or 0 V, and each partition draws the 32 mW of its SRAMs.
The top's own cells were given a toggle rate of 0.1 at TT on placement
parasitics, in place of the workload, which gave 44.9 mW. The partitions'
own logic is left out.

.. code-block:: text

   Net              : VDD
   Total power      : 3.01e-01 W
   Worstcase IR drop: 6.12e-02 V
   Percentage drop  : 8.74 %

   Net              : VSS
   Worstcase IR drop: 1.18e-02 V

Of the 146,654 cell supply pins on ``VDD``, 1,415 drop more than 1.8%. They
all lie in two rows, the lowest and the highest row of the spine
(y = 144.99 and 182.79 um), along its whole length. These rows end at the
1.08 um halo of the partitions' macro grid, and their outer ``VDD`` rails
get no via stack to the M5 straps along the spine. In the grid database
each of these two rails has 118 via shapes, all in the columns and
channels, against 907 on every inner rail, so they are fed only from their
ends. All other pins drop at most 8.35 mV.

=============================  ===============  ===========
Figure                         Drop             Share of 0.7 V
=============================  ===============  ===========
VDD, worst pin                 61.2 mV          8.74%
VDD, outside the two rows      8.35 mV          1.19%
VSS, worst pin                 11.8 mV          1.69%
Top limit                      12.6 mV          1.8%
=============================  ===============  ===========

The partitions' macro grid now has a halo of 0.81 um, inside the 1.08 um
that the rows keep from a partition. The grid stage was rerun in scratch
with it, and both outer rails then carry 907 via shapes like the inner
ones. The later stages were not rerun on that grid, so the drop with it
was not computed. Not checked: the drop at the workload's activity, the
partitions' logic current, and current density.
