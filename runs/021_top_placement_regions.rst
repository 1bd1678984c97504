Top placement with unit regions
===============================

Three faults of the placer and legalizer had to be worked around before the
top placed. The first two were seen on a stand-in netlist of the top, the
third on the real one.

Blockages and regions
---------------------

With placement blockages over the partitions and their halos, and inclusive
regions for the unit groups, global placement diverged at once::

    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    Automatically adjusting to uniform density -0.0000.
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The placer takes the blockages off the free area of every region, so each
region had none left. The blockages are now added after global placement.
Rows already stop 1.08 um short of each partition, so global placement could
not use that area in any case.

Timing-driven global placement
------------------------------

Timing-driven mode rebuffers every net at each reweighting. On 122,000 cells
it had handled 39,000 of 98,000 pins after 25 minutes of the first pass::

     38800 |     -0.1% |    4903 |      2427 |     59011

The run was stopped, and global placement is now driven by wire length. The
repair after it buffers the spine wires (14,030 buffers in 2,310 nets).

Overlapping regions at legalization
-----------------------------------

The per-bank queue regions lie inside the spine region. The legalizer gives
each site to one region, so the queue cells had no site::

    [ERROR DPL-0016] cannot place instance u_xbar/g_queue\[0\].u_queue/entry\[117\]$_DFFE_PP_.

The groups are now removed after global placement, which has already put
every unit in its region. Legalization then took 18 s, with 0.6 um average
and 66 um largest displacement.

================================  ==============  ==========
Step                              Before          After
================================  ==============  ==========
Global placement                  GPL-0304        3 min
Global placement, timing-driven   over 25 min     not used
Legalization                      DPL-0016        18 s
================================  ==============  ==========
