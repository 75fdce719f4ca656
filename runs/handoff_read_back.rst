Read-back of the hand-off views
===============================

The hand-off views were built from flow run 23, the routed layout that the
sign-off judged, and read back in plain OpenSTA. Flow run 23 stands in for the
final database until the redesigned floorplan is routed. Its database is the
one that the sign-off read (the SHA-256 recorded by the sign-off run with
``--record`` matches ``build/flow_run23/.../6_final.odb``).

What was run
------------

::

   make views FLOW_RESULTS=$PWD/build/flow_run23/results/ihp-sg13g2/escalante/base \
     VIEWS_DIR=$PWD/build/handoff/views VIEWS_CONSTRAINTS=$PWD/build/handoff/constraints_signed -o finish
   make read-back VIEWS_DIR=$PWD/build/handoff/views READ_BACK_DIR=$PWD/build/handoff/read_back

``VIEWS_CONSTRAINTS`` pointed at the constraints as committed when the sign-off
ran, because the working copy had since given the status outputs a two-cycle
setup, which the sign-off had not timed. The views took 2 minutes 50 seconds
(three corner sessions and four mode sessions at 4 threads), the read-back 1
minute 55 seconds (eight ``sta`` 3.1.0 sessions).

Each read-back session read the hand-off netlist, the SPEF of its corner and the
standalone SDC of its mode, with the cell Liberty that the flow and the sign-off
use (the flow's copy of the kit's standard cells, revision 0.1.3), the kit's pad
and SRAM Liberty (SRAMs at -55 C for the fast corner) and the dose monitor's
black-box Liberty. It then set on-chip variation and the recovery, removal and
clock gating checks, as the sign-off does, and walked every endpoint.

Two changes to the views came before this run. The SPEF of every corner had
held the nominal extraction, where the sign-off times the slow corner with 12%
more capacitance and the fast corner with 12% less, so ``finish_views.tcl`` now
scales the extracted capacitance with ``adjust_rc`` before writing each file.
The slow file's total net capacitances then equal the sign-off's (for example
0.00734246 pF against its 0.00655576 pF at a capacitance unit of 1.12 pF). The
views also held copies of the source constraints, which source the sign-off's
``sdc.tcl``. Each mode's SDC is now written by ``write_sdc`` after the mode's
constraints are read over the routed parasitics, with the clocks propagated and
a ``set_units`` line, and the source files go to ``sources/``.

Results
-------

Worst (WNS) and total (TNS) negative slack in ns, and the endpoints that fail,
against the same figures summed from the sign-off's own endpoint slacks
(``build/signoff/record/timing``):

========  ======  =====  ==============================  ==============================
Mode      Corner  Check  Read-back                       Sign-off
========  ======  =====  ==============================  ==============================
func      slow    setup  -16.9295, -2,642.956, 1,129     -16.9296, -2,642.954, 1,129
func      slow    hold   -0.5582, -6.208, 29             -0.5582, -6.208, 29
func      fast    setup  -0.2985, -0.592, 3              -0.2985, -0.592, 3
func      fast    hold   -0.6179, -14.457, 78            -0.6179, -14.457, 78
bist      slow    setup  -16.9295, -2,642.956, 1,129     -16.9296, -2,642.954, 1,129
bist      slow    hold   -0.5582, -6.208, 29             -0.5582, -6.208, 29
bist      fast    setup  -0.2985, -0.592, 3              -0.2985, -0.592, 3
bist      fast    hold   -0.6179, -14.457, 78            -0.6179, -14.457, 78
shift     slow    setup  -9.9688, -43.983, 20            -9.9688, -43.983, 20
shift     slow    hold   -1.7214, -19.358, 49            -1.7214, -19.358, 49
shift     fast    setup  3.8182, 0, 0                    3.8182, 0, 0
shift     fast    hold   -0.7732, -17.764, 83            -0.7732, -17.764, 83
capture   slow    setup  -9.9689, -43.984, 20            -9.9689, -43.984, 20
capture   slow    hold   -1.7214, -19.359, 49            -1.7214, -19.359, 49
capture   fast    setup  3.8183, 0, 0                    3.8182, 0, 0
capture   fast    hold   -0.7732, -17.764, 83            -0.7732, -17.764, 83
========  ======  =====  ==============================  ==============================

Recovery (-0.6606 ns, 6 endpoints at slow), removal (-0.1677 ns, 1 at fast),
output setup (-1.0122 ns at slow on the three status outputs) and output hold
agree to the same digits. The figures of the sign-off's pending list (func setup
-16.93 ns at slow, hold -0.62 ns at fast, shift hold -1.72 ns at slow) are the
same. What differs is below 0.2 ps on any endpoint and 2 ps summed over the 1,129
failing setup endpoints. The sign-off's slow SPEF carries the nominal values
under a capacitance unit of 1.12 pF, while the hand-off file carries the scaled
values, rounded again to six digits.

The read-back also gives the forwarded clocks at their pads, from the edge of
the source clock at its pad:

============================================  ===============  ===============
Edge                                          Slow             Fast
============================================  ===============  ===============
``mem_clk`` pad after ``clk_core`` (func)     7.72 to 8.63 ns  3.11 to 3.47 ns
``shift_clk0`` at its buffer (shift)          1.27 to 1.44 ns  0.50 to 0.57 ns
``mem_clk`` pad after ``clk_test`` (shift)    5.08 to 5.68 ns  1.99 to 2.23 ns
============================================  ===============  ===============

``report_parasitic_annotation`` finds 598 unannotated drivers in every session.
They are the 48 input and bidirectional ports and the 64 output and
bidirectional pads' ``pad`` pins, which the pad and bond-pad cells join with
their own shapes, and the 486 unconnected outputs of the clock tree's dummy
loads (``clkload*``). None of them carries a routed wire.

Kit Liberty
-----------

The same views read back with the kit's own cell Liberty (``libs.ref``, revision
0.1.4, ``READ_BACK_CELLS`` pointed there) are slower:

========  ======  =====  ==============================  ==============================
Mode      Corner  Check  Kit's Liberty                   Flow's Liberty
========  ======  =====  ==============================  ==============================
func      slow    setup  -17.058, -2,800.19, 1,219       -16.930, -2,642.96, 1,129
func      fast    hold   -0.634, -17.27, 114             -0.618, -14.46, 78
shift     slow    setup  -10.117, -46.52, 21             -9.969, -43.98, 20
shift     slow    hold   -1.739, -20.64, 50              -1.721, -19.36, 49
shift     fast    hold   -0.787, -19.51, 90              -0.773, -17.76, 83
========  ======  =====  ==============================  ==============================

The two revisions differ in their delay tables, not only in their comments. The
integration notes say which one the views were timed with.

Netlist checks
--------------

The gate-level memory BIST and scan shift checks ran on the hand-off netlist
itself (``scripts/gate_sim.py bist`` and ``shift`` with run 23's chain list, 4
build jobs): ``bist_done`` rose 18.4 us after ``bist_en`` with ``bist_fail``
low and ``BIST_RESULT`` 0x00010000, and all eight chains flushed (924, 924, 913,
914, 918, 918, 896 and 897 flops), as the project's own checks had found on the
netlist written from the same database.

Failures seen
-------------

The read-back stops on a bad input. With ``constraints/func.sdc`` in place of
the hand-off SDC it failed with ``read-back: .../escalante_func.sdc is not
standalone (source )``, and with the slow SPEF missing with ``read-back:
.../escalante_slow.spef is missing or empty``. The test pin map's generator
failed on a chain list one flop short (``chain 2: the database and the list part
at flop 912``), and the pinout's on the synthesized database, whose pads have no
bond pads yet.

Not checked
-----------

The typical corner was not read back. The Liberty timing models and the LEF
abstract were written but not read into another tool, and the GDS was copied
without a check of its own beyond the sign-off's DRC and LVS of the same file.
The written SDCs hold no ``-reference_pin``, because the constraints now count
every budget from a clock pin or the ``mem_clk`` pad, so the path through which
``write_sdc`` keeps a reference pin was not exercised. The views were not built
from the working copy's constraints, whose status outputs now have a two-cycle
setup budget.

Flow run 25
-----------

``make signoff`` built the views of flow run 25, the release run, from its own final
database and read them back before the sign-off ran (``make read-back``, eight sessions).
Every check met in the read-back also met in the sign-off. The two that failed:

========  ======  =====  ==============================  ==============================
Mode      Corner  Check  Read-back                       Sign-off
========  ======  =====  ==============================  ==============================
func      slow    setup  -0.8778, -19.281, 107           -0.8778, -19.28, 107
shift     fast    hold   -0.0545, -0.055, 1              -0.0535, -0.053, 1
========  ======  =====  ==============================  ==============================

The hold figure differs by 1 ps, within the rounding of the scaled capacitances in the SPEF.

Flow run 49e
------------

``make signoff`` on flow run 49e built its views and read them back with the flow's
cell Liberty (revision 0.1.3); the figures are in the integration notes. The functional
mode was then read back again with the kit's own cell Liberty (revision 0.1.4), one
``sta`` session a corner at 4 threads from the checkout's ``scripts``:

::

   READ_BACK_VIEWS=build/views READ_BACK_MODE=func READ_BACK_CORNER=slow \
     READ_BACK_CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib \
     sta -no_splash -threads 4 -exit scripts/read_back.tcl

and the same with ``READ_BACK_CORNER=fast``. WNS, TNS and failing endpoints:

========  ======  =====  ==============================  ==============================
Mode      Corner  Check  Kit's Liberty (0.1.4)           Flow's Liberty (0.1.3)
========  ======  =====  ==============================  ==============================
func      slow    setup  -0.1550, -1.608, 24             +0.0513, 0.000, 0
func      slow    hold   +0.1295, 0.000, 0               +0.1706, 0.000, 0
func      fast    setup  +2.6625, 0.000, 0               +2.6844, 0.000, 0
func      fast    hold   +0.0007, 0.000, 0               +0.0265, 0.000, 0
========  ======  =====  ==============================  ==============================

Timed with revision 0.1.4, the layout misses setup at the slow corner by 0.155 ns on 24
endpoints. The bist, shift and capture modes and the typical corner were not read back
with revision 0.1.4.

The hand-off netlist leaves out every ``sg13g2_antennanp``: the flow's final step writes
``6_final.v`` without the masters that it counts as physical only, and the views copy
that file. The final database holds 3,757 diodes (3,436 block diodes and 321 of the
flow's antenna repair); the SPEF still names their pins and nets, so every read-back
session warns 3,757 times that a diode pin is not found (Warning 1648) and 16,711
times that a diode's net is not found (Warning 1650), and leaves out their input
capacitance (1.1 fF each at the slow corner). The sign-off times the routed database,
diodes included, and its worst setup slack at the slow corner (+0.0513 ns) is the
read-back's. The remaining two warnings of each functional session are the
``por_n`` bounds of the dose monitor, whose black-box Liberty has no arc for that pin.
