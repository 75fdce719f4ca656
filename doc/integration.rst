Escalante-SVU integration notes
===============================

Escalante-SVU is delivered as a complete chip: a pad ring of 91 pads around an
L-shaped core in IHP SG13G2, with the northeast corner of the core left for the
analog group's dose monitor and power-on reset. The integrator replaces the
black box in that corner with the analog group's block and signs off the
assembled die. The pads, registers and bus timing are given in the Escalante-SVU
interface, and the design in the Escalante-SVU specification.

Reserved corner
---------------

The corner covers 30% of the core width and 30% of the core height at the
northeast, with its lower and left edges on the row and site grid. It has no
standard cell rows, carries a placement blockage, and is closed to signal
routing on Metal1 to Metal5 and to the grid on TopMetal2. The block instance
``u_dose_monitor`` (module ``dose_monitor``) is placed at the northwest of the
corner, unrotated.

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
hold ``por_n`` steady and free of glitches once the supply is good. ``por_n`` is
ignored in test mode. The bus clock divider is reset by ``por_n`` alone, so
``mem_clk`` stops only during a power-on reset. The core's IR-drop analysis does
not include the block's current.

The black-box views define the pins and an outline, not the block's function
or timing:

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

The analog group's block must fit within the corner and keep its pins where the
abstract has them, or the corner's routing gap and straps must be moved with it.

Supplies
--------

=========  ======================  =============  =================================
Supply     Nominal                 Pads           Sides
=========  ======================  =============  =================================
VDD, VSS   1.2 V (1.08 V to        5 pairs        one each south, west and east,
           1.32 V)                                two north, west of the corner
IOVDD,     3.3 V (3.0 V to 3.6 V)  4 pairs        one pair on each side
IOVSS
=========  ======================  =============  =================================

The core supply pads feed a core ring on TopMetal1 and TopMetal2. The IR-drop
limit of the core is 2% per rail at 1.25 times peak power. If the package or the
board adds drop of its own, the two shares must be agreed, because the drops of
the levels add.

Clocks to provide
-----------------

==============  =========================  ===================================================
Clock           Frequency                  Needed
==============  =========================  ===================================================
``clk_core``    140 MHz (7.14 ns)          functional and BIST modes
``clk_test``    100 MHz (10 ns)            shift and capture modes, may run in functional mode
``spi_sclk``    at most 25 MHz (40 ns)     from the SPI host, only inside a frame
==============  =========================  ===================================================

Timing allows 0.2 ns of setup uncertainty and 50 ps of hold uncertainty on every
clock, which must cover the jitter of the clock sources. The pads are timed with
about 2 pF of board load each and an outside driver at least as strong as a
drive 8 core buffer. The SPI and status budgets count from the clock edge at its
pin, and the memory bus budgets from the ``mem_clk`` pad. ``mem_clk`` is an
output, ``clk_core`` divided by four, and is the reference for the external
memory's timing. ``spi_miso`` is always driven, so the chip cannot share its
MISO line with another SPI device without an external buffer.

Pinout
------

South and north run from west to east, west and east from south to north.

=====  =====================================================================
Side   Pads in order
=====  =====================================================================
south  ``mem_dq[0]`` to ``mem_dq[9]``, VDD, VSS, IOVDD, IOVSS, ``mem_dq[10]``
       to ``mem_dq[19]``
west   ``mem_dq[20]`` to ``mem_dq[30]``, VDD, VSS, IOVDD, IOVSS,
       ``mem_dq[31]``, ``mem_ecc[0]`` to ``mem_ecc[6]``
east   ``mem_addr[0]`` to ``mem_addr[8]``, VDD, VSS, IOVDD, IOVSS,
       ``mem_addr[9]`` to ``mem_addr[17]``
north  ``mem_clk``, ``mem_cs_n``, ``mem_we_n``, VDD, VSS, ``clk_core``,
       ``rst_n``, ``clk_test``, ``test_mode``, ``scan_en``, VDD, VSS,
       ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, IOVDD, IOVSS,
       ``alarm``, ``bist_en``, ``bist_done``, ``bist_fail``
=====  =====================================================================

Test pin map
------------

=================  ================================  =================================
Pad                Shift and capture                 Memory BIST
=================  ================================  =================================
``test_mode``      drive 1                           drive 0
``scan_en``        drive 1 in shift, 0 in capture    drive 0
``bist_en``        drive 0                           drive 1 to start, 0 to stop
``rst_n``          drive 0, then 1 before shifting   drive 1
``clk_test``       drive 100 MHz                     any
``clk_core``       hold low                          drive 140 MHz
``spi_sclk``       hold low                          any
``mem_clk``        observe, ``shift_clk0``           memory bus clock
``mem_dq[7:0]``    drive, scan inputs of chains 0-7  not used
``mem_dq[15:8]``   observe, scan outputs of chains   not used
                   0-7
``bist_done``      not defined                       observe
``bist_fail``      not defined                       observe
=================  ================================  =================================

Each scan group shifts on its own clock, 10 ns after the one before, and the
tester times ``scan_en`` and the scan data against ``shift_clk0`` as seen on
``mem_clk``. The chain of each pad, the state of the shift clocks in reset and
the rules for ``scan_en`` are in the Escalante-SVU interface, section Test mode.
``test_mode`` changes only while ``rst_n`` is low. A BIST run takes 2,569 core
cycles from the synchronized rise of ``bist_en``, and the result is also
readable over SPI.

Hand-off views
--------------

The views come from the routed database (``make views``, into ``build/views``).
They were first built from flow run 23, whose layout is not signed off: its open
sign-off items are listed in ``signoff/pending``.

==========  ==================================================================
View        Content
==========  ==================================================================
GDS         the whole die with pad ring, seal ring and fill, the corner holding
            the black box
LEF         abstract of the die with its pads
Liberty     timing model of the chip at the slow, typical and fast corners
netlist     final Verilog netlist with scan, pads and macros
SPEF        extracted parasitics of the routed core, one file a corner
SDC         constraints for each mode (func, bist, shift, capture)
==========  ==================================================================
