Full RTL through placement
==========================

The committed RTL that closes the first timing gaps (scan groups rebalanced in the RTL,
``HOLD_DEPTH`` 32) went through the whole flow as ``make place`` runs it, from a copy
of that commit's ``rtl/``.

Synthesis and floorplan
-----------------------

=======================================  ==============
Figure                                   Value
=======================================  ==============
logic cells (no buffers, ties, pads)     41,178
flip-flops                               7,722
ABC buffers, removed at the floorplan    12,152
cell area after buffer removal           691,014 um2
cells and SRAMs over the L, floorplan    51.6%
scan flops (test controller's 6 aside)   7,716
cells and SRAMs over the L, placed       58.4%
=======================================  ==============

The core stays at 1,757.8 um square, sized in "Core sized to 52% of the L". The
cell count moved between 40,867 and 43,017 over the day's RTL, so the core has not
been resized.

A later copy of the RTL (run 11) was also synthesized with the package's ``HOLD_DEPTH``
changed in a copy:

==========  ===========  ==========
HOLD_DEPTH  logic cells  flip-flops
==========  ===========  ==========
16          38,122       7,296
32          41,171       7,738
48          43,901       8,181
==========  ===========  ==========

At 16 the cells and SRAMs would fill about 50% of the L, still inside the floorplan
check's 52 +/- 2%.

Scan
----

The chains hold 850, 851, 1,012, 1,013, 996, 996, 999 and 999 flops. Groups 1 to 3
are within 2% of each other, and group 0 (fetch, instruction cache, scrubber, SPI and
bus interface, 1,701 flops) is about 300 flops short of them, so the floorplan check
fails on a 19% spread. Moving about 300 flops into group 0, for example a register bank of the
data cache's fill or drain path, would bring all four within 5%. Group 0 has the
only two lockup latches, where each of its chains passes from the core clock's tree
to the bus or SPI clock's tree.

Timing
------

Placed, slow corner, ideal clocks, 5% derates and 0.2 ns uncertainty::

  worst slack max -2.057
  tns max -31.304
  worst slack min -0.651

46 endpoints fail setup:

==============================================  ==========  ==========
From, to                                        Worst (ns)  Endpoints
==============================================  ==========  ==========
``u_bist_controller.port_data`` to hold macro   -2.06       22
``u_data_cache.entry_decode`` to the drain      -0.14       16
``u_cpu.held_row`` to ``u_cpu.bypass_value``    -0.07       8
==============================================  ==========  ==========

``port_data`` is one flop that drives the BIST data input of all eleven macros, 544
pins spread over the die. Repair for fanout strung it through 17 buffers in series,
11 of them ``sg13g2_buf_1``, and the hold macro at the east edge is at the end of the
string (9.8 ns). Everything else is within 0.14 ns. The hold figure is the macros'
input hold (0.38 ns at the fast corner, 1.02 ns at the slow one), which the flow
repairs after the clock tree.

Setup repair at placement
-------------------------

A limited setup repair (``repair_timing -setup``, at most 10 passes) was added at the
end of detailed placement, followed by legalization, and the last placement step was
run again on the same database. It took 48 s::

  [INFO RSZ-0094] Found 46 endpoints with setup violations.
      final |       3 |       6 |        2 |      0 |     2 |    +0.0% |   -0.002 | ...
  [INFO RSZ-0059] Removed 3 buffers.
  [INFO RSZ-0040] Inserted 2 buffers.
  [INFO RSZ-0051] Resized 6 instances: 6 up, 0 up match, 0 down, 0 VT

==============================  ==============  ==============
Figure                          Before          After
==============================  ==============  ==============
worst setup slack               -2.06 ns        -0.06 ns
total negative slack            -31.3 ns        -0.23 ns
worst path                      bist data       drain decode
worst hold slack, ideal clocks  -0.65 ns        -0.65 ns
==============================  ==============  ==============

The remaining paths run from ``u_data_cache.entry_decode[0]`` into the fill state and
the drain's write word, 57 ps short. An early sign-off run on the placed database, with
the port entries described in "Core sized to 52% of the L", passed lock, sdc,
constrained and exceptions.

The whole flow was then run once more from an empty build folder, with the setup
repair in place, and gave the same slack to the picosecond. Its runtime on 8 threads
of a shared machine:

===========================================  ==========
Step                                         Time
===========================================  ==========
synthesis                                    45 s
floorplan, pads, scan flops                  42 s
macros, rows, grid                           7 s
stitching, with its own global placement     1 min 10 s
timing-driven global placement               2 min 30 s
resize                                       17 s
detailed placement and setup repair          41 s
``make place`` in all                        6 min 31 s
===========================================  ==========

Not checked: routing, the clock tree, hold repair.
