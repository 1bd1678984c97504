030 Top with the 119.88 um spine, first routed pass
===================================================

The top was rebuilt from synthesis with the RTL of 97c96fd, the outline of
815.40 x 407.70 um (spine 119.88 um), ``clk`` under the middle channel, the
grid's partition halo of 0.81 um and 8 threads, with the flow of ee1fd92.
The partition views are those of run 111.

Placement
---------

.. code-block:: text

   setup WNS   -595.8 ps
   setup TNS -123052.0 ps
   failing endpoints 779
     -595.8  -1 +  1  scan_in[31]                          u_bank7/scan_in[3]
     -463.2   0 +  2  u_axi/fill_data[82]$_DFF_P_/QN       u_bank4/fill_data[82]
     -312.9  15 +  5  u_intake/e0_second$_SDFF_PN0_/QN     u_translate/e1_shift[5]$_DFFE_PN_/D
     -291.1  10 + 15  u_bank3/rsp_tag[20]                  u_policy/prep[200]$_DFF_P_/D
   cells 128255 (flops 12243), area 16535 um2, SLVT 27746 (21.6%)

The worst endpoints are the partitions' scan inputs, which the flow times
in functional mode because it leaves ``scan_en`` free for hold repair. In
sign-off's functional mode ``scan_en`` is held at 0, so those paths are not
functional. The worst functional path is the ``fill_data`` broadcast from
the AXI manager in the east column to the partitions of the far columns
(-463.2 ps, against -617.4 ps at the 40 um spine in run 024), followed by
the intake to translation and the response to policy paths.

Clock tree and global route
---------------------------

The tree missed both clock targets (run 031 gives the cause and the fix,
which this run does not have):

.. code-block:: text

   clock insertion: slow        434.5    520.8    636.5    351.1    377.0    147.8    434.5    636.5    202.0
   clock insertion: fast        323.9    384.6    491.9    260.7    286.5    106.3    323.9    491.9    167.9
   [INFO RSZ-0032] Inserted 3873 hold buffers.

Global routing ended with an overflow of 1,451, as in the scratch trial of
run 027, against 794,434 with the 40 um spine:

.. code-block:: text

   Total         23023569       3853284           16.74%             7 /  8 / 1451
   [INFO GRT-0018] Total wirelength: 2481298 um
   slow     setup WNS   -619.0 ps  TNS    -190838.6 ps  hold WNS    -16.6 ps
   fast     setup WNS   -443.1 ps  TNS      -3632.2 ps  hold WNS    -65.8 ps

The overflow lies mostly over the partitions next to the south-edge pins
(scan and reset pins under ``u_bank0`` and ``u_bank2``), where nets have no
horizontal track, and in the east part of the spine next to the AXI
manager. Hold repair had used placement parasitics, so the global-route
parasitics leave hold misses of 65.8 ps at FF.

Detailed route
--------------

The first pass of the router took 68 minutes at 8 threads and 39 GB and
left 52,557 markers, most of them end-of-line keep-outs and shorts on M2 to
M4:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 52557.
   eolKeepOut           0  15975      0   1598      0   4217      0    225      0    126      0    117
   Short                0   2918     78   1356     49   2314     55   1120     56    827     12     26

The second pass was at 30% with 41,066 markers after 24 minutes. The
router writes its database only at the end, so that route was stopped, and
the stage was run again with ``TOP_DRT_ITERATIONS=1`` to give the final
database a first reading. The router counts its passes from 0 and ends
after the one named, so that run made two passes, the first again with
52,557 markers.

The second pass took 79 minutes and left 11,288 markers, again mostly
end-of-line keep-outs, shorts and metal spacing on M2 to M4:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 11288.
   Metal Spacing      228    123      0   1064      0    282      0     22      0     10      0      8
   Short                0    315     10    568      4    579      1    100      0    136      0      2
   eolKeepOut           0   2979      0    572      0   1515      0    108      0     15      0      3

The database was written, but the stage then stopped with a Tcl error in
its last lines, because its script had been edited on disk during the run
(a comment only), so make kept no stamp for it.

====================================  ===============  ===============
Figure                                Run 026 (40 um)  This run
====================================  ===============  ===============
Outline                               655.56 x 327.78  815.40 x 407.70
Worst functional path, placed (SS)    -969.3 ps        -463.2 ps
Global route overflow                 794,434          1,451
Setup WNS at global route (SS)        -3,369.6 ps      -619.0 ps
Hold WNS at global route (FF)         -102.6 ps        -65.8 ps
Router markers                        261,025 at 10%   11,288 after two
                                      of the first     passes
                                      pass
====================================  ===============  ===============

The final stage then stopped at the filler step (DPL-0050, no fillers for
SLVT), since it offered only LVT fillers. With all three flavors it placed
613,594 filler instances, wrote the final database, DEF and netlist, and
timed the flow's own extraction of the route with its markers left. These
are flow figures on a route with shorts, not sign-off figures:

.. code-block:: text

   slow     setup WNS   -410.6 ps  TNS    -156592.2 ps  hold WNS   -179.7 ps
   typical  setup WNS   -232.1 ps  TNS      -1878.6 ps  hold WNS   -182.8 ps
   fast     setup WNS   -186.1 ps  TNS       -921.2 ps  hold WNS   -209.1 ps
   clock insertion: slow        317.8    489.4    654.3    264.2    308.5    147.8    317.8    654.3    336.4

Reading the SPEF back gave 54 warnings of pins not found on nets named
after their own buffers (``scan_en_input``), the same clash that the tree
script's nets had, so those nets are annotated only in part.

Not reached in this session: a routed design without markers, post-route
hold repair, the IR run on the routed grid, DRC and LVS by ``signoff``,
and the top's full sign-off run.

