The clock tree in the repair round, SRAM inputs beside their macro, and the closing build
=====================================================================================

The runs below are under ``/var/cache/escalante`` on 8 threads each, two at a time. Flow run
33 is ``make signoff`` on a clean checkout of faa5778 (the guard of f2b0e89 in the flow),
started at 05:01 and stopped at 05:32 in the detailed route, when the changes below were
ready. Flow run 33r is flow run 32's detailed route (``eco_0.odb``, the same file as every
clean checkout's since 2d7eccc) through the repair round of f7b96ec, run by the flow's make
rule in two pieces: af94397's round for the setup and the two hold sessions, which then
stopped in the design-rule session (below), and f7b96ec's round from the design-rule session
on, with that session's input. Its output was finished by the flow's finishing step in a
folder of its own. Flow run 33v is flow run 33r's first sizing session's input through the
last four sessions with one change (below). Flow run 34 is ``make signoff`` on a clean
checkout of f7b96ec, started at 06:14.

Where clk_core's skew went in flow run 32g
------------------------------------------

The own skew check (``scripts/clock_skew.py``, the kit's extraction, one corner a session)
read clk_core's spread at the slow corner as 0.591 ns on flow run 32's detailed route before
the repair round, and 0.633 ns on flow run 32g's final database (limit 0.6 ns; shift groups 1
and 3: 0.558 and 0.568 before, 0.555 and 0.613 after). Each register's arrival was dumped from
both databases with the same constraints and corner and compared register by register. The
earliest registers are the register file's gated banks (3.572 ns before, 3.585 ns after); two
changes made the latest ones later:

- The first sizing session gave ``u_cpu.u_hold.below_tail[12]`` (clock-pin slew 0.192 ns at the
  slow corner, over the round's 0.17 ns target) and ``u_cpu.u_repeat.inject_used`` (0.250 ns)
  a ``buf_4`` of their own. Both registers hang on nets above the tree's leaves
  (``clknet_6_25_0`` and ``clknet_5_15_0``), which is why their slew is high. The buffer made
  them later by 0.278 and 0.291 ns: ``below_tail[12]`` at 4.218 ns became clk_core's latest
  register.
- The legalization of a session moved the leaf buffer ``clkbuf_leaf_225_u_bist_controller.clk_regs``
  by 12 um (x 1521.6 to 1509.6 um), which tore up its input and output nets. After the reroute
  the slew at its input was 0.282 ns where it had been 0.188, and its eight registers
  (``u_data_cache.entry_decode`` and ``u_cpu.held_row``) were 0.065 ns later (4.20 ns).

The rest of the tree moved by under 0.02 ns.

An SRAM input that the largest driver cannot mend
-------------------------------------------------

Flow run 32g's two slew misses at the slow corner were inputs of the hold buffer macro.
``A_DIN[34]`` is driven by ``place26801``, 0.35 mm from the pin. The first sizing session
took it from ``buf_2`` to ``buf_8`` (estimated load slew 0.30 ns on the extracted net), the
reroute left 0.67 ns, and the second sizing session took it to ``buf_16``; the sign-off read
0.640 ns against 0.595. The wire, not the driver, makes that slew.

The changes (af94397, f7b96ec)
------------------------------

- Every session locks the clock tree's cells (each placed cell that drives a clock net, not
  moved or resized by the session) while it legalizes, and places them again after.
- A register clock pin over the clock slew target moves to the nearest leaf net of its own tree
  (the same root through buffers and delay cells only) whose driver lies within 150 um and
  which has fewer than 8 loads, none a buffer; a buffer of its own remains the fallback.
- An SRAM input that the resized driver leaves over 80% of its slew limit gets a ``buf_4`` in
  the rows below its pin, driving that pin alone.

af94397 also locked the two clock buffers that the design-rule session's fanout split had just
moved, and that session stopped: ``DPL-0033`` (detailed placement checks failed), with
``clkbuf_1_0_0_clk_spi_g0`` and ``clkbuf_1_1_0_clk_spi_g0`` off their sites. f7b96ec locks a
cell only where its place and master are those from before the session. A clean checkout of
af94397, started at 05:33, was stopped at 06:13 in the detailed route when the stop was found.

Flow run 33r
------------

The setup session read -1.4049 ns before and -2.3047 ns after, as in flow run 32g, and the
guard took it back; the lock did not change its reroute. The guard's decisions from the
design-rule session on:

========  =====================  ========
Session   Setup WNS (ns)         Decision
========  =====================  ========
drv       -1.4048 to -1.1235     kept
size      -1.1235 to -0.8492     kept
size      -0.8492 to -0.8229     kept
hold      (fast, functional)     kept
hold      (fast, shift)          kept
========  =====================  ========

The sessions held 2,206 to 2,210 clock tree cells in place. The first sizing session moved
``below_tail[12]`` to ``clknet_leaf_230_u_bist_controller.clk_regs`` and ``inject_used`` to
``clknet_leaf_74_u_clock_reset.u_core_clock_mux_1.clk_out_regs``, and gave
``u_fetch.data_macro[2]``'s ``A_ADDR[2]`` (0.492 ns behind a ``buf_16``) a buffer beside the
macro. The design-rule session tore up 491 nets (flow run 32g: 512), the sizing sessions
1,347 and 476, the hold sessions 14 and 0.

``signoff run --only slack,electrical,clocks,antenna`` on the finished database: setup
-0.823 ns at the slow corner, 303 of 15,937 endpoints, TNS -93.05 ns (worst
``u_data_cache.fill_data_column`` to ``u_data_cache.data_macros[0].u_data.u_macro`` ``A_MEN``);
hold met (+0.055 ns); recovery and removal met; electrical passed (no slew, capacitance or
fanout miss); clocks passed; antenna passed. The own skew check: clk_core 0.609 ns at the slow
corner, shift groups 0.343 / 0.583 / 0.074 / 0.488 ns; every other domain 0.164 ns or less.

Moving ``inject_used`` off ``clknet_5_15_0`` tore that net up. Its reroute raised the slew at
the leaf buffers below it from 0.263 to 0.423 ns and made the registers of
``clkbuf_leaf_74`` and ``clkbuf_leaf_75`` (``halt_pc``, ``cpu_inject_done``, the core reset
synchronizer) later by 0.117 ns, to 4.178 ns: they are clk_core's latest registers now, and
with the drain slots' gated clock at 3.569 ns they set the 0.609 ns.

Flow run 33v: a buffer of its own with the tree locked
------------------------------------------------------

The same sessions from flow run 33r's first sizing input, with the move to a leaf taken out so
that both clock pins got a buffer of their own (the guard not applied): setup -0.977 ns at the
slow corner, TNS -138.8 ns (the kit's extraction, one corner a session), and clk_core 0.737 ns,
shift group 3 0.737 ns (own skew check). The move to a leaf stays.

Flow run 34: the closing build of f7b96ec
-----------------------------------------

``make signoff`` on a clean checkout of f7b96ec, 8 threads, 214 min 30 s, exit 2. Its
``5_3_fillcell.odb`` is flow run 32's byte for byte (md5), and its repair round took the same
decisions as flow run 33r's, to the figure. Stages: synthesis and floorplan 1 min, placement
4.5, tree and hold passes 5, global route 26, detailed route 20.5, repair round 80, finishing,
GDS and seal 3.5, views and read-back 2, sign-off 66 (DRC 3,848 s), shift variant 4, own
checks 3, pinout and test pin map 1.

The sign-off (signoff 1.6d, ``-j 8``) ended SIGNOFF FAIL against flow run 32's pending list and
record:

- setup: -0.823 ns at the slow corner (func and bist), 303 of 15,937 endpoints, TNS -93.05 ns,
  worst ``u_data_cache.fill_data_column`` to ``u_data_cache.data_macros[0].u_data.u_macro``
  ``A_MEN`` (``runs/flow_run_34_paths.txt``); typical +2.197 ns, fast +2.607 ns; shift and
  capture met (+2.487 ns slow);
- hold met in every mode and corner: func +0.207 / +0.116 / +0.055 ns, shift +0.213 / +0.119 /
  +0.057 ns (slow / typical / fast);
- recovery +0.494 ns slow, removal +0.164 ns fast: met;
- electrical: no slew, capacitance or fanout miss; clock-pin slew 102 ps at typical (limit 150);
- clocks, antenna, LVS, DRC, power (98.2 mW), IR drop (VDD 0.81%, VSS 0.70%), goals and every
  front-end check passed; routing open with its ``tool:`` row; the shift variant 28.65 mW,
  IR drop 0.25% and 0.23%;
- the record check failed on setup, wire length (4.376 m against 4.566 m) and excepted
  endpoints, and the pending check on the recovery, slew and capacitance rows, which nothing
  fails under now.

The own checks: 6 of 7. Scan shift 8 of 8 chains (896 to 924 flops, 3.1%), memory BIST done
18.4 us with ``bist_fail`` 0, four-state reset 0 unknown cycles (RTL and netlist), L 64.1%,
hold-fix area 1.36%; clock skew failed, clk_core 0.609 / 0.474 / 0.405 ns, the shift groups
0.343 / 0.583 / 0.074 / 0.488 ns at the slow corner, mem_clk_div 0.164 ns. The pinout and the
test pin map ran and wrote their documents in the clean checkout; the repository's stay those
of release 1.0. Global route: the 39 GCells without horizontal capacity of flow runs 31 and 32.

The pending list and ``runs/signoff.csv`` come from flow run 34 (``signoff run --record --only
bench,size,design,sdc,exceptions,constrained,slack,power,routing``; the new list checked with
``--only electrical,slack,clocks,antenna,routing``: SIGNOFF PARTIAL, slack and routing open,
electrical, clocks and antenna passed). The own skew miss is listed under ``clock_skew``. The
routing row's check was run again on flow run 32's database with signoff 1.6d this session and
reported the same 73 port shapes. The routed picture is ``runs/routed_run34.png``.
