Detailed route to a clean layout
================================

Back-end run 15 takes flow run 23 (commit 6de42c4) from placement to the sealed GDS. It is
the first run with the divider's own clock mux and the branch balancing of
``flow/cts_balance.tcl``, with the turned macros' straps 40 um apart, the 40 um gap between
the stacked instruction cache macros, global routing past the overflow inside the turned
macros, and antenna repair after the detailed route.

The tree step balanced every clock and shift group at the slow corner with placement
parasitics::

   skew balance: shift group of u_clock_reset.u_bus_clock_mux.u_mux, ... spread 1.651 -> 0.290 ns
   skew balance: clk_core spread 1.825 -> 0.400 ns
   skew balance: inserted sg13g2_buf_4 30 sg13g2_dlygate4sd3_1 4 sg13g2_dlygate4sd2_1 2 sg13g2_dlygate4sd1_1 2

Global routing left 61 overflows, all on Metal5 inside the turned macros' outlines, as in
"Global route overflow at the instruction cache columns". The detailed router started from
there and ended clean in 24.5 minutes on 8 threads::

   [INFO DRT-0199]   Number of violations = 23735.     (iteration 0, 5.3 min)
   [INFO DRT-0199]   Number of violations = 7154.      (iteration 1, 4.9 min)
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 5340278 um.

The wire is 1.28 m on Metal2, 1.77 m on Metal3, 1.39 m on Metal4 and 0.90 m on Metal5, with
422,069 vias. The earlier first pass ("Detailed route, first pass") had left 42,008
violations after two iterations of 19 to 27 minutes each, with Metal2 at 26% in global
routing. With adjustments of 0.5 and 0.35 on Metal2 and Metal3 global routing kept Metal2
at 35% of its derated capacity, and the router no longer fought over the cells' pin access.

Antenna repair then found 578 violations on the routed wires and placed 1,016 diodes, and
the router's repair of the layout around them started again from its first passes.
