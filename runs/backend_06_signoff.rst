Sign-off on the routed layout
=============================

The full sign-off ran on flow run 23 (back-end run 15) with ``signoff run
signoff/escalante.toml -j 8``, and the shift power variant with ``-D variant=shift --only
power,ir``. The configuration was then completed in three steps, each rerun with ``--only``
on the same layout: the lockup latches and every clock domain crossing were listed, scan was
named as inserted after synthesis, and the constraints' board load and pad budgets were
corrected.

========================  ===========  ==================================================
Check                     Result       Figure or cause
========================  ===========  ==================================================
lock, design, size        pass
bench, coverage           pass         97.6% of lines, 97.1% of branches
mutants                   pass         28 of 30, 19 of 20 in control logic
gatesim                   pass         22 of 22 (synthesized and final netlists)
equiv, rtl                pass         after scan was listed as inserted (first run:
                                       7,248 registers differed)
structure, crossings      pass         after the lockup latches and 8 crossing entries
                                       were listed (first run: 539 unlisted crossings
                                       in func)
placement, macros, grid   pass
parasitics, corners       pass
sdc, constrained          pass         after the pad budgets were set against the clock
                                       pins and the board load to 2 pF
power                     pass         108.7 mW workload, 32.0 mW shift (5 pF);
                                       99.1 mW workload with 2 pF
ir                        pass         0.99% VDD, 0.96% VSS workload; 0.30% and 0.26%
                                       shift; limit 1.6%
slack                     fail         setup -16.93 ns slow, hold -0.62 ns fast (func),
                                       hold -1.72 ns slow (shift)
electrical                fail         1,012 slew and 244 capacitance pins over at slow
clocks                    fail         7 clock pins over 150 ps at typical
antenna                   fail         578 nets
routing                   fail         73 nets on TopMetal2: the bond-pad connections
lvs                       pass         27 of 28 items (the one left was its pending row)
drc                       fail         3 M2Fil.h windows: Metal2 with fill 21.0%
                                       against 25% at the core's centre
========================  ===========  ==================================================

The setup miss is not a logic depth problem. The worst path reads::

     3  542.9846    6.9071    4.8989    9.4030 ^ _56282_/Y (sg13g2_nor2_1)
     6  847.9566    8.0211    9.2105   18.6134 v _57885_/Y (sg13g2_inv_1)
                                      -16.9296   slack (VIOLATED)

An inverter of drive 1 drives 848 fF of routed wire with an 8 ns slew. The flow repaired
slew, capacitance and timing with placement parasitics only, and skipped the repair at
global route after it had run 25 minutes without converging ("Global route and its
repair"). The same nets give the electrical misses, the SRAM inputs' slews at the typical
corner (setup -6.01 ns there) and the recovery miss on the core reset. The next pass repairs
design rules on global-route parasitics and timing on extracted ones, as an ECO on the
routed database. A scratch ``repair_design`` on a copy of the routed database, with the
sign-off's slow-corner parasitics read in, found 367 slew and 199 capacitance violations,
inserted 49 buffers, resized 99 cells and took the slow setup WNS from -16.93 to -12.23 ns,
without rerouting and with estimated wires on the changed nets. It is not part of the layout.
Tighter slew and capacitance limits from placement on are the first thing to try.

The hold misses in functional mode are scan inputs between registers whose clocks moved
apart after routing: the extracted spread of ``clk_core`` is 1.44 ns against 0.40 ns
estimated after the tree. In shift and capture mode they are test inputs (``spi_mosi``)
timed against the shift clocks' pins, a budget that came in after the flow's shift hold
passes had run.

The 73 nets above Metal5 are the pads' bond-pad connections on TopMetal2. The router's own
totals for flow run 23 are 0 um on TopMetal1 and TopMetal2, so this item is listed as a fault
of the check.

A last run with ``--record`` and the final configuration (bench, size, placement, routing,
power, slack and the constraint checks) wrote the main figures to ``runs/signoff.csv``.

The whole first run took 68 minutes at -j 8, most of it in DRC, whose extra rules run flat on one
thread. Not run: the kit's stricter antenna deck on the GDS.
