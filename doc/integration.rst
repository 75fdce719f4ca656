Escalante-SVU integration notes
===============================

Escalante-SVU is delivered as a complete chip: a ring of 91 pads around an
L-shaped core in IHP SG13G2, with the northeast corner of the core left for the
analog group's dose monitor and power-on reset. The integrator replaces the
black box in that corner with the analog group's block and signs off the
assembled die. What is seen at the pads and registers is given in the
Escalante-SVU interface, the place and use of every pad in the Escalante-SVU
pinout, and the scan chains and test sequences in the Escalante-SVU test pin
map.

The figures below come from flow run 49e, the layout handed over: the routed
database that ``make signoff`` built on a clean checkout of af76efa, with the
repair round's closing diode session of cab4353 run on it, and then the views,
their read-back and the sign-off. The layout is not signed off, and the open
items are listed at the end.

Supplies
--------

=========  ======================  =======  ==========================================
Supply     Nominal                 Pairs    Sides
=========  ======================  =======  ==========================================
VDD, VSS   1.2 V (1.08 to 1.32 V)  5        one each south, west and east, two north,
                                            west of the reserved corner
IOVDD,     3.3 V (3.0 to 3.6 V)    4        one on each side
IOVSS
=========  ======================  =======  ==========================================

The two pads of a pair sit side by side, and on the south, west and east sides
the core pair is followed directly by the pad supply pair. The core supply pads
feed a core ring on TopMetal1 and TopMetal2, from which TopMetal1 and TopMetal2
straps cross the core. IOVDD and IOVSS only feed the pad ring and reach no core
cell. The bond pad of every supply pad is listed in the Escalante-SVU pinout.

The core's static IR-drop limit is 2% per rail at 1.25 times peak power, which
is 1.6% at the peak that the power analysis finds. This limit belongs to the
core alone. If the package or the board adds drop of its own, the two shares
must be agreed, because the drops of the levels add.

Power and IR drop
~~~~~~~~~~~~~~~~~

Power is analysed at the typical corner with the activity of two gate-level
runs: the functional workload (forwarded store streams, instruction fetch and
full-rate scrubbing) and a shift of random data through every chain. The static
drop is analysed with the core supply fed at the five pairs of core supply
pads. The pads' own current is left out of the drop, so the drop does not depend
on the board load.

===============================  =========================
Figure                           Value
===============================  =========================
workload power                   104.3 mW (2 pF board load)
of which pads                    17.3 mW
workload drop, VDD               0.96%
workload drop, VSS               0.80%
shift power                      30.9 mW (2 pF board load)
of which pads                    4.8 mW
shift drop, VDD                  0.30%
shift drop, VSS                  0.24%
limit, each rail and variant     1.6%
===============================  =========================

The dose monitor's current is not included, because its black-box views state
none. Both figures are estimates until the analog group gives its block's supply
current.

Clocks and resets
-----------------

==============  =========================  ===================================================
Clock           Frequency                  Needed
==============  =========================  ===================================================
``clk_core``    140 MHz (7.14 ns)          functional and BIST modes
``clk_test``    100 MHz (10 ns)            shift and capture modes, may run in functional mode
``spi_sclk``    at most 25 MHz (40 ns)     from the SPI host, only inside a frame
==============  =========================  ===================================================

Timing allows 0.2 ns of setup uncertainty and 50 ps of hold uncertainty on every
clock, which must cover the jitter of the clock sources. ``mem_clk`` is an
output, ``clk_core`` divided by four in functional and BIST modes and
``shift_clk0`` in shift and capture modes.

Functional and BIST modes
~~~~~~~~~~~~~~~~~~~~~~~~~

``test_mode`` and ``scan_en`` are held at 0. ``rst_n`` and the dose monitor's
``por_n`` are combined and synchronized into each clock domain. Every domain's
reset is asserted at once and released on the second rising edge of its own
clock after both are high, so ``clk_core`` must run for the core to leave reset,
and ``clk_test`` for the test controller. The caches are initialized in the 257
core cycles after the core domain's release, and only then does fetch start.
The first SPI frame may begin 100 ns after ``rst_n`` and ``por_n`` are high.
The bus clock divider is reset by ``por_n`` alone, so ``mem_clk`` runs while
``rst_n`` is low. The reset of each domain alone is given in the Escalante-SVU
interface, section Resets.

A memory BIST run is started by raising ``bist_en`` in functional mode, with
``rst_n`` high and ``clk_core`` running. The run holds the core in reset for
2,569 core cycles and then releases it. The sequence and the duration measured
on the final netlist are in the Escalante-SVU test pin map, section Memory BIST.

Shift and capture modes
~~~~~~~~~~~~~~~~~~~~~~~

``clk_core``, ``spi_sclk`` and ``bist_en`` are held low and ``clk_test`` runs at
100 MHz. ``test_mode`` changes only while ``rst_n`` is low, because the group
clock multiplexers are not glitch-free, and ``rst_n`` stays high from before
the first shift to after the last capture, because in test mode it resets every
flop straight from its pad. ``por_n`` has no effect in test mode. The full
sequence is in the Escalante-SVU test pin map, section Test mode and reset.

Clock edges at the pads
~~~~~~~~~~~~~~~~~~~~~~~

The memory bus budgets count from ``mem_clk`` at its pad, and the tester sees
the shift phase there. The read-back of the views (see Hand-off views) gives the
rising edge of ``mem_clk`` at its pad, after the edge of its source clock at
that clock's pad, with the 5% derates of the constraints:

====================================  ===============  ===============
Edge                                  Slow corner      Fast corner
====================================  ===============  ===============
``mem_clk`` after ``clk_core``,       7.24 to 8.06 ns  2.95 to 3.29 ns
functional and BIST modes
``mem_clk`` after ``clk_test``,       4.53 to 5.07 ns  1.80 to 2.02 ns
shift and capture modes
====================================  ===============  ===============

Port budgets and board load
---------------------------

Every pad is timed with 2 pF of board load and with an outside driver of the
strength of the kit's drive 8 buffer (``sg13g2_buf_8``), which stands for the
memory's or the tester's output stage. The output and bidirectional pads'
Liberty allows 2.1 to 2.2 pF at the slow corner, so the 2 pF must cover the
board trace and the input it reaches. A heavier board load changes the budgets
below and must be timed again.

=====================================  ============================  =======================
Pads                                   Budget                        Reference
=====================================  ============================  =======================
``mem_addr``, ``mem_cs_n``,            valid 12 ns before the next   rising ``mem_clk`` at
``mem_we_n``, ``mem_dq`` and           edge, held 0 ns after it      its pad
``mem_ecc`` out
``mem_dq`` and ``mem_ecc`` in          valid at most 14 ns after     rising ``mem_clk`` at
                                       the edge, held 0 ns           its pad
``spi_mosi``, ``spi_cs_n``             change 0 to 16 ns after the   rising ``spi_sclk`` at
                                       edge                          its pad
``spi_miso``                           valid at most 20 ns after     rising ``spi_sclk`` at
                                       the edge                      its pad
``alarm``, ``bist_done``,              valid from the second edge    rising ``clk_core`` at
``bist_fail``                          after the one that launched   its pad
                                       the change
``rst_n``, ``bist_en``                 asynchronous                  none
=====================================  ============================  =======================

The status outputs are levels that hold each value for at least two core
cycles, as the Escalante-SVU interface, section Status outputs, gives them. In
shift and capture modes the scan pads are timed against their group's shift
clock and every other pin against ``shift_clk0``, as the Escalante-SVU test pin
map gives them. ``spi_miso`` is always driven, so the chip cannot share its MISO
line with another SPI device without an external buffer.

Reserved corner and the dose monitor
------------------------------------

The corner covers 30% of the core width and 30% of the core height at the
northeast, with its lower and left edges on the row and site grid. It runs
from (1653.6, 1651.86) to (2184.96, 2184.84) um. It has no standard
cell rows, carries a placement blockage, and is closed to signal routing on
Metal1 to Metal5 and to the grid on TopMetal2. The block instance
``u_dose_monitor`` (module ``dose_monitor``) is placed unrotated at the
northwest of the corner, at (1653.6, 1984.84) um.

==========  =========  ============================================================
Pin         Direction  Use
==========  =========  ============================================================
``por_n``   output     power-on reset, active low, combined with ``rst_n`` and
                       synchronized into every clock domain of the core
VDD         supply     core supply
VSS         supply     core ground
==========  =========  ============================================================

``por_n`` leaves the block on Metal4 at its southwest and reaches the core
through a 20 um routing gap below the block. VDD and VSS are reached by one pair
of TopMetal1 straps, which land on the block's own pins and run north to the
core ring. Nothing else in the core connects to the corner.

``por_n`` is asynchronous and is not filtered. Any low pulse resets the whole
chip, including the SPI register block and the BIST results, so the block must
hold ``por_n`` steady and free of glitches once the supply is good. The
constraints bound ``por_n`` to one core cycle into the reset synchronizers, as
they bound ``rst_n``. The black box's Liberty gives ``por_n`` no timing arc, so
the timer finds no path from it and drops that bound with a warning. The block's
own Liberty must make ``por_n`` a path start, or the integrator must set an
input delay on the pin, before the bound takes effect.

The black-box views in the repository define the pins and an outline, not the
block's function or timing:

=====================  ========================================================
View                   Content
=====================  ========================================================
LEF abstract           200 by 200 um, ``por_n`` on Metal4 at (9.6, 0), VDD and VSS
                       as 10 um TopMetal1 bars over the full height at x = 185
                       and 170 um, obstructions on every layer elsewhere
Liberty                slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
                       (1.32 V, -40 C), ``por_n`` an output without timing arcs,
                       at most 0.2 pF and 1.5 ns transition
behavioural model      ``por_n`` low for the first 100 ns, and low whenever the
                       testbench forces it
=====================  ========================================================

The analog group delivers, for the assembled die:

* a LEF abstract that fits the corner, with ``por_n``, VDD and VSS where the
  black box has them, or else the corner's routing gap and straps are moved with
  it,
* Liberty at the three corners above, with the output's drive and limits and
  the block's leakage and supply current,
* the GDS of the block, and its netlist for LVS of the assembled die,
* a behavioural model of ``por_n`` for the chip testbench, with its low time
  after power-up.

Hand-off views
--------------

``make views`` writes the views from the routed database into ``build/views``,
after ``make finish``, and ``make read-back`` then reads them in a plain OpenSTA
session. ``make signoff`` builds and reads them back before the sign-off runs.
The GDS is 149 MB, the netlist 8.1 MB, the SPEF 74 MB a corner, the Liberty
17 kB a corner, the LEF 26 kB and the SDC 29 to 34 kB.

=======================================  =======================================================
File                                     Content
=======================================  =======================================================
``escalante.gds``                        the whole die with pad ring, seal ring and fill, the
                                         corner holding the black box
``escalante.v``                          final netlist with scan, pads, macros and the black box
``escalante.lef``                        abstract of the die and its pads, at typical
``escalante_slow.lib``,                  timing model of the chip at each corner, written with
``escalante_typ.lib``,                   the functional constraints and their board model
``escalante_fast.lib``
``escalante_slow.spef``,                 extracted parasitics of the routed die, with 12% more
``escalante_typ.spef``,                  and 12% less capacitance at the slow and fast corners
``escalante_fast.spef``                  than the nominal extraction, as the sign-off times them
``escalante_func.sdc``,                  constraints of each mode, written out by the timer with
``escalante_bist.sdc``,                  every value resolved and the clocks propagated
``escalante_shift.sdc``,
``escalante_capture.sdc``
``sources/``                             the constraints as written, for their comments, which
                                         give the reason for each exception
=======================================  =======================================================

The SDC files source nothing, so they read in any SDC reader. The files in
``sources/`` call a procedure of the sign-off installation that places the
budgets against the clock tree, and are not meant to be read by a timer. Each
view is written in a session that holds one corner, because with several
corners loaded a generated clock takes a mix of their latencies.

The timing views use the cell Liberty that the flow and the sign-off used, the
flow's copy of the kit's standard cells (revision 0.1.3). The kit's own copy in
``libs.ref`` is revision 0.1.4, whose tables are slower: read back with it in
functional mode, the views lose 0.206 ns of setup slack at the slow corner,
where 24 endpoints then miss by up to 0.155 ns, and 26 ps of hold slack at the
fast corner, which leaves +0.001 ns. The layout meets timing with revision 0.1.3
only, and the assembled die must be timed with one revision throughout.

The netlist leaves out the cells that the flow's final step counts as physical
only, among them the 3,757 antenna diodes (``sg13g2_antennanp``, 1.1 fF of
input capacitance each at the slow corner). The SPEF still names their pins and
nets, so a timer that reads both warns for each of them and leaves out their
capacitance. The sign-off times the routed database with the diodes and finds
the same worst setup slack at the slow corner as the read-back.

One corner and mode in a plain ``sta`` session reads as follows, at the slow
corner in functional mode:

.. code-block:: tcl

   read_liberty sg13g2_stdcell_slow_1p08V_125C.lib
   read_liberty sg13g2_io_slow_1p08V_3p0V_125C.lib
   read_liberty RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
   read_liberty RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
   read_liberty RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
   read_liberty RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
   read_liberty dose_monitor_slow.lib
   read_verilog escalante.v
   link_design escalante
   read_spef escalante_slow.spef
   read_sdc escalante_func.sdc
   report_checks -path_delay min_max

The fast corner takes the SRAM views at -55 C, which are the kit's fast SRAM
corner. ``make read-back`` runs this for every mode at the slow and fast
corners and prints worst and total negative slack for each check. It
gave:

========  ======  ============================  ============================
Mode      Corner  Setup, worst and total (ns)   Hold, worst and total (ns)
========  ======  ============================  ============================
func      slow    0.051, 0.00                   0.171, 0.00
func      fast    2.684, 0.00                   0.027, 0.00
bist      slow    0.051, 0.00                   0.171, 0.00
bist      fast    2.684, 0.00                   0.027, 0.00
shift     slow    1.166, 0.00                   0.183, 0.00
shift     fast    2.192, 0.00                   0.021, 0.00
capture   slow    3.059, 0.00                   0.183, 0.00
capture   fast    6.631, 0.00                   0.021, 0.00
========  ======  ============================  ============================

In shift mode the read-back also counts the scan enable pins that ``scan_en``
reaches, on the scan flops and the clock gates, and fails when one of them is
untimed. All 7,942 are timed, with setup +1.166 and hold
+2.526 ns at the slow corner and +2.192 and +3.299 ns at the fast corner from
the window of 4 to 7 ns after a group 3 edge. ``scan_en`` sets the worst setup
of shift mode at both corners.

Open items
----------

The layout is not signed off. Its sign-off, run with the figures recorded,
passed every check but the routing check's top-layer item, which stands in the
sign-off's pending list with its cause.

====================  ==========================================================
Check                 State
====================  ==========================================================
routing top layer     open: the 73 bond-pad connections on TopMetal2 are
                      counted as nets above Metal5, a fault of the check; the
                      router put no wire on TopMetal1 or TopMetal2
antennas on the GDS   the sign-off's antenna check reads no macro's inner
                      metal; the own check ``antenna-gds`` does, and finds no
                      net over the cumulative ratio of 200
====================  ==========================================================
