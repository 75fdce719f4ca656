Sizing on extracted parasitics, a last hold session, and clean-checkout builds
==============================================================================

The experiments below ran on flow run 26b's routed database (the repair round's output
after its design-rule session on placement estimates, commit 800e9fe), on flow run 26's
database before the repair round and on flow run 28's repair-round output, in folders of their
own under ``/var/cache/escalante``, with 4 threads each (flow run 28c's hold session 8),
beside flow runs 28 and 29. Their figures come from the repair round's own
extraction (``flow/eco_extract.tcl``: the kit's extraction rules, scaled by 1.12 at the slow
corner and 0.88 at the fast one) and a plain timing session on it with one corner and one set
of constraints loaded, not from the sign-off, except where a sign-off run is named. On flow
run 26b's database that session reads setup -1.0676 ns at the slow corner (TNS -122.8) where
the sign-off read -1.0328 ns, and hold +0.012 ns at the fast corner where the sign-off read
-0.0004 ns. Its slew and capacitance counts are against the constraints' own limits (1.0 ns
and 0.2 pF on every net, tighter than Liberty's for most cells), so they are higher than the
sign-off's, which judges Liberty's.

Flow run 28 is ``make signoff`` on a clean checkout of e364cb4 (the flow of flow run 26b) and
flow run 29 the same on a clean checkout of 30daee0 (the round with the sizing sessions, as
it stood before commit 83a87c1), each on 8 threads;
they ran side by side from 18:37 and 19:39.

The routing check's tool row, again
-----------------------------------

The sign-off command is now version 1.6d. ``signoff run --only routing`` on flow run 26's
database reports the same 73 nets above Metal5 as 1.6 did: the chip's ports, which the
database places on the bond pads' TopMetal2 (``alarm`` at 1952, 2495 um and so on), and no
router wire on TopMetal1 or TopMetal2. The row stays open with its ``tool:`` reason.

Why the SRAM inputs miss their slew limit
------------------------------------------

The 28 SRAM input pins that flow run 26b's sign-off found over their 0.595 ns limit at the
slow corner are all driven by placement-stage buffers (``place*``, ``wire*``) of size 1 or 2.
On the same database, placement estimates and extraction read their slews as follows
(worst six):

=============================================  ===========  =========  =========
Pin                                            Driver       Estimate   Extracted
=============================================  ===========  =========  =========
``u_cpu.u_hold.u_macro.u_macro/A_DIN[40]``     buf_2        0.304 ns   0.992 ns
``u_cpu.u_hold.u_macro.u_macro/A_DIN[44]``     buf_2        0.277      0.972
``u_data_cache.u_tag.u_macro/A_DIN[32]``       buf_2        0.412      0.960
``u_cpu.u_hold.u_macro.u_macro/A_DIN[43]``     buf_2        0.286      0.958
``u_data_cache.u_tag.u_macro/A_BIST_ADDR[7]``  buf_2        0.331      0.913
``u_cpu.u_hold.u_macro.u_macro/A_DIN[46]``     buf_2        0.250      0.891
=============================================  ===========  =========  =========

The estimates are a third of the extracted slews, so the design-rule session, which works on
estimates, saw nothing to repair there. The route of the first one shows why: its driver
stands 265 um west and 108 um south of the pin (373 um apart), and the router took it east on
Metal5 to x = 2,218 um, north on Metal4 over the macro's edge and back west on Metal5 to the
pin at x = 1,902 um, about 1,000 um of wire with 222 fF (147 fF of it to neighbouring
wires). The router detours around the congestion at the macros' pin rows, where the
estimate draws a straight Steiner tree. Per micron the extracted capacitance is close to the
platform's estimate (0.22 against 0.17 to 0.18 fF/um); the length is what differs.

The four SRAM outputs over their 64 fF limit and the one register clock pin over 150 ps
(``u_cpu.u_repeat.inject_used``, 200 ps at the typical corner, 0.277 ns at the slow one) have
the same kind of cause: the clock pin hangs on an upper level of the ``clk_core`` tree whose
net runs 1.36 mm north and south from its buffer, and the pin sits 960 um from it. 26 register
clock pins hang on upper levels of the tree; this is the only one over 0.17 ns at the slow
corner.

A hold session after the design-rule session
--------------------------------------------

A hold session at the fast corner with the functional constraints (margin 0.05 ns, as the
round's other hold sessions), run on flow run 26b's database, inserted 26 hold buffers and
rerouted 235 nets. Hold at the fast corner read +0.050 ns with the functional constraints and
+0.048 ns with the shift constraints afterwards; setup at the slow corner -1.0687 ns against
-1.0676 ns before.

Setup on placement estimates
----------------------------

A setup session on placement estimates, in place of extracted parasitics, was tried on flow
run 26's database before the repair round. The estimates read setup -0.084 ns (TNS -0.244 ns)
where extraction reads -1.023 ns, so the session would have found almost nothing to repair;
it stopped at its first repair call (EST-0104, the estimate made before the incremental
global route), and the line was not pursued. The repair round's setup session stays on
extracted parasitics, where its own estimate after repair reads -0.450 ns and the next
extraction -1.167 ns, because the resizer sees the nets that it adds without wire.

Sizing on extracted parasitics
------------------------------

The sizing session (``size`` in ``flow/eco.tcl``) reads the slew and capacitance misses
against the constraints' limits on extracted parasitics at the slow corner, and for each such
net replaces the driver by the next size of the same cell until every load is within 80% of
its slew limit. A macro output and a held delay cell get a ``buf_4`` beside their pin; a
register clock pin over 0.17 ns gets a ``buf_4`` of its own beside the register. The changed
cells are legalized and their nets rerouted, as in the other sessions.

First version, on flow run 26b's database: a capacitance miss took two sizes up without a
look at timing. 256 drivers were resized, 4 macro outputs and the one clock pin got their
buffers, and 1,440 nets were rerouted. Setup at the slow corner went from -1.0676 to -1.1575
ns (TNS -122.8 to -121.6): ``wire28931`` on the worst path went from ``buf_8`` to ``buf_16``
and loaded the ``xor2_1`` ahead of it from 42 to 55 fF (0.767 to 0.890 ns). SRAM-input slews
over Liberty's limit fell from 28 to 6 and the constraints' slew count from 332 to 173; two
SRAM outputs beside two buffered ones (``u_fetch.data_macro[0]`` ``A_DOUT[14]`` and
``A_DOUT[15]``) went over 64 fF after the reroute.

Second version (commit 30daee0): a size that makes the paths through the driver worse, where
they are below 0.05 ns of setup slack, is taken back. On the same database it resized 252
drivers (9 more were left, with no larger size or taken back), and rerouted 1,407 nets. After
it, extracted: setup at the slow corner -0.995 ns; 4 SRAM inputs over their limit
(``u_data_cache.data_macros[0]`` and ``[1]``, ``A_DIN[13]`` to ``A_DIN[16]``, 0.60 to 0.64
ns), none of the 28 before. A hold session at the fast corner after it inserted 28 hold
buffers and rerouted 293 nets: setup at the slow corner -0.994 ns (TNS -108.8), typical
+2.134 ns; hold at the fast corner +0.047 ns with the functional and with the shift
constraints. The typical corner's session lists ``u_fetch.data_macro[0]`` ``A_DOUT[14]`` and
``A_DOUT[15]`` at 0.07 pF against 0.064.

The flow's round (commit 30daee0) runs the sizing session twice, so that the second takes the
misses that the first one's reroute made beside the nets it changed, then the hold session,
and repairs the antennas of the rerouted nets in every session.

That order, run on flow run 26b's database from the second version's first session on (flow
run 26c in ``runs/runs.rst``): the
second sizing session buffered ``A_DOUT[14]`` and ``A_DOUT[15]``, resized the drivers of the
four SRAM inputs left, gave ``u_data_cache.entry_decode[0].u_decode.data[1]`` (0.176 ns) a
clock buffer, and rerouted 743 nets (20 antenna violations, repaired); the hold session after
it rerouted its nets. The database was then finished (``6_final.odb`` and the sealed GDS) and
judged by ``signoff run --only electrical,slack,clocks,antenna``:

- electrical: no slew or capacitance miss in any mode or corner (flow run 26b: 28 slews at the
  slow corner, 10 at typical, 4 capacitances);
- clocks: no clock-pin slew miss (flow run 26b: ``inject_used`` at 200 ps);
- hold: met in every mode and corner, +0.020 ns (flow run 26b: -0.0004 ns);
- antenna: none;
- setup: -1.1938 ns at the slow corner, 303 endpoints, TNS -119.2 ns (flow run 26b: -1.0328
  ns, 307, -118.9).

Setup lost 0.16 ns on the worst path, ``u_data_cache.entry_decode[1].u_decode.check[4]`` to
``u_data_cache.u_fill.state[0]``: no cell on it changed size, but its nets were rerouted,
because legalizing the resized cells moved their neighbours, and a moved cell's nets lose
their wires: ``wire28931``, tried at ``buf_16`` in the first session and taken back, stands
0.96 um east of its place in flow run 26b, and the eight other cells of the path that were
looked up stand where they stood. The ``xor2_1`` that drives it now drives 52 fF (42 fF in
flow run 26b, 0.876 against 0.767 ns) and ``wire28931`` 271 fF (0.413 against 0.383 ns).

A third version held every cell that the session did not resize or add in place
(``LOCKED``) while the changed ones were legalized, so that no unchanged cell's nets would be
torn up. On flow run 26b's database its first session rerouted 559 nets (1,407 without the
lock) and read, extracted, setup -1.094 ns at the slow corner against -0.995 ns without the
lock, with a new SRAM-input miss at ``u_cpu.u_hold.u_macro.u_macro/A_DIN[34]`` (0.79 ns),
probably because a resized cell with locked neighbours is legalized farther from its place
(the displacements were not measured). The worst path's ``xor2_1`` drove 50 fF there, with
the path's cells locked where they stood, which leaves the coupling to the wires rerouted
beside its nets as the change. The lock was not taken into the flow, and the line was stopped
after that session. On this database the worst setup path moves by 0.1 to 0.2 ns with any
reroute near it: its ``xor2_1`` (no larger ``xor2`` exists in the library) drives a 181 um
net to ``wire28931``, which stands 224 um east and 423 um south of the next gate.

Flow run 28: make signoff on a clean checkout of e364cb4
--------------------------------------------------------

``make signoff`` on a clean clone of e364cb4 in ``/var/cache/escalante/clean28``, 8 threads,
sign-off at ``-j 8``, beside the experiments above and, from 19:39, beside flow run 29: 232
minutes 40 seconds, exit 2. Stages: synthesis to the tree about 20 minutes, global route 38.5,
detailed route 29.6 (0 violations), the repair round's four sessions 50, finish 5, views and
read-back about 6, full sign-off 4,778 s (DRC the longest check), the shift variant 273 s,
own checks about 9 minutes. Global routing ended with one overflowed GCell in its last
report (flow run 26: 42).

Two of the target's steps failed. The sign-off ended SIGNOFF FAIL with electrical and record
failed and slack, clocks and routing open under the pending list of flow run 26b: the
capacitance row stood with nothing under it, and the record check found setup -0.714 ns
against the recorded -1.0328 ns (excepted endpoints 31,330 against 31,344). ``make pinout``
stopped (``chain 0 has flops of groups [None]``): the repair round's design-rule session,
since commit 800e9fe, buffers ``test_mode``'s net, and the pinout script looked for the
group multiplexers' select on the pad's own net; commit f290052 follows the net through the
buffers. With it the pinout and the test pin map were written to a scratch folder from flow
run 28's database, and differ from release 1.0's only in the run's name and the tester's clock
windows (by up to 0.03 ns); the committed documents stay release 1.0's.

Figures (sign-off command 1.6d):

- setup, func and bist at the slow corner: -0.714 ns, 148 endpoints, TNS -19.85 ns; worst
  ``u_data_cache.entry_decode[1].u_decode.check[5]`` to ``u_data_cache.u_fill.state[0]``;
  typical +2.249, fast +2.649; shift and capture +2.236 at the slow corner;
- hold: -0.022 ns in shift and capture at the fast corner, 2 endpoints (``mem_dq[20]`` to
  ``u_bus_interface.read_word_q[20]``); func and bist met, +0.041 ns at the fast corner;
- slew: 34 pins at the slow corner, 10 at typical, 2 at fast, all SRAM inputs (worst
  ``u_cpu.u_hold.u_macro.u_macro/A_DIN[40]``, 1.168 ns against 0.595); capacitance none;
  fanout none;
- clock-pin slew: ``u_cpu.u_repeat.inject_used`` at 209 ps at typical, the one pin;
- antenna none; routing ``top_layer`` (the 73 port shapes, ``tool:``); DRC clean (the kit's
  1,145 Pad.fR markers inside its bond-pad cells noted and not counted); LVS clean;
- power 98.64 mW, IR drop 0.80% on VDD and 0.71% on VSS; shift variant 28.73 mW, 0.24% and
  0.22%;
- own checks 7 of 7: scan shift 8 of 8 chains, BIST done 18.4 us, four-state 0 unknown cycles
  (RTL and netlist), chains 896 to 924 (3.1%), L 64.1%, skew clk_core 0.590 ns at the slow
  corner (shift groups 0.371, 0.441, 0.105, 0.385), hold-fix area 1.60%;
- wire 4.380 m, 419,074 vias; cell area 980,514 um2.

Flow runs 26 and 28 ran the same repair round on databases built from the same files; before
the round their setup at the slow corner read -1.023 ns and -0.963 ns (the round's own
extraction), and after it -1.074 ns and -0.714 ns (sign-off). The routes that decide the
worst paths differ from run to run (flow run 27's record: runs side by side do not repeat).

Flow runs 28b and 28c: flow run 28's database with the new sessions
-------------------------------------------------------------------

Flow run 28b is flow run 28's repair-round output (``5_route.odb``, the round of e364cb4) with
the round's later sessions of commit 30daee0 run on it: sizing, sizing, hold at the fast corner
with the functional constraints. Finished and judged as flow run 26c (``signoff run --only
electrical,slack,clocks,antenna``):

- electrical and clocks: no slew, capacitance or clock-pin miss (flow run 28: 34, 10 and 2
  slews, ``inject_used`` at 209 ps);
- setup at the slow corner -0.714 ns, 76 endpoints, TNS -14.04 ns (flow run 28: -0.714 ns, 148,
  -19.85);
- hold: -0.004 ns in shift and capture at the fast corner on one endpoint, ``mem_dq[2]`` to
  ``u_cpu.u_hold.enables[11]`` (the scan input), which the functional constraints do not time;
- antenna none.

Commit 83a87c1 therefore ends the round with a hold session for each set of constraints, and
repairs antennas only from the design-rule session on, as e364cb4 did for its last session:
flow run 29 (below), which repaired them in its first three sessions too, went from -1.544 to
-3.707 ns of setup over those sessions in the round's own extraction, where flow run 28 went
from -0.963 to -0.775 ns. In flow run 29 a reroute there took the net of
``u_data_cache.data_dout[28]`` from 100 to 275 fF (its driver, an ``sdfrbpq_1``, then has a
1.78 ns edge); the cause was not isolated. With that, the round of commit 83a87c1 is the round
of e364cb4 followed by the four sessions that flow runs 28b and 28c ran.

Flow run 29: make signoff on a clean checkout of 30daee0
--------------------------------------------------------

``make signoff`` on a clean clone of 30daee0 in ``/var/cache/escalante/clean29``, 8 threads,
from 19:39 beside flow run 28 and the experiments. Its global route ended with 37 overflowed
GCells in its last report (flow run 28: 1) and its detailed route with 0 violations. Before
the repair round its setup at the slow corner read -1.544 ns (flow run 28: -0.963 ns); after
the first three sessions -3.707 ns (the path from ``u_data_cache.data_dout[28]``, whose net
had gone from 100 to 275 fF); the first sizing session started at -3.701 ns and the second at
-3.273 ns.

The sign-off's timing checks then read setup -15.818 ns at the slow corner on 462 endpoints
(TNS -1,314 ns; worst ``u_data_cache.data_macros[0].u_data.read_q`` to
``u_data_cache.data_dout[7]``), -5.830 ns at typical and -0.296 ns at fast, -1.195 ns in shift
and capture at the slow corner, recovery -2.648 ns on 7 endpoints, 154 slew and 59
capacitance misses at the slow corner (worst ``u_data_cache.data_dout[95]`` driving 908 fF,
and a chain of ``buf_1`` placement buffers driving 207 to 470 fF with edges up to 2.96 ns),
hold met, no clock-pin slew miss, antenna none, routing ``top_layer`` open (the log lists 12
of the electrical items only by count, so its fanout figure was not read). The run was
stopped at 22:47 during the sign-off's gate-level simulation, before DRC, LVS, power, the
own checks and the documents, since its layout cannot serve as a result: nets that the
repair round's reroutes sent around congestion carry several times their earlier capacitance
(``u_data_cache.data_dout[28]`` 2.75 times).
The round's sessions repair a net's driver for the wire it has, and cannot bring back a
wire of millimetres; the global route that they start from decides how far they detour.

Flow run 28c's sign-off figures
-------------------------------

Flow run 28c ran the hold session with the shift constraints on flow run 28b's database. Its
first attempt stopped after the fill cells (``invalid command name "-verbose"``), because
``flow/eco.tcl`` was edited while the session read it; the session was run again from the
same input. It found 3 endpoints under its 0.05 ns margin (worst +0.002 ns on its own
extraction), repaired them to +0.051 ns by its estimate, and rerouted 23 nets. Finished and
judged by ``signoff run --only electrical,slack,clocks,antenna``:

- setup at the slow corner -0.714 ns, 76 endpoints, TNS -14.04 ns; typical and fast met;
- hold: -0.0028 ns in shift and capture at the fast corner on one endpoint, the scan input
  ``mem_dq[2]`` to ``u_cpu.u_hold.enables[11]`` (its ``SCD``), behind two hold delay cells;
  func and bist met;
- no slew, capacitance, fanout or clock-pin slew miss; antenna none.

The pending list was then written from flow run 28c's figures, with the routing row from flow
run 28, the last full sign-off, and ``signoff run --only electrical,slack,clocks,antenna,routing``
on flow run 28c's database with it ended SIGNOFF PARTIAL with antenna, electrical and clocks
passed and slack and routing open, every failing item under a row and no row without one.
``runs/signoff.csv`` was renewed by ``signoff run --record --only
bench,size,design,sdc,exceptions,constrained,slack,power,routing`` on the same database
(setup -0.7139 ns, hold -0.0028 ns, power 98.73 mW, wire 4.386 m). DRC, LVS, IR drop and the
own checks were not run on flow run 28c; flow run 28, whose layout it changes in the repair
round only, passed them.
The routed picture of flow run 28c is ``runs/routed_run28c.png``, and the worst setup path of
flow run 28 ``runs/flow_run_28_paths.txt``.

Where flow runs 28 and 29 part
------------------------------

The two clean checkouts built the same files with the same thread count. Their databases
were compared instance by instance (name, master and location) after each stage: synthesis,
floorplan, the first global placement, the I/O placement, the timing-driven global placement
(``3_3_place_gp``) and the resizing after it (``3_4_place_resized``) are the same in both
(the global placement logs agree in every iteration, HPWL and overflow). The detailed
placement (``3_5_place_dp``) of that same input is not: its legalization moved the cells by
336,518.9 um in all in flow run 28 and by 336,499.6 um in flow run 29, and after its hook
22,981 of 48,980 instances stand elsewhere (median 3.8 um apart) and flow run 29 has one
instance more. From there the tree (405 and 240 instances of their own), the global route
(1 against 37 overflowed GCells) and everything after differ. The flow has no step that
repeats once the detailed placer has run, so the closure's figures spread from run to run:
setup ended at -0.714 ns in flow run 28 and at -15.8 ns in flow run 29.
