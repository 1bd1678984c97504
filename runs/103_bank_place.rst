103 Bank placement: revised RTL and early sign-off
==================================================

The revised bank RTL synthesized to 24,078 cells with 3,272 flops. The core
is 140.022 x 140.670 um, now with the 1.12 um gap between the backs of ways 1
and 2, and the placed design fills 52.5% of it. Setup met at placement with
no repair:

.. code-block:: text

   [INFO RSZ-0098] No setup violations found
   worst slack max 95.59
   worst slack min -9.12

The worst setup path starts at ``u_tag_w0/u_macro/rd_out[25]`` (240 ps
clock-to-output with the 10% derate) and runs through the tag compare in
``u_lookup`` and the overlay in ``u_write_buffer`` to
``u_write_buffer/line_data[282]``, 17 cells. The hold misses of up to 9 ps are
on the input registers of ``u_queue``, fed straight from ports with a minimum
input delay of 0, and are left to hold repair after the clock tree.

A global route of the placed design on M2 to M6 had no overflow, at 15%
usage overall and 27% on M3.

The early sign-off run, with a configuration of the same content as the
planned ``signoff/mtu_bank.toml``, failed only its sdc check, because the
bank's limits give no port entry:

.. code-block:: text

   fail input_delay/func: evict_done, evict_grant, fill_data[0] and 208 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.6] ns as written at SS)
   fail driver/func: clk, evict_done, evict_grant and 209 more: driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver

With one ``[[timing.port]]`` entry for every port (input and output 0 to
0.6 ns, BUFx2_ASAP7_75t_R, 5 fF) the run gave SIGNOFF PARTIAL with lock,
placement, constrained, exceptions and sdc passing in both modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 102
     - Run 103
   * - Cells after synthesis
     - 24,254
     - 24,078
   * - WNS at SS, placed
     - -19.1 ps
     - +95.6 ps
   * - TNS at SS, placed
     - -0.068 ns
     - 0
   * - Hold, ideal clocks
     - not run
     - -9.1 ps
   * - SLVT share
     - 28.9%
     - 21.0%
   * - Utilization
     - 52.9%
     - 52.5%
   * - Global route overflow
     - not run
     - 0

All figures rest on placement parasitics, ideal clocks and the typical-only
fakeram views, so they are estimates.
