039 Top without the M9 bump pads
================================

Run 038's DRC found one rule beyond a stock block's, M9.W.5 (M9 at most
2 um wide), at each 16 um bump landing pad that the grid stage draws on
the 2 um M9 straps. The final stage now removes those pads (flow of
82ed219 and c622560), so this run repeated only the final stage and the
GDS on run 038's routed database.

Final stage
-----------

.. code-block:: text

   final: 448 bump pads removed from M9, 448 bumps
   slow     setup WNS     -1.2 ps  TNS         -2.9 ps  hold WNS     31.9 ps
   typical  setup WNS    161.6 ps  TNS          0.0 ps  hold WNS     17.8 ps
   fast     setup WNS    249.8 ps  TNS          0.0 ps  hold WNS      8.9 ps
   clock insertion: slow        458.6    507.0    534.4    345.4    371.9    147.8    458.6    546.7     88.2

The first attempt stopped in the GDS step, because the pads' own two
special wires were left empty and written to the DEF as bare ``ROUTED``
statements:

.. code-block:: text

   RuntimeError: Not a floating-point value: M6 (line=799131, cell=, file=final.def) in Layout.read

The stage now removes a special wire that the pads leave empty.

The flow's extraction reads the partition pins' clock arrivals up to
2.5 ps later than in run 038 (skew 88.2 ps against 85.0 ps at SS), and
setup 0.3 ps better. The signal routes are the same, and the pads are
the only change. Timing was not judged again by ``signoff``.

Sign-off
--------

``signoff run`` in groups from a checkout of c622560:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 914 s
   PASS  lvs          7 of 7 items passed, 1324 s
   PASS  power        4 of 4 items passed, 1231 s
   PASS  ir           2 of 2 items passed, 3787 s
           ir drop/VDD 1.4107 % (at most 1.8), ir drop/VSS 1.705 % (at most 1.8), 549.6 mW
   FAIL  drc          3 of 4 items passed, 6004 s
           fail pending/*: nothing fails under the pending row mtu_top:drc: remove the row
           note: the deck ran on 673 of the die's 3362 windows; --seed draws others
           note: 639821 markers lie in 19 rules that stock blocks break too, and are not judged

No rule beyond a stock block's remains on the same 673 windows (run 038:
M9.W.5 at 206 pads), so the drc pending row was removed.

Without the pads the drop on ``VSS`` rose from 1.67% to 1.71% and on
``VDD`` from 1.36% to 1.41%, within the top's 1.8%.
