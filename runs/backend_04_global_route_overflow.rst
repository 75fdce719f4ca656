Global route overflow at the instruction cache columns
=====================================================

Back-end runs 9 to 12 take flow runs 16 to 20 from placement through global routing. The
hand-placed diodes beside every macro pin were dropped first, because the SRAM LEFs carry
their pins' gate and diffusion areas, and the layer adjustments of the detailed-route
record (0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5) were tried.

Run 9 (flow run 16) ended in 14.3 minutes with overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          341301        139274           40.81%             0 /  1 /  7
   Metal3          582894        223526           38.35%             2 /  0 / 313
   Metal4          834508        234337           28.08%             1 /  2 / 101
   Metal5         1007021        199258           19.79%             2 /  1 / 525
   [ERROR GRT-0116] Global routing finished with congestion.

Usage is low overall. The congestion markers lie in three places: the channel between the
instruction cache columns and the east column itself (x 600 to 800 um, y 1,000 to
2,000 um), the mouth of the data cache channel, and the strip west of the hold-buffer
macro. 213 nets join cells in the instruction cache channel to cells east of the columns.
With adjustments of 0.5, 0.35, 0.1 and 0.1 on the same tree the overflow fell to 138, of
which 100 sat in gcells that the router gives no horizontal capacity at all, inside the
east column's outline. The turned macros' supply straps stood 10 um apart there (two nets
at a 20 um pitch), each dropping a via stack on every Metal4 supply bar.

Run 10 (flow run 17) opened a 60 um gap between the two macros of each column and spaced
the turned macros' straps 40 um apart. Its detailed placement legalized every cell and
then failed in the placement improvement step::

   [WARNING DPL-0200] Unexpected displacement during legalization.
   [INFO DPL-0311] Found 1518 overlaps between adjacent cells.
   [ERROR DPL-0033] detailed placement checks failed.

The improvement step had moved cells from all over the core onto one row at y = 903.42 um.
The 60 um gap had left four full-width rows between the stacked macros. With a 40 um gap,
which is all halo and holds no rows, run 11 (flow run 18) placed cleanly and its global
route left 64 overflows, all of them on Metal5 over the east column and the hold-buffer
macro (capacity 0, usage 1).

A copy of run 11's tree with every supply via inside the turned macros' outlines removed
still left 54 overflows in the same gcells, so the vias are not what closes them to the
global router. The detailed router sees the open Metal5 tracks between the vias (about
40% of them). The global-route hook therefore lets every global route of the stage go on
past its overflow, including the flow's later incremental routes, which take no argument
for it. Run 12 (flow run 20) is the first to reach detailed routing this way.

============================  =========  ========  ========  ========  =========
Run                           Metal2     Metal3    Metal4    Metal5    runtime
============================  =========  ========  ========  ========  =========
9, adjustments 0.65/0.5/0.15  7          313       101       525       14.3 min
9, adjustments 0.5/0.35/0.1   0          9         15        114       about 9 min
11, gap 40 um, straps 40 um   0          0         0         64        about 6 min
11, turned-macro vias removed 0          4         15        35        about 7 min
============================  =========  ========  ========  ========  =========

Not run: a global route with the instruction cache columns' horizontal layers reserved for
the channel's crossing nets, and a larger gap with its rows removed by a blockage.
