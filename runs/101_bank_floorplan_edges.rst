101 Bank floorplan: south rail and macro snapping
=================================================

The first floorplans of ``mtu_bank`` used a die equal to the core, with the
way columns flush with the south edge. These runs were made on a throwaway
netlist with the partition's ports and its twelve macros, before the bank RTL
was available, so only the geometry below carries over.

The power grid check stopped on the bottom row. Its VSS rail is centred on the
core edge, so half of it lay outside the die and pdngen placed no M2 to M5
via on it:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VSS at (18.738um, -0.009um) - (50.706um, 0.009um), layer: M1.
   [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_0_2_2399/VSS at location (43.740um, 0.000um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

The die was then extended by two rows below the core. The grid closed, but
``place_macro`` moved every column from y = 0.540 um to 0.576 um to put the
macro pins on the M4 tracks, and the floorplan check reported all four ways
as not flush with the south core edge.

The fix is a south strip of eight rows (2.16 um), which is a multiple of both
the row height (0.27 um) and the M4 pitch (0.048 um). The macros now land
exactly on the core edge and the bottom rail has room for its vias. The pins
sit in a strip of four rows above the core, so the M5 straps that end at the
core never touch an M5 pin.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - South strip
     - 0
     - 2.16 um
   * - VSS connectivity
     - PSM-0069
     - all shapes connected
   * - Macro y offset from core edge
     - 0.036 um
     - 0
   * - Floorplan check, macro orientation
     - FAIL
     - PASS

The same runs showed a false fork in the chain trace of the floorplan check,
where a flop's QN also drove an output port. The trace now follows only the
``scan_out`` ports.
