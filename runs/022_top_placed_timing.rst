Top placed timing
=================

The top was placed on the partition's first abstract (138.888 x 146.07 um)
and timed at SS with placement parasitics, ideal clocks and the partition's
SS Liberty. It misses the target of -62 ps by about a nanosecond, and the
paths show that the cause is logic depth and fanout in the RTL, not distance.

::

    setup WNS  -1020.6 ps
    setup TNS -2939516.9 ps
    failing endpoints 7908
     -1020.6  23 + 22  u_store_queue/head[1]$_SDFF_PN0_/QN   u_policy/prep[202]$_SDFF_PN0_/D

Worst path of each unit after repair (levels + buffers and inverters):

===============  =========  ===========  ==========================================================
Endpoint unit    Slack ps   Levels       Start and end
===============  =========  ===========  ==========================================================
u_policy         -1020.6    23 + 22      u_store_queue/head[1] to u_policy/prep[202]
u_bundle_queue   -666.8     13 + 21      u_store_queue/head[1] to u_bundle_queue/head_bundle[274]
u_store_queue    -666.6     15 + 18      u_store_queue/drain_ptr[1] to u_store_queue/wait_done[3]
u_xbar           -665.9     15 + 18      u_store_queue/drain_ptr[1] to u_xbar/g_queue[3].u_queue/entry[93]
u_policy         -513.9     not counted  u_bank7/rsp_id[4] to u_policy/prep[23]
u_intake         -373.9     21 + 15      u_store_queue/head[1] to u_intake/ready_state
port axi_arvalid -351.4     not counted  u_reset_sync/stage2 to axi_arvalid
u_translate      -265.9     7 + 15       u_translate/lanes[58] to u_translate/e1_diff[42]
===============  =========  ===========  ==========================================================

The store-queue head pointer reaches the policy's E7 preparation registers
through 23 gates and a buffer tree that spreads one decision over several
hundred register bits. The same head and the drain pointer set the bundle
queue's head read, the intake's ready and the E3 queue writes of every bank.
Those are for the RTL. The AXI valid outputs are gated by ``rst_sync_n``,
which is also the synchronous reset of every register, so the gating waits
behind the buffer tree of that reset. A reset synchronizer of its own beside
the AXI manager would give the same asynchronous assertion on a short net.

================================  ==============  ===============
Figure                            After repair    After setup
                                  of wires        repair (capped)
================================  ==============  ===============
WNS (ps)                          -1558.7         -1020.6
TNS (ps)                          -3420178.5      -2939516.9
Failing endpoints                 8206            7908
Cells (with taps excluded)        122,000         122,149
SLVT share                        not measured    22.6%
================================  ==============  ===============

Setup repair was capped at 400 iterations on the worst path of each
endpoint, because an uncapped run had not finished its first pass after 13
minutes and no amount of sizing closes 23 levels at 800 MHz.

Not run or not checked: clock tree, routing, hold, the fast corner, the
shift mode, congestion (global routing was not run) and the partition's own
timing. The abstract's supply straps end at x = 140.022 um, past its
138.888 um outline, and protrude 1.13 um into the channel, which the top grid
was not checked against.
