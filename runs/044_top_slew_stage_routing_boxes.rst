044 Top slew stage and the routing check's boxes
================================================

Run 043 left 80 pins over the slew limit at some corner on its swap
stage's extraction, on drivers that are SLVT already or are partition
outputs, and a routing check that had found 157 markers where the
router of run 042 had ended with none. This run adds a slew stage with
new cells after the swap stage (flow of d74769f, RTL of fedb50e) and
looks for the cause of the routing markers on the final database of
run 043.

Routing check
-------------

The check runs the router's checker in strips of the die, each in a
session of its own, on the wires read back from a DEF. Its own tile
script was run again on the same final database and DEF, alone at four
threads, with only the box changed:

==========================================================  =======
Box given to the checker session                            Markers
==========================================================  =======
Strip x 39.357 to 72.313 um, full height (as in the check)       12
The same strip, y 52 to 58 um only                                0
Column x 41.8 to 47.8 um, full height                             5
Square of 6 um around (44.8, 55.0) um                             0
The same square, without the DEF round trip                       0
==========================================================  =======

The full strip gave exactly the 12 markers of the check's own report of
run 043 for that strip, in 3.7 minutes and 16 GB. The column kept only
the markers near x 44.843 um, and the markers near x 46.97 um vanished.
One marker of the column (metal spacing, end-of-line spacing and
end-of-line keep-out on M2, x 44.843 to 44.851 um, y 54.990 to
55.008 um, net ``u_translate/g_match[0].u_match/_0649_``) lies inside
one continuous M2 rectangle of 18 x 64 nm of that net (x 44.815 to
44.879 um) in the final GDS, so it marks no edge. A run on a finer
global-routing grid was ended by the kernel at 32 GB.

The markers therefore depend on the box that each checker session gets,
on one unchanged database and script, and the checker's results on the
top cannot be used as they stand. The routing row of signoff/pending now
gives that as a fault of the tool. The flow's own detailed router ends
with no marker on the same wires, and ``check-router``
(``scripts/router_markers.py``) reads that count from the last route's
log and DRC report and stands in for the routing row. It fails on the
route log and report of ``tests/cases/router_capped.*``, a route capped
after pass 3 with two markers.

Slew stage
----------

The stage loads the swap stage's database and its extracted parasitics,
collects the pins over the limit from the slew checker, keeps every
other net as it is, and runs ``repair_design`` with 20% slew and
capacitance margins. Nets still over and driven from a partition output
get a buffer in the channel beside the partition edge. Cells that land
on a partition's rows are moved off, and only the wires of the nets
that changed are removed before the incremental global route.

==========================================  =============  ==================
Figure                                      Before         After
==========================================  =============  ==================
Pins over the slew limit (stage's reading)  80 on 24 nets  0
Buffers from ``repair_design``                             29 on 24 nets
Cells resized                                              3
Port buffers beside a partition edge                       3
Cells moved off partition rows                             15, at most 4.3 um
Instances new, moved or resized                            35
Nets touched, wires removed                                61, 29
Setup WNS at SS, hold WNS at FF (ps)        +19.2, +7.3    +19.2, +7.3
==========================================  =============  ==================

The three port buffers sit on ``rsp_tag[13]`` of ``u_bank1``,
``u_bank3`` and ``u_bank6``, whose wires ``repair_design`` left over the
limit.

Not run
-------

The machine was replaced in pass 0 of the slew stage's detailed route,
so the stage's route, the final stage and the sign-off checks of this
database did not run, and its reports were lost with the machine before
they were excerpted. The figures above were read from those reports
during the run. The flow at 275eda8 rebuilds every stage from a clean
checkout, which also runs ``make signoff`` from one for the first time.
