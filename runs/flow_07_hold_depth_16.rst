Core resized for HOLD_DEPTH 16
==============================

The package's ``HOLD_DEPTH`` went from 32 to 16, the allowed depth nearest the plan's
32,000 cells. Run 12 placed that RTL in the old core and run 13 in a core resized to
52% of the L. Both ran from an empty build folder.

Synthesis
---------

=======================================  ==============
Figure                                   Value
=======================================  ==============
logic cells (no buffers, ties, pads)     38,122
flip-flops                               7,296
ABC buffers, removed at the floorplan    11,227
cell area after buffer removal           649,029 um2
=======================================  ==============

Sizing
------

In the old core of 1,757.8 um the floorplan step reported 50.1% of the L, inside the
check's band but two points under the plan. With 649,029 um2 of cells and 759,957 um2
of SRAMs, 52% needs an L of 2.710 mm2, so a square core of 1,725.6 um, rounded up to
3,599 sites by 457 rows (1,727.5 um by 1,727.5 um). The core is centred on the 2,600 um
die, 115 to 118 um inside the pad ring::

  [INFO FLW-0120] corner kept out: (1645.44, 1640.52) to (2163.84, 2162.16) um
  [INFO FLW-0122] L 2713804 um2, cells 649029 um2, macros 759957 um2, utilization 51.9%

In the smaller core the hold-buffer macro, two halos below the corner, would have come
within 14 um of the upper data cache row. It now stands one halo below the corner,
which leaves 34 um above that row. The corner holds no rows, so one halo is enough on
that side.

Results
-------

==========================================  ==============  ==============
Figure                                      Run 12          Run 13
==========================================  ==============  ==============
core side                                   1,757.8 um      1,727.5 um
cells and SRAMs over the L, floorplan       50.1%           51.9%
cells and SRAMs over the L, placed          56.6%           58.5%
worst setup slack, slow corner              -0.009 ns       -0.020 ns
total negative slack                        -0.015 ns       -0.020 ns
worst hold slack, ideal clocks              -0.51 ns        -0.58 ns
overflowed tiles, placer's estimate         14.2%           14.3%
==========================================  ==============  ==============

Run 13 has one failing endpoint, from ``u_data_cache.entry_decode[0]`` to
``load_data[22]``, 20 ps short after the setup repair at the end of placement.

The chains are the same in both: 850, 851, 836, 837, 995, 996, 962 and 963 flops,
groups of 1,701, 1,673, 1,991 and 1,925. The spread is 19%, so the floorplan check
still fails on chain balance. Every other check passes on run 13. Bringing the groups
within 5% means moving about 120 flops into group 0 and 150 into group 1, from groups 2
(170) and 3 (100), which leaves each group near 1,820.

A global route of run 13's placement (before the clock tree, the platform's layer
adjustment) ended without overflow, with 5.41 m of wire and Metal2 at 23.9% of its
capacity. An early sign-off run on it, with the port entries described in "Core sized
to 52% of the L", passed lock, sdc, constrained and exceptions.

Runtime of run 13 on 8 threads: synthesis 40 s, floorplan 20 s, stitching with its
own global placement 49 s, timing-driven global placement 3 min 13 s, resize 14 s,
detailed placement and setup repair 40 s; 6 min 12 s for ``make place``.

Not checked: detailed routing, the clock tree, hold repair, IR drop.
