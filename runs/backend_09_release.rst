Clean-checkout build and sign-off of the new floorplan
======================================================

Flow run 25 is ``make signoff`` run once, in one piece, on a fresh clone of commit 56dba2b in
its own folder: synthesis, the floorplan with its macro stacks, placement, the clock tree
with its hold passes, global routing with repair, branch balancing, the SRAM clock pins and
antenna repair, detailed routing, the repair round on extracted parasitics, the GDS with seal
ring and fill, the hand-off views and their read-back, the full sign-off of both power
variants, the own checks and the generated documents. Flow run 24 is the same flow run stage
by stage in ``build/flow`` while it was written.

Stage by stage
--------------

=================================================  ========  =========  ============================
Point (slow corner, functional constraints)        WNS (ns)  TNS (ns)   Other
=================================================  ========  =========  ============================
placed, ideal clocks                               -0.044    -0.106     59% of the L
after the tree and the hold passes, placement      -0.187    -0.763     hold +0.059 ns (fast, shift)
global route, after repair and balancing           -1.075    -74.5      0 overflow, 0 antenna
repair round, slow pass, extracted, before         -1.012    -78.2      hold -0.951 ns (slow)
repair round, slow pass, after (estimated)         -0.258    -1.92      hold +0.108 ns (slow)
read-back of the hand-off views, extracted         -0.878    -19.3      107 endpoints
=================================================  ========  =========  ============================

The branch balancing took ``clk_core`` from 2.224 to 0.422 ns after the tree, and from 1.180
to 0.504 ns on global-route parasitics. Detailed routing ended with no violation after
31 minutes, and each pass of the repair round rerouted the nets that it touched with no
violation left.

Runtimes
--------

=============================================  ============
Stage (8 threads)                              Minutes
=============================================  ============
synthesis                                      1
floorplan                                      0.5
placement                                      7.5
clock tree and hold passes                     9
global route, repair, balancing, antennas      40
detailed route                                 31
repair round (three passes)                    31
finish, seal ring and fill                     5
views, one session a corner and a mode         3
read-back of the views in OpenSTA              3
sign-off, functional variant (-j 8)            96
sign-off, shift variant (power and IR drop)    6
own checks                                     8
all of ``make signoff``                        233
=============================================  ============

The whole run took 13,957 seconds. Part of it ran beside the stage-by-stage runs of flow
run 24 on the same 15 cores, which slowed detailed routing and the sign-off's design-rule
decks, the longest of which took 96 minutes (5,735 seconds for all decks).

Sign-off
--------

``signoff run signoff/escalante.toml`` within ``make signoff`` ended SIGNOFF FAIL: 22 checks
passed, among them design, size, bench (16 of 16), coverage, mutants, gatesim, equivalence,
RTL, structure, crossings, placement, macros, grid, parasitics, corners, sdc, constrained,
exceptions, power, IR drop, LVS and goals (store interval 2.000, die area 6,760,000 um2).
Failed or open:

=============  ==================================================================
Check          Flow run 25
=============  ==================================================================
slack          setup func and bist -0.878 ns at slow, 107 endpoints; hold shift
               and capture -0.053 ns at fast, one endpoint; recovery, removal,
               output setup and every other mode and corner met
electrical     slew 63 pins at slow, 21 at typical, 5 at fast; capacitance one
               SRAM output at slow; fanout two SPI clock buffers with 16 loads
clocks         clock-pin slew met; failed only on flow run 23's pending row,
               which no longer had anything under it
antenna        54 nets
routing        the bond-pad connections on TopMetal2 (a fault of the check)
drc            one M2Fil.h window at 23.6% against 25%
record         the figures moved from flow run 23's record
=============  ==================================================================

``signoff/pending`` then held flow run 23's rows, so the new fanout items failed rather than
stood open, and rows with nothing under them failed too. The pending list was then written
from this run, and ``signoff run --record --only`` on the same layout renewed
``runs/signoff.csv`` and showed slack, electrical, antenna and routing as open.

The shift variant passed power (28.6 mW) and IR drop (0.24% on VDD, 0.22% on VSS). The
project's own checks all passed on the final netlist and database: eight of eight chains
flushed, memory BIST done 18.4 us after ``bist_en`` with no failure, no unknown control
output after reset on RTL or netlist, chains 896 to 924 flops (3.1%), 63.8% of the L,
hold-fix area 1.50%, and register clock spread at most 0.593 ns (``clk_core`` and shift
group 3 at the slow corner, extracted with nominal wires).

Estimates against routes after the redesign
-------------------------------------------

``scripts/net_correlation.py`` on the routed layout of flow run 24, the same flow stage by
stage:

==========================================  ======================  ======================
Figure                                      Flow run 23             Flow run 24
==========================================  ======================  ======================
100 longest nets, routed / estimate         median 1.01, worst      median 1.01, worst
                                            3.91, 25 over 1.5       1.55, 1 over 1.5
all signal nets, estimate and routed        3.53 m and 5.06 m       4.01 m and 4.40 m
50 worst nets by slack, routed / estimate   median 1.04, worst      median 1.04, worst
                                            17.56, 14 over 1.5      5.47, 5 over 1.5
drivers over their capacitance limit        250                     39, all pad nets but
                                                                    one SRAM output
==========================================  ======================  ======================

Attempts at the remaining setup miss
------------------------------------

Three attempts were made at the setup miss, each from a different cause:

1. Repair with global-route parasitics and the branch balancing redone on them, after the
   floorplan put the routes back on their estimates (flow runs 24 and 25). Setup went from
   -16.93 ns (flow run 23) to -0.878 ns extracted.
2. The SRAM clock pins moved after global routing from about 2 ns to 0.8 ns ahead of the
   earliest register, which took the global-route TNS from -101 to -74 ns. Extraction reads
   the macros' short branches about 1 ns faster than the global route, so in flow run 25 the
   worst path still launches at 4.33 ns and its macro captures at 2.74 ns.
3. The clock windows redone with extracted parasitics in the repair round, on flow run 24:
   ``clk_core`` went from 0.754 to 0.390 ns and the macros to 3.55 to 3.73 ns, and the
   repair's own estimate was -0.397 ns, but after the reroute the extracted figure was
   -1.245 ns with TNS -183 ns, against -1.163 ns and -93 ns before the pass. The resizer
   sees the nets that it adds without wire, and cannot rebuffer nets that carry only
   extracted parasitics (RSZ-0075); the global routes kept in the routed database no longer
   match its nets (RSZ-0074). This attempt was left out of the flow.

The remaining paths are about 20 gates of the data cache's control logic into the macros'
enables and into the fill and drain state. An ECO that can rebuffer with routed wires, or a
retimed stage in that logic, would be needed next.

Stricter antenna deck
---------------------

The copy of the kit's antenna deck that counts a gate's wires cumulatively and credits only a
diode of more than 0.16 um2 (the sign-off command's notes give the ``sed`` that makes it) ran
on flow run 25's sealed GDS in 22 minutes. It flags 98 gates, 72 of them above the ratio of
220 that may stand, with a worst cumulative ratio of 511 against 200. The sign-off's own
antenna check reports 54 nets on the same layout. Both come from nets that the repair round
rerouted after the antenna repair at global route; the round has no antenna repair of its own.
