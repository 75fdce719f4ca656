Detailed route, first pass
==========================

Detailed routing starts from the global route without repair ("Global route and its repair",
run 7). Before it, ``flow/route_decap.tcl`` runs the flow's own drop analysis and places
decap::

   Total power      : 1.36e-01 W
   Worstcase IR drop: 4.93e-03 V
   Percentage drop  : 0.46 %
   [INFO DPL-0056] Placed 6704 decap cells. Total capacitance: 0.006000

That analysis feeds the grid over all its top straps, so its 0.46% says nothing of the drop
from the pads.

The router's first pass took 26.8 minutes on 8 threads and left 67,388 violations, most of
them shorts and spacing on Metal2::

   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        0      0  10582      0    340      0    115      0    163
   Recheck            102      0   6197      0   3511      0    817      0    593
   Short                0     79  36016    227   7632     31    489     22    443

Global routing had filled Metal2 to 26% with an adjustment of 0.05, so it saw no overflow
while the cells' pin access on Metal2 had no room left. Pin access also reported 762 macro
pins off the routing grid (``DRT-0418``) on the four data cache macros, two instruction cache
data macros and the instruction cache tag macro, which are placed at offsets that miss the
0.48 um Metal2 and Metal4 pitch.

The second iteration took 18.8 minutes and brought the count to 42,008::

   Viol/Layer      Metal2   Via2 Metal3 Metal4 Metal5
   Metal Spacing    11077      0    257    109     14
   Short            27224      5   2725    412    183

The pass had been set to end after its iterations 0 to 2 and to skip antenna repair after
routing, so that the layout would reach the finish with its violations counted. A pass of 64
iterations had been started first and was stopped after 6 minutes, when its first iteration
was seen to need about 25 minutes. The third iteration was stopped at 10% when time ran
out, so no routed database was written, and the finish, the GDS with seal ring and fill, the
views and sign-off on the routed layout were not run.

==========================  ============  ============
Figure                      iteration 0   iteration 1
==========================  ============  ============
violations                  67,388        42,008
Metal2 shorts               36,016        27,224
Metal2 spacing              10,582        11,077
runtime (8 threads)         26.8 min      18.8 min
==========================  ============  ============

For the next pass the global-route hook sets adjustments of 0.65, 0.5, 0.15 and 0.15 on
Metal2 to Metal5, and the router runs to its own end. Neither has been run yet. The macros'
offsets belong to the floorplan.
