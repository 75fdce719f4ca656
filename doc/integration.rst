Escalante-SVU integration notes
===============================

Escalante-SVU is delivered as a complete chip: a pad ring of 91 pads around an
L-shaped core in IHP SG13G2, with the northeast corner of the core left for the
analog group's dose monitor and power-on reset. The integrator places that
block, connects it to the core supply and signs off the assembled die. The
pads, registers and bus timing are given in the Escalante-SVU interface, and the
design in the Escalante-SVU specification.

Reserved corner
---------------

The corner covers 30% of the core width and 30% of the core height at the
northeast. The core holds no cells, no power straps and no signal routing
there. The block placed in the corner has one signal pin and its supply pins:

==========  =========  ===========================================================
Pin         Direction  Use
==========  =========  ===========================================================
``por_n``   output     power-on reset, active low, combined with ``rst_n`` and
                       synchronized into every clock domain of the core
VDD         supply     core supply, connected at the block's own pins
VSS         supply     core ground, connected at the block's own pins
==========  =========  ===========================================================

``por_n`` is asynchronous and is not filtered. Any low pulse resets the whole
chip, including the SPI register block and the BIST results, so the block must
hold ``por_n`` steady and glitch-free once the supply is good. ``por_n`` is
ignored in test mode. The chip assumes nothing else about the block: it draws
no current from the core grid beyond its own pins, and the core's IR-drop
analysis does not include it.

The black-box view of the block (``dose_monitor``) is part of the delivery: a
LEF abstract, Liberty models at the slow, typical and fast corners, and a
behavioural model for the testbench. The models define the pins and an area,
not the block's function or timing, and must be replaced by the analog group's
views for the final assembly.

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
clock, which must cover the jitter of the clock sources. ``mem_clk`` is an output,
``clk_core`` divided by four, and is the reference for the memory's own timing.
``spi_miso`` is always driven, so the chip cannot share its MISO line with
another SPI device without an external buffer.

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
``clk_core``       any                               drive 140 MHz
``mem_clk``        observe, ``shift_clk0``           memory bus clock
``mem_dq[7:0]``    drive, scan inputs of chains 0-7  not used
``mem_dq[15:8]``   observe, scan outputs of chains   not used
                   0-7
``bist_done``      not defined                       observe
``bist_fail``      not defined                       observe
=================  ================================  =================================

Each scan group shifts on its own clock, 10 ns after the one before, and the
tester times ``scan_en`` and the scan data against ``shift_clk0`` as seen on
``mem_clk``. The chain of each pad and the rules for ``scan_en`` are in the
Escalante-SVU interface, section Test mode. ``test_mode`` changes only while
``rst_n`` is low.

Hand-off views
--------------

==========  ==================================================================
View        Content
==========  ==================================================================
GDS         the whole die with pad ring, seal ring and fill, the corner empty
LEF         abstract of the die with its pads
Liberty     timing model of the chip at the slow and fast corners
netlist     final Verilog netlist with scan, pads and macros
SPEF        extracted parasitics of the routed core
SDC         constraints for each mode (func, bist, shift, capture)
pinout      pad order and side of every pad
==========  ==================================================================
