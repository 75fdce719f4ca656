Escalante-SVU interface
=======================

Escalante-SVU is reached through a ring of 91 pads: a 35 MHz external memory bus
with a forwarded clock, an SPI register port, clock and reset inputs, the alarm
output and the test pins. This document gives what is seen at those pads and
registers, and the outcome wherever two requests meet on one address or
resource. The internal design is in the Escalante-SVU specification.

Pads
----

Every pad is instantiated in the RTL top (module ``escalante``). Inputs use
``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA`` and the memory data pads
``sg13g2_IOPadInOut16mA``. Outputs without an enable are always driven. The
reset column gives the level while ``rst_n`` or ``por_n`` is low in functional
mode (``test_mode`` = 0).

.. list-table::
   :header-rows: 1
   :widths: 16 6 20 7 30 28 12

   * - Pad
     - Dir
     - Pad cell
     - Side
     - Functional and BIST modes
     - Shift and capture modes
     - In reset
   * - ``clk_core``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - core clock, 140 MHz
     - held low
     - running
   * - ``clk_test``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - test clock, 100 MHz (may run)
     - test clock, 100 MHz, source of the shift clocks
     - running
   * - ``rst_n``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - asynchronous reset, active low
     - asynchronous reset of every flop, active low
     - low
   * - ``spi_sclk``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - SPI clock, at most 25 MHz, low between frames
     - held low
     - low
   * - ``spi_cs_n``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - SPI frame select, active low
     - not used
     - high
   * - ``spi_mosi``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - SPI data from the host
     - not used
     - any
   * - ``spi_miso``
     - out
     - ``sg13g2_IOPadOut16mA``
     - north
     - SPI data to the host
     - not defined
     - 0
   * - ``alarm``
     - out
     - ``sg13g2_IOPadOut16mA``
     - north
     - 1 after a halt with cause 10, 11 or 12
     - not defined
     - 0
   * - ``mem_clk``
     - out
     - ``sg13g2_IOPadOut16mA``
     - north
     - memory bus clock, ``clk_core`` divided by 4 (35 MHz)
     - ``shift_clk0`` (25 MHz)
     - running, 0 while ``por_n`` is low
   * - ``mem_cs_n``
     - out
     - ``sg13g2_IOPadOut16mA``
     - north
     - bus cycle select, active low
     - 1
     - 1
   * - ``mem_we_n``
     - out
     - ``sg13g2_IOPadOut16mA``
     - north
     - 0 in a write cycle, 1 otherwise
     - 1
     - 1
   * - ``mem_addr[17:0]``
     - out
     - ``sg13g2_IOPadOut16mA``
     - east
     - word address (byte address bits 19:2)
     - 0
     - 0
   * - ``mem_dq[7:0]``
     - inout
     - ``sg13g2_IOPadInOut16mA``
     - south
     - data bits 7:0
     - scan inputs, chain c on ``mem_dq[c]``
     - not driven
   * - ``mem_dq[15:8]``
     - inout
     - ``sg13g2_IOPadInOut16mA``
     - south
     - data bits 15:8
     - scan outputs, chain c on ``mem_dq[8+c]``
     - not driven
   * - ``mem_dq[19:16]``
     - inout
     - ``sg13g2_IOPadInOut16mA``
     - south
     - data bits 19:16
     - not driven
     - not driven
   * - ``mem_dq[31:20]``
     - inout
     - ``sg13g2_IOPadInOut16mA``
     - west
     - data bits 31:20
     - not driven
     - not driven
   * - ``mem_ecc[6:0]``
     - inout
     - ``sg13g2_IOPadInOut16mA``
     - west
     - check bits of the word on ``mem_dq``
     - not driven
     - not driven
   * - ``test_mode``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - 0
     - 1
     - any
   * - ``scan_en``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - 0
     - 1 in shift, 0 in capture
     - any
   * - ``bist_en``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - 1 requests a memory BIST run (asynchronous)
     - 0
     - any
   * - ``bist_done``
     - out
     - ``sg13g2_IOPadOut16mA``
     - north
     - 1 after a completed BIST run
     - not defined
     - 0
   * - ``bist_fail``
     - out
     - ``sg13g2_IOPadOut16mA``
     - north
     - 1 if any macro failed in the last BIST run
     - not defined
     - 0

The supply pads are listed below. The core supply pairs enter the core ring,
and each side has its own pad supply pair.

======  ==========================  ============================================
Side    Pads                        Cells
======  ==========================  ============================================
south   VDD, VSS, IOVDD, IOVSS      ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``,
                                    ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
west    VDD, VSS, IOVDD, IOVSS      as south
east    VDD, VSS, IOVDD, IOVSS      as south
north   2 VDD, 2 VSS, IOVDD, IOVSS  as south, the two VDD/VSS pairs west of the
                                    reserved corner
======  ==========================  ============================================

The sides hold 24 pads (south), 23 (west), 22 (east) and 22 (north).

Modes
-----

The mode is set by three pins. ``test_mode`` is static, and it must change only
while ``rst_n`` is low, because the group clock multiplexers are not
glitch-free. ``rst_n`` and ``bist_en`` are asynchronous to every clock, and
``scan_en`` is timed against the shift clocks (see Test mode).

=======  ===========  =========  =========  ======================================
Mode     test_mode    scan_en    bist_en    Clocks in use
=======  ===========  =========  =========  ======================================
func     0            0          0          ``clk_core``, ``mem_clk``,
                                            ``spi_sclk``, ``clk_test``
bist     0            0          1          as func
shift    1            1          0          ``clk_test`` and the shift clocks
capture  1            0          0          ``clk_test`` and the shift clocks
=======  ===========  =========  =========  ======================================

Memory bus
----------

Cycle timing
~~~~~~~~~~~~

The bus runs on ``mem_clk``, which is ``clk_core`` divided by four (28.56 ns).
Bus cycle k is the interval between rising edges k and k+1 of ``mem_clk``. Every
chip output changes just after a rising edge and the memory samples on rising
edges. Each cycle carries at most one 32-bit word with its 7 check bits.

==============================================  ==========================
Budget at the pads, against rising ``mem_clk``  Value
==============================================  ==========================
chip outputs, setup required by the memory      12 ns before the next edge
chip outputs, hold required by the memory       0 ns after the edge
memory outputs, valid after the edge            at most 14 ns
memory outputs, held after the edge             at least 0 ns
==============================================  ==========================

A read places ``mem_cs_n`` = 0, ``mem_we_n`` = 1 and ``mem_addr`` in cycle k.
The memory samples them at edge k+1 and drives ``mem_dq`` and ``mem_ecc`` during
cycle k+1, and the chip captures them at edge k+2. Reads can follow each other
in consecutive cycles.

A write places ``mem_cs_n`` = 0, ``mem_we_n`` = 0, ``mem_addr``, ``mem_dq`` and
``mem_ecc`` in cycle k, and the memory writes at edge k+1. The chip drives
``mem_dq`` and ``mem_ecc`` only in write cycles, and it leaves at least one idle
cycle after a write before its next transaction.

In a cycle without a transfer ``mem_cs_n`` and ``mem_we_n`` are 1 and
``mem_addr`` is not defined.

Turnaround
~~~~~~~~~~

The memory holds read data up to edge k+2 of a read issued in cycle k, where
the chip captures it, and may take up to 14 ns after that edge to release
``mem_dq``. A write therefore never follows a read directly. After a read whose
data occupies cycle k+1, cycle k+2 is idle with the chip's drivers off, and no
write drives before cycle k+3. From the chip's side there are two cycles without
a command between the read and the write, and the chip's drivers are off through
both.

============  =================  ========================  =====================
Bus cycle     k                  k+1                       k+2            
============  =================  ========================  =====================
command       read, address A    none                      none
mem_dq        not driven         memory drives word A      not driven
next write    not allowed        not allowed               not allowed, earliest
                                                           in k+3
============  =================  ========================  =====================

Transactions
~~~~~~~~~~~~

The bus carries one transaction at a time, in the words of one line in
increasing address order and in consecutive bus cycles. A read transaction ends
when its last word has been captured, so the first cycle of the next transaction
is at least four cycles after the last read address.

====================================  =====  ====================================
Transaction                           Words  Addresses
====================================  =====  ====================================
instruction line fill (read)          4      line base with bits 1:0 = 0, then +1,
                                             +2, +3
data line fill (read)                 2      line base with bit 0 = 0, then +1
data write-back (write)               2      line base with bit 0 = 0, then +1
====================================  =====  ====================================

Memory words carry the (39,32) code given below, with ``mem_dq`` = d[31:0] and
``mem_ecc`` = c[6:0]. The chip corrects a single error in a word it reads but
never writes the correction back to memory on its own. Memory is written only by
the write-back of a dirty data cache line. The address space is 1 MiB of cached
memory with no I/O region, and every address at or above 1 MiB halts the core
before it reaches the bus.

A fill word with an uncorrectable error is kept in the cache as it was read,
with its poison bits set (see Poisoned words). A write-back sends every word as
it is stored, so an uncorrectable word returns to memory unchanged.

SEC-DED code
------------

The caches, the hold buffer, the external memory, the testbench and the
reference model all use one extended Hamming code. For k data bits, r is the
smallest integer with 2^r >= k + r + 1, and the code has r + 1 check bits (k =
32 gives 7, k = 12 and k = 22 give 6, k = 9 gives 5).

Code positions run from 1 to k + r. Check bit c[i], for i < r, sits at position
2^i. The data bits d[0] to d[k-1] fill the remaining positions in increasing
order (d[0] at 3, d[1] at 5, d[2] at 6, d[3] at 7, d[4] at 9). Check bit c[i] is
the XOR of the data bits whose position has bit i set. The last check bit c[r]
is the XOR of every data bit and of c[0] to c[r-1], so a whole code word has
even parity.

For 32-bit words each check bit below is the parity of the data word ANDed with
its mask.

=======  ========  ===============  =================================================
Bit      Position  Mask             Data bits
=======  ========  ===============  =================================================
c[0]     1         ``0x56AAAD5B``   0 1 3 4 6 8 10 11 13 15 17 19 21 23 25 26 28 30
c[1]     2         ``0x9B33366D``   0 2 3 5 6 9 10 12 13 16 17 20 21 24 25 27 28 31
c[2]     4         ``0xE3C3C78E``   1 2 3 7 8 9 10 14 15 16 17 22 23 24 25 29 30 31
c[3]     8         ``0x03FC07F0``   4 to 10, 18 to 25
c[4]     16        ``0x03FFF800``   11 to 25
c[5]     32        ``0xFC000000``   26 to 31
c[6]     overall   all bits         every data bit and c[0] to c[5]
=======  ========  ===============  =================================================

The narrower words use the same construction. A held store's word address is
d[17:0] and its byte enables d[21:18]. Their masks are:

==========================  ==  ============  ============================================
Word                        k   Check bits    Masks of c[0] to c[r-1]
==========================  ==  ============  ============================================
held store byte enables     22  6             ``0x2AAD5B``, ``0x33366D``, ``0x03C78E``,
and word address                              ``0x3C07F0``, ``0x3FF800``
data cache tag entry        12  6             ``0xD5B``, ``0x66D``, ``0x78E``, ``0x7F0``,
                                              ``0x800``
instruction cache tag       9   5             ``0x15B``, ``0x06D``, ``0x18E``, ``0x1F0``
==========================  ==  ============  ============================================

A few 32-bit words and their check bits c[6:0]:

==============  ==========
Data            Check bits
==============  ==========
``0x00000000``  ``0x00``
``0x00000001``  ``0x43``
``0x12345678``  ``0x6D``
``0x45535655``  ``0x5D``
``0xFFFFFFFF``  ``0x18``
==============  ==========

Decoding recomputes c[r-1:0] from the stored data. The syndrome s is the
recomputed value XOR the stored c[r-1:0], and p is the XOR of all k + r + 1
stored bits.

==========================  ========================================================
Syndrome                    Outcome
==========================  ========================================================
s = 0, p = 0                no error
s = 0, p = 1                error in c[r], data correct
s != 0, p = 1, s <= k + r   single error at position s, corrected by flipping it
s != 0, p = 1, s > k + r    uncorrectable
s != 0, p = 0               uncorrectable (double error)
==========================  ========================================================

Cache rows of 48 bits hold d[31:0] in bits 31:0, c[6:0] in bits 38:32, three
copies of the poison bit in bits 41:39, and zero in bits 47:42.

Poisoned words
~~~~~~~~~~~~~~

A memory word that has never been written holds random bits, and 69% of random
39-bit words are uncorrectable. A line fill therefore stores an uncorrectable
word unchanged with its poison bits set, instead of halting. The poison bit is
read as the majority of its three copies. A correctable fill word is stored
corrected with poison clear.

=================================================  ================================
Use of a poisoned word                             Outcome
=================================================  ================================
a load whose repeat agrees and that takes any      halt, cause 12, when the load
byte from the cache word                           commits
a load that takes every byte from held stores      no effect
a load on a wrong path, or one that replays        no effect
a partial store drained into the word              halt, cause 12, the store is
                                                   not written
a full-word store drained into the word            word replaced, poison cleared
an instruction word that commits                   halt, cause 12
an instruction word that is fetched and flushed    no effect
write-back of the line                             word written out unchanged
scrubber read of the row                           row left unchanged, unless its
                                                   poison copies disagree (see
                                                   ``CORRECTIONS``)
=================================================  ================================

Halt causes
-----------

A halt stops fetch and issue until the core domain is reset. The halting
instruction does not retire, and ``HALT_CAUSE`` and ``HALT_PC`` hold its code
and PC. Causes 10, 11 and 12 also raise the ``alarm`` pin, which stays at 1
until the core domain is reset. The causes of a load or store are taken only
after its repeat agrees, so a faulty first execution replays instead of
halting. The reset PC is ``0x00000000``.

Stores that committed before a halt still drain. If such a drain, or the data
cache, then finds an uncorrectable word (cause 11) or a poisoned word under a
partial store (cause 12) after a halt without the alarm, the new cause
replaces ``HALT_CAUSE``, the alarm is raised, and ``HALT_PC`` holds the last
committed instruction. An alarm halt is never replaced.

====  =====================================================================  =====
Code  Cause                                                                  Alarm
====  =====================================================================  =====
0     running                                                                no
1     ECALL                                                                  no
2     EBREAK                                                                 no
3     illegal instruction, including FENCE.I, CSR instructions and every     no
      SYSTEM encoding other than ECALL and EBREAK
4     jump or taken branch to a target that is not a multiple of 4           no
5     misaligned load                                                        no
6     misaligned store                                                       no
7     fetch address at or above 1 MiB                                        no
8     load address at or above 1 MiB                                         no
9     store address at or above 1 MiB                                        no
10    repeat mismatch on the replayed instance of a load or store            yes
11    uncorrectable error in a dirty data cache line, in a data cache tag,   yes
      or in a held store
12    poisoned word used by a committing instruction, a verified load or a   yes
      partial store
====  =====================================================================  =====

A poisoned instruction word halts with cause 12 whatever it decodes to, and a
misaligned access at or above 1 MiB halts with cause 5 or 6.

Causes 11 and 12 can also be found outside the commit of an instruction: by a
drain (an uncorrectable held store, or a partial store into a poisoned word), by
a line allocation or write-back, or by the scrubber. The core then halts at
once, and ``HALT_PC`` holds the PC of the last instruction that committed, or 0
if none has.

Stores that committed before a halt keep draining into the data cache after it,
and stores behind the halting instruction never reach the cache. A halt found by
the data cache or by a held store stops the draining as well, and the failing
row is left as found.

Status outputs
--------------

``alarm``, ``bist_done`` and ``bist_fail`` are levels. Each holds a new value
for at least two ``clk_core`` cycles, because it changes only at a halt, at the
end or start of a BIST run, or at a reset. The board samples them with the
``clk_core`` that it supplies, at its own pin, and a change is valid from the
second ``clk_core`` edge after the edge that launched it. A board that samples
them with a clock of its own needs a synchronizer. The constraints time these
pads against ``clk_core`` at its pin with two cycles for setup, and every bench
run checks that none of them changes on two consecutive ``clk_core`` edges.

SPI register port
-----------------

Frame
~~~~~

The host lowers ``spi_cs_n``, runs ``spi_sclk`` (low when idle) and raises
``spi_cs_n`` at the end of the frame. Data is sent MSB first. The chip samples
``spi_mosi`` on rising edges of ``spi_sclk``, and the host changes it between 0
and 16 ns after the rising edge that sampled the previous bit. The first bit is
set up before edge 0. Rising edges are numbered from 0 within a frame.

==========  =========================================================
Edges       Content
==========  =========================================================
0 to 7      command byte, bit 7 = 1 for a write, bits 6:0 the address
8 to 39     write: data bits 31 to 0
8 to 15     read: turnaround, ``spi_mosi`` ignored, ``spi_miso`` 0
16 to 47    read: the host samples data bits 31 to 0
==========  =========================================================

In a read the chip drives bit 31 on ``spi_miso`` just after edge 15, bit 30 just
after edge 16 and so on, bit 0 just after edge 46. ``spi_miso`` changes only
just after rising edges and is 0 outside the data of a read. A read is requested
at edge 7, and one that the core has not answered by edge 15 returns 0. A write
is requested at edge 39 and the register changes about five core cycles later.
``spi_cs_n`` may rise at any time after edge 39 (a write) or edge 47 (a read)
without losing the access. Edges beyond the end of an access are ignored until
``spi_cs_n`` rises.

The port holds one request at a time. A write completed before the core has
answered the previous request is dropped, which cannot happen at the host timing
below. ``spi_cs_n`` is also sampled by the core clock through a synchronizer,
because the register block accepts requests only after it has seen ``spi_cs_n``
high once after a reset.

=====================================================  ======================
Host timing                                            Value
=====================================================  ======================
``spi_sclk`` period                                    at least 40 ns
``spi_mosi``, ``spi_cs_n`` change after a rising edge  0 to 16 ns
``spi_miso`` valid after the rising edge that changes  at most 20 ns (chip)
it
``spi_cs_n`` low before edge 0                         at least 24 ns
``spi_cs_n`` high between frames                       at least 40 ns
first frame after ``rst_n`` and ``por_n`` are high     at least 100 ns
=====================================================  ======================

A read in a frame that follows a write returns the written value.

Registers
~~~~~~~~~

Registers are 32 bits wide. Bits that a register's row or field table does not
name read 0. A read of an address not listed returns 0, and a
write to it or to a read-only register has no effect. The reset column gives the
value after ``rst_n`` or ``por_n``. The register block itself is reset only by
``rst_n`` and ``por_n``. The registers marked "core" in the last column show the
core domain and read their reset values while the core domain is in reset
(after a soft reset or during BIST as well).

.. list-table::
   :header-rows: 1
   :widths: 8 18 14 14 36 10

   * - Address
     - Name
     - Access
     - Reset
     - Content
     - Domain
   * - 0x00
     - ``ID``
     - read
     - ``0x45535655``
     - chip identification (ASCII ``ESVU``)
     - 
   * - 0x01
     - ``CONTROL``
     - write, pulses
     - 0
     - see below, reads 0
     - 
   * - 0x02
     - ``STATUS``
     - read
     - 0
     - see below
     - core
   * - 0x03
     - ``HALT_CAUSE``
     - read
     - 0
     - bits 3:0 halt cause code
     - core
   * - 0x04
     - ``HALT_PC``
     - read
     - 0
     - PC of the halting instruction
     - core
   * - 0x05
     - ``SCRUB_INTERVAL``
     - read, write
     - ``0x00000100``
     - bits 15:0 core cycles between scrub accesses, 0 stops the scrubber, 1 is
       full rate, bits 31:16 read 0
     - 
   * - 0x08
     - ``CYCLES``
     - read, sampled
     - 0
     - core cycles since the core domain left reset
     - core
   * - 0x09
     - ``RETIRED``
     - read, sampled
     - 0
     - instructions committed
     - core
   * - 0x0A
     - ``STORES``
     - read, sampled
     - 0
     - stores committed
     - core
   * - 0x0B
     - ``REPLAYS``
     - read, sampled
     - 0
     - replays after a repeat disagreed (retries of loads are not counted)
     - core
   * - 0x0C
     - ``CORRECTIONS``
     - read, sampled
     - 0
     - rows written back by the scrubber after correcting a single error, or
       after restoring poison copies that disagree
     - core
   * - 0x10
     - ``INJECT_CTRL``
     - read, write
     - 0
     - bits 2:0 fault target, see below
     - 
   * - 0x11
     - ``INJECT_MASK``
     - read, write
     - 0
     - XOR mask of the fault, see below
     - 
   * - 0x18
     - ``BIST_RESULT``
     - read
     - 0
     - bits 10:0 fail flag of each macro, bit 16 done
     - 

The counters are 32 bits wide and wrap. They count while the core domain is out
of reset and are held at 0 while it is in reset. A write of ``SAMPLE`` copies
every counter into its read register in the same core cycle, and a counter
register reads the value of the last ``SAMPLE``.

``CONTROL`` fields. Both bits act once per write of 1 and read back as 0.

===  ==============  ==============================================================
Bit  Name            Action
===  ==============  ==============================================================
0    ``SOFT_RESET``  resets the core domain (pipeline, both caches, scrubber, the
                     core side of the bus interface), which then initializes the
                     caches
1    ``SAMPLE``      copies all counters to their read registers together
===  ==============  ==============================================================

``STATUS`` fields. Bits 31:7 read 0.

===  ==================  ==========================================================
Bit  Name                Meaning
===  ==================  ==========================================================
0    ``HALTED``          the core has halted
1    ``ALARM``           the ``alarm`` pin is 1
2    ``INIT_DONE``       both caches are initialized after the last reset
3    ``BIST_DONE``       the last BIST run completed (as the ``bist_done`` pin)
4    ``BIST_FAIL``       a macro failed in the last BIST run (as ``bist_fail``)
5    ``BIST_ACTIVE``     a BIST run holds the core in reset
6    ``INJECT_PENDING``  an armed fault has not yet been applied
===  ==================  ==========================================================

Bits 3 to 6 come from the register block and the BIST controller and are not
cleared by a reset of the core domain.

``INJECT_CTRL`` targets. Writing a nonzero target arms one fault. The register
returns to 0 in the cycle after the fault has been applied, and ``INJECT_MASK``
keeps its value. Initialization writes and the zero rows that invalidate an
instruction cache line never take a fault, so a fault armed during
initialization waits for the first write after it. A repeat that disagrees in
the cycle in which its load is retried counts as a replay. A fault taken by a
repeat whose access was flushed before the outcome is spent without a replay,
and the access is verified again.

======  ===============================  ==========================================
Target  Fault                            ``INJECT_MASK`` use
======  ===============================  ==========================================
0       none                             
1       address of the next repeat of a  bits 31:0 XOR the repeat's address,
        load or store                    before its byte enables are derived
2       store data of the next repeat    bits 31:0 XOR the repeat's aligned store
        of a store                       data; the whole word is compared, so a
                                         mask bit in a lane that the store does
                                         not write also replays
3       instruction cache data check     bits 6:0 XOR the check bits of the next
        bits                             fill word or scrub correction written to
                                         an instruction data macro
4       instruction cache tag check      bits 4:0 XOR the check bits of the next
        bits                             tag written by a fill or a scrub
                                         correction
5       data cache data check bits       bits 6:0 XOR the check bits of the next
                                         write to a data cache data macro (drain,
                                         fill or scrub), of both if two are
                                         written in one cycle
6       data cache tag check bits        bits 5:0 (way 0) and 12:7 (way 1) XOR
                                         the check bits of the next tag macro
                                         write, in the half that it writes
======  ===============================  ==========================================

``BIST_RESULT`` fields. A fail flag is 1 when the macro failed in the last run.

=====  ===============================================
Bit    Macro
=====  ===============================================
0-3    instruction cache data, words 0 to 3
4      data cache data, way 0 word 0
5      data cache data, way 0 word 1
6      data cache data, way 1 word 0
7      data cache data, way 1 word 1
8      instruction cache tags
9      data cache tags
10     hold buffer
16     done, the last run completed
=====  ===============================================

Memory BIST
-----------

``bist_en`` is asynchronous and is synchronized into the core clock. A run
follows the steps below, counted in core cycles from the cycle in which the
synchronized ``bist_en`` is first seen high.

=====================  ===========================================================
Cycle                  Action
=====================  ===========================================================
0                      core domain put in reset, fail flags, ``bist_done`` and
                       ``bist_fail`` cleared
1                      BIST ports enabled (``A_BIST_EN`` high), no access
2                      no access
3 to 2562              March C- on all eleven macros, one operation a cycle over
                       rows 0 to 255
then 5 cycles          no access, last compares
next                   BIST ports disabled and the core domain released, which
                       leaves reset two cycles later and initializes the caches
=====================  ===========================================================

The March C- elements are w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down and
r0 up. The 64x64 hold-buffer macro takes part only for rows 0 to 63. A complete
run holds the core domain in reset for 2,569 core cycles. The macros see no
access in the cycle before and the cycle after their BIST enable changes, as the
IHP SG13G2 SRAM datasheets require in their operation tables.

If ``bist_en`` falls during a run, the controller stops issuing operations and
leaves through the same idle cycles, about 9 core cycles after the pin falls.

``bist_done`` rises only when the March test completes, together with
``bist_fail`` if any macro failed. A run ended early leaves ``bist_done`` and
``bist_fail`` at 0, and ``BIST_RESULT`` keeps the fail flags seen so far. The
results hold until the next run or ``rst_n`` or ``por_n``. Another run needs
``bist_en`` to fall and rise again. A ``bist_en`` already high when ``rst_n``
and ``por_n`` end starts a run.

Test mode
---------

When ``test_mode`` is 1 the test controller divides ``clk_test`` into four
25 MHz shift clocks, ``shift_clk0`` to ``shift_clk3``, with an even duty cycle
and rising edges 10 ns apart in that order. Scan group g runs on
``shift_clk<g>``. The ``mem_clk`` pad carries ``shift_clk0``, so the tester sees
the phase of the groups. Group g samples its scan inputs and ``scan_en`` on the
rising edge 10g ns after a rising edge of ``mem_clk``, and its scan outputs
change after that edge.

=====  =====  ==================  ====================
Group  Chain  Scan input          Scan output
=====  =====  ==================  ====================
0      0, 1   ``mem_dq[0]``, [1]  ``mem_dq[8]``, [9]
1      2, 3   ``mem_dq[2]``, [3]  ``mem_dq[10]``, [11]
2      4, 5   ``mem_dq[4]``, [5]  ``mem_dq[12]``, [13]
3      6, 7   ``mem_dq[6]``, [7]  ``mem_dq[14]``, [15]
=====  =====  ==================  ====================

``scan_en`` must hold one value from the group 0 edge to the group 3 edge of a
shift period, and it changes between 4 and 7 ns after a group 3 edge. The shift
mode times that window at every scan flop and clock gate test enable, at the
slow and fast corners, so the new value reaches group 3 after its edge and
group 0 before the next group 0 edge. The scan pads are timed against their own group's rising
edge, and every other pin against ``shift_clk0``. The constraints count these
edges at the test controller's shift clock buffers, and ``mem_clk`` shows
``shift_clk0`` later by the pad and the forwarding path (1.3 to 4.0 ns, flow
run 25), so a tester that times from ``mem_clk`` moves its edges back by that
delay. A scan input budget of 2 ns keeps the loading pads clear of the bus
capture registers of group 0, which also see them.

==================================================  ===================================
Tester timing                                       Value
==================================================  ===================================
scan input changes after its group's rising edge    0 to 2 ns
scan output strobed after its group's rising edge   20 ns
other inputs change after the ``mem_clk`` edge      0 to 5 ns
``clk_core``, ``spi_sclk``                          held low
==================================================  ===================================

The test controller is released through its own ``clk_test`` synchronizer, also
in test mode, so the shift clocks start on a known ``clk_test`` edge. While
``rst_n`` is low, ``shift_clk0`` (and so ``mem_clk``) and ``shift_clk1`` are
high and ``shift_clk2`` and ``shift_clk3`` are low. The controller leaves reset
on the second rising ``clk_test`` edge after ``rst_n`` rises. ``shift_clk2``
and ``shift_clk3`` then rise on the third and fourth edges, and ``shift_clk0``
first rises on the fifth, so groups 2 and 3 see one rising edge before the
first rising edge of ``mem_clk``.

Every other asynchronous reset comes straight from the ``rst_n`` pad when
``test_mode`` is 1, bypassing the synchronizers, the soft reset, ``spi_cs_n``,
the BIST controller and ``por_n``, so nothing resets in the middle of a shift.
``rst_n`` stays high while patterns are shifted.

Resets
------

``rst_n`` and the dose monitor's ``por_n`` are combined and synchronized
separately into each clock domain. Every reset is asserted asynchronously and
released on the clock of its domain, on the second rising edge after its
sources have ended.

.. list-table::
   :header-rows: 1
   :widths: 20 22 30 28

   * - Reset
     - Asserted by
     - Resets
     - Released
   * - register block (``clk_core``)
     - ``rst_n`` or ``por_n`` low
     - SPI registers, BIST controller, macro output registers
     - on ``clk_core``
   * - core domain (``clk_core``)
     - the register block reset, ``SOFT_RESET`` (for 3 cycles), a BIST run
     - pipeline, fetch, both caches, scrubber, core side of the bus interface,
       counters and their sampled copies
     - on ``clk_core``, then the caches initialize (``INIT_DONE`` 257 cycles
       after the release)
   * - bus clock divider (``clk_core``)
     - ``por_n`` low
     - the divide-by-4 counter, so ``mem_clk`` runs while ``rst_n`` is low
     - on ``clk_core``
   * - memory bus domain (``mem_clk``)
     - ``rst_n`` or ``por_n`` low
     - bus boundary registers and pad controls
     - on the divided clock
   * - test domain (``clk_test``)
     - ``rst_n`` or ``por_n`` low (``rst_n`` alone in test mode)
     - test controller and shift clocks
     - on ``clk_test``, in every mode
   * - SPI frame (``spi_sclk``)
     - ``rst_n`` or ``por_n`` low, or ``spi_cs_n`` high
     - bit counter and frame state
     - by ``spi_cs_n`` falling, timed against the first ``spi_sclk`` edge
   * - SPI holding flops (``spi_sclk``)
     - ``rst_n`` or ``por_n`` low
     - the completed command and data, the request toggle
     - when both are high

No port accepts a transfer while the logic behind it is in reset. The effect of
each reset alone is as follows.

``rst_n`` or ``por_n``
   Every domain is reset. Dirty data cache lines are lost and memory keeps what
   was last written back. A frame begun while either is low is ignored entirely,
   even if the reset ends before ``spi_cs_n`` rises, so its write is dropped and
   its read returns 0. The register block accepts requests only after it has seen
   ``spi_cs_n`` high following the reset.

Soft reset (``SOFT_RESET``)
   Only the core domain is reset. Dirty lines are discarded, the halt state and
   the counters clear and the ``alarm`` pin returns to 0. The register block keeps
   ``SCRUB_INTERVAL``, the fault registers and the BIST results, and SPI accesses
   are served throughout. The transaction on the memory bus is dropped at once:
   the bus cycle in progress completes and the next one is idle, so a write-back
   can be cut after its first word and the remaining words of a fill are not
   delivered. After the core side leaves reset it takes no request until it has
   seen four bus clock edges, which covers a read that was on the bus when the
   reset came.

Memory bus domain
   It is reset only with ``rst_n`` or ``por_n``, but its release follows the
   divided clock and comes later than that of the core domain. The same wait for
   four bus clock edges keeps the bus interface closed to the caches until its
   bus side is out of reset.

Test domain
   In functional mode a reset of the test controller has no effect on the
   design. In test mode it stops the shift clocks in the state given under Test
   mode, and its release sets their phase, which the tester reads on
   ``mem_clk``.

``spi_cs_n``
   Raising ``spi_cs_n`` resets only the bit counter and the frame state. A
   completed write stays in the holding flops, reset only by ``rst_n`` and
   ``por_n``, until the core domain has taken it, so ``spi_cs_n`` can rise just
   after edge 39. An access cut short by ``spi_cs_n`` rising before edge 39 (a
   write) or edge 7 (a read) has no effect.

Requests that meet
------------------

Loads and held stores
~~~~~~~~~~~~~~~~~~~~~

A load compares its word address and its bytes with every held store, verified
or not, and for each of its bytes finds the youngest older store that writes
that byte.

=======================================  =========================================
Youngest older writers of the            Outcome for the load
load's bytes
=======================================  =========================================
none                                     takes the cache word
one store, for some or all bytes         takes that store's bytes, merged over the
                                         cache word
two or more different stores             flushed, and issued again when the hold
                                         buffer is empty
=======================================  =========================================

A load that needs a byte of a cache word that missed is flushed and issued again
when its line is in the cache, while a load whose bytes all come from one held
store completes even when the cache misses. Neither of these retries counts as a
replay. A load that hits, or takes bytes from one held store over a hit, has its
data within 5 cycles of its address register. A store is held until its write
has reached the data cache macro, so a load never falls between a store that has
left the hold buffer and its write. If the store that a load took bytes from
later disagrees, the load is flushed with it and replayed.

Drains
~~~~~~

Committed stores drain and complete in program order, and a store stays in the
hold buffer until its write has reached the data cache macro. A partial-word
drain whose word is still being written by an older drain takes the old word
from the youngest such drain instead of the macro, so byte stores that alternate
between two words keep every byte. A drain that misses is repeated after the
allocation of its line, and every younger drain in flight is repeated with it.
Older drains already merged finish first.

Data cache port
~~~~~~~~~~~~~~~

The data cache macros serve, in order of priority within a cycle:
initialization, loads, a line allocation (which runs alone), drain writes,
drain lookups and the scrubber.

=================================================  ===================================
Requests that meet                                 Outcome
=================================================  ===================================
load and drain                                     the load goes first, and a drain
                                                   write waits only where it needs the
                                                   macro that the load reads
load during a line allocation                      answered as a miss, presented again
                                                   when the allocation has ended
drain miss and load miss in the same cycle         the drain's line is allocated
                                                   first
load or drain and scrubber access                  the scrubber waits
scrubber write-back and any other write to that    the write-back is cancelled, and the
row, or to the tag row of its set, after the       row is corrected on the next pass
scrubber's read
scrubber write of a tag row and a drain in flight  the scrubber waits until no drain is
or an allocation                                   in flight and no allocation runs
load and scrubber read of one row                  order free
=================================================  ===================================

Instruction cache port
~~~~~~~~~~~~~~~~~~~~~~

The instruction cache macros serve, in order of priority: initialization, a
scrubber write-back, a fill write, a fetch read and a scrubber read. Fetch makes
no read while a fill is in progress, so a partly written line is never used. A
redirect during a fill lets the fill complete, and fetch then reads the line of
the new PC. A scrubber write-back or invalidation is cancelled if a fill wrote
the same row of any of the five macros after the scrubber's read.

Bus clients
~~~~~~~~~~~

One transaction uses the bus at a time. When the instruction cache and the data
cache both wait, the data cache goes first (fixed priority). A dirty victim is
written back before the fill of the line that replaces it. A write that follows
any read leaves at least the two idle cycles given under Turnaround, so an
instruction fill followed by a write-back shows four reads, the data cycle of
the last read, at least two idle cycles and then two writes.

SPI and the core
~~~~~~~~~~~~~~~~

The register block is not reset by a soft reset or a BIST run, so SPI reads and
writes are served during both. ``INJECT_CTRL`` then stays armed until its fault
is applied after the core domain leaves reset. If the core applies a fault in
the same cycle as a host write to ``INJECT_CTRL``, the host's value is kept and
armed, and it is applied to a later repeat.
``SAMPLE`` during a core reset has no effect, because the sampled copies are
held at 0 with the counters.

BIST
~~~~

The BIST run and the core domain never use a macro together, because the core
domain is held in reset for the whole run. SPI accesses continue during BIST.
A transaction on the memory bus when BIST starts is cut as by a soft reset.
