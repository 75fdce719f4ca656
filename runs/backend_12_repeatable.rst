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
same constraints and corner, did not see. The sign-off's extraction sets each cut layer's
resistance to the kit's before extracting (the script in its parasitics folder), because the
extraction rules hold no via resistance. The flow's databases hold 2 ohm for Via1 to Via4,
0.4 ohm for TopVia1 and 0.22 ohm for TopVia2: the platform's RC settings (``set_layer_rc
-via`` in ``setRC.tcl``, sourced by every stage for its estimates) write them into the
database. The kit's technology LEF gives 22 ohm for Cont, 20 ohm for Via1 to Via4, 4.0 ohm for
TopVia1 and 2.2 ohm for TopVia2. The repair round's extraction also scaled the resistance with
the capacitance (1.12 slow, 0.88 fast), where the sign-off scales the capacitance alone.

On flow run 28c's final database (``eco_8.odb``), with one timing session a corner (the flow's
``func.sdc`` at the slow corner, ``shift.sdc`` at the fast one):

=================================================  ===============  ================  ====================
Parasitics                                         Setup slow (ns)  TNS slow (ns)     Hold fast, shift (ns)
=================================================  ===============  ================  ====================
repair round to flow run 28c (2 ohm vias, R and C  -0.7531          -16.584           +0.0449
scaled)
kit's via resistance, capacitance scaled alone     -0.7139          -14.040           -0.0028
sign-off's own SPEF of flow run 28c                -0.7139          -14.040           -0.0028
=================================================  ===============  ================  ====================

With the kit's via resistance and the capacitance alone scaled, the extraction gives the
sign-off's figures to the picosecond, and the corrected ``flow/eco_extract.tcl`` writes the
same SPEF as this experiment, line for line after the date. On the missing path the capture
clock reaches the register's clock pin at 12.109 ns with the kit's vias and at 12.059 ns with
2 ohm vias, and the data arrives at 11.996 and 11.995 ns: the vias of the clock tree make the
capture edge 0.049 ns later.

Since 7eeaf1c every extraction of the flow sets the cut layers' resistance from the kit's
technology LEF first (``flow/cut_resistance.tcl``, read at run time; a cut layer without a
value stops the session, and a session with the kit's path wrong stopped on the missing file):
the repair round's sessions and the hand-off parasitics, and since 56ef04c the own skew check.
The repair round scales the capacitance alone. The estimates of placement, the tree and global
routing keep the platform's settings with 2 ohm vias; how much of the gap between estimates
and extraction that accounts for was not measured.

Flow run 31: the repair round's first reroute
---------------------------------------------

Flow run 31's global route ended with 39 GCells of no horizontal capacity, each used once, by
the balancing's delay cells and the BIST clock's leaves at the data cache macros' clock pins
(flow run 29: 37 of the same kind; flow run 28: none); its hook read -0.746 ns (TNS -100.3) at
global route, and the detailed route ended with no violation in 21 minutes. The repair round
then ran with the extraction of 2d7eccc (2 ohm vias, resistance scaled). Its sessions' own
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
changed without wire and are not read. On the round's output, extracted with the kit's via
resistance and timed one corner a session: setup -2.743 ns at the slow corner (TNS -216.1),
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
Not tried yet: keeping a session's result only when its extracted figures improve, and the
kit's via resistance in the estimates of placement, the tree and global routing, which would
let the repair before the detailed route see more of the extracted setup.
