Escalante-SVU specification
===========================

Escalante-SVU is a radiation-tolerant RV32I controller in IHP SG13G2. Every load
and store is executed twice, the second time from a re-execution queue with its
operands shifted left two bits through a 34-bit adder, and a store reaches the
data cache only after both executions agree. Caches, held stores and external
memory carry a SEC-DED code, and a scrubber walks both caches in idle cycles.
The core runs at 140 MHz (7.14 ns) at the slow corner (1.08 V, 125 C).

The chip is one flat level: a ring of 91 pads, an L-shaped core with eleven SRAM
macros, and the northeast corner of the core kept for the analog group's dose
monitor and power-on reset. The pads, registers, bus timing and the outcome of
every collision seen from outside are given in the Escalante-SVU interface.

Units
-----

=======================  ==================================================  =====
Module                   Content                                             Group
=======================  ==================================================  =====
``fetch``                F1 to F3, instruction cache, line buffer, cache     0
                         initialization
``bus_interface``        core side and ``mem_clk`` boundary registers, pad   0
                         controls
``scrubber``             scrub walk and pacing                               0
``spi_port``             SPI shift register, frame state, holding flops      0
``spi_registers``        register block, counters, fault injection           0
``cpu``                  decode, register file, ALU, branch, repeat unit,    1, 2, 3
                         re-execution queue, load/store stages, hold
                         buffer, commit, replay and halt
``data_cache``           data cache, drain, read-modify-write, cache         3
                         initialization
``bist_controller``      March C- on every macro, BIST enable sequence       3
``test_controller``      shift clocks from ``clk_test``                      none
``escalante``            top, pad ring, clock multiplexers, reset tree       
=======================  ==================================================  =====

SRAMs, clock gates, clock multiplexers and synchronizers are used only through
their wrappers (``sram_256x48``, ``sram_256x32``, ``sram_256x64``,
``sram_64x64``, ``clock_gate``, ``clock_mux``, ``sync_2ff``, ``reset_sync``).
The SEC-DED encoder and decoder (``secded_encode``, ``secded_decode``) are one
pair of modules with the data width as parameter, used by every unit.

Pipeline
--------

The core is a single-issue, in-order RV32I pipeline in machine mode, without
interrupts or CSRs. Execution starts at address 0 after reset. FENCE waits until
the hold buffer is empty. The instruction cache is not kept coherent with
stores, so code must not be written at run time.

======  ================================================================
Stage   Work
======  ================================================================
F1      next PC presented to the instruction cache macros
F2      macro access, raw outputs registered beside the macros
F3      SEC-DED correction, tag compare, line buffer
D       decode, register read, issue select
X       ALU and branch (first execution), address register
M1      data cache and tag macro address, hold-buffer address match
M2      macro access, youngest older select, hold-buffer macro address
M3      SEC-DED correction, tag compare, way select, hold-buffer macro
        access
M4      held store decoded and merged, alignment, sign extension
W       commit to the register file
======  ================================================================

Fetch runs sequentially without prediction. A taken branch or jump redirects
fetch from X, and the instructions behind it in F1 to D are dropped. Sequential
fetch reads the four data macros of a line once into a line buffer and serves
the next three instructions from it, which leaves the instruction cache macros
free for the scrubber on three cycles in four. An instruction with an address at
or above 1 MiB is marked and fetch stops behind it until a redirect.

Issue withholds a new instruction from X in three cases: the re-execution queue
is full, the instruction in W waits for its repeat, or a load waits for held
stores to drain. A cycle in which no instruction enters X is free for the repeat
unit.

Verification by shifted re-execution
------------------------------------

First execution
~~~~~~~~~~~~~~~

The first execution (E1) of a load or store uses the ALU's 32-bit adder in X. At
E1 the instruction enters the 8-entry re-execution queue in program order, with
its operands (rs1, rs2, immediate, funct3), its PC, the address, byte enables and
store data that E1 produced, and, for a store, its hold-buffer index. A store's
E1 also writes the hold-buffer tail.

Repeat
~~~~~~

The repeat unit sits beside X with its own 34-bit adder. It takes the queue head,
adds rs1 and the immediate each shifted left two bits, and takes bits 33:2 of the
sum as the address. Every carry of the repeat passes through adder bits two
places above those of E1, so a fault in one adder bit gives different results in
the two executions. Byte enables and aligned store data are derived from that
address and from rs2 shifted left two bits. The repeat then compares address,
byte enables and, for a store, data with the record of E1.

The repeat runs in any cycle in which no new instruction enters X, so every load
and store costs two issue cycles and a stalled pipeline never blocks a repeat.
Repeats leave the queue in order.

Commit
~~~~~~

An instruction commits in W only when it and every older load and store have
agreed. A store that agrees has no older unverified access and becomes drainable
at once. The causes of a load or store (misaligned, out of range) are taken only
after its repeat agrees, and every halt is taken when the halting instruction
reaches commit, except the cache errors described under Errors.

Replay
~~~~~~

A disagreement replays. Every younger instruction is flushed, the queue and the
hold-buffer tail are rewound to the failing instruction, and fetch restarts at
its PC. If the replayed instance disagrees again, the core halts with cause 10
and raises the alarm. Nothing has committed past an unverified access, so a
replay never repeats committed work.

Hold buffer and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold buffer has ``HOLD_DEPTH`` entries (32). Each entry keeps its word
address and a copy of its byte enables in flops, and its data, check bits, byte
enables and the check bits of its address in row ``index`` of the 64x64 macro.
Entries are allocated at the tail by E1 and freed at the head when their drain
has written the data cache macro.

A load compares its word address and bytes with every held entry in M1,
verified or not, and registers the match bits. In M2 it selects, for each of its
bytes, the youngest older entry that writes the byte, from the registered match
bits only. The hold-buffer macro row of the selected entry is read in M3 and
merged over the cache word in M4. A load that has to wait for drains leaves
the data cache port to them and is presented again when the older writers have
drained. The outcome for each set of writers is given
in the Escalante-SVU interface, section Loads and held stores. Taking bytes from
an unverified entry is safe because the load cannot commit before that store
agrees, and a disagreement flushes the load.

Drain
~~~~~

Verified entries drain in order. The drain reads the entry's row, checks the
address flops against the stored address check bits, looks up the tag and writes
the data cache. A full-word drain writes the word with new check bits. A partial
drain reads the cache word, corrects it, merges its bytes and writes the word
with new check bits. A miss allocates the line first, writing back a dirty victim
before the fill.

A partial drain can be in flight while earlier drains to the same word have not
yet written it. Each partial drain therefore compares its word with every drain
still in flight and merges over the copy of the youngest one to the same word,
instead of the word read from the macro. Reads of the next entry overlap the
write of the last, so byte and halfword streams drain as fast as word streams.

Memory system
-------------

Caches
~~~~~~

==================  ===========================================  ==============================================
Item                Instruction cache                            Data cache
==================  ===========================================  ==============================================
organisation        4 KB, direct-mapped, 16-byte lines,          4 KB, two-way, write-back, write-allocate,
                    256 lines                                    8-byte lines, 256 sets
byte address        tag 19:12, index 11:4, word 3:2              tag 19:11, index 10:3, word 2
data macros         word n of each line in macro n               way w, word n in macro 2w+n, row = set
tag macro           256x32: tag, valid, check bits               256x64: both ways' tag, valid, dirty, check
                                                                 bits
==================  ===========================================  ==============================================

Every cache data macro row holds one word: data in bits 31:0, its check bits in
bits 38:32, three copies of the poison bit in bits 41:39, and zero in bits
47:42. Rows are always written whole, so the data macros' bit masks are tied
high. Only the data cache tag macro, whose row holds both ways, uses its mask.

SEC-DED
~~~~~~~

Data words in the caches, in the hold buffer and in external memory carry the
(39,32) extended Hamming code defined in the Escalante-SVU interface, section
SEC-DED code. The word address of a held store carries the same code over 18
bits (6 check bits), and each tag entry carries its own. A single error is
corrected on every read.

Errors
~~~~~~

======================================================  ===========================================
Uncorrectable error in                                  Outcome
======================================================  ===========================================
an instruction cache line (data or tag)                 the line is invalidated and refetched
a data cache word in a line whose tag decodes as clean  the line is refetched
a data cache word in a dirty line                       halt, cause 11, alarm
a data cache tag                                        halt, cause 11, alarm, whatever the dirty
                                                        bit reads
a held store (data or address)                          halt, cause 11, alarm
a word read from external memory                        stored with poison set, see below
======================================================  ===========================================

Poison
~~~~~~

External memory that has never been written holds random bits, and 69% of
random 39-bit words are uncorrectable (88 of the 128 combinations of syndrome
and parity). About 90% of two-word lines then hold at least one such word. A
store miss fills its line first, so halting on a bad fill word would stop the
first store to the stack and leave software no way to clear memory.

A fill word that cannot be corrected is therefore stored unchanged, with all
three poison bits set. The poison bit is read as the majority of its copies, so
one upset does not change it. A poisoned word halts the core (cause 12) only
when a verified load takes a byte from it, a partial drain merges into it, or an
instruction fetched from it commits. A full-word drain replaces the word and
clears its poison. A write-back sends the stored data and check bits unchanged,
so the word stays uncorrectable in memory and is poisoned again at the next fill.
The scrubber leaves a poisoned row unchanged, except that it rewrites the three
poison copies when they disagree.

Initialization
~~~~~~~~~~~~~~

The macros power up with arbitrary contents. After ``por_n``, ``rst_n``, a soft
reset or a BIST run, fetch and the scrubber wait while every row of the ten cache
macros is written with zero data, correct check bits, clear poison and invalid
tags. The ten macros are written together, one row a cycle, in 256 cycles.
Dirty lines are discarded. The hold-buffer macro needs no initialization,
because no entry is read before E1 has written it.

Scrubber
~~~~~~~~

The scrubber reads every row of the ten cache macros in turn, the five of the
instruction cache and then the five of the data cache, row 0 to 255 in each, one
access every ``SCRUB_INTERVAL`` core cycles when the macro's port is free. It
writes back a corrected word and counts the correction. An uncorrectable word in
a dirty line, or an uncorrectable data cache tag, halts with cause 11 and the
alarm. An uncorrectable word in a clean data cache line, or any uncorrectable row
of the instruction cache, invalidates its line, which is refetched when next
used. A read-modify-write is atomic on its row: the write-back is
cancelled if any other write reached the row after the scrubber's read, and the
row is corrected on the next pass.

A pass over all ten macros takes 2,560 accesses, so with the reset value of
``SCRUB_INTERVAL`` (256) it takes at least 655,360 core cycles (4.7 ms).

Bus interface
~~~~~~~~~~~~~

The bus runs at one quarter of the core clock with the clock forwarded on
``mem_clk``. Its boundary registers are clocked by the divided clock
``mem_clk_div`` and launch every bus output just after a rising edge. The core
side queues one transaction at a time from two clients, the instruction cache
(4-word fills) and the data cache (2-word fills and write-backs), and returns
each word raw to its client, which corrects it. The data cache goes first when
both wait. After a read, the next write waits for two bus cycles without a
command, with the chip's drivers off, because the memory may drive its last read
word until 14 ns after the chip has captured it.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

=========================  ============================================  ========  =========================================
SDC clock                  Source                                        Period    Drives
=========================  ============================================  ========  =========================================
``clk_core``               pad ``clk_core``                              7.14 ns   pipeline, caches, macros, scrubber, BIST,
                                                                                   registers
``mem_clk_div``            ``clk_core`` divided by 4, defined on the     28.56 ns  bus boundary registers
                           cell after the divider
``mem_clk``                ``mem_clk_div`` forwarded on port             28.56 ns  reference of the bus budgets
                           ``mem_clk``
``spi_sclk``               pad ``spi_sclk``, asynchronous                40 ns     SPI shift register and holding flops
``clk_test``               pad ``clk_test``                              10 ns     test controller
``shift_clk0`` to          ``clk_test`` divided by 4, rising at 0, 10,   40 ns     scan group 0 to 3 in shift and capture
``shift_clk3``             20 and 30 ns
=========================  ============================================  ========  =========================================

The divider is a two-bit counter on ``clk_core`` with a 50% duty cycle. The test
controller makes the four shift clocks from a ring of four flops on
``clk_test``, each output through its own buffer cell so that the SDC can define
the clock there. Each scan group has its own clock multiplexer for each
functional domain it contains, selecting ``shift_clk<g>`` when ``test_mode`` is
1. Group 0 has three (``clk_core``, ``mem_clk_div``, ``spi_sclk``) and groups 1
to 3 one each. One more multiplexer puts ``shift_clk0`` on the ``mem_clk`` pad
in test mode. Clock gates (``sg13g2_slgcp_1``) are enabled through their test
input by ``scan_en``.

Resets
~~~~~~

``rst_n`` and ``por_n`` are combined and synchronized into each domain, asserted
at once and released on the domain's clock.

================  ===================  =================================================================
Reset             Clock                Source
================  ===================  =================================================================
``rst_sys_n``     ``clk_core``         ``rst_n`` and ``por_n``
``rst_cpu_n``     ``clk_core``         ``rst_sys_n``, soft reset and the BIST controller's hold
``rst_bus_n``     ``mem_clk_div``      ``rst_n`` and ``por_n``
``rst_test_n``    ``clk_test``         ``rst_n`` and ``por_n`` (``rst_n`` alone in test mode)
SPI frame         ``spi_sclk``         ``rst_n`` or ``por_n`` low or ``spi_cs_n`` high, no synchronizer
SPI holding       ``spi_sclk``         ``rst_n`` and ``por_n``, no synchronizer
================  ===================  =================================================================

The SPI domain has no synchronizer because ``spi_sclk`` runs only inside a frame.
Its frame reset is released by ``spi_cs_n`` falling, and its recovery is timed
against the first ``spi_sclk`` edge. A completed write is kept in holding flops
outside the frame reset, and its request toggle is synchronized into
``clk_core``, so ``spi_cs_n`` can rise as soon as the last bit is in.

When ``test_mode`` is 1 every asynchronous reset except that of the test
controller comes straight from the ``rst_n`` pad, bypassing the synchronizers,
the soft reset, ``spi_cs_n`` and ``por_n``, so nothing resets in the middle of a
shift. The test controller keeps its ``clk_test`` synchronizer in test mode,
so that the shift clocks start on a known ``clk_test`` edge, and the phase is
shown on ``mem_clk``.

What each reset alone does at the ports is given in the Escalante-SVU
interface, section Resets.

BIST
~~~~

``bist_en`` is synchronized into ``clk_core``. The BIST controller then holds the
core domain in reset, keeps ``A_MEN`` and ``A_BIST_MEN`` low for a cycle, raises
``A_BIST_EN``, waits a cycle and runs March C- on all eleven macros at the core
clock through their BIST ports. At the end, or when ``bist_en`` falls, it idles
a cycle, lowers ``A_BIST_EN``, idles another and releases the core, which then
initializes the caches. The macros see no access in the cycle before and the
cycle after ``A_BIST_EN`` changes, as the IHP SG13G2 SRAM datasheets require in
their operation tables. The BIST bundle (address, background bit, read, write,
compare and clear) is broadcast to all eleven wrappers, and each wrapper compares
its registered output with the background and keeps a sticky fail flag. The
64x64 macro is tested over all 64 rows.

Test
----

Scan is full. Eight chains, two per group, are equal within 5%. Group g's chains
scan in on ``mem_dq[2g]`` and ``mem_dq[2g+1]`` and out on ``mem_dq[8+2g]`` and
``mem_dq[9+2g]``. A lockup latch (``sg13g2_dllrq_1``) is placed wherever a chain
passes from one clock tree to another. The test controller's flops are not
scanned, and no chain ends on the first stage of a synchronizer.

The four groups spread shift current over time: each group shifts on its own
clock, 10 ns after the one before, so at most a quarter of the flops switch at
one edge. Each group holds about a quarter of the flops and one region of the
floorplan, so its shift tree stays compact.

=====  ==========================================================  ============================  ===========
Group  Units                                                       Region                        Flops
=====  ==========================================================  ============================  ===========
0      fetch, instruction cache, scrubber, SPI, bus interface      west and north                about 1,325
1      decode, register file, execute                              centre                        about 1,325
2      re-execution queue, repeat unit, load/store stages, commit  centre, toward the southeast  about 1,325
3      hold-buffer flops, data cache, BIST                         south and east                about 1,325
=====  ==========================================================  ============================  ===========

After the first synthesis the groups are balanced to 5% by moving whole register
banks across a group boundary.

Floorplan and clocking
----------------------

Core and die
~~~~~~~~~~~~

The core is an L: a square with its northeast corner, 30% of the width and of
the height, kept for the dose monitor and power-on reset. The L holds 91% of the
square. It is sized for 52% utilization, counting cells and macros over the area
of the L.

==========================================  ==========================
Item                                        Value
==========================================  ==========================
macros (eight 256x48, 256x32, 256x64,       0.760 mm2
64x64)
standard cells (estimate, 32,000 cells)     0.66 mm2
area of the L at 52%                        2.73 mm2
core square                                 1.73 mm
reserved corner                             0.52 mm square
==========================================  ==========================

The macro areas are those of the IHP SG13G2 SRAM datasheets: 70,850 um2 for
each 256x48 (596.48 by 118.78 um), 49,489 um2 for the 256x32, 93,181 um2 for
the 256x64 and 50,489 um2 for the 64x64 (784.48 by 64.36 um).

The die is set by the pad ring. The south side carries the most pads, 24 of
80 um (1,920 um), and the ring keeps 320 um at each end of a side for the 180 um
corner cell and the clearance before the first pad, so the die is 2.56 mm
square. Inside the 180 um pads this leaves 2.20 mm, which holds the 1.73 mm core
with 0.23 mm on each side for the core ring and the routing to the pads. The die
is pad-limited.

Placement
~~~~~~~~~

=====================================  ==============================================================
Block                                  Place
=====================================  ==============================================================
instruction cache data                 west edge, two columns turned so that their pins face a 130 um
                                       logic channel between them
data cache data                        south edge, two rows facing a 130 um channel, east of the bus
                                       interface
data cache tags                        above the data cache rows, pins facing north
hold-buffer macro                      east edge below the corner, pins facing west
instruction cache tags                 north edge, pins facing south
bus interface                          southwest corner, between the data pads
pipeline, queue, hold-buffer flops     centre, memory stages toward the southeast
SPI, control registers, test           north, below their pads
controller
=====================================  ==============================================================

Each pair of data macros is 2 x 118.78 um plus the 130 um channel, 368 um deep,
and two macros long (1,193 um). The instruction cache columns therefore take
368 um of the west edge over 1,193 um of its 1,732 um, and the data cache rows
368 um of the south edge over 1,193 um, leaving the southwest corner to the bus
interface. The turned hold-buffer macro (64 by 784 um) fits on the east edge
between the data cache rows and the reserved corner, which starts 1,212 um above
the south edge. The cache datapaths (SEC-DED, way select, BIST compare) sit in
the channels. Macro halos are at least 20 um, and channels hold no logic that
does not connect to their macros.

The loop of hold-buffer match, youngest older select and verification update
does not cross the corner: the match is registered in M1, the select in M2 reads
registered match bits only, and loads take unverified entries, so the
verification update is not in the select path. The hold-buffer flops sit between
the pipeline and the data cache, with the hold macro below the corner.

Power
~~~~~

Core power enters at five VDD/VSS pad pairs, one each on the south, west and
east sides and two on the north side west of the corner, into a core ring on
TopMetal1 and TopMetal2. The grid is Metal1 rails under TopMetal1 (vertical) and
TopMetal2 (horizontal) straps, with Metal5 straps crossing the macros' Metal4
pins (TopMetal1 for the turned macros). Signals route up to Metal5. The dose
monitor gets no straps and connects at its own pins. Decap is placed before
detailed routing, and the GDS gets fill and a seal ring.

The static IR drop limit is 2% per rail at 1.25 times peak power. Drop is linear
in current, so the limit at the peak window itself is 2/1.25 = 1.6%. It applies
in the functional workload (forwarded store stream, instruction fetch, full-rate
scrubbing) and in shift (50% flop toggle).

Clock trees
~~~~~~~~~~~

Each group clock multiplexer is placed at the root of its group's tree. The four
``clk_core`` trees are balanced together to 0.6 ns of skew, because functional
paths cross every group boundary. In shift each group's tree is held to 0.6 ns
on its own. Within group 0 a chain crosses between the trees of its three
functional domains, which all carry ``shift_clk0`` in test mode, and a lockup
latch at each crossing covers the skew between them. The macro clock pins are leaves of the group 0 and group 3
trees.

Sizes and margins
-----------------

Cell count
~~~~~~~~~~

=============================================  ======
Unit                                           Cells
=============================================  ======
fetch, instruction cache control               2,500
decode, register file, bypass                  6,000
execute, repeat unit                           3,000
re-execution queue                             3,500
hold buffer (32 entries)                       5,500
data cache control and datapath, SEC-DED       4,500
bus interface                                  1,500
scrubber                                       800
SPI port and registers                         2,000
memory BIST                                    2,500
test controller, clock multiplexers, resets    200
total (estimate)                               32,000
=============================================  ======

About 5,300 of these are flip-flops, which gives eight chains of about 660.
Each hold-buffer entry costs about 170 cells, so ``HOLD_DEPTH`` moves the total
by about 2,700 cells across its allowed range of 16 to 48. It is set after the
first synthesis to come nearest to 32,000 cells.

SRAM read timing
~~~~~~~~~~~~~~~~

An SRAM read takes a whole cycle and its output is registered beside the macro.
The slowest macro, the 256x48, has a clock-to-output of 5.26 ns at the slow
corner with the smallest load and input slew of its Liberty model. Adding the
setup of the register (about 0.19 ns) and the setup uncertainty (0.2 ns) gives
5.65 ns against the 7.14 ns period, leaving 1.49 ns for the wire from
``A_DOUT`` to the register, the 5% derate on the macro path (0.26 ns) and the
clock arrival difference between macro and register. Correction and tag compare
follow in the next cycle.

Load latency
~~~~~~~~~~~~

A load's address register is loaded at the end of X. The macros are addressed in
M1, read in M2, corrected in M3 and merged in M4, so the data is in the M4 result
register four cycles after the address register, one cycle inside the five-cycle
bound. A load that forwards from one held store takes the same four cycles,
because the hold-buffer macro is read in M3 in parallel with the correction. An
assertion in the RTL checks the bound on every load that neither misses nor
waits for a drain.

Bus bandwidth
~~~~~~~~~~~~~

A bus cycle is four core cycles and carries one word, 140 Mbyte/s. An
instruction fill sends four reads in consecutive bus cycles, and its last word is
captured five bus cycles (20 core cycles) after the first read was launched. A
data fill behind a write-back takes two writes and two reads. A write that
follows a read waits at least two bus cycles after the read data, so a stream of
stores that misses on every line needs one write-back and one fill per 8-byte
line, at least six bus cycles per line. That is at least 12 core cycles per word
store, which is why the throughput target applies to stores that stay in the
data cache.

Store throughput
~~~~~~~~~~~~~~~~

Each store takes two issue cycles, its E1 and its repeat, so a stream commits
at most one store every two cycles. The hold-buffer macro has one port, and a
stream that stays in the data cache uses it fully:

=============  =================  =====================  ========================
Cycle          X                  Hold-buffer port       Data cache port
=============  =================  =====================  ========================
even           E1 of store n      E1 write of store n    write of an earlier drain
odd            repeat             drain read of entry m  read for a partial drain
=============  =================  =====================  ========================

E1 writes take the port first, load reads second, and drains use the remaining
cycles. A partial drain needs a read and a write of the data cache word, but a
drain to the word just written, or to any word still in flight, merges over that
copy without a read, so byte and halfword streams keep the same rate. The
workload run measures the worst of word, halfword and byte streams from the SPI
counters (``store_interval``, goal at most 2.0 cycles per store).

Hold-fix budget
~~~~~~~~~~~~~~~

Macro inputs need up to 1.02 ns of hold (data and mask) and 0.85 ns (address and
controls) at the slow corner, 0.38 and 0.34 ns at the fast corner, while a
flip-flop's clock-to-output is about 0.33 ns at the slow corner. Every macro
input therefore needs about one delay cell (``sg13g2_dlygate4sd3_1``,
16.3 um2). A cell on each of the about 2,350 macro inputs would cost 38,000 um2,
5.8% of the cell area, against the 8% budget for cells added by hold repair.
Masks of macros written whole are tied high, and each address and data net that
a cache's four data macros share is driven by one register, so one delay cell
serves the net. This leaves about 1,200 nets, 19,600 um2 or 3.0% of the cell
area, and 5% for the short scan paths of shift at the fast corner. The hold-fix
area counts only cells added by hold repair, found by instance name or cell
type, and never the store hold buffer.
