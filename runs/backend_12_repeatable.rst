Repeatable placement, the repair round's extraction, and the closing build
=========================================================================

Flow runs 31, 31b and 32 are clean checkouts under ``/var/cache/escalante``, each on 8 threads:
flow run 31 is ``make signoff`` of 2d7eccc from 23:48, flow run 31b ``make grt`` and then
``make route`` of the same commit beside it from 23:48, stopped at 00:33 in the detailed route,
and flow run 32 ``make signoff`` of 56ef04c from 00:44. A clean checkout of 456e02b (flow
run 30) was stopped during synthesis when the cause below was found. The experiments on flow
run 28c's database ran in a folder of their own with 2 to 4 threads.

Why flow runs did not repeat
----------------------------

Flow runs 28 and 29 built the same files and parted in the detailed placement: the
legalization of the same ``3_4_place_resized`` moved the cells by 336,518.9 um in flow run 28
and by 336,499.6 um in flow run 29 (runs/backend_11_sizing.rst, "Where flow runs 28 and 29
part"). The detailed placement itself repeats: three sessions of it on flow run 28's
``3_4_place_resized.odb`` (8, 8 and 1 threads) gave 336,518.9 um each and the same location
and orientation for every instance, and a session on flow run 29's file gave 336,499.6 um.
The two files were then compared in full as DEF: they differ in the GROUPS section alone,
where the 11 pin-strip groups hold the same cells in another order (``pins_u_cpu_u_hold``:
336 cells in both). The detailed placer legalizes a group's cells in that order.

The order came from ``flow/place_interface.tcl``, which collected each macro's interface cells
with ``lsort -unique`` on their object handles. A handle's text holds its memory address, so
the order followed the addresses of one session. Since 2d7eccc the cells enter their group
sorted by name; two sessions of the script on flow run 28's ``3_3_place_gp.odb``, with the
groups taken away first, gave the same 11 groups of 2,691 cells in the same order.

Flow runs 31 and 31b then built 2d7eccc side by side. Their databases are the same byte for
byte (md5) from synthesis through ``3_5_place_dp``, ``3_place``, ``4_1_cts`` and ``4_cts``
after the four hold passes. Their ``5_1_grt.odb`` files differ in bytes, but the DEF written
from each is the same (every cell, net, wire and pin), so are the route guides of all 53,085
nets, and so is the stage's log apart from run times; which bytes differ was not found. The
detailed route and the stages after it were compared through flow runs 31 and 32, which have
the same inputs up to the repair round (below).

The repair round's extraction against the sign-off's
----------------------------------------------------

Flow run 28c's sign-off found one shift-mode hold miss at the fast corner, -0.0028 ns from
``mem_dq[2]`` to ``u_cpu.u_hold.enables[11]`` SCD, that the round's last hold session, with the
same constraints and corner, did not see. The two extractions differ in two ways. The
repair round scaled the resistance with the capacitance (1.12 slow, 0.88 fast), where the
sign-off scales the capacitance alone (its SPEF's C_UNIT). And the sign-off sets each cut
layer's resistance to the kit's before extracting (the script in its parasitics folder), where
the flow's databases hold 2 ohm for Via1 to Via4, 0.4 ohm for TopVia1 and 0.22 ohm for TopVia2,
written there by the platform's RC settings (``set_layer_rc -via`` in ``setRC.tcl``, sourced by
every stage for its estimates); the kit's technology LEF gives 22 ohm for Cont, 20 ohm for
Via1 to Via4, 4.0 ohm for TopVia1 and 2.2 ohm for TopVia2.

On flow run 28c's final database (``eco_8.odb``), with one timing session a corner (the flow's
``func.sdc`` at the slow corner, ``shift.sdc`` at the fast one):

=================================================  ===============  ================  ====================
Parasitics                                         Setup slow (ns)  TNS slow (ns)     Hold fast, shift (ns)
=================================================  ===============  ================  ====================
repair round to flow run 28c (R and C scaled)      -0.7531          -16.584           +0.0449
capacitance scaled alone, kit's via resistance     -0.7139          -14.040           -0.0028
sign-off's own SPEF of flow run 28c                -0.7139          -14.040           -0.0028
=================================================  ===============  ================  ====================

With the capacitance alone scaled, the extraction gives the sign-off's figures to the
picosecond, and the corrected ``flow/eco_extract.tcl`` writes the same SPEF as this experiment,
line for line after the date. The via resistance plays no part: an extraction with the
database's 2 ohm and the capacitance alone scaled writes the same SPEF again, line for line
(the same holds for the own skew check's extraction of flow run 32's final database). The
cause is the resistance scaling. On the missing path the capture clock reaches the register's
clock pin at 12.109 ns with the nominal resistance and at 12.059 ns with 0.88 of it, and the
data arrives at 11.996 and 11.995 ns: the scaled resistance of the clock tree made the capture
edge 0.049 ns earlier in the repair round's view than in the sign-off's.

Since 7eeaf1c the repair round scales the capacitance alone, and every extraction of the flow
(the repair round's sessions and the hand-off parasitics; since 56ef04c the own skew check)
first sets the cut layers' resistance from the kit's technology LEF (``flow/cut_resistance.tcl``,
read at run time; a cut layer without a value stops the session, and a session with the kit's
path wrong stopped on the missing file), so that it starts from the same database as the
sign-off's. The commit messages of 7eeaf1c and 56ef04c name the via resistance as the fix;
the measurement above, made after them, shows that the resistance scaling was.

Flow run 31: the repair round's first reroute
---------------------------------------------

Flow run 31's global route ended with 39 GCells of no horizontal capacity, each used once, by
the balancing's delay cells and the BIST clock's leaves at the data cache macros' clock pins
(flow run 29: 37 of the same kind; flow run 28: none); its hook read -0.746 ns (TNS -100.3) at
global route, and the detailed route ended with no violation in 21 minutes. The repair round
then ran with the extraction of 2d7eccc (resistance scaled with the capacitance). Its sessions' own
figures:

========  =========================  ====================================  ======================================
Session   Parasitics                 Before (setup / hold, ns)             After, the session's estimate
========  =========================  ====================================  ======================================
setup     extracted, slow            -1.411 / -0.410                       -0.507 / +0.051
hold      extracted, fast, func      +2.605 / -0.038                       +2.605 / +0.050
hold      extracted, fast, shift     +6.754 / -0.145                       +6.754 / +0.050
drv       placement estimates, slow  -0.415 / +0.103                       -0.178 / +0.142
size      extracted, slow            -2.585 / +0.196                       (not read)
size      extracted, slow            -2.554 / +0.072                       (not read)
hold      extracted, fast, func      +2.616 / -0.062                       +2.616 / +0.051
hold      extracted, fast, shift     +6.762 / +0.044                       +6.762 / +0.051
========  =========================  ====================================  ======================================

The sizing sessions' own estimates after their repair (-25.5 ns) count the nets that they
changed without wire and are not read. On the round's output, extracted as the sign-off does and
timed one corner a session: setup -2.743 ns at the slow corner (TNS -216.1),
hold +0.026 ns (functional) and +0.033 ns (shift) at the fast corner. Flow run 31 was stopped
in the finishing step; it ran no sign-off.

The loss is in the setup session's reroute. Its worst path after the round runs through net
``_22731_``, from ``_59984_`` (``o21ai_1``, the library's only size) at (1412.2, 1553.6) um to
``_59985_`` at (1416.0, 1625.4) um: 72 um apart, 17.0 fF as the detailed route left it, 164.8
fF after the setup session's reroute (extracted, slow), with a 2.86 ns slew. The session tore
up the wires of 1,591 nets (every net of a cell that it added, resized or moved), and the
incremental global route sent ``_22731_`` west to x = 1022 um and back (48 guides where it had
7). The Metal4 GCells of its straight route held 25 nets before the session and 31 after it,
without ``_22731_``: other rerouted nets took its place.

Two changes to the setup session's reroute were tried on flow run 32's ``eco_0.odb`` (the same
database as flow run 31's, below), each a session of its own with 8 threads, judged on the kit's
extraction at the slow corner: the flow's routing layers and layer adjustments of the global
route stage set before the incremental route (the session sets none), and the global router's
``-critical_nets_percentage 10`` on its incremental end. Both gave the same result as the
session without them, to the figure: setup -2.305 ns (TNS -183.6) after the session, where it
started at -1.405 ns by its own extraction and estimated -0.509 ns after its repair, and
``_22731_`` at 164.8 fF. The incremental route takes neither setting into account, as far as
these two sessions show. Which of the torn nets keeps a GCell is not steered by timing
in this round, and the sessions that change many cells (the setup session's 1,591 torn nets,
the design-rule session's 557) can lose more through the reroute than their repair gains.
Keeping a session's result only when its extracted figures do not fall is tried below.

Flow run 32: the closing build of 56ef04c
-----------------------------------------

Flow run 32 is ``make signoff`` on a clean checkout of 56ef04c (the repeatable placement and
the sign-off's wire corners in the repair round's extraction), started at 00:44 on 8 threads
beside the experiments above. Its databases are the same as flow run 31's byte for byte
through the tree and again from the detailed route (``5_2_route`` and ``5_3_fillcell``): the
detailed route repeats too, and the runs part only in the repair round, whose extraction
changed. The global route's 39 GCells without horizontal capacity are therefore flow run
31's.

The repair round, by its own figures (extracted as the sign-off does from here on): the setup session
from -1.405 to an estimated -0.509 ns; the design-rule session read -0.415 ns on placement
estimates; the first sizing session started at -2.407 ns and the second at -3.398 ns. The
second sizing session's reroute took ``u_data_cache.data_macros[0].u_data.macro_dout[1]``, the
SRAM output to a mux 108 um away, from 30 to 361 fF.

The sign-off of the whole run (signoff 1.6d, ``-j 8``) ended SIGNOFF FAIL, against flow run
28c's pending list and record:

- setup: -11.198 ns at the slow corner, 427 of 15,937 endpoints, TNS -877.8 ns (worst
  ``u_data_cache.data_macros[0].u_data.read_q`` to ``u_data_cache.data_dout[31]``, through the
  rerouted SRAM output); typical -2.888 ns on 9 endpoints; fast met (+1.539 ns); shift and
  capture met at every corner (+0.388 ns slow);
- recovery: -8.117 ns at the slow corner on 38 endpoints and -1.637 ns at typical on 22, from
  ``u_clock_reset.u_sys_reset.second_q`` to the ``u_data_cache.data_dout`` registers; removal met;
- hold met in every mode and corner (+0.052 ns at the fast corner, functional and shift), the
  first run since release 1.0 with no hold miss; the hold row of the pending list has nothing
  under it;
- electrical: slew 172 / 47 / 4 pins (slow / typical / fast), worst
  ``u_data_cache.data_dout[27]`` D at 7.43 ns; capacitance 47 / 44 / 37 pins, worst
  ``place23139`` at 726 fF and the SRAM output above at 413 fF at typical; fanout none;
- clocks, antenna, LVS, DRC (4,017 s, no marker), power (98.37 mW), IR drop (0.81%), goals and
  every front-end check passed; routing open with its ``tool:`` row;
- the record check failed on setup, wire length (4.566 m against 4.386 m) and excepted
  endpoints.

The shift variant's power and IR drop passed. The own checks: scan shift 8 of 8 chains
(896 to 924 flops, 3.1%), memory BIST done 18.4 us after ``bist_en`` with ``bist_fail`` 0,
four-state reset 0 unknown cycles (RTL and netlist), L 64.2%, hold-fix area 1.35%, and clock
skew failed: clk_core 0.732 ns at the slow corner, shift groups 1 and 3 0.606 and 0.732 ns
(limit 0.6; flow run 28: 0.590 ns). The skew check with 7eeaf1c's extraction script, without
the via resistance, reads the same figures from the same SPEF, so the miss is the layout's.
``make signoff`` stopped there (exit 2) after 219 min 14 s, before the pinout and the test pin
map, which stay release 1.0's. The sign-off's renewal of ``runs/signoff.csv`` (``--record
--only bench,size,design,sdc,exceptions,constrained,slack,power,routing``) and a check of the
new pending list (``--only electrical,slack,clocks,antenna,routing``: SIGNOFF PARTIAL, with
slack, electrical and routing open under their rows and antenna and clocks passed) ran on
flow run 32's database. The routed picture is ``runs/routed_run32.png`` and the worst setup
paths of flow runs 32 and 32g ``runs/flow_run_32_paths.txt``.

A guard on the repair round
---------------------------

The repair round was run again on flow run 32's ``eco_0.odb`` (the detailed route's output) by
a script that calls the same session and extraction scripts with the same arguments and 8
threads, and after each setup, design-rule or sizing session extracts the output at the slow
corner and keeps it only when the setup WNS (functional constraints, extracted as the sign-off does) is
no more than 0.02 ns below the input's; otherwise the next session starts from the input. Hold
sessions were kept. The script's decisions:

========  =====================  ========
Session   Setup WNS (ns)         Decision
========  =====================  ========
setup     -1.405 to -2.305       taken back
hold      (fast, functional)     kept
hold      (fast, shift)          kept
drv       -1.413 to -1.106       kept
size      -1.106 to -0.973       kept
size      -0.973 to -0.947       kept
hold      (fast, functional)     kept
hold      (fast, shift)          kept
========  =====================  ========

Its output, finished by the flow's finishing step in a folder of its own and judged by
``signoff run --only slack,electrical,clocks,antenna`` (flow run 32g): setup -0.947 ns at the
slow corner on 325 endpoints, TNS -129.5 ns (worst ``u_data_cache.entry_decode[1].u_decode.data[3]``
to ``u_data_cache.fill_tag_half[5]``, the data cache's control cones again); typical and fast
met; recovery and removal met; hold met (+0.039 ns); slew 2 / 1 / 1 pins, all inputs of the hold
buffer macro (``A_DIN[34]`` 0.640 ns against 0.595 at the slow corner, ``A_DIN[38]`` 0.614);
capacitance and fanout none; clocks and antenna passed. DRC, LVS, power, IR drop and the own
checks were not run on it.

The guard went into the flow at the end of this work (``ECO_GUARD_TOLERANCE``, ``guard.txt``).
Its make rule was run once, on flow run 32's ``5_3_fillcell.odb`` with one sizing session and
the tolerance set to -5 ns on the command line so that the rule must take the session back: it
read -1.4049 ns before (the figure that the experiment's script read on the same database) and
-1.4849 ns after, wrote "taken back" to ``guard.txt``, and its ``5_route.odb`` is the input
byte for byte. No clean-checkout build of the guard has run. Since the stages before the round
repeat byte for byte, such a build would start its round from flow run 32's ``eco_0.odb``;
that it would then give flow run 32g's figures was not run.
