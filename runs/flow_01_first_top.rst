First top through placement
===========================

The first complete top (pad ring, eleven SRAMs, dose monitor black box, units partly
filled in) went through synthesis, floorplan, scan insertion and placement with the
plan's core of 1,732 um square on a 2,600 um die.

Synthesis
---------

Yosys with the ABC area script, flat, mapped for the slow corner. Counts exclude pads,
macros and ties. ABC's buffers are removed at the floorplan step.

=====================  ============
Figure                 Value
=====================  ============
logic cells            43,017
flip-flops             7,622
ABC buffers            49,205
cell area, no buffers  700,643 um2
=====================  ============

The logic is a third above the plan's 32,000 cells, so the hold-buffer depth alone
cannot bring the count to the plan (see the second record).

Placement
---------

The floorplan step reported ``L 2726230 um2, cells 700643 um2, macros 759957 um2,
utilization 53.6%``. Global placement ended with 10.6% of the routing tiles
overflowed in its own estimate.

Placed timing at the slow corner, ideal clocks, 5% derates and 0.2 ns uncertainty::

  worst slack max -19.526
  tns max -23156.814
  worst slack min -0.456

The worst path ran from ``mem_dq[7]`` through ``u_scan_in_buffer_7`` into the scan
input of the first flop of chain 7, timed at ``clk_core`` with the bus input delay of
14 ns. The sg13g2 scan flops keep their ``SCD`` setup and hold checks whatever
``SCE`` is, so every chain's first flop picked up a memory pin as a functional
path. The functional constraints now hold the outputs of the eight scan-in buffers at
0 by case analysis. A false path through them was tried first: it left the eight
``SCD`` pins as unconstrained endpoints.

The same run showed ``check_setup`` warnings for ``rst_n``, ``bist_en``, ``scan_en``,
``alarm``, ``bist_done`` and ``bist_fail``. The asynchronous inputs now carry an
input delay that only marks them as inputs, with the ``set_max_delay`` bound
replacing their timing, and the status outputs have a budget against ``clk_core``.

==========================  ==============  ==============
Figure                      Before          After (run 2)
==========================  ==============  ==============
worst setup slack           -19.53 ns       -13.46 ns
worst path                  mem_dq to SCD   RTL, cpu stall
unconstrained endpoints     7,662           9 (then 1)
==========================  ==============  ==============

Not checked in this run: routing, clock tree, hold after the tree.
