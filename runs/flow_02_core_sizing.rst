Core sized to 52% of the L
==========================

The core was sized from the synthesized area so that cells and SRAMs fill 52% of the
L, which is the core square less its northeast corner of 30% by 30%. The RTL was a
copy taken at one moment, with ``HOLD_DEPTH`` at 32.

Sizing
------

With 724,067 um2 of cells after buffer removal and 759,957 um2 of SRAMs, the L needs
2.81 mm2, so the square core is 1,757.8 um on a side (3,662 sites by 465 rows). The
floorplan step reported::

  [INFO FLW-0022] L 2810451 um2, cells 724067 um2, macros 759957 um2, utilization 52.8%
  [INFO FLW-0011] scan: 8126 registers swapped to scan flops, 6 kept off the chains

The six flops left out are the test controller's own.

The die is set by the south side, which carries 24 pads of 80 um: 1,920 um of pads,
plus a 180 um corner cell, a 70 um bond pad and a 70 um seal-ring offset at each end,
gives 2,560 um. Another 40 um leaves an I/O filler of 1 to 2 um between every pair of
pads, because some of the kit's supply pads break its rules when they abut a
neighbour, so the die is 2,600 um square. The pad ring's inner edge is then 320 um in
from the die edge, and the centred core keeps 99 to 103 um from it, of which the core
ring takes 28.5 um.

Hold-buffer depth
-----------------

The same RTL was synthesized with the package's ``HOLD_DEPTH`` changed in a copy:

==========  ===========  ==========
HOLD_DEPTH  logic cells  flip-flops
==========  ===========  ==========
16          40,008       7,692
32          42,869       8,133
48          45,864       8,574
==========  ===========  ==========

Each entry costs about 180 cells and 28 flops. No depth in the allowed range reaches
32,000 cells. The nearest is 16, at 40,000.

Placement
---------

========================================  ===============
Figure                                    Value
========================================  ===============
placed cells and SRAMs, share of the L    59.5%
buffers added by repair_design            8,945
overflowed tiles, placer's estimate       14.3%
worst setup slack, slow corner            -13.46 ns
total negative slack                      -25,467 ns
violating endpoints                       4,012
worst hold slack, fast corner, ideal      -0.46 ns
========================================  ===============

Chains came out at 848, 849, 659, 660, 1,256, 1,257, 1,298 and 1,299 flops, which
follow the groups' flop counts (1,697, 1,319, 2,513 and 2,597). The groups are set by
which clock mux feeds each register in the RTL, so balancing them to 5% means moving
register banks between groups there.

The worst paths, by the units they start and end in, before any timing repair:

==========================================  ==========  ==========
From, to                                    Worst (ns)  Endpoints
==========================================  ==========  ==========
load_resp_valid to the cpu queue            -13.46      250
load_resp_valid to the hold buffer          -10.64      718
load_resp_valid to the re-execution queue   -9.58       1,456
data cache drain, within itself             -8.11       85
hold buffer, within itself                  -6.40       174
bist port_data to the wrappers' bist_fail   -6.27       8
data cache drain to the data macros         -6.09       216
instruction cache address to its tag flops  -4.77       66
issue to execute                            -4.67       69
==========================================  ==========  ==========

The first three share one path: ``load_resp_valid`` feeds the stall logic, whose
result selects the queue head and every hold-buffer entry in the same cycle, about 45
gates deep. These are RTL paths, far beyond what sizing can recover.

The placer's overflow estimate overstates the load. A global route of this placement,
before the clock tree and with the platform's layer adjustment, ended without
overflow::

  Metal2          962903        254241           26.40%             0 /  0 /  0
  Metal3         1145709        264763           23.11%             0 /  0 /  0
  Metal4          967372         78219            8.09%             0 /  0 /  0
  Metal5         1147913         57724            5.03%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 5913604 um

An early sign-off run on this database (``--early``, with port entries for the
drivers, loads and test budgets added to a copy of the configuration) passed lock,
sdc, constrained and exceptions in all four modes.

Timing repair after placement (the flow's optional ``3_6`` step, 5% of the violating
endpoints) was stopped after ten minutes in its first pass, because it had not
finished one iteration.

Runtime on 8 threads of a loaded machine: synthesis 54 s, floorplan 33 s, placement
3 min 50 s, global route 2 min 44 s.

The chains of this run were stitched before any cell was placed (see "Flow bring-up:
tool stops"), so their order was not by location and the wire figures include long scan
nets. Not checked: detailed routing, clock tree, hold after the tree.
