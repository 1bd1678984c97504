106 Partition supply connections after repair
=============================================

The floorplan check gained a check of supply connections and macro legality:
every supply pin of every instance on a special net of its own kind, every
macro inside the core, and no two macros overlapping. Its first run on the
placed partition of run 105 failed:

.. code-block:: text

   FAIL  supplies, macros   12 unconnected supply pins, 0 macros outside the core, 0 overlapping macro pairs
       wire3240/VDD on no supply net
       wire3240/VSS on no supply net
       u_miss/wire3239/VDD on no supply net

The six buffers that setup repair inserted in the placement stage had no
supply connection, because the last ``global_connect`` of the flow ran in the
global-placement stage, before repair. The placement stage now connects the
supplies after its last legalization, and the top's placement stage does the
same. After the change:

.. code-block:: text

   PASS  supplies, macros   0 unconnected supply pins, 0 macros outside the core, 0 overlapping macro pairs
   check_floorplan: 0 of 7 checks failed on build/mtu_bank/7_place.odb

Timing and cell count are unchanged (+66 ps, 20,691 cells).
