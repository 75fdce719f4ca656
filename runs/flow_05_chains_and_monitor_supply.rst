Chains by location, and the monitor's supply
============================================

Two faults of the earlier runs were fixed, and the flow was run again from synthesis
on a newer copy of the RTL (``HOLD_DEPTH`` 32).

The grid did not reach the dose monitor. A connectivity check of the earlier floorplan
gave::

  [WARNING PSM-0038] Unconnected shape on net VDD at (1836.680um, 1981.060um) - (1846.680um, 2181.060um), layer: TopMetal1.
  [WARNING PSM-0039] Unconnected instance u_dose_monitor/VDD at location (1841.680um, 2081.060um).
  [ERROR PSM-0069] Check connectivity failed on VDD.

The TopMetal1 straps meant for the monitor's pins were centred on the pins' left edge,
because pdngen's offset places a strap's centre line, and the VDD one then clashed with
an ordinary strap and was dropped. The grid also keeps off the monitor's outline, so
even a strap on the right line stops above the core edge. Now the ordinary TopMetal1
straps are offset so that the pin column falls midway between two of them, one strap
for each net is centred on its pin, and a hook after the grid joins each pin to its
strap with a TopMetal1 piece of the pin's width::

  [INFO FLW-0041] VDD pin of the dose monitor joined to its strap at 2184.34 um
  [INFO FLW-0041] VSS pin of the dose monitor joined to its strap at 2184.34 um

The floorplan check now runs ``check_power_grid`` on both nets, and failed on the
earlier database before the fix.

The chains are now ordered by location after a global placement of their own (see
"Flow bring-up: tool stops").

======================================  ==============  ==============
Figure                                  Run 3           Run 5
======================================  ==============  ==============
logic cells after synthesis             42,685          42,198
scan flops                              8,126           8,318
share of the L, floorplan               52.8%           52.9%
share of the L, placed                  60.8%           60.2%
worst setup slack, slow corner          -1.66 ns        -1.26 ns
total negative slack                    -263 ns         -202 ns
violating endpoints                     --              524
worst hold slack, fast corner, ideal    -0.61 ns        -0.46 ns
check_power_grid VDD and VSS            failed          passed
======================================  ==============  ==============

An early sign-off run on the placed database, with the port entries described in
"Core sized to 52% of the L", passed lock, sdc, constrained and exceptions.

Worst paths of run 5, by the units they start and end in:

===============================================  ==========  ==========
From, to                                         Worst (ns)  Endpoints
===============================================  ==========  ==========
``u_load_store.m4_forward`` to issue             -1.26       312
``u_data_cache.u_fill.state`` to inject flags    -1.19       2
``u_bist_controller.port_data`` to hold macro    -1.19       15
``u_data_cache.u_fill.state`` to data macros     -0.95       6
``u_fetch`` internal and macro enables           -0.55       3
``u_data_cache.entry_decode`` to the drain       -0.33       163
===============================================  ==========  ==========

Runtime on 8 threads: floorplan 38 s, stitching with its own global placement 1 min
59 s, timing-driven global placement 3 min 28 s, resize 17 s, detailed placement 30 s.

Not checked: chain balance (the groups hold 1,701, 1,321, 2,594 and 2,702 flops), routing,
the clock tree.
