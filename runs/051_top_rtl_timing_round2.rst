051 Top setup timing after placement, second round of RTL changes
=================================================================

The placed top of run 030 missed setup at SS by 463 ps on functional paths
(595.8 ps with the scan inputs, which the flow times in the functional
mode). Three causes made up almost all of its 123 ns of TNS. The fill data
left the AXI manager in the east column on one register for all eight
partitions, and repair left each bit as one driver and a net of about
1,000 um, so the far columns saw a slew of several nanoseconds. The region
compare at E1 started from ``e0_second``, which chose the issue phase, then
the leader index of the plan and then the 41-bit block of one of four
slots, before the subtractors and limit compares. The responses of the far
partitions reach the west column about 750 ps into the cycle after
repeaters, and they still had the candidate match, the operand choice and
the commit select of the policy ahead of them.

.. code-block:: text

   -463.2   0 +  2  u_axi/fill_data[82]$_DFF_P_/QN         u_bank4/fill_data[82]
   -312.9  15 +  5  u_intake/e0_second$_SDFF_PN0_/QN       u_translate/e1_shift[5]$_DFFE_PN_/D
   -291.1  10 + 15  u_bank3/rsp_tag[20]                    u_policy/prep[200]$_DFF_P_/D
   -268.0  14 + 15  u_bank7/rsp_id[3]                      u_policy/prep[110]$_DFF_P_/D

   770 ps of wire from u_axi/fill_valid[4] (793.0, 201.2) to u_bank4 (200.0, 263.8)
   875 ps arrival of u_bank3/rsp_tag[20] at the west column, after 12 repeaters

Placement 1 took the fill, the lane blocks and the drain look-ahead. The
fill is registered again in the spine, one register of 128 bits per column
of two partitions, loaded only on a fill to one of its banks, with the
banks' ``fill_valid`` and ``fill_error`` beside it. A copy that captures
``axi_rdata`` itself would keep the cycle, but the AXI inputs arrive 650 ps
into the cycle, which leaves about 520 ps for up to 550 um, and the
repeater chains of run 030 take about 1 ps per um. The fill therefore
reaches a bank one edge later, which only lengthens a miss. The intake
keeps the leading slot of each lane one-hot in a register, loaded with the
bundle for the first issue cycle and from the plan for the second, so the
region compare starts from a four-way AND-OR of the E0 register. The store
queue forms its drain look-ahead for the entry that stays and the entry
behind it, and ``drain_go`` only picks between them.

Placements 2 and 3 took the response paths. The commit copies now wait on a
single set of response compares for the head that the local commit copy has
already picked, and the failed-drain flag matches the responses against the
head index instead of decoding them per entry. The policy no longer prepares
bank tags at E7. The bundle queue masks them to the nibbles that no older
store supplies and registers them with the head bundle, and E8 ORs them in.
Placement 2 took the unmasked tag from the head register into E8, which
added a 120 um wire and two levels to the E8 cone, so placement 3 masks the
tags before the register. Whether an operation's rule writes a result is
read at E1 and kept in the bundle slot, so the register-operand chain of the
policy does not wait for the rule table, which lies with the live set at the
south-west corner. The violation queue forms its room checks from a
thermometer of the records written. The AXI port reset synchronizer moved
into the AXI manager, so that it is placed in the east column with it
(it stood at x = 535 um and cost 79 ps on ``axi_wvalid``).

The bench passes after every change, with ``lookup_rate`` 2.000 and
``hit_latency`` 8. Only ``two_stores`` fails, as before, at 1.000 lookups
per cycle.

The table compares run 030 with the three scratch placements at 4 threads.
Figures are from ``7_place_report.txt`` and from a path search on the same
database. Functional figures leave out the scan ports.

=============================  ============  ==========  ==========  ==========
Figure                         Run 030       1           2           3
=============================  ============  ==========  ==========  ==========
Top cells after synthesis      113,559       116,875     114,775     114,924
WNS (SS), all endpoints        -595.8 ps     -595.7 ps   -596.2 ps   -596.0 ps
Worst functional path          -463.2 ps     -253.4 ps   -172.5 ps   -95.7 ps
TNS, all endpoints             -123,052 ps   -24,530 ps  -41,897 ps  -8,690 ps
TNS, functional paths          -117,350 ps   -20,291 ps  -37,319 ps  -4,715 ps
Failing endpoints              779           691         920         366
Functional failing endpoints   742           653         880         329
Cells after placement          128,255       132,014     130,736     130,704
Flip-flops                     12,243        12,785      12,837      12,857
SLVT share                     21.6%         23.3%       23.1%       23.3%
=============================  ============  ==========  ==========  ==========

Placement 3 is the delivered RTL. The goal of -62 ps is not met on
functional paths. The remaining paths start at a response of a far
partition, at the head selects or at the E0 register before the E1 compare:

.. code-block:: text

   slack    endpoints  start                             end
   -95.7     4          u_bank3/rsp_id[5]                 u_policy/commit$_SDFF_PN0_/D
   -49.1     2          u_bank3/rsp_id[3]                 u_bundle_queue/head_bank_primary[2]$_SDFF_PN0_/D
   -47.9    14          u_bundle_queue/head_select[49]    u_policy/prep[171]$_DFF_P_/D
   -42.1    52          u_intake/alloc_slot[227]          u_translate/e1_offset[21]$_DFFE_PN_/D
   -36.9    98          u_bank3/rsp_id[1]                 u_bundle_queue/slot_q[1212]$_DFFE_PP_/D

   753 ps arrival of u_bank3/rsp_id[5] at the bundle queue (212.6, 211.7)
   1106 ps next_done, then 120 ps of buffers to the commit copy at (64.8, 160.9)

A response of ``u_bank3`` or ``u_bank7`` spends about 560 ps on repeaters
between its pin and the west column, so these paths keep about 400 ps for
the match and the decision. The E1 compare is placed next to the live set
at the south-west corner, about 170 um below the E0 register. The scan
input paths to the partitions (-596 ps) are unchanged. They are shift
paths that the flow times in the functional mode.

Not checked: the clock tree, hold, the fast corner, the shift mode and
routing. Placements of the same RTL were not repeated, and run 050 found
differences of about 70 ps between placements of near-identical RTL, so
only larger gaps between the columns are significant. Each change keeps the
function of the logic it replaces, which was checked only by the bench, and
the bench build does not enable the RTL assertions.
