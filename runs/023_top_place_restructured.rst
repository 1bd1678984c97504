023 Top placement after the RTL restructuring
=============================================

Run 022 missed the clock by about a nanosecond at placement, on paths from
the store-queue head and drain pointers through 15 to 23 levels. The RTL was
restructured (one-hot pointers, both next-head candidates prepared in the
bundle queue and policy, a free counter in the store queue, per-region
subtractors, registered shift and offset at E1, a reset synchronizer of its
own for the AXI outputs) and the top was synthesized and placed again with
the same scripts and the partition views of run 106.

Synthesis gave 112,707 cells for the top's own logic (107,151 in run 020);
the policy grew because it prepares both head candidates. The placement
stage's electrical repair inserted 11,869 buffers. Setup repair, capped at
400 iterations on one endpoint at a time, went from -1004 ps to -519 ps:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -1004.259 |  -125863.1 | -3365291.5 |   8773 | u_policy/prep\[61\]$_DFF_P_/D
     119* |       0 |      61 |        6 |      0 |     1 |    +0.0% | -585.419 |  -105058.9 | -2619905.5 |   8773 | u_policy/prep\[156\]$_DFF_P_/D
    final |       0 |    1540 |        6 |      0 |     4 |    +0.0% | -519.310 |   -97632.6 | -1995709.2 |   8128 | u_bank4/fill_data[5]

The policy's E7 preparation registers still start the repair at -1004 ps
placed, although a flat unplaced timing of the same RTL gave about -200 ps.
The difference is wire and fanout: the commit decision fans out to more than
a thousand preparation and queue bits in the west column. After repair the
worst endpoint is the broadcast fill data from the AXI manager in the east
column to the far partition ``u_bank4``, about 600 um, which needs a
pipeline register in the spine or a fill path that enters the partitions
from the spine middle.

================================  ===========  ===========
Figure                            Run 022      Run 023
================================  ===========  ===========
Top cells after synthesis         107,151      112,707
WNS before setup repair           -1558.7 ps   -1004.3 ps
WNS after capped setup repair     -1020.6 ps   -519.3 ps
Failing endpoints after repair    7,908        8,128
================================  ===========  ===========

The figures are taken from the setup-repair step of the placement stage,
with placement parasitics and ideal clocks. Detailed placement of the run
had not finished when this record was written, so the final report of the
stage (SLVT share, worst paths after legalization) is not part of it. Not
run: clock tree, hold, the fast corner, the shift mode and routing.
