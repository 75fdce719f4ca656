Registers on the tree's trunks, the design-rule session in the guard, and the closing correlation
==================================================================================================

The runs below are ``make signoff`` on clean checkouts under ``/var/cache/escalante``, 8
threads each, run side by side on a machine whose build folders were empty at the start.

========  ==============  =====================================================================
Run       Checkout        Change against the one before
========  ==============  =====================================================================
F35       fef1b45         none: the flow of f7b96ec, as flow run 34
F36       37fcca3         registers on trunk nets move to a leaf right after the tree
F37       bdfac08         the repair round keeps its design-rule session whatever its setup
========  ==============  =====================================================================

Flow run 35: flow run 34 again
------------------------------

Flow run 35 started at 15:34. Its ``5_3_fillcell.odb`` is flow run 34's (md5
``2f21e678...``, the same file as every clean checkout's since 2d7eccc), and its repair round
took flow run 34's decisions to the figure: setup session -1.4049 to -2.3047 ns, taken back;
design-rule session -1.4048 to -1.1235 ns; sizing sessions to -0.8492 and -0.8229 ns. It was
stopped at 18:26 after the GDS with seal ring and fill (``6_final.odb`` md5 ``0621dddb...``),
and its sign-off was not run: its database is flow run 34's, and the sign-off's figures for it
are flow run 34's. Its results folder is the one the correlation below reads.

Correlation on the closing build of f7b96ec
-------------------------------------------

``scripts/net_correlation.py timing`` and ``length`` on flow run 35's results folder
(``5_1_grt.odb``, ``6_final.odb`` and the flow's ``6_final.spef``, slow corner, functional
constraints; 35 s and 20 s):

==============================  ===========================  ===========================
Figure                          Flow run 23 (before)         Flow run 35 (= flow run 34)
==============================  ===========================  ===========================
signal nets, estimate           3.53 m                       4.02 m
signal nets, global route       5.29 m                       4.29 m
signal nets, detailed route     5.37 m                       4.40 m
100 longest, routed / estimate  median 1.01, worst 3.91,     median 1.02, worst 1.44,
                                25 over 1.5                  none over 1.5
100 longest, global / estimate  median 1.01, worst 3.92,     median 1.00, worst 1.47,
                                25 over 1.5                  none over 1.5 (85 measured)
50 worst by slack, routed /     median 1.04, worst 17.56,    median 1.05, worst 4.85,
estimate                        14 over 1.5                  5 over 1.5
50 worst by slack, global /     median 1.05, worst 17.57,    median 1.01, worst 4.82,
estimate                        16 over 1.5                  8 of 49 over 1.5
worst slack (flow's SPEF)       -14.320 ns                   -0.432 ns
drivers over capacitance limit  250                          39 (the bidirectional pads'
                                                             bond-pad nets)
==============================  ===========================  ===========================

The 100 longest nets are 848 to 1,621 um in the estimate. Of them, 15 are nets of ``buf_8`` and
``buf_16`` cells added after the global route, by the repair round, and have no global route.
The 50 worst by capacitance are now the pads' bond-pad nets, which have no wire, estimate or
SPEF entry: the 39 bidirectional ones over their limit (1.05 times, two drivers) and 11
output pads' at 0.95 times, so that list gives no ratio. The worst slack here is the flow's own SPEF (-0.432 ns); the sign-off's extraction
gives -0.823 ns on the same path, ``u_data_cache.fill_data_column`` into a data macro's
``A_MEN``, whose first net (``fill_data_column``, 599 um estimated) routes at 1.04 times its
estimate and whose second (``_20833_``) at 1.97 times. Setup WNS at the slow corner, stage by
stage: after the tree -0.161 ns (placement parasitics), at global route -0.746 ns
(global-route parasitics), after the detailed route -1.405 ns (the round's extraction, as the
sign-off's), signed off -0.823 ns after the round.

Registers on the tree's trunks
------------------------------

On flow run 34's layout ``u_cpu.u_repeat.inject_used`` hangs on ``clknet_5_15_0``, a net
that also drives three clock buffers. Such a trunk net's length follows the tree's buffer
distance (100 um), not a leaf cluster's diameter, and the register's clock pin missed the
150 ps limit at the typical corner on flow runs 26 to 28 (189 to 209 ps). The repair round
moved it to a leaf on the routed database, which tore the trunk net up, and its reroute made
the 16 registers below it 0.117 ns later: clk_core's 0.609 ns. A script over flow run 35's
``4_1_cts.odb`` listed every register clock pin whose net also drives a clock buffer.

The first rule (91485f3) counted every buffer among a net's loads. Flow run 36 on it moved
155 registers in the tree step, 130 of them off leaf nets whose only buffer load was one of
the tree builder's dummy loads (``clkload`` cells, an ``sg13g2_buf_8`` or ``buf_1`` whose
output drives nothing). It was stopped at 15:56 in the tree step. The rule of 37fcca3 counts
a buffer only where its output drives a net: flow run 36, run again on it from 15:57, moved
44 register clock pins from 38 trunk nets to a leaf of their own tree in the tree step
(``FLW-0151``), ``inject_used`` and ``u_cpu.u_hold.below_tail[12]`` among them, and found no
leaf within 150 um for 8 (``FLW-0152``: ``u_cpu.bypass_value[16]``,
``u_cpu.queue_check_index[0]``, ``u_cpu.store_row[15]``, ``u_cpu.u_commit.w[70]``,
``u_cpu.u_hold.head[1]``, ``u_fetch.data_dout[98]``, and ``loaded_q`` and ``read_q`` of
``u_fetch.data_macro[2]``). The group and branch balancing after it ran as before (clk_core
spread 2.197 to 0.348 ns with placement parasitics; flow run 35: 2.194 to 0.350 ns).

Flow run 36 against flow run 35, the same stages, slow corner:

===========================================  ================  ================
Figure                                       Flow run 35       Flow run 36
===========================================  ================  ================
setup WNS after the tree (placement)         -0.161 ns         -0.171 ns
setup WNS at global route                    -0.746 ns         -0.578 ns
global-route overflow                        0                 0
detailed route: violations, wire length      0, 4.356 m        0, 4.362 m
setup WNS before the round (extracted)       -1.405 ns         -0.742 ns
clk_core skew before the round (own check)   0.591 ns          0.543 ns
shift groups 1 / 3 before the round          0.558 / 0.568 ns  0.543 / 0.292 ns
===========================================  ================  ================

Its repair round kept none of its repair sessions. The guard's decisions:

========  ======================  ==========
Session   Setup WNS (ns)          Decision
========  ======================  ==========
setup     -0.7422 to -2.2064      taken back
drv       -0.7191 to -0.7640      taken back
size      -0.7191 to -2.0853      taken back
size      -0.7191 to -2.0853      taken back
========  ======================  ==========

The first sizing session resized 306 drivers, gave two data macro ``A_MEN`` pins (0.836 and
0.689 ns behind a ``nand2b_2``) a buffer beside the macro, and tore up 1,701 nets; the second
started from the same database and repeated it to the figure. The design-rule session had
split the two ``clk_spi_g0`` buffers over the fanout limit (16 loads each) and tore up 543
nets for 0.045 ns of setup.

Flow run 36 ran ``make signoff`` in one piece, 245 min 25 s (with flow runs 35 and 37 beside
it). SIGNOFF FAIL: electrical and record failed, slack and routing open, the rest passed:

- setup -0.705 ns at the slow corner (func and bist), 294 of 15,937 endpoints, TNS -88.68 ns,
  worst ``u_cpu.held_row[28]`` to ``u_cpu.bypass_value[15]``: the best setup of any run;
- electrical failed in 28 of 37 items: slew 164 pins at the slow corner and 62 at the
  typical one (worst the ``test_mode`` pad's input net, 3.097 ns, and the group 2 clock
  multiplexer's select, 3.609 ns, which only the design-rule session buffers), capacitance
  3 pins (``_57302_`` 339 fF against 300, the tag macro's ``A_DOUT[21]`` 68.9 fF against 64),
  fanout the two ``clk_spi_g0`` buffers at 16 loads in every mode and corner;
- hold, recovery and removal met; clocks, antenna, DRC (4,076 s), LVS, power, IR drop
  (0.82% VDD, 0.70% VSS; shift variant 0.24% and 0.22%) and goals passed;
- the record check failed on the excepted endpoints (31,312 against 31,344).

Own checks 6 of 7: chains 896 to 924 (3.1%), BIST 18.4 us with ``bist_fail`` 0, four-state
reset 0, L 63.9%, hold-fix area 1.38%, and the clock skew passed: clk_core 0.538 / 0.378 /
0.346 ns (slow / typical / fast), shift groups 0.383 / 0.538 / 0.067 / 0.292 ns at the slow
corner. The seventh is the skew check's own pending row, which a passing check asks to
remove.

Flow run 37: the design-rule session kept
-----------------------------------------

Flow run 36's guard took the design-rule session back for 0.045 ns of setup and left the two
``clk_spi_g0`` buffers at 16 loads, the ``test_mode`` pad's net and the clock multiplexers'
selects unbuffered. bdfac08 keeps that session whatever its setup, as the hold sessions are
kept, and still writes its figures to ``guard.txt``. Flow run 37, ``make signoff`` on a clean
checkout of bdfac08 started at 17:55, has flow run 36's ``5_3_fillcell.odb`` (md5
``a7f14e5e...``; the two ``5_1_grt.odb`` files differ, their detailed routes do not). Its
round:

========  ======================  =======================
Session   Setup WNS (ns)          Decision
========  ======================  =======================
setup     -0.7422 to -2.2064      taken back
drv       -0.7191 to -0.7640      kept (design rules)
size      -0.7640 to -1.0652      taken back
size      -0.7640 to -1.0652      taken back
========  ======================  =======================

The sign-off (signoff 1.6d, ``-j 8``) ended SIGNOFF FAIL against flow run 34's pending list
and record. Against the renewed list and record it stands open on slack, electrical and routing:

- setup -0.762 ns at the slow corner (func and bist), 292 of 15,937 endpoints, TNS -90.19 ns,
  worst ``u_cpu.held_row[28]`` to ``u_cpu.bypass_value[15]`` (``runs/flow_run_37_paths.txt``):
  the hold buffer's row register, launched at 3.865 ns on the group 3 tree, into a bypass
  register of group 2 captured at 3.391 ns, through 22 cells and two nets of 184 and 204 fF;
- electrical: slew 45 pins at the slow corner and 16 at typical, none at fast, in every mode
  (worst the hold buffer macro's ``A_DIN[43]``, 1.051 ns against 0.595 ns, and the tag
  macro's ``A_DIN[32]``, 1.034 ns), capacitance 3 pins at the slow corner and 1 at typical
  (``_57302_`` at 339.5 fF against 300, the tag macro's ``A_DOUT[21]`` at 68.9 fF against 64);
  no fanout miss: the design-rule session split the ``clk_spi_g0`` buffers;
- hold met in every mode and corner (worst +0.028 ns), recovery and removal met, clocks
  (clock-pin slew included) and antenna passed;
- DRC (4,458 s), LVS, power (98.1 mW), IR drop (0.82% VDD, 0.70% VSS) and goals passed, as did
  every front-end check; the shift variant's power and IR drop passed (0.24% and 0.22%);
- routing open with its ``tool:`` row (the same 73 bond-pad port shapes on TopMetal2);
- the record check failed only on the excepted endpoints (31,312 against 31,344), and the
  pending check on the skew row, which the own check now passes.

The own checks: 6 of 7. Scan shift 8 of 8 chains (896 to 924 flops, 3.1%), memory BIST done
18.4 us with ``bist_fail`` 0, four-state reset 0 unknown cycles (RTL and netlist), L 63.9%,
hold-fix area 1.37% (765 hold repair buffers and 61 other delay cells, 13,414 um2), and the
clock skew passed: clk_core 0.540 / 0.380 / 0.347 ns (slow / typical / fast), shift groups
0.363 / 0.540 / 0.067 / 0.292 ns at the slow corner, spi_sclk 0.022 ns, mem_clk_div 0.164 ns.
The seventh is the skew check's pending row, which a passing check asks to remove. The pinout
and the test pin map ran and wrote their documents in the clean checkout; the repository's
stay those of release 1.0. Global route: 37 GCells without horizontal capacity, each used
once (flow run 34: 39), and no other overflow.

Stages (8 threads, with flow run 36 beside it until 20:05): synthesis and floorplan 1.5 min,
placement 6, tree and hold passes 6.5, global route 26, detailed route 20, repair round 75.5,
finishing, GDS and seal 4, views and read-back 4.5, sign-off 74.5, shift variant 5.5, own
checks 2, pinout and test pin map 1: 226 min 32 s in all.

The pending list and ``runs/signoff.csv`` come from flow run 37 (``signoff run --record
--only bench,size,design,sdc,exceptions,constrained,slack,power,routing``, 10 min 40 s; the
new list checked with ``--only electrical,slack,clocks,antenna,routing``: SIGNOFF PARTIAL,
slack, electrical and routing open, clocks and antenna passed). The skew row is gone; the
slew and capacitance rows are back. The routed picture is ``runs/routed_run37.png``.

What flow run 37 leaves
-----------------------

Flow run 34 against flow run 37: the move of the trunk registers took the skew miss away
(0.609 to 0.540 ns) and the setup of the detailed route from -1.405 to -0.742 ns, and the
signed-off setup from -0.823 to -0.762 ns. The sizing sessions that mended flow run 34's
SRAM-input slews on extracted parasitics are taken back on this route, because their
reroute (291 drivers resized, 1,592 nets torn up) cost 0.30 ns of setup, and the slew and capacitance misses return.
A sizing session that touches only the nets over their limit, not every driver on the worst
paths, was not tried.
