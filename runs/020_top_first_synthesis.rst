First top synthesis
===================

The first synthesis of the top RTL, with the eight partitions as black boxes
(``SYNTH_BLACKBOXES = mtu_bank``), LVT first, no adder map and ``-noabc``,
gave six times the planned cell count. Yosys and ABC ran for 24 minutes on
one thread.

::

    107151 1.65E+05 mtu_top
     26426 3.08E+03 mtu_bundle_queue$mtu_top.u_bundle_queue
     20546 2.29E+03 mtu_store_queue$mtu_top.u_store_queue
     13777 1.42E+03 mtu_policy$mtu_top.u_policy

The top's own logic is 107,143 cells (11,905 flops, 11,274 buffers from the
mapping script), about 12,800 um2. The specification plans 17,000 cells and
the cell limit is 34,000, so the size check will fail on this RTL. Most of
it is the bundle queue (nine slots of full bundles), the store queue and the
policy unit. This goes back to the RTL, since no flow setting removes
registers.

The 11,905 flops still fit eleven clk chains of at most 1,500.

========================  =========  ========
Figure                    Plan       Run
========================  =========  ========
Top cells                 17,000     107,143
Top flops                 not given  11,905
Top cell area (um2)       not given  12,800
Synthesis time            not given  24 min
========================  =========  ========

Not checked: this netlist was made against a stub Liberty of the partition
(its ports only). The partition's real Liberty arrived during the run and
changes no logic at the top, but the synthesis has not been repeated with it.
