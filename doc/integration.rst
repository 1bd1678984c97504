==============================
pheasant-mtu integration notes
==============================

1. Design
=========

``mtu_top`` is a hard macro of 815.40 x 407.70 um in ASAP7 that contains one
metadata translation and cache engine with eight ``mtu_bank`` partitions and
96 fakeram macros. The chip carries eight copies, one for each monitored
application core. Each copy connects to its core's trace and violation ports,
to one AXI4 port of the cluster L2, to the register ring and to the test
controller. The ports are specified in the Interface specification.

2. Clocks
=========

The clock connections are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Period
     - Source and requirement
   * - ``clk``
     - 1.25 ns
     - The chip clock shared with the core and the L2 (the LPDDR5-6400
       command clock). The trace, violation and AXI ports are synchronous to
       it, so no crossing is needed at those ports.
   * - ``ring_clk``
     - 10 ns
     - The register ring clock, asynchronous to ``clk``. The crossings are
       inside the engine.

The insertion delay from the ``clk`` pin to every flip-flop and macro clock
pin inside the engine is at most 595 ps, with a skew of at most 100 ps. The
chip tree balances the core and the L2 against that figure. In the shift mode
both clocks run at 10 ns.

3. Resets
=========

The reset requirements are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Reset
     - Minimum
     - Requirement
   * - ``rst_n``
     - 8 clk cycles
     - Active low. It may be asserted and released asynchronously. The L2
       port facing the engine must be reset with ``rst_n``, because the
       engine forgets its outstanding AXI transfers.
   * - ``ring_rst_n``
     - 4 ring_clk cycles
     - Active low. It may be asserted and released asynchronously.

A reset of ``clk`` alone discards the queued stores, the write-buffer lines
and the dirty lines of all banks, so the metadata of those lines is lost.
Software must treat the metadata as reset after such a reset. After
``rst_n`` the engine walks its tag arrays (about 260 clk cycles) and reloads
its configuration from the ring before it raises ``trace_ready``. When the
shadow set was being written at the time of the reset, the engine waits for
the next apply.

A reset of ``ring_clk`` alone sets the shadow registers to zero and leaves the
engine running with its live configuration. The ring port ignores frames
until the fifth ``ring_clk`` edge after ``ring_rst_n`` rises, so the ring
controller must send its first frame to the engine no earlier. ``scan_mode``
must be 0 in functional operation, because it bypasses the reset
synchronizers.

The engine keeps ``axi_rready`` and ``axi_bready`` high whenever it is out of
reset, so the L2 port sees no back-pressure on R and B.

4. Pins and layers
==================

The pin sides are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Ports
   * - West
     - ``trace_*`` and ``viol_*``, toward the core
   * - East
     - ``axi_*``, toward the L2
   * - South
     - ``ring_*`` at the west end, ``clk`` at the middle, ``rst_n``,
       ``ring_rst_n`` and ``scan_*``
   * - North
     - No signal pins

Signals use M2 to M7 inside the macro. M8 and M9 carry power only. The port
budgets are 500 ps for the trace port, 560 ps for the violation port, 650 ps
for the AXI port and 4 ns for the ring, each outside the macro against its
clock.

5. Power
========

The supply nets are ``VDD`` and ``VSS``. They are fed from a bump array on
M9 over the M8 and M9 meshes of the macro. The 448 bump positions, at the
centres of the 2 um M9 straps, are listed in build/mtu_top/bumps.txt. The
macro carries no landing pads, so the chip level draws them above M9. The
static drop may be at most
2.5% of the supply from the bumps to any cell. Of this, 1.8% is allotted to
the top level of the engine and 0.7% to each partition. Any drop ahead of the
bumps is outside that budget. The drop is computed with 3.0 mW for each
``fakeram_256x64`` and 2.0 mW for each ``fakeram7_256x34``, 256 mW of macro
power for the engine, plus the logic power of the testbench workload.

6. Scan
=======

The engine has 44 scan chains of at most 1,500 flip-flops each. Chains 0 to 42
are clocked by ``clk`` and chain 43 by ``ring_clk``. Chain *n* runs from
``scan_in[n]`` to ``scan_out[n]``. In the shift mode ``scan_en`` and
``scan_mode`` are 1 and both clocks run at 10 ns. ``scan_mode`` also opens the
two clock gates of the ring unit, which have no other test enable. The scan
flip-flops of the kit have only an inverted output, so the data of a chain may
be inverted at its output. The inversion and order of each chain follow from
the handed-off netlist.

7. Hand-off views
=================

``make views`` writes the partition's views to ``build/mtu_bank/views``:
``mtu_bank.lef``, ``mtu_bank_{ss,tt,ff}.lib``, ``mtu_bank.v`` and
``mtu_bank_{ss,tt,ff}.spef``. The GDS of each level is the flow's
``build/mtu_bank/final.gds`` and ``build/mtu_top/final.gds``. The top's
LEF, Liberty, netlist and SPEF views and the SDC views of both levels are
not yet written; the README lists them among the open items. The top
netlist instantiates ``mtu_bank`` as a cell and the partition netlist the
fakeram macros, so the chip needs the kit's fakeram views as well.
Each Liberty view is written in a session with one corner.

8. Status
=========

The design is not signed off. The measured figures, including the hit
latency and lookup rate from the testbench, stand against their targets in
the README, and the items not yet met are listed there. Two items are open.
Two stores per bundle do not reach two lookups per cycle (Design review,
section 2). The top's own logic is about four times its planned size and
fails the size check (Specification, section 12.1). The outline of 815.40 x
407.70 um is set by the routing demand along the spine (Specification,
section 9.1). Figures that rest on
the typical-only fakeram timing model are estimates.
