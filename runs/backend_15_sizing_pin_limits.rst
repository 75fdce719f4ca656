Setup by sizing and the pin-limit sessions
==========================================

Flow run 37 signed off at -0.762 ns of setup with 45 slew and 3 capacitance misses, all on SRAM
pins and one register output, because its repair round's guard took back the setup session
and both sizing sessions: their reroutes lost more than they repaired. The sessions below were
first tried one at a time on flow run 37's own databases (``build/flow/eco`` of its clean
checkout), with the same session scripts, 6 to 8 threads, beside the clean runs; the guard's
extraction and figure are the round's.

Pin-limit sessions
------------------

The sizing sessions read the slew and capacitance misses against the constraints' limits
(``set_max_transition 1.0`` and ``set_max_capacitance 0.2`` on the design), so on flow run 37
they saw 398 slew misses where sign-off, which judges Liberty's limits, saw 45, and they
resized 291 drivers. Each resized cell pushed its neighbours aside in the legalizer, and the
session tore up 1,592 nets. Two faults showed in the buffers beside the SRAM pins as well:
the buffer went 2 um below the macro's lower edge whatever its orientation, and the macros in
MX have their pins on the upper edge (the hold buffer macro's ``A_DIN`` at y = 626.36 um, its
lower edge at 562.26 um), so a buffer for such a pin drove 64 um of wire around the macro.

The pin-limit session (ee7ef24) lifts the constraints' design-wide limits, so that the misses
are Liberty's, buffers each SRAM input over its limit with a ``buf_4`` beside the pin's edge
and leaves its driver alone, buffers a macro output over its capacitance limit, sizes any
other driver over its capacitance limit up by one or two sizes, and locks every unchanged
cell while it legalizes. Its misses match the sign-off's to the picosecond (``A_DIN[43]``
1.051 ns in both). On flow run 37's database after the design-rule session (``eco_4.odb``):

==========================================  ==================  ==================
Figure                                      Sizing session      Pin-limit session
==========================================  ==================  ==================
drivers resized / buffers added             291 / 3             1 / 47
nets torn up and rerouted                   1,592               93
setup WNS at the slow corner (extracted)    -0.764 to -1.065    -0.764 to -0.772
slew misses at the slow corner (Liberty)    45 before           1 after
capacitance misses at the slow corner       3 before            0 after
==========================================  ==================  ==================

A second pin-limit session on its output buffered the one pin left (``u_data_cache.data_macros[0]``
``A_DIN[36]``, 0.631 ns against 0.595 ns), rerouted 2 nets and ended at -0.7738 ns with no
slew, capacitance or fanout miss at the slow corner in the functional mode (``report_check_types``
on the round's extraction, pads' bond-pad nets excepted as in the sign-off).

Setup by sizing alone
---------------------

The setup session ran ``repair_design`` and ``repair_timing`` with every move on extracted
parasitics. A buffer that it adds has a net without wire, which the resizer reads as short,
and it tore up 1,290 nets: -0.742 to -2.206 ns on flow runs 36 and 37. A resized cell keeps
its nets and their extracted parasitics, so ``repair_timing`` with ``-skip_pin_swap
-skip_gate_cloning -skip_buffering -skip_buffer_removal``, every unchanged cell locked, sees
the delays that the route will give. The worst path of flow run 37 starts at
``u_cpu.held_row[28]``, a ``sdfrbpq_1`` on 90 fF (0.71 ns), and the scan flops were all
``dont_use``, so the session may take ``sdfrbpq_2``, the same pins and function. On flow run
37's ``eco_0.odb``, slow corner:

=========================================  ==========  ============  ==================
Session                                    Resized     Nets torn up  Setup WNS / TNS (ns)
=========================================  ==========  ============  ==================
flow run 37's setup session                (buffers)   1,290         -0.742 to -2.206
sizing alone, scan flops held              213         468           -0.742 to -0.608 / -66.79
sizing alone, ``sdfrbpq_2`` allowed        259         698           -0.742 to -0.518 / -16.09
=========================================  ==========  ============  ==================

The estimate after the repair and the extraction after the reroute agree (-0.503 and
-0.518 ns). The session resized 73 scan flops to ``sdfrbpq_2``. Its hold repair at the slow
corner added 24 delay cells, as before. The worst path after it is
``u_data_cache.entry_decode[1].u_decode.check[4]`` into ``u_data_cache.u_fill.state[0]``
(-0.518 ns): a ``sdfrbpq_1`` on 190 fF (0.78 ns) into the library's only ``xor2`` (0.69 ns),
then 27 cells.

Locked legalization in every session
------------------------------------

The round of 70b62e9 (the two changes above, the setup session twice) on flow run 37's
``5_3_fillcell.odb`` lost setup after the setup sessions in the sessions that still locked
only the clock tree: the hold sessions -0.5192 to -0.5377 ns (775 and 16 nets), the
design-rule session -0.5377 to -0.6417 ns (537 nets). The second setup session resized 23
cells and gained nothing (-0.5184 to -0.5192 ns). Each of the first two sessions run again
from the same input with every unchanged cell locked:

=========================  =====================  =====================
Session                    Clock tree locked      Every unchanged cell
=========================  =====================  =====================
first hold (fast, func)    775 nets, -0.5378 ns   158 nets, -0.5192 ns
design rules               537 nets, -0.6417 ns   130 nets, -0.5441 ns
=========================  =====================  =====================

The hold session inserted its 79 delay cells and met hold at the fast corner either way
(+0.052 ns estimated after it); the legalizer placed every cell (no placement failure,
870 um of displacement in all). 1ac9af1 locks every unchanged cell in every session and
runs the setup session once.

Flow run 38 was ``make signoff`` on a clean checkout of ee7ef24 (the pin-limit sessions alone),
started at 22:27 and stopped in global routing when setup by sizing was ready.

Flow run 39: the closing build
------------------------------

Flow run 39 is ``make signoff`` on a clean checkout of 70b62e9, started at 23:02 and run in one
piece, 235 min 19 s, with flow run 40 beside it from 00:36. Its round is the one above with the
setup session twice and only the clock tree locked in the hold and design-rule sessions. Its
``5_3_fillcell.odb`` is flow run 37's (md5 ``a7f14e5e...``), so its figures after the tree, at
global route and before the round are flow run 37's: -0.171, -0.578 and -0.742 ns, 37 GCells
without horizontal capacity, each used once, no other overflow, 0 router violations. Its
round:

========  ======================  ============  =======================
Session   Setup WNS (ns)          Nets rerouted Decision
========  ======================  ============  =======================
setup     -0.7422 to -0.5184      698           kept
setup     -0.5184 to -0.5192      57            kept
hold      (fast, func)            775           kept (hold)
hold      (fast, shift)           16            kept (hold)
drv       -0.5377 to -0.6417      537           kept (design rules)
pins      -0.6417 to -0.6417      91            kept
hold      (fast, func)            13            kept (hold)
hold      (fast, shift)           7             kept (hold)
pins      -0.6441 to -0.6441      0             kept
========  ======================  ============  =======================

The first pin-limit session buffered 44 SRAM inputs and two macro outputs; the second found
nothing. The sign-off (signoff 1.6d, ``-j 8``) ended SIGNOFF FAIL against flow run 37's pending
list and record; what it measured:

- setup -0.644 ns at the slow corner (func and bist), 213 of 15,937 endpoints, TNS -44.09 ns,
  worst ``u_cpu.u_issue.buffer[85]`` to ``u_cpu.u_execute.rs1_register[0]``
  (``runs/flow_run_39_paths.txt``): an ``inv_1`` from synthesis on 172 fF (0.93 ns) and
  three ``buf_1`` of placement's repair after it; typical (+2.252 ns) and fast met, shift
  and capture met;
- hold met in every mode and corner, worst +0.026 ns (shift and capture, fast), functional
  +0.055 ns at the fast corner; recovery and removal met;
- electrical: no slew, capacitance or fanout miss in any mode or corner. It failed only on the
  slew and capacitance rows of the pending list, which a passing item asks to remove. One
  buffer (``fanout32174``) drives 8 loads and the four antenna diodes that the round's antenna
  repair put on its net; OpenSTA's report counts 12, the sign-off 8;
- clocks (clock-pin slew included), antenna, DRC (4,283 s), LVS, power (98.3 mW), IR drop
  (0.82% VDD, 0.70% VSS; shift variant 0.24% and 0.22%) and goals passed, as did every
  front-end check;
- routing open with its ``tool:`` row (the same 73 bond-pad port shapes on TopMetal2);
- the record check failed only on the excepted endpoints (31,336 against 31,312).

The own checks: 7 of 7. Scan shift 8 of 8 chains (896 to 924 flops, 3.1%), memory BIST done
18.4 us with ``bist_fail`` 0, four-state reset 0 unknown cycles (RTL and netlist), L 64.0%,
hold-fix area 1.37%, clock skew clk_core 0.544 ns at the slow corner, shift groups 0.363 /
0.544 / 0.068 / 0.292 ns, spi_sclk 0.022 ns, mem_clk_div 0.163 ns.

Stages (8 threads): synthesis and floorplan 1 min, placement 5, tree and hold passes 6,
global route 29.5, detailed route 21, repair round 86, finishing, GDS and seal 4, views and
read-back 4, sign-off, shift variant, own checks, pinout and test pin map 79.

Correlation on flow run 39's results folder (``scripts/net_correlation.py``, slow corner,
functional constraints, the flow's ``6_final.spef``), against flow run 35 (= flow run 34):

==============================  ===========================  ===========================
Figure                          Flow run 35                  Flow run 39
==============================  ===========================  ===========================
signal nets, estimate           4.02 m                       4.04 m
signal nets, global route       4.29 m                       4.29 m
signal nets, detailed route     4.40 m                       4.44 m
100 longest, routed / estimate  median 1.02, worst 1.44,     median 1.01, worst 1.61,
                                none over 1.5                2 over 1.5
100 longest, global / estimate  median 1.00, worst 1.47      median 1.00, worst 1.59,
                                                             2 of 87 over 1.5
50 worst by slack, routed /     median 1.05, worst 4.85,     median 1.03, worst 4.86,
estimate                        5 over 1.5                   2 over 1.5
worst slack (flow's SPEF)       -0.432 ns                    -0.245 ns
drivers over capacitance limit  39 (bond-pad nets)           39 (bond-pad nets)
==============================  ===========================  ===========================

The pending list and ``runs/signoff.csv`` come from flow run 39 (``signoff run --record
--only bench,size,design,sdc,exceptions,constrained,slack,power,routing``). The slew and
capacitance rows are gone; setup and the routing check's ``tool:`` row stay. The routed
picture is ``runs/routed_run39.png``.

Flow run 40: every unchanged cell locked
----------------------------------------

Flow run 39's sessions after the setup session gave back 0.126 ns of its 0.224 ns, 0.104 ns
of it in the design-rule session's reroute. 1ac9af1 locks every unchanged cell in every
session and runs the setup session once. Flow run 40, ``make signoff`` on a clean checkout of
1ac9af1 started at 00:36 beside flow run 39, has the same ``5_3_fillcell.odb`` (md5
``a7f14e5e...``). Its round:

========  ======================  ============  =======================
Session   Setup WNS (ns)          Nets rerouted Decision
========  ======================  ============  =======================
setup     -0.7422 to -0.5184      698           kept
hold      (fast, func)            158           kept (hold)
hold      (fast, shift)           2             kept (hold)
drv       -0.5184 to -0.5109      130           kept (design rules)
pins      -0.5109 to -0.5115      87            kept
hold      (fast, func)            0             kept (hold)
hold      (fast, shift)           2             kept (hold)
pins      -0.5115 to -0.5115      2             kept
========  ======================  ============  =======================

The first pin-limit session buffered 42 SRAM inputs and the second one more. The round took
71.5 min, against 86 for flow run 39's. The sign-off (signoff 1.6d, ``-j 8``) ended SIGNOFF FAIL
against flow run 37's pending list and record, on the same items as flow run 39:

- setup -0.512 ns at the slow corner (func and bist), 160 of 15,937 endpoints, TNS -16.51 ns,
  worst ``u_data_cache.entry_decode[1].u_decode.data[7]`` to ``u_data_cache.u_fill.state[0]``
  (``runs/flow_run_40_paths.txt``): the tag decode register on 169 fF (1.06 ns) into an
  ``xor2_1``, then 23 cells; typical (+2.253 ns) and fast (+2.645 ns) met, shift and capture
  met;
- hold met in every mode and corner, worst +0.027 ns (shift and capture, fast), functional
  +0.053 ns at the fast corner; recovery and removal met;
- electrical: no slew, capacitance or fanout miss in any mode or corner; it failed only on
  flow run 37's slew and capacitance rows, which a passing item asks to remove;
- clocks (clock-pin slew included), antenna, DRC (4,438 s), LVS, power (98.2 mW), IR drop (0.82% VDD, 0.70% VSS) and
  goals passed, as did every front-end check;
- routing open with its ``tool:`` row; the record check failed on setup (-0.512 against
  -0.762 ns) and the excepted endpoints (31,388 against 31,312).

Correlation on flow run 40's results folder, as above: signal nets 4.04 m estimated, 4.29 m
globally routed, 4.41 m routed; the 100 longest routed over estimate median 1.01, worst
1.61, 2 over 1.5; the 50 worst by slack median 1.05, worst 4.66, 4 over 1.5; worst slack on the
flow's SPEF -0.215 ns; 39 drivers over their capacitance limit, the bond-pad nets.

Stages (8 threads, with flow run 39 beside it until 03:00): synthesis and floorplan 1 min,
placement 4.5, tree and hold passes 5.5, global route 27.5, detailed route 21.5, repair round
71.5, finishing, GDS and seal 4, views and read-back 4, sign-off, shift variant, own checks,
pinout and test pin map 82: 220 min 49 s in all.

The own checks: 7 of 7. Scan shift 8 of 8 chains (896 to 924 flops, 3.1%), memory BIST done
18.4 us with ``bist_fail`` 0, four-state reset 0 unknown cycles (RTL and netlist), L 64.0%,
hold-fix area 1.37%, clock skew clk_core 0.537 ns at the slow corner, shift groups 0.371 /
0.537 / 0.068 / 0.291 ns, spi_sclk 0.023 ns, mem_clk_div 0.164 ns. The shift variant's power
and IR drop passed (28.6 mW, 0.24% VDD, 0.22% VSS).

The pending list and ``runs/signoff.csv`` come from flow run 40 (``signoff run --record``
as above; the renewed list checked with ``--only electrical,slack,clocks,antenna,routing``:
SIGNOFF PARTIAL, slack and routing open, electrical, clocks and antenna passed). The routed picture is ``runs/routed_run40.png``.

What flow run 40 leaves
-----------------------

Setup at the slow corner is the one miss of the design: -0.512 ns on 160 endpoints, against
-0.762 ns on flow run 37. The worst paths are the data cache's tag decode (``entry_decode``)
into the fill state, register to register through about 24 cells, whose first stage is a
register on a long net into the library's only ``xor2`` size. The setup session stops where
no larger size helps. Restructuring that logic is an RTL change, which the RTL freeze allows
only with a reason from a report; it was not made.
