The flow on OpenROAD 26Q2, the design-rule repair session and the fill's lost polygons
======================================================================================

Flow run 26 is the flow run stage by stage in ``build/flow`` on a new machine, whose
OpenROAD is version 26Q2 (OpenSTA 3.1.0, KLayout 0.30.8). Its synthesis, floorplan,
placement and clock tree are those of commit 623a91d, whose flow is that of flow run 25;
global routing and the later stages are those of commits ee2a688 and d11f35c, and the
repair round's last session was run again by hand (below). Flow run 27 is ``make signoff``
on a clean checkout of ee2a688, which stopped in global routing.

Global routing stopped twice
----------------------------

With the flow of commit 623a91d, the global-route stage stopped after the flow's own
antenna repair::

   [INFO GRT-0302] Inserted 117 jumpers for 102 nets.
   [INFO GRT-0015] Inserted 273 diodes.
   ...
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

With that call skipped (``SKIP_ANTENNA_REPAIR = 1``) and the repair left to the balancing
hook with diodes only, the stage ended, but the detailed route found no routes::

   Error: detail_route.tcl, 8 Global routing failed, run `make gui_grt` ...

Diagnosis: every global route of the stage runs with ``-allow_congestion``, because the
router counts no track at 42 GCells at the east stack's clock pins (capacity 0, overflow 1
or 2 each, all on the data cache macros' clock branches and the delay cells ahead of them,
in this run and in the same stage with the old macro-clock rule). ``repair_antennas``
reroutes the nets that get a diode and takes its own ``-allow_congestion``; without it, its
reroute ended congested and left the router with no routes, so neither the estimate nor the
detailed route had any. Flow run 25, on the earlier machine, had no such overflow.

Fix (commit ee2a688): the repair runs last in the hook, as
``repair_antennas -diode_only -allow_congestion``. The stage then ended with 0 antenna
violations (246, 13, 2 and 0 over four iterations, 480 diodes) and the detailed route read
its guides.

Flow run 27, ``make signoff`` on a clean checkout of ee2a688, stopped in the same hook after
2,481 s::

   [INFO GRT-0012] Found 234 antenna violations.
   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net u_clock_reset.u_core_clock_mux_3.clk_test

The balancing holds 24 clock nets (``skew::insert`` holds the nets that it cuts), and a diode
on one of them is refused. Commit 54d7995 releases the held nets for the antenna repair and
holds them again; the release and the hold were run on the tree's database (24 nets, 24
held again), not through a global route. Commit d11f35c had been pulled into that checkout
at 15:01, during its global route; the files it changes are read only by later stages.

The two runs did not repeat each other. Both ran ee2a688's global-route stage on 8 threads,
from placements of the same files, and the hook's report before the antenna repair read WNS
-0.730 ns and TNS -16.5 ns in flow run 27 against -0.822 ns and -84.8 ns in flow run 26.
Flow run 27 ran beside flow run 26's repair round on the same 15 cores.

SRAM clock pins from each macro's own slack
-------------------------------------------

Flow run 25 moved every SRAM's clock to 0.8 ns ahead of the earliest ``clk_core`` register.
Commit ee2a688 moves each macro's clock until its worst write path and its worst read path
have the same slack, from global-route parasitics after the branch balancing. Both rules were
run on flow run 26's tree, the old one in a copy of the folder:

================================  ===================  =====================
Global route, slow corner         0.8 ns ahead         balanced per macro
================================  ===================  =====================
before the hook's setup repair    -0.807, -75.8        -0.807, -76.0
after it (the repair's figures)   -0.807, -18.3, 222   -0.807, -19.2, 236
data cache macros' clock pins     3.25 to 3.34 ns      3.53 to 3.62 ns
instruction cache macros          3.27 ns (moved)      2.72 to 2.93 ns (kept)
================================  ===================  =====================

The worst endpoints at global route are register to register (``fill_tag_half``,
``u_fill.state``, ``dbus_addr``), so neither rule changes the worst slack there; the new
rule gives the data cache's write paths 0.2 to 0.3 ns more and leaves the instruction cache
macros at the tree's arrival, where their read paths (0.9 to 1.4 ns of slack) were the
tighter side.

Estimates against extraction on one netlist
--------------------------------------------

The routed database of flow run 26 before its repair round was timed three ways at the slow
corner with the functional constraints: with its extracted parasitics (the round's first
extraction, 12% over nominal), with a fresh global route and the platform's layer RC, and
with the same global route and the resistance of the kit's extraction rules (0.69 ohm/um on
Metal1, 0.44 ohm/um on Metal2 to Metal5, 20 ohm a via as in the technology LEF) in place of
the platform's (8.5, 2.5, 1.5, 0.63 and 0.68 ohm/um, 2 ohm a via):

============================  ========  =======  ===============  ===============
Parasitics                    WNS (ns)  TNS      clk_core         SRAM clock pins
                                                 registers (ns)   (ns)
============================  ========  =======  ===============  ===============
extracted                     -1.023    -117.2   3.79 to 4.28     2.42 to 3.37
global route, platform RC     -0.823    -84.5    4.07 to 4.58     2.73 to 3.55
global route, rules' R        -0.771    -65.4    3.79 to 4.37     2.49 to 3.34
============================  ========  =======  ===============  ===============

The same endpoints fail in all three. The platform's resistance puts every clock arrival
about 0.3 ns late; with the rules' resistance the arrivals agree with extraction within
0.09 ns. The slack is 0.2 to 0.25 ns better in both estimates than extracted, which is at
least the 12% by which the sign-off's slow corner scales every wire and which no estimate
applies. The flow still uses the platform's values; an estimate with the rules' resistance
and the corner's scaling is the next change for the clock windows and the repairs before
routing, and has not been run through a flow.

Detailed route
--------------

32 minutes on 8 threads, no violation left; 413,595 vias; the router's antenna check found 18
nets.

Repair round
------------

Each session extracts the database that it starts from and repairs with one corner loaded.
Figures are the session's own, against the flow's limits (1.0 ns, 200 fF, 20% margin in the
last session); "after" is the resizer's estimate before the reroute:

=====================  =====================  =====================  ============
Session                Before                 After (estimated)      Rerouted
=====================  =====================  =====================  ============
setup, slow            -1.023, -117.2; hold   -0.450, -25.5; hold
                       -0.623; slew 549       +0.055; slew 341
hold, fast, func       hold -0.030            hold +0.051
hold, fast, shift      hold -0.088            hold +0.053
design rules, slow     -1.167, -126.5; hold   -1.083, -117.3; hold   908 nets
                       +0.189; slew 486,      +0.045; slew 220,
                       cap 361                cap 356
=====================  =====================  =====================  ============

The setup session's estimate does not survive the reroute: the next extraction at the slow
corner read -1.167 ns, as in flow run 24, because the resizer sees the nets that it adds
without wire. The design-rule session split three clock buffers over the fanout limit
(``clkbuf_1_0_0_clk_spi_g0`` and ``clkbuf_1_1_0_clk_spi_g0`` with 16 loads,
``clkbuf_leaf_0_u_bist_controller.clk`` with 10), held the hold passes' delay cells,
repaired ``test_mode``'s net with its case analysis lifted, inserted 139 buffers and resized
118 cells. Its antenna repair found 48 nets after the reroute, 1 after the first round and
none after the second.

The first run of that session wrote no database: ``eco.tcl`` was edited while the session
was reading it, and its last lines were read shifted (``invalid command name "verbose"`` at
the end). The session was run again by hand with the make target's arguments on the same
input (``eco_3.odb`` and its extraction), and its output copied to ``5_route.odb``.

Metal2 fill at the core's centre
--------------------------------

``klayout``'s ``fill_region`` hands back the unfilled parts of the polygons that took at
least one fill cell, and separately the polygons that took none. ``finish_gds.py`` passed no
region for the second, so every gap between routed wires too narrow for a 4.5 um square was
dropped before the outline fill. On the GDS of flow run 26's routed database before the
repair round, in the 800 um window from (800, 800) to (1600, 1600) um:

===================================================  ======
Metal2 in the window                                 Share
===================================================  ======
drawn (routes and via landings)                      17.90%
0.42 um clear of drawn Metal2                        31.23%
of that, 1 um wide or more                           22.83%
fill placed by the fill of flow run 25               5.75%
fill placed with the lost polygons kept (d11f35c)    15.49%
===================================================  ======

The kit's density deck (``run_drc.py --density_only``) on the two GDS files of the same layout:
M2Fil.h in two windows with the old fill, no violation with the new one. The kit's Metal and
Metal filler tables (``--table=metalnfiller --table=metaln``) found no violation on the new
fill. Drawn plus fill in the centre window went from 23.65% to 33.39%; the windows beside it
read 37.8% and 36.9%.

Sign-off of flow run 26
-----------------------

``signoff run signoff/escalante.toml -j 12`` on flow run 26's final database and sealed GDS,
after ``make finish``, with the pending list of release 1.0:

==============  ===============================================================================
Check           Flow run 26
==============  ===============================================================================
slack           setup func and bist -1.0735 ns at slow, 319 of 15,937 endpoints, TNS -128.5 ns,
                from ``u_data_cache.entry_decode[1].u_decode.check[5]`` to
                ``u_data_cache.u_fill.state[0]``; typical and fast met; hold met in every mode
                and corner; recovery, removal and output met
electrical      slew 62 pins at slow, 35 at typical, 17 at fast (worst
                ``u_data_cache.u_tag.u_macro`` ``A_DIN[32]`` 2.24 ns behind a ``buf_1`` that the
                design-rule session inserted), capacitance 5 pins at slow; fanout met
clocks          clock-pin slew one pin at typical, ``u_cpu.u_repeat.inject_used`` at 189 ps
antenna         none
routing         the bond-pad connections on TopMetal2 (the ``tool:`` row), as before
lvs             clean
drc             no marker (5,491 s); the kit's Pad.fR markers at its bond pads (1,145)
                noted and not counted
other checks    pass: power 98.3 mW, IR drop 0.78% on VDD and 0.73% on VSS, hold +0.024 ns
                worst; the shift variant (``-D variant=shift --only power,ir``) 28.6 mW,
                0.25% and 0.23%
==============  ===============================================================================

The own checks (``make own-checks``) passed on it: eight chains flushed, memory BIST done
18.4 us after ``bist_en`` with no failure, no unknown control output after reset, chains 896
to 924 flops (3.1%), 63.9% of the L, hold-fix area 1.43% (799 hold repair buffers and 64
other delay cells, 13,987 um2), and register clock spread at most 0.488 ns (``clk_core`` at
the slow corner; shift groups 0.347, 0.480, 0.124 and 0.384 ns).

``scripts/net_correlation.py`` on it: the 100 longest nets route at a median 1.00 of their
placement estimate, worst 1.59, four over 1.5 (flow run 24: worst 1.55, one over); all signal
nets 4.01 m estimated, 4.28 m globally routed and 4.43 m routed; 40 drivers over their
capacitance limit, all but the SRAM outputs pad nets.

The design-rule session on placement estimates (flow run 26b)
-------------------------------------------------------------

The session's 62 slow-corner slews came from the nets that it buffered itself: with extracted
parasitics loaded, the resizer gives a net that it creates no wire (``EST-0027 no estimated
parasitics. Using wire load models``), so a ``buf_1`` looked strong enough for a long route. The
session was run again on the same input (``eco_3.odb``) with placement estimates for every net
(commit 800e9fe; the first try stopped with ``EST-0104 inconsistent parasitics state``,
because the clock-buffer split edits the database behind the estimator, which is now
estimated again after it). It found 25 slew, 33 capacitance and 1 fanout violations against
312, 636 and 1 with extracted parasitics, inserted 73 buffers in 53 nets, resized 7 cells,
rerouted 632 nets, and its antenna repair went from 44 nets to 1 and to none. Its database
went through the finish steps in a copy of the folder, and ``signoff run --only
electrical,slack,clocks,antenna`` judged it:

==========================  ==========================  ==========================
Check                       Flow run 26                 Flow run 26b
==========================  ==========================  ==========================
setup, slow                 -1.0735 ns, 319, -128.5     -1.0328 ns, 307, -118.9
hold, fast                  met                         -0.0004 ns, 1 endpoint
slew, slow / typ / fast     62 / 35 / 17                28 / 10 / 0
capacitance, slow           5                           4
clock-pin slew, typical     1 pin, 189 ps               1 pin, 200 ps
antenna, fanout             none                        none
==========================  ==========================  ==========================

The 28 slews left are SRAM inputs behind small buffers on routes that the placement estimate
reads shorter, 0.60 to 0.99 ns against 0.595 ns; the four capacitance misses are SRAM
outputs at 65 to 70 fF against 64 fF. The hold miss is ``drain_addr[9]`` to
``u_data_cache.u_drain.slots[3].stored[45]``, a path that the session's resizing sped up
after the last hold session. DRC, LVS, power and IR drop were not run on flow run 26b.

The pending list was then written from these figures, and ``signoff run --only
electrical,slack,clocks,antenna,routing`` on flow run 26b's database with it ended SIGNOFF
PARTIAL with antenna passed and electrical, slack, clocks and routing open: every failing item
stands under a row, and no row is without one. ``runs/signoff.csv`` was renewed by ``signoff
run --record --only bench,size,design,sdc,exceptions,constrained,slack,power,routing`` on the
same database (setup -1.0328 ns, hold -0.0004 ns, power 98.3 mW, wire 4.398 m).

Stricter antenna deck
---------------------

The copy of the kit's antenna deck that counts a gate's wires cumulatively and credits only a
diode of more than 0.16 um2 (the ``sed`` of the sign-off command's notes) ran on flow run 26's
sealed GDS in 1,278 s. It flags 12 gates, 8 of them above the ratio of 220 that may stand,
with a worst cumulative ratio of 257 against 200 (flow run 25: 98 gates, 72 above 220, worst
511). The sign-off's own antenna check finds none on the same layout. The deck was not run on
flow run 26b.
