102 Bank placement: first RTL at the slow corner
================================================

The first bank RTL synthesized to 24,254 cells with 3,273 flops (planned
21,000). The floorplan came to 138.888 x 143.640 um of core. After global
placement, the estimate at SS with 5% OCV missed by 246 ps on 1,079
endpoints:

.. code-block:: text

   worst slack max -246.46
   tns max -111531.62
   u_lookup/rsp_tag[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1177.14 1403.61 -226.47 (VIOLATED)
   u_write_buffer/line_data[753]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1186.64 1399.49 -212.86 (VIOLATED)

The worst path runs from ``u_lookup/r5_line[0]`` through the 256-entry
pseudo-LRU read in ``u_plru``, the victim decision in ``u_lookup`` and the
write-buffer overlay in ``u_write_buffer`` to ``u_lookup/rsp_tag[*]``, 36 cells
of which 10 are buffers. The layout picture shows ``u_plru`` in channel B and
``u_write_buffer`` in channel A, so the path crosses between the channels
twice. The LRU read takes about 460 ps of it and depends only on the set
index, which is known a stage earlier.

Setup repair after detailed placement (928 Vt swaps, 187 upsizes, 120
buffers) brought the block within the 62 ps goal. No flow setting was
changed. The LRU read was passed on to the RTL as the item to move ahead by
one stage.

.. list-table::
   :header-rows: 1

   * - Figure at SS, placed
     - Before repair
     - After repair
   * - WNS
     - -246.5 ps
     - -19.1 ps
   * - TNS
     - -111.5 ns
     - -0.068 ns
   * - Failing endpoints
     - 1,079
     - 6
   * - SLVT share
     - 27.3%
     - 28.9%
   * - Utilization
     - 52.5%
     - 52.9%

Not checked in this run: hold (ideal clocks), global routing and the early
sign-off run.
