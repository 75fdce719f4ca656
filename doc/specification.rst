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
``data_cache``           data cache, drain, read-modify-write, cache         3, scrub
                         initialization                                      port 0
``bist_controller``      March C- on every macro, BIST enable sequence       3
``test_controller``      shift clocks from ``clk_test``                      none
``clock_reset``          clock multiplexers, bus clock divider, reset        none
                         synchronizers
``escalante``            top, pad ring, pad control in test mode             none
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
D       decode on entry to the buffer, register read, issue select
X       ALU and branch (first execution), address register
M1      data cache and tag macro address, hold-buffer address match
M2      macro access, youngest older select, hold-buffer macro address
M3      tag compare on the raw entries with the syndromes checked beside
        it, word correction, way select, hold-buffer macro access
M4      held store decoded and merged, alignment, sign extension
W       commit to the register file
======  ================================================================

Fetch runs sequentially without prediction. It keeps two line buffers, the
current line and the next one, each read once from all five instruction cache
macros together and held corrected with the poison flag of each word. The next
line is read while the current one is in F3, so straight-line code that hits
gets one instruction a cycle while the macros are used one cycle in four, and
the scrubber can use the other three. A next line that misses is filled only
when the PC reaches it.

A taken branch or jump redirects fetch from X, and the instructions behind it in
F1 to D are dropped. If the target line hits, the target enters X seven cycles
after the branch or jump, and a target in word 2 or 3 of its line delays the
first instruction of the next line by one or two cycles.
A PC at or above 1 MiB is passed on once, marked, without a macro read, and
fetch stops behind it until the next redirect. The line after the last one below
1 MiB is not read ahead.

Only D stalls. X, M1 to M4 and W advance every cycle, and an instruction that
cannot finish is removed and issued again rather than held, so the fixed-latency
answers of the data cache and the hold-buffer macro always meet the load that
asked for them. D keeps a two-entry buffer. ALU results are bypassed from M1 to
W into X, load results from W, and the register file writes through from the
committing instruction.
A load's result is usable only from W, so an instruction that reads it waits in
D while the load is in X to M3.

Issue withholds a new instruction from X while:

- the data cache is not yet initialized
- an instruction that will halt has issued, until a flush removes it
- a retried load waits for its line or for the hold buffer to empty (a load
  answered with a miss for a tag error is presented again after one cycle of
  ``load_miss_pending``, with no line to wait for)
- a source register is written by a load in X to M3
- six or more queue entries are in use, or, for a store, the held entries and
  the stores in X and M1 reach ``HOLD_DEPTH`` - 1, so the hold buffer is never
  full and equal pointers always mean empty
- the instruction is a FENCE, and the hold buffer is not empty or a store is in
  X or M1
- a load or store in M2 to M4 has not yet had its repeat, and the repeat does
  not take this cycle for the oldest of them.

A cycle in which no instruction enters X is free for the repeat unit.

Stage timing
~~~~~~~~~~~~

Every register-to-register path must fit one cycle at the slow corner (1.08 V,
125 C). The 7.14 ns period, less the setup uncertainty of 0.2 ns, the 5% derate,
the setup of the capturing flop and a margin of 0.6 ns kept for routing, leaves
about 4.9 ns of cells and wires from the clock-to-output of the launching flop
to the D pin of the capturing one. A clock gate's enable has less, because the
gate sits ahead of the leaf buffers of its tree. This budget holds for every
stage, and it is measured after the clock tree on the placed design. Repair
after placement recovers only a few tenths of a nanosecond, so a path that needs
more is restructured in the RTL, as listed below. Every restructuring keeps the
cycle of every result, so no stage was added.

========  ===========================  ==================================================
Stage     Registers at the start       Structure
========  ===========================  ==================================================
D         fetch output register, two   The instruction is decoded between the fetch
          decoded buffer entries       output register and the buffer, so the buffer
                                       holds decoded fields and the issue decision sees
                                       only the hazard compares and the withhold terms.
D         one-hot read selects of the  The register file is read through one-hot
          oldest entry                 selects that are loaded with the oldest entry.
                                       The binary address reached every read
                                       multiplexer through a chain of buffers.
X         operand values, one-hot      Issue registers a separate one-hot select for
          operand selects, operation   each consumer of a source: ALU operand A (with
                                       the PC as a further input), ALU operand B (with
                                       the immediate), the adder pair, the less-than
                                       pair, the address adder, the jump target adder
                                       (rs1 for JALR, the PC otherwise), the two branch
                                       compare operands, and rs1 and rs2 as kept for
                                       the repeat and the store data. Each select
                                       drives one 32-bit and-or over registered
                                       values, and no operand needs a multiplexer
                                       behind the bypass. The adder pair is set only
                                       for an add or subtract, the less-than pair only
                                       for SLT and SLTU, and the ALU operands only for
                                       the shifts and logic operations.
X         same, link register          The ALU result is an and-or over one-hot selects
                                       registered at issue, with the link of a jump as
                                       an eighth term, and the subtract, signed compare
                                       and shift direction are registered flags. The
                                       link is added at issue into its own X register,
                                       because synthesis maps an incrementer to a
                                       carry chain. The adder is 32 bits wide, and the
                                       less-than compares use their own subtractor, of
                                       which only the borrow is kept. Adders of 16 bits
                                       or more are split in halves with the upper half
                                       computed for both carries, because the area
                                       mapping of synthesis does not keep the depth of
                                       one prefix tree. The carry-generate node of
                                       every prefix cell is a kept net, because the
                                       mapping otherwise folds each half into a ripple
                                       chain (33 logic cells from the bypass registers
                                       to redirect_pc, 20 with the nodes kept).
X         same                         The address for M1 and the queue record, the
                                       jump target and the branch compare each have
                                       their own adder on their own operands. The
                                       branch compare takes its borrow from a prefix
                                       adder. The misaligned-target check is applied
                                       after the access causes, with the branch outcome
                                       entering last.
W         repeat outcome flag          The repeat unit registers whether its outcome
                                       verifies the access that enters W in the same
                                       cycle, so the queue pointer compare is off the
                                       commit and the register file clock gates.
M2, M3    hold-buffer match bytes,     The hold buffer passes the union of the matched
          M3 forward bytes             bytes to M3 in a register, and M3 compares it
                                       with the youngest writer's bytes to decide the
                                       wait for the drain.
Repeat    head operands register       The re-execution queue reads the operands of the
                                       next head entry a cycle ahead into a register,
                                       and takes the record written into that slot in
                                       the same cycle. The read uses the free cycle
                                       without the flush, because after a rewind the
                                       queue is empty and the register is loaded again
                                       before the repeat can fire.
F3        pc, next-line tag register,  The tag of the line after the PC's line is kept
          read stage flags             in a register beside the PC, which takes the
                                       line increment off the tag compare, and the
                                       line check enters the PC gate's enable last.
                                       Each line buffer is loaded with every line that
                                       arrives for it, and only its valid flag waits
                                       for the check, because a buffer that is not
                                       valid is never read. Its gate enable then comes
                                       from the read stage flags.
SPI       event flops, counter bytes,  Each 32-bit counter steps in bytes. A byte steps
          all-ones flags               when its event comes and every lower byte is all
                                       ones, as kept in a flag per byte, so no carry
                                       crosses more than one byte in a cycle and every
                                       counter holds its exact value in every cycle.
Scrubber  pacing counter, flags        The 16-bit pacing counter steps in two bytes
                                       with the low byte's carry and the saturation
                                       taken from flags.
========  ===========================  ==================================================

Assertions check the registered copies against the values they replace on every
bench run: the next-line tag, the read selects against the read addresses, the
head operands against the head entry while the queue is not empty, and the
verification flag of W against the pointer compare it replaces. A further
one checks that a line arrives only into a buffer that is not valid.

Verification by shifted re-execution
------------------------------------

First execution
~~~~~~~~~~~~~~~

The first execution (E1) of a load or store uses the address adder in X. At the
end of M1 the instruction enters the 8-entry re-execution queue in program
order. The record is written from the M1 registers, which keeps the X adders'
outputs off the queue's write fan-out. It is split into operands and results,
one for each read port of the repeat, 147 bits in all. The PC and the hold-buffer
tail stay with the instruction in its stage, because a replay restarts from the
stage that holds the failing access.

=======================================  ======  ==============================================
Field                                    Bits    Use
=======================================  ======  ==============================================
rs1 and rs2 values                       64      operands of the repeat, after bypass
offset                                   12      immediate of the load or store
size                                     2       funct3 bits 1:0 (the sign plays no part in the
                                                 address, byte enables or store data)
store                                    1       data is compared for stores only
address, byte enables, store data        68      results of E1
=======================================  ======  ==============================================

Every store takes a hold-buffer entry in M1, whatever its address, and writes
its row in M2. A misaligned or out-of-range store keeps its entry until it
halts, which keeps the address checks off the allocation path.

Repeat
~~~~~~

The repeat unit reads its operands straight from the queue's head slot and adds
rs1 and the immediate, each shifted left two bits, in a 34-bit adder. Bits 33:2 of the
sum are the address. Every carry of the repeat passes through adder bits two
places above those of E1, so a fault in one adder bit gives different results in
the two executions. Byte enables and aligned store data are derived from that
address and from rs2 shifted left two bits. In the next cycle the repeat
compares address, byte enables and, for a store, data with the results of E1
read from the slot it fired from, and the outcome is registered, so it is known
two cycles after the repeat fired. That slot is not written again before the
comparison, because the queue holds only accesses in M2 to W that have not been
repeated and never fills (an assertion checks this).

The repeat fires in any cycle in which X holds no valid instruction. Issue
leaves such a cycle whenever an access in M2 or later has not yet had its
repeat, so every repeat fires by M3 and its outcome reaches the access by W.
Every load and store therefore costs two issue cycles, and a stream of stores
issues three stores and then leaves three cycles for their repeats.

Commit
~~~~~~

An instruction commits in W only when it and every older load and store have
agreed. Repeats leave the queue in order, so an access in W has either agreed,
disagreed or, as a safety net that no test has reached, is retried from W. A
store becomes drainable when it commits, not when its repeat agrees, because an
older instruction that halts (ECALL, an illegal instruction, a poisoned load) is
known to halt only in W, and a store behind it must never reach memory. The
causes of a load or store (misaligned, out of range) are taken only after its
repeat agrees.

Halts
~~~~~

Causes 1 to 3 and a fetch error (causes 7 and 12) are found in D, cause 4 and
the misaligned causes in X, and the range causes in M1. Causes 1 to 4 and the
fetch causes block issue behind the instruction at once. The load and store
causes do not, because nothing younger can commit before the access halts in W.
A halt is taken in W, or at once for the errors found by a drain or the data
cache, and it kills every stage, stops fetch and blocks issue until the core
domain is reset. The hold-buffer tail is rewound to the halting instruction, so
stores that have not committed are dropped, while committed stores keep
draining. The drain stops for good at an uncorrectable held store, and the data
cache stops by itself after an error that it finds.

Replay and retry
~~~~~~~~~~~~~~~~

A flush removes the failing instruction and everything younger, including D,
rewinds the queue to the failing instruction and the hold-buffer tail to the
tail that it saw in M1, and redirects fetch to its PC, all taken from the stage
that holds it. The oldest cause in a
cycle wins.

=======================================  ==========  ===============================  ========
Cause                                    Found in    Issue waits for                  Counted
=======================================  ==========  ===============================  ========
repeat disagrees (replay)                M2 to W     nothing                          REPLAYS
load missed on a word it needs           M4          its line to be filled            no
load has two or more older writers       M4          the hold buffer to be empty      no
access reached W without an outcome      W           nothing                          no
=======================================  ==========  ===============================  ========

A load whose bytes all come from one held store completes even when the cache
missed, so a forward never waits for a fill. A load that has to wait for drains
waits for the whole hold buffer to empty. After its flush every held entry is
older than the load and committed, so this is the same as waiting for its older
writers, and it keeps the load off the data cache port while the drains run. The
first disagreement arms a flag, and the next repeat outcome belongs to the
replayed instance, because nothing older is in flight after the restart. If it
disagrees too, the core halts with cause 10 and the alarm. An agreeing outcome
clears the flag. Nothing has committed past an unverified access, so a replay
never repeats committed work.

Hold buffer and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold buffer has ``HOLD_DEPTH`` entries (16, the allowed depth that comes
nearest to 32,000 cells). Each entry keeps its word
address and byte enables in flops, and its row in the 64x64 macro.

=====  ==================================================================
Bits   Content
=====  ==================================================================
31:0   store data, aligned to its byte lanes
38:32  check bits of the data (k = 32)
42:39  byte enables
48:43  check bits over the byte enables and word address (k = 22)
63:49  zero
=====  ==================================================================

The macro port is given in M2, first to the E1 write of a store in M2, then to
the read of a load in M2, then to a drain read when a committed entry waits and
the drain queue has room. A store write and a load read never meet, because M2
holds one instruction. A load in M2 reads the youngest matching row whether or
not it forwards, which costs drain slots only in code that mixes loads and
stores.

In M1 a load compares its word address and byte enables with every occupied
entry, verified or not, and registers four match bits per entry with the entry's
position relative to the tail. In M2 a priority tree finds the youngest entry
with any match, from the registered bits only. If that entry writes every byte
that any matching entry writes, the load forwards its bytes over the cache word
in M4. Otherwise the load has two or more writers and is retried. The outcome
for each set of writers is given in the Escalante-SVU interface, section Loads
and held stores. Taking bytes from an unverified entry is safe because the load
cannot commit before that store agrees, and a disagreement flushes the load. A
load at or above 1 MiB looks up neither the cache nor the hold buffer, so it
allocates no line before it halts. Its lookup flag is cleared in X from the
address adder's upper bits, which keeps the check off the macro enables in M1.

Drain
~~~~~

Committed entries drain in order. The hold buffer reads the entry's row and
address flops, checks both against the stored check bits in the following cycles
and queues the store in a four-entry queue in front of the data cache, so up to
four drain reads are in flight. The data cache keeps up to four accepted drains
in a queue of its own and processes them in four steps:

=====  ======================================================================
Step   Work
=====  ======================================================================
L      tag row read, and both ways' word for a partial store that has no older
       drain to the same word in flight
S1     macro access
S2     tag compare on the raw entries with the syndromes checked beside it,
       way select and byte merge over the raw old word, the merged word
       enters the write queue
W      check bits encoded, word written, and the tag half rewritten with the
       dirty bit when the line was clean
=====  ======================================================================

The hold-buffer entry is freed (``drain_done``) in the cycle after its word has
been written, and loads match it until then. A full-word drain needs no old
word. A partial drain whose word address (tag, set and word) matches an older
drain still in S1, S2 or the write queue does not read the macro but takes the old word from
the youngest of them, so byte stores that alternate between two words lose no
byte. The write queue holds four words, and a drain leaves L only while S1, S2
and the queue together hold at most three, so a drain past S2 always finds a
slot even while loads hold the port.

A drain that misses, or that finds an uncorrectable old word in a clean line,
is repeated from the queue after the line has been allocated, and every younger
drain in the pipeline is repeated with it. Older drains in the write queue
finish first. A partial drain into a poisoned word is not written and halts the
core with cause 12.

A single error is not corrected in S2. A drain that finds a correctable error
in either tag entry, or in an old word that it merges into, takes a correction
replay: it is squashed with every younger drain and issued again. For a tag
entry the corrected entries of the set go into the tag correction buffer (see
Data cache timing). For an old word the corrected word enters the write queue
in the next cycle, written like a merge but with no tag write and no
``drain_done``, and the repeated drain takes it from the queue or the macro.

Line allocation
~~~~~~~~~~~~~~~

One allocation runs at a time. A load and a drain never find a miss in the same
cycle, because they share the tag row's reader. A miss that meets a registered
request or a running allocation is not registered: the load is answered with a
miss and presented again, and the drain is repeated after the allocation ends.
The request is registered and the allocation starts in
the next cycle; the register already holds loads and drain lookups off the port
and counts in ``load_miss_pending``. The allocation waits until no drain is in
S1, S2 or the write queue, reads the tag row again, because the line may have
changed since the miss, registers the corrected entries and decides in the
following cycle, and then fills the victim way, writing back a dirty victim first.
Write-back words are sent corrected and with new check bits, except a poisoned
word, which is sent as stored. The tag half (valid, clean, new age) is written
after both fill words. Loads see a miss for the whole allocation and are
presented again when it has ended.

Data cache timing
~~~~~~~~~~~~~~~~~

Every register-to-register cone of the data cache fits about 4.9 ns of cells
and wires at the slow corner, from the clock-to-output of its start register to
the D pin (or macro pin) of its end; the rest of the 7.14 ns period goes to the
setup, the 0.2 ns uncertainty, the 5% derate and the clock tree. The raw rows of
the macros are registered beside them at the end of M2 and S1, so M3 and S2
have about 3.8 ns of logic. No SEC-DED correction sits on a hit decision: a hit
is decided from the raw tag entries, and the syndromes are checked beside the
compare. An error then takes a correction replay instead of a correction in
line. Single errors are rare, so the replay costs nothing in normal traffic.

The tag macro's output register is held three times, because a single register
would drive about 169 fF and take 1.06 ns from clock to output. The first copy
feeds only the way compare and the dirty and age bits, the second the
syndrome-zero and uncorrectable flags of the load and the drain, and the
register itself the full decode for the allocation, the scrubber, the
correction buffer and the BIST compare. Synthesis merges flops with identical
inputs, so the first copy is stored inverted and the second is loaded from a
read flag of its own. The hold buffer's macro wrapper likewise keeps a copy of
its row register for the load path, and the drain's check reads the original.

A load that takes bytes from a held store merges the raw held bytes over the
cache word and aligns them. The held word's correction is aligned by the same
one-hot selects and flipped into the result last, so the syndrome decode runs
beside the merge and the sign selects instead of in front of them. The result
is the same as correcting before the merge, because each select passes at most
one lane.

Every register of the data cache, the buffer, the registered line request and
the drain's stages and write queue among them, is cleared by the core domain's
reset, which a soft reset and memory BIST also assert.

The tag correction buffer holds one set's two corrected entries. A load or a
drain that finds a correctable error in the tag row is answered with a miss or
squashed, and the corrected entries are registered in the next cycle, unless the
tag macro was written since the read. The repeated access reads the row again
and takes its hit, dirty and age bits from the buffer, compared a cycle ahead
(in M2 or S1) and registered. Every use of the hit then follows the buffer: the
way of ``load_data``, the drain's merge, forward and write row, the line
request on a miss, and the age written with a dirty tag half. While the buffer
holds the set, a correctable syndrome raises no second replay. A row with a
nonzero syndrome that the buffer does not hold is not usable, so a tag replay
goes before any clean or dirty outcome of the word. The tag half that a drain
writes is encoded from the drain's own address, never from the raw entry. Any tag write empties the buffer. The macro row
keeps its error until the scrubber corrects and counts it, as before. An
uncorrectable tag entry halts whether or not the buffer holds the set. One
comparator serves the load in M3 and the drain in S2, which never read in the
same cycle; its address is registered a cycle ahead (in M2 or S1), so each raw
tag bit drives one compare and the compare starts from two flops. The
corrected entries are registered in every cycle and copied into the buffer in
the cycle after a capture, so the capture's decision is on no data path.

=====================================  ====================================================  ========
Register (start or end of a cone)      Structure                                             Stage
=====================================  ====================================================  ========
``load_hit``, ``load_poison``,         raw compare, syndrome zero and uncorrectable flags    M3
``load_fatal``                         beside it; buffered compare taken by a flop select
``load_data``                          way select from the compare (raw, or the buffer's     M3
                                       on a repeat); the word is corrected in line, off
                                       every hit decision
``load_replay_q``, buffer              corrected entries registered after a tag error        M3 + 1
``fill_request_q``, request line,      load miss or drain miss from the raw compare and      M3, S2
way, refetch                           the syndrome-zero checks, registered; the fields
                                       are selected by the reader (S2 or M3) and loaded
                                       while no allocation is pending; the allocation
                                       starts a cycle later
``u_fill.state``, ``line``,            registered requests; the decision in DECIDE from      allocation
``refetch``, ``way``, ``new_age``,     entries registered in CAPTURE; port operations
``victim_tag``, ``dbus_addr``          and busy from flops decoded from the next state
``u_drain.write_word``, write row,     merge over the raw old word with the way from the     S2
``s1/s2_forward_word``                 raw compare, which has a fanout tree of its own;
                                       a single error squashes instead
``u_drain.repair_raw``,                raw old word and check bits; corrected and entered    S2, S2+1
``u_drain.repair_check``               into the write queue a cycle later
``u_drain.issue``, ``head``,           push and squash from the raw compare and the          S2
``write_count``, ``last``,             syndrome checks
``s1_valid``, ``s2_valid``
``u_drain.room``                       registered from the occupancy as if S2 pushed (a      L - 1
                                       squash reloads the candidate, so the bound is exact
                                       whenever a lookup could be requested)
data and tag macro enables and         the lookup request comes from flops; the scrub grant  L
addresses                              uses the lookup's claim without its in-flight
                                       address matches; the lookup's own data read is one
                                       gate behind those matches
``u_scrub.recent_match``               rows of other writes compared before the register,    scrub
                                       so the scrub write request waits for no compare
data macro inputs from the fill        a fill word encoder of its own on the registered      allocation
                                       word, no state select
``u_scrub.action``, ``fatal_q``        decision registered in CHECK, acted on in DECIDE      scrub
load result register (``w``)           raw held bytes merged and aligned from the load       M4
                                       path's copy of the hold row register, with the
                                       aligned correction flipped in last
``u_hold.checked``                     decode of the hold row register, which the load       drain
                                       path does not load
=====================================  ====================================================  ========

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
tag macro           256x32, one tag a row                        256x64, way w in bits 32w+31 to 32w
replacement         none                                         an invalid way first, else first in, first
                                                                 out within the set
==================  ===========================================  ==============================================

Every cache data macro row holds one word. Rows are always written whole, so the
data macros' bit masks are tied high. Only the data cache tag macro, whose row
holds both ways, uses its mask, and it writes one way's half at a time except
during initialization and a scrub correction of the whole row.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Row
     - Bits
     - Content
   * - data (256x48)
     - 31:0
     - data word
   * -
     - 38:32
     - check bits (39,32)
   * -
     - 41:39
     - poison, three copies, read by majority
   * -
     - 47:42
     - zero
   * - instruction tag (256x32)
     - 7:0
     - tag (PC bits 19:12)
   * -
     - 8
     - valid
   * -
     - 13:9
     - check bits over bits 8:0 (k = 9)
   * -
     - 31:14
     - zero
   * - data tag, each way (256x64)
     - 8:0
     - tag (byte address bits 19:11)
   * -
     - 9
     - valid
   * -
     - 10
     - dirty
   * -
     - 11
     - age
   * -
     - 17:12
     - check bits over bits 11:0 (k = 12)
   * -
     - 31:18
     - zero

The data cache fills an invalid way first, way 0 before way 1. When both are
valid the victim is the way named by the XOR of the two age bits. A fill of way
0 writes its age as the inverse of way 1's and a fill of way 1 copies way 0's,
so the next victim in that set is always the other way. The age bits change only
on a fill, so hits write nothing. Two misses to new lines of one set therefore
evict both old lines, which the test programs use to push their results to
memory.

SEC-DED
~~~~~~~

Data words in the caches, in the hold buffer and in external memory carry the
(39,32) extended Hamming code defined in the Escalante-SVU interface, section
SEC-DED code. The same construction protects the byte enables and word address
of a held store (22 bits, 6 check bits), each instruction cache tag with its
valid bit (9 bits, 5 check bits) and each data cache way's tag entry (12 bits,
6 check bits).

Errors
~~~~~~

A single error is corrected where it is read, in the line buffer, in a load's
data or in a write-back word, and is written back to the macro only by the
scrubber, and by a drain's correction replay for the old word it merges into
(see Drain). A single error in a data cache tag entry makes the load or drain
that finds it repeat with the corrected entries kept beside the macro.

======================================================  ===========================================
Uncorrectable error in                                  Outcome
======================================================  ===========================================
an instruction cache tag, or a word that is not         the line misses and is filled again
poisoned
a data cache word that is not poisoned, in a clean      the line is filled again into the same way
line
a data cache word that is not poisoned, in a dirty      halt, cause 11, alarm
line
a data cache tag                                        halt, cause 11, alarm, whatever the dirty
                                                        bit reads
a dirty victim word that is not poisoned                halt, cause 11, alarm, before anything of
                                                        the write-back reaches the bus
a held store (data or address)                          halt, cause 11, alarm
a word read from external memory                        stored with poison set, see below
======================================================  ===========================================

An error that a load finds is reported with its data and halts only when the
load commits, because the load may still be flushed. An error found by a drain,
an allocation or the scrubber stops the data cache at once. It then accepts
and issues no more drains and starts no allocation, while loads are still
answered.
A word that was uncorrectable when its instruction line was refilled, and is
uncorrectable again in the first read after the refill, is taken to have a
permanent fault. The line is then used as it is, and that word is delivered as
poisoned, so it halts the core (cause 12) only if it commits. Any other
uncorrectable word in the line still causes a refill. The scrubber invalidates
such a row on every pass.

Poison
~~~~~~

External memory that has never been written holds random bits, and 69% of
random 39-bit words are uncorrectable (88 of the 128 combinations of syndrome
and parity). About 90% of two-word lines then hold at least one such word. A
store miss fills its line first, so halting on a bad fill word would stop the
first store to the stack and leave software no way to clear memory.

A fill word that cannot be corrected is therefore stored unchanged, with all
three poison bits set, in either cache. The poison bit is read as the majority
of its copies, so one upset does not change it. A poisoned word halts the core
(cause 12) only when a verified load takes a byte from it, a partial drain
merges into it, or an instruction fetched from it commits. A full-word drain
replaces the word and clears its poison. A write-back sends the stored data and
check bits unchanged, so the word stays uncorrectable in memory and is poisoned
again at the next fill.

Initialization
~~~~~~~~~~~~~~

The macros power up with arbitrary contents. After ``por_n``, ``rst_n``, a soft
reset or a BIST run, fetch and the scrubber wait while every row of the ten
cache macros is written with zeros. An all-zero row is a valid code word, clear
of poison, and an all-zero tag is an invalid line. Each cache writes its five
macros together, one row a cycle. The instruction cache is ready 256 cycles
after the core domain leaves reset and the data cache, which keeps its macros
disabled for one more cycle, after 257. Dirty lines are discarded. The
hold-buffer macro needs no initialization, because no entry is read before E1
has written it.

Scrubber
~~~~~~~~

The scrubber walks the five instruction cache macros and then the five data
cache macros, rows 0 to 255 of each, and starts again. It waits for both caches
to initialize. With ``SCRUB_INTERVAL`` = N it issues a request N cycles after
the previous one was accepted, and 0 stops it after the access in flight. One
access is in flight at a time, and it uses the macro port only in cycles that
nobody else needs. A data cache row is read together with the tag row of its
set, to learn whether its line is dirty.

=======================================================  ====================================  =========
Row read                                                 Action                                Counted
=======================================================  ====================================  =========
single error in a word or tag that is not poisoned       corrected row written back            yes
poison copies that disagree                              copies rewritten to their majority    yes
poisoned word                                            none                                  no
uncorrectable instruction cache word or tag              line invalidated                      no
uncorrectable data cache word, clean line                line invalidated, filled again on     no
                                                         its next use
uncorrectable data cache word, dirty line                halt, cause 11, alarm                 no
uncorrectable data cache tag, either half                halt, cause 11, alarm                 no
=======================================================  ====================================  =========

A read-modify-write is atomic on its row. The write-back is cancelled if any
other write reached the row, or the tag row of its set, after the scrubber's
read, and the row is handled on the next pass. A write of a data cache tag row
waits until no drain is in flight and no allocation runs, because a drain
between its lookup and its write would otherwise rewrite a half that the
scrubber had just invalidated. The walk goes on after a halt, and stops for good
at a row that halts the core (cause 11), which is left as found.

An access takes four to six cycles in the instruction cache and five to seven in
the data cache, which registers its decision on the row read a cycle before
acting on it, so at full rate a pass over the 2,560 rows takes roughly 11,000 to
17,000 cycles. With the reset value of
``SCRUB_INTERVAL`` (256) a pass takes at least 655,360 core cycles (4.7 ms).

Bus interface
~~~~~~~~~~~~~

The bus runs at one quarter of the core clock with the clock forwarded on
``mem_clk``. Its boundary registers are clocked by the divided clock
``mem_clk_div``, which rises with a ``clk_core`` edge, and launch every bus
output just after a rising edge. The core side finds each bus edge itself. A
flop on the bus clock toggles at every edge, and two ``clk_core`` flops sample
it. In the core cycle one cycle after a bus edge (the step) the core side takes
requests, delivers read data and advances. Every ``clk_core`` register that the
boundary registers sample changes only at the end of the step, so they always
see stable values.

The core side serves one transaction at a time from two clients, the instruction
cache (4-word fills) and the data cache (2-word fills and write-backs), and the
data cache goes first when both wait. A request is taken in a step, and its
first bus cycle starts at the next bus edge. Each read word is returned raw to
its client two core cycles after the edge that captures it, and the client
corrects it. A read transaction ends when its last word has been delivered and a
write-back when its last write cycle has begun. The next request is taken at the
following step, so a write begins at least four bus cycles after the last read
address, leaving two idle cycles with the drivers off after the read data, as
the Escalante-SVU interface requires in its section Turnaround.

After the core side leaves reset it waits for four bus edges before taking a
request. The first edge may be seen falsely as the toggle is sampled fresh, and
the rest cover a read that was on the bus when the core side was reset and keep
the port closed while the bus side is still in reset.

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

The divider is a two-bit counter on ``clk_core`` with an even duty cycle, so
``mem_clk_div`` rises with a ``clk_core`` edge. It is reset by ``por_n`` alone,
through its own synchronizer, so ``mem_clk`` keeps running while ``rst_n`` is
low and the bus domain is reset on its own clock edges. The test controller
makes the four shift clocks from a ring of four flops on ``clk_test``, reset to
1100 and rotating toward higher indices, so ``shift_clk<g>`` rises 10g ns after
``shift_clk0``. The ring is not scanned.

Each scan group has its own clock multiplexer (``sg13g2_mux2_2``, select on
``test_mode``) for each functional domain it contains. Group 0 has three
(``clk_core``, ``mem_clk_div``, ``spi_sclk``) and groups 1 to 3 one each. One
more multiplexer puts ``shift_clk0`` on the ``mem_clk`` pad in test mode. Clock
gates (``sg13g2_slgcp_1``) are enabled through their test input by ``scan_en``.
The clocks are defined on these root cells:

===========================  =====================================================
Clock                        Root cell output
===========================  =====================================================
``clk_core`` group g         ``u_clock_reset.u_core_clock_mux_<g>.u_mux/X``
``mem_clk_div``              ``u_clock_reset.u_mem_clk_buffer/X``
bus clock, group 0           ``u_clock_reset.u_bus_clock_mux.u_mux/X``
``mem_clk`` pad              ``u_clock_reset.u_mem_clk_mux.u_mux/X``
``spi_sclk``, group 0        ``u_clock_reset.u_spi_clock_mux.u_mux/X``
``shift_clk<g>``             ``u_test_controller.u_shift_buffer_<g>/X``
===========================  =====================================================

Resets
~~~~~~

``rst_n`` and ``por_n`` are combined and synchronized into each domain, asserted
at once and released on the second edge of the domain's clock.

================  ===================  =================================================================
Reset             Clock                Source
================  ===================  =================================================================
``rst_sys_n``     ``clk_core``         ``rst_n`` and ``por_n``
``rst_cpu_n``     ``clk_core``         ``rst_sys_n``, soft reset (3 cycles) and the BIST controller
divider           ``clk_core``         ``por_n``
``rst_bus_n``     ``mem_clk_div``      ``rst_n`` and ``por_n``
test controller   ``clk_test``         ``rst_n`` and ``por_n`` (``rst_n`` alone in test mode)
SPI frame         ``spi_sclk``         ``rst_n`` or ``por_n`` low or ``spi_cs_n`` high, no synchronizer
SPI holding       ``spi_sclk``         ``rst_n`` and ``por_n``, no synchronizer
================  ===================  =================================================================

``rst_sys_n`` resets the SPI registers, the BIST controller and the macro
wrappers' output and compare flops, which reach the wrappers in the BIST bundle
because BIST uses them while the core domain is in reset. ``rst_cpu_n`` resets
the pipeline, fetch, the data cache, the scrubber, the core side of the bus
interface and the event counters with their sampled copies.

The SPI domain has no synchronizer because ``spi_sclk`` runs only inside a
frame. Its frame reset is released by ``spi_cs_n`` falling, and its recovery is
timed against the first ``spi_sclk`` edge. A completed write is kept in holding
flops outside the frame reset, and its request toggle is synchronized into
``clk_core``, so ``spi_cs_n`` can rise as soon as the last bit is in. As
``rst_n`` and ``por_n`` both go high, the two SPI resets are released for one
core cycle and asserted for one more, so that every SPI flop has seen a reset
edge before the core first samples the request. Without this pulse a simulation
from random flop values decoded the first frame wrongly.

When ``test_mode`` is 1 every asynchronous reset, including the flops of every
reset synchronizer, comes straight from the ``rst_n`` pad through a multiplexer,
bypassing the synchronizers, the soft reset, the BIST controller, ``spi_cs_n``
and ``por_n``, so nothing resets in the middle of a shift. The test controller
alone keeps its ``clk_test`` synchronizer in test mode, so that the shift clocks
start on a known ``clk_test`` edge, and the phase is shown on ``mem_clk``.

What each reset alone does at the ports is given in the Escalante-SVU
interface, section Resets.

BIST
~~~~

``bist_en`` is synchronized into the group 3 core clock. The BIST controller
then puts the core domain in reset, raises ``A_BIST_EN`` on every macro in the
next cycle, waits a cycle and runs March C- on all eleven macros in parallel
through their BIST ports, one operation a cycle over rows 0 to 255. At the end,
or when ``bist_en`` falls, it waits five idle cycles for the last compares,
lowers ``A_BIST_EN`` and releases the core domain in the same cycle. The core
reset takes two more cycles to leave through its synchronizer, so the macros see
at least two idle edges after ``A_BIST_EN`` falls and at least one before it
rises, as the IHP SG13G2 SRAM datasheets require in their operation tables. A
complete run takes 2,569 core cycles.

The BIST bundle (address, background bit, read, write, compare, clear and the
wrappers' reset) is broadcast to all eleven wrappers. Each wrapper compares its
registered output with the background two cycles after the read and keeps a
sticky fail flag. The 64x64 wrapper disables its macro for addresses 64 to 255,
so each of its rows is tested once per March element. The bundle of the
hold-buffer macro is registered beside it, because the broadcast could not reach
the east edge in one cycle, so that macro runs its March test one cycle behind
the others. The five idle cycles at the end cover the delay.

Test
----

Scan is full. Eight chains, two per group, are equal within 5%. Group g's chains
scan in on ``mem_dq[2g]`` and ``mem_dq[2g+1]`` and out on ``mem_dq[8+2g]`` and
``mem_dq[9+2g]``. A lockup latch (``sg13g2_dllrq_1``) is placed wherever a chain
passes from one clock tree to another. The test controller's flops are not
scanned, and no chain ends on the first stage of a synchronizer. Chain c starts
at the output of ``u_scan_in_buffer_<c>``, behind the pad of ``mem_dq[c]``, and
ends at input A1 of ``u_scan_out_mux_<c>``, which drives ``mem_dq[8+c]`` in test
mode.

The four groups spread shift current over time. Each group shifts on its own
clock, 10 ns after the one before, so at most a quarter of the flops switch at
one edge. Each group holds about a quarter of the flops and one region of the
floorplan, so its shift tree stays compact.

=====  ==========================================================  ============================
Group  Units                                                       Region
=====  ==========================================================  ============================
0      fetch, instruction cache, scrubber, SPI, bus interface,     west and north
       data cache line allocation
1      D buffer, register file, execute, commit control,           centre
       hold-buffer entry address and byte-enable flops
2      M1 to W, re-execution queue, repeat unit                    centre, toward the southeast
3      hold-buffer match, select and drain, data cache with its    south and east
       scrub port, BIST controller
=====  ==========================================================  ============================

The groups are balanced to within 5% by moving whole register banks across a
group boundary, which is why the hold buffer's entry flops and commit control
run on the group 1 clock, the repeat unit on the group 2 clock, and the data
cache's line allocation on the group 0 clock. Release 1.0's moves took the
groups from 1,701, 1,673, 1,991 and 1,925 flops (a spread of 19%) to 1,833,
1,827, 1,836 and 1,793 (2.5%), as the run record "Scan groups balanced" shows.
The restructured cones of release 1.1 left 1,834, 2,047, 1,924 and 2,094 flops
(chains 14.2% apart). Release 1.1 moves the repeat unit from group 1 to group 2,
the line allocation (about 240 flops with the write-back data) from group 3 to
group 0, and the scrub port (about 90 flops) from group 0 back to group 3.

Floorplan and clocking
----------------------

Core and die
~~~~~~~~~~~~

The core is an L: a square with its northeast corner, 30% of the width and of
the height, kept for the dose monitor and power-on reset. The L holds 91% of the
square. It is sized for 52% utilization, counting cells and macros over the area
of the L.

==========================================  ==========================
Item (plan estimate)                        Value
==========================================  ==========================
macros (eight 256x48, 256x32, 256x64,       0.760 mm2
64x64)
standard cells (32,000 cells)               0.66 mm2
area of the L at 52%                        2.73 mm2
core square                                 1.73 mm
reserved corner                             0.52 mm square
==========================================  ==========================

The macro areas are those of the IHP SG13G2 SRAM datasheets: 70,850 um2 for
each 256x48 (596.48 by 118.78 um), 49,489 um2 for the 256x32, 93,181 um2 for
the 256x64 and 50,489 um2 for the 64x64 (784.48 by 64.36 um).

The die is set by the pad ring. The south side carries the most pads, 24 of
80 um (1,920 um). Each end of a side adds 320 um: the 180 um corner cell, the
70 um bond pad and the 70 um seal ring offset. That gives 2,560 um, and another
40 um leaves an I/O filler of 1 to 2 um between every pair of pads, because some
of the kit's supply pads break its rules when they abut a neighbour. The die is
therefore 2.60 mm square and pad-limited. The pad ring's inner edge is 320 um in
from the die edge, so 1.96 mm remain inside it.

The floorplan sizes the core from the synthesized cell area rather than the
estimate. The restructured logic cones of release 1.1 give 721,224 um2 of cells
(7,899 flip-flops) beside 759,957 um2 of SRAMs, so 52% needs an L of 2.848 mm2
and a square core of 1,769.2 um, rounded to the row and site grid as 1,770.24 um
wide and 1,769.04 um high. Centred on the die, it keeps 95 to 96 um from the pad
ring, of which the core ring takes 28.5 um, and the floorplan reports 52.0% of
the L. The core of release 1.0 was 1,727.5 um square for 649,029 um2 of cells,
and with the restructured logic it would have started at 54.6%, outside the
floorplan check's 2 points (run record "Core resized for HOLD_DEPTH 16" for the
method).

Placement
~~~~~~~~~

Every macro is upright (R0 or MX) and stands flush with a core edge. Its pins
are on one long edge, and the macros are paired pin edge to pin edge across a
120 um channel that opens toward the pipeline stage that reads them. Pairs stand
back to back with a 20 um gap, which holds no rows.

=====================================  ==============================================================
Block                                  Place
=====================================  ==============================================================
instruction cache                      west edge, from the north edge down: tags and word 0 facing
                                       one channel, words 1 and 2 the next, word 3 facing the core
                                       to the south. The channels open east.
data cache and hold-buffer macro       east edge, from one halo below the reserved corner down: way
                                       0's two macros facing one channel, way 1's two the next, the
                                       tags and the hold-buffer macro the third. The channels open
                                       west.
bus interface                          southwest corner, between the data pads
fetch stages F2 and F3                 east of the instruction cache channels
pipeline, queue, hold-buffer flops     centre, between the two macro stacks
load/store stages M2 to M4             west of the data cache channels
SPI, control registers, test           north, below their pads
controller
=====================================  ==============================================================

The stacks follow from the core and the macros' sizes. The L's edges are 6.9 mm
long in all, and the eleven macros are 6.76 mm long, so one row along the edges
would leave no room for halos, corners or the pads' wires. Stacked two deep
across a channel, the instruction cache takes 874 um of the 1,769 um west edge
(five macros of 118.78 um, two channels, two gaps), from the north edge down to
895.1 um above the south edge. The data cache takes 1,058 um of the 1,238 um of
east edge below the corner (the 64.36 um hold-buffer macro, five macros of
118.78 um, three channels, two gaps), from one halo below the corner down to
157.8 um above the south edge. Its four data macros (596.5 um wide) stand at the
top, level with the lower half of the instruction cache stack, so 577.3 um of
core remain between the stacks where both stand. The tags and the hold-buffer
macro (784.5 um wide) stand lowest, below the instruction cache stack, where
985.8 um remain west of them. Above the data cache stack the core between the
instruction cache stack and the corner is 642 um wide.

No macro is turned. A turned macro's supply pins lie east to west on Metal4, and
the TopMetal1 straps that cross them drop a via stack every 5.6 um along each
strap, which closes Metal5 at every strap. On an upright macro the supply pins
run north to south, and the Metal5 straps that cross them (2 um wide every
20 um) leave nine tenths of the Metal5 tracks free, so signals cross every
macro east to west on Metal5. Nothing crosses a macro north to south, because
its obstructions cover Metal1 to Metal4 and Metal5 is horizontal. North to south
traffic therefore passes between the stacks, and the north pads above the
instruction cache stack reach the core through the 96 um between the pad ring
and the core. The floorplan check requires a Metal4 to Metal5 via on every
supply pin of every macro, because the 64x64 macro's ``VDDARRAY!`` stripes are
only 18.9 um long.

Each channel is 120 um between pin edges: a 20 um halo at each macro and 80 um
of rows (21 rows of 3.78 um). The flow holds each macro's interface cells in a
strip of seven whole rows (26.5 um) beside its halo, by an inclusive placement
region: the first gate on each output pin, the register behind that gate, and
every register or tie cell that drives an input of that macro alone, about 250
cells and 4,800 um2 for a 256x48 macro, a third of its strip. The rows between
the two strips of a channel stay open to repair buffers and delay cells,
because the detailed placer keeps other cells out of a region. During global placement the channels are closed by placement blockages,
so that no other logic settles there, and the interface cells are moved into
their strips afterwards. A macro output therefore drives a gate 20 to 47 um
away, well inside its 64 fF limit, and the registered value travels along the
channel to its pipeline stage. The farthest pin is 781 um from its channel's
open end (on the 784.5 um macros), and the stages that read several channels
span about 700 um, so a register-to-stage wire can reach about 1.3 mm, about
1 ns when buffered. Each such wire runs straight along its channel, as the
placement estimate does.

Inputs that several macros share reach macros in different channels: the
instruction cache's address (five macros) and fill data (four), the data
cache's address and write data through its per-macro gates (three channels and
two), and the BIST address and data of each stack. Their routes leave one
channel at its open end and enter the next, up to twice the macro's width longer
than the placement estimate, which draws them straight across the macros. These
nets are driven by registers with several nanoseconds of slack, and the flow
repairs them with global-route parasitics.

The dose monitor's black box (200 by 200 um) is placed at the northwest of the
reserved corner, where its supply pins reach the north part of the core ring and
``por_n`` leaves the corner within 10 um. No signal routes through the rest of
the corner, except ``por_n`` in a 20 um gap below the black box.

The loop of hold-buffer match, youngest older select and verification update
does not cross the corner. The match is registered in M1, the select in M2 reads
registered match bits only, and loads take unverified entries, so the
verification update is not in the select path. The hold-buffer flops sit between
the pipeline and the data cache, with the hold macro below the corner.

Power
~~~~~

Core power enters at five VDD/VSS pad pairs, one each on the south, west and
east sides and two on the north side west of the corner, into a core ring on
TopMetal1 and TopMetal2. The grid is Metal1 rails under TopMetal1 (vertical) and
TopMetal2 (horizontal) straps, with Metal5 straps crossing the macros' Metal4
pins. Signals route up to Metal5. The
reserved corner gets no grid, except one pair of TopMetal1 straps that lands on
the dose monitor's own supply pins and carries them up to the core ring. Decap
is placed before detailed routing, and the GDS gets fill and a seal ring.

The static IR drop limit is 2% per rail at 1.25 times peak power. Drop is linear
in current, so the limit at the peak window itself is 2/1.25 = 1.6%. It applies
in the functional workload (forwarded store stream, instruction fetch, full-rate
scrubbing) and in shift (50% flop toggle).

Clock trees
~~~~~~~~~~~

Each group clock multiplexer is placed at the root of its group's tree. The four
``clk_core`` trees are balanced together to 0.6 ns of skew, because functional
paths cross every group boundary. The tree builder works from placement
estimates, so the flow delays early branches twice: after the tree with
placement parasitics, and after global routing with global-route parasitics,
each time into a window 0.4 ns below the latest register at the slow corner.
The trunks carry the tree builder's non-default rule on the root nets
(``-apply_ndr root_only``), which the later repair accepted. Right after the
tree, a register that the tree builder hangs on a net above its leaves (a net
that also drives clock buffers with loads of their own, not only the tree
builder's dummy loads) moves to the nearest leaf net of its own tree
whose driver lies within 150 um and which has fewer than 8 loads. Such a trunk
net's length follows the buffer distance and its slew the buffers it feeds:
``u_cpu.u_repeat.inject_used`` on one missed the 150 ps clock-pin limit at the
typical corner on flow runs 26 to 28 (189 to 209 ps), and on flow run 34 the
repair round's move of it tore up the routed trunk net, whose reroute made the
16 registers below it 0.117 ns later. Before global routing the move tears up
nothing.

The tree builder reaches the SRAMs' clock pins about 2 ns ahead of the registers
(2.5 to 2.9 ns against 3.9 to 5.1 ns at the slow corner with global-route
parasitics on flow run 24). The read paths gain that lead and the write paths
(address, enables and data into the macro) lose it. After global routing and the
branch balancing, each macro's ``A_CLK`` and ``A_BIST_CLK`` are delayed until
the worst write path and the worst read path of that macro have the same slack,
both taken with global-route parasitics at the slow corner; a macro whose read
side is the worse one keeps the tree's arrival. The hold passes on the routed
database add the delay cells that the macro inputs then need. Flow runs 24 and
25 delayed every macro to 0.8 ns ahead of the earliest ``clk_core`` register
instead, which left the data cache macros' write paths, launched from the late
end of the register spread, 0.9 ns short. In shift each group's tree is held to 0.6 ns
on its own. Within group 0 a chain crosses between the trees of its three
functional domains, which all carry ``shift_clk0`` in test mode, and a lockup
latch at each crossing covers the skew between them. The macro clock pins are
leaves of the group 0 and group 3 trees.

Sizes and margins
-----------------

Cell count
~~~~~~~~~~

The plan estimated the cells by unit, with about 5,300 flip-flops, which would
give eight chains of about 660:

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

The syntheses of the full RTL are well above this estimate. The run record
"Full RTL through placement" gives, for one copy of the RTL:

==========  ===========  ==========
HOLD_DEPTH  Logic cells  Flip-flops
==========  ===========  ==========
16          38,122       7,296
32          41,171       7,738
48          43,901       8,181
==========  ===========  ==========

A hold-buffer entry costs about 180 cells and 28 flops, so no depth in the
allowed range reaches 32,000 cells, and ``HOLD_DEPTH`` is set to 16, the nearest.
The chains then hold about 900 flops each rather than the planned 660.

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
M1, read in M2, corrected in M3 and merged in M4, so the data is in the M4
result register four cycles after the address register, one cycle inside the
five-cycle bound. A load that forwards from one held store takes the same four
cycles, because the hold-buffer macro row is read in M3 in parallel with the
correction. A concurrent assertion in the load/store unit checks the bound on
every load result written to the M4 result register.

Bus bandwidth
~~~~~~~~~~~~~

A bus cycle is four core cycles and carries one word, 140 Mbyte/s. An
instruction fill sends four reads in consecutive bus cycles, and its last word
is captured five bus cycles (20 core cycles) after the first read was launched.
A data fill behind a write-back takes two writes and two reads. A write that
follows a read waits at least two bus cycles after the read data, so a stream of
stores that misses on every line needs one write-back and one fill per 8-byte
line, at least six bus cycles per line. That is at least 12 core cycles per word
store, which is why the throughput target applies to stores that stay in the
data cache.

Store throughput
~~~~~~~~~~~~~~~~

Each store takes two issue cycles, its E1 and its repeat, so a stream commits at
most one store every two cycles. Issue sends three stores and leaves three
cycles for their repeats, and the hold-buffer macro port is then fully used:

=====  ==============  ======================  ==================================
Cycle  X               M2 (hold-buffer port)   Repeat
=====  ==============  ======================  ==================================
0      store n         drain read              (none)
1      store n+1       drain read              (none)
2      store n+2       E1 write of store n     (none)
3      (none)          E1 write of store n+1   store n
4      (none)          E1 write of store n+2   store n+1
5      (none)          drain read              store n+2
=====  ==============  ======================  ==================================

Three E1 writes and three drain reads share every six cycles, so draining keeps
pace with issue as long as no loads take the port. A full-word drain needs one
data cache write. A partial drain also needs a read of the old word, but a drain
to a word that an older drain is still writing merges over that copy without a
read, so byte and halfword streams keep the same rate. The workload run measures
the worst of word, halfword and byte streams from the SPI counters
(``store_interval``, goal at most 2.0 cycles per store).

Setup margin before routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The logic of a stage is budgeted at about 4.9 ns of cells and wires at the slow
corner, so that a cone has about 0.6 ns of slack after the clock tree with
placement parasitics. Routing takes part of it back: on flow run 40 the worst
setup slack went from -0.171 ns after the tree to -0.578 ns at global route and
to -0.742 ns extracted on the routed database, and the worst cones lost 0.3 to
0.5 ns between the tree and sign-off while their wire delay stayed under
0.2 ns. The loss is in the cells' delays on the routed loads and in the clock
arrivals after the tree's routing. Setup repair at placement and after the tree
therefore aims 0.3 ns above zero (``BACKEND_SETUP_MARGIN``), and the repair with
global-route parasitics aims 0.1 ns above zero (``SETUP_SLACK_MARGIN``), the
part that extraction of the routed database took on flow run 40 after the
repair at global route.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The insertion delay is measured from each clock's pad to the register clock
pins with extracted parasitics at the slow corner in functional mode. On the
final database of flow run 48 it is:

===============  ==========  ==========================  ======
Clock            Registers   Insertion delay (ns)        Spread
===============  ==========  ==========================  ======
``clk_core``     7,675       3.237 to 3.757              0.521
``mem_clk_div``  103         5.543 to 5.694              0.152
``spi_sclk``     121         1.018 to 1.054              0.036
``clk_test``     6           0.598 to 0.604              0.006
===============  ==========  ==========================  ======

``clk_core`` passes its pad, the root buffers, a group's clock multiplexer and
the register or macro tree, and the SRAM clocks are placed in their windows
after it. ``mem_clk_div`` comes after the divider's registers and its own
multiplexer, which is why it arrives latest. The tree step's window balancing
delays a whole branch that arrives below the window's floor by one delay cell
ahead of the branch's first buffer, so delay cells stand on trunks behind the
group multiplexers (flow run 48: 12 delay cells and 13 buffers from the
balancing at global route, flow run 44: 25 delay cells). Placing them at the leaves
instead would take one cell per leaf buffer for the same delay.

Hold-fix budget
~~~~~~~~~~~~~~~

Macro inputs need up to 1.02 ns of hold (data and mask) and 0.85 ns (address and
controls) at the slow corner, 0.38 and 0.34 ns at the fast corner, while a
flip-flop's clock-to-output is about 0.33 ns at the slow corner. Every macro
input therefore needs about one delay cell (``sg13g2_dlygate4sd3_1``,
16.3 um2). A cell on each of the about 2,350 macro inputs would cost 38,000 um2,
5.8% of the planned 0.66 mm2 of cells, against the 8% budget for cells added by
hold repair. Masks of macros written whole are tied high, and each address and
data net that a cache's four data macros share is driven by one register, so
one delay cell serves the net. This leaves about 1,200 nets, 19,600 um2 or 3.0%
of the planned cell area (2.7% of the 0.72 mm2 synthesized), and the rest of the
budget for the short scan paths of shift at the fast corner. The hold-fix
area counts only cells added by hold repair, found by instance name or cell
type, and never the store hold buffer. The first hold pass after a clock tree
added 748 cells of 12,262 um2, 1.23% of the cell area (run B5 of the
runs table), on a database with ``HOLD_DEPTH`` at 32 and before routing.

Design rules in the flow
~~~~~~~~~~~~~~~~~~~~~~~~

The kit's Liberty lets most cells drive 300 fF with a 2.5 ns output slew at the
slow corner. Placement estimates a net's wire along its Steiner tree, and the
routed wire can be longer, so a net that meets Liberty's limits at placement can
break them once routed. The flow's constraints therefore hold every net to a
1.0 ns slew and 200 fF from placement on, and ``repair_design`` aims 20% inside
both (0.8 ns and 160 fF), so that a route half again as long as its estimate
still meets Liberty. The same 20% brings the SRAM inputs' slow-corner limit of
0.595 ns down to 0.476 ns, which keeps them inside 0.476 ns at the typical
corner (the limit checked there) with a driver beside the macro. These limits
are the flow's own. Sign-off judges the Liberty limits.

Repair runs on three kinds of parasitics: placement estimates after placement
and after the clock tree, global-route parasitics after global routing (design
rules and setup, then the clock branches balanced again and setup repaired once
more), and extracted parasitics on the routed database. There a scripted round
of eight sessions, each with one corner and one set of constraints, repairs
setup by sizing and hold at the slow corner, then hold at the fast corner with
the functional constraints and with the shift constraints, then the design
rules at the slow corner, then the pin limits on extracted parasitics at the
slow corner, then setup by sizing once more, then hold at the fast corner with
the functional constraints again, and last puts a diode beside each cell input
pin that ``flow/antenna_pins.txt`` lists (see "Antenna diodes at the blocks");
the router reconnects what each session moved. The second setup session is there because the design-rule session's
buffers cost setup: 0.026 ns on flow run 44 and 0.17 ns on flow run 46, where a
fanout buffer (``sg13g2_buf_1`` on 143 fF) went into the instruction cache's
output cone into ``fetch_instr``. The closing hold session is there because the
reroutes after the first hold sessions take hold back: on flow run 48 the
round's extraction ended the sixth session at +0.017 ns at the fast corner, and
the read-back of the views at -0.004 ns on a scan path into
``u_data_cache.fix_shadow[9]``, in every mode. A session that repaired nothing
on its closing run was removed: a second functional hold session (flow run 40),
a second pin-limit session (flow run 44) and a last shift hold session after the
second setup session (flow run 46, which found one endpoint at +0.044 ns against
its 0.05 ns margin, inserted nothing and left the pad net ``dq_pad_in[9]``
without its wire). What each session repaired on flow run 49e, the closing run,
is given in the table below; each session also adds the block diodes that its
buffers left missing (8, 1, 0, 123, 50, 0 and 0 in the first seven).

=======  ===================  ===================================================
Session  Corner, constraints  Repaired on flow run 49e (setup at the slow corner
                              on the round's extraction)
=======  ===================  ===================================================
setup    slow, flow           47 cells resized and 11 hold buffers at the slow
                              corner, -0.544 to +0.024 ns
hold     fast, flow           70 hold buffers
hold     fast, shift          4 hold buffers
drv      slow, flow           14 cells resized, 160 buffers on 136 nets, 4
                              clock buffers split; 29 antenna nets repaired
                              with 40 diodes in one round; +0.024 to -0.350 ns
                              (fanout buffers on the BIST data nets, whose SRAM
                              inputs each count a diode as a second load)
pins     slow, flow           52 nets added or split: 49 SRAM inputs buffered
                              beside their macro, one SRAM output buffered and
                              one register clock pin given a buffer of its
                              own; 1 antenna net repaired with 1 diode, -0.350
                              to -0.338 ns
setup    slow, flow           23 cells resized, -0.338 to +0.051 ns
hold     fast, flow           6 hold buffers, 12 nets rerouted, from +0.041 to
                              +0.050 ns of hold on the round's extraction
diodes   slow, flow           2 diodes beside the two listed pins (SCD of
                              ``u_fetch.data_dout[91]``, D of ``load_data[6]``),
                              2 nets rerouted
(hold)   fast, shift          flow run 46 only: nothing (one endpoint at
                              +0.044 ns, no buffer), but its output database
                              had lost the wire of the pad net
                              ``dq_pad_in[9]``, an open that the sign-off
                              found; removed from the round
=======  ===================  ===================================================

The round's guard writes these figures to ``guard.txt``. The sixth session
ended at +0.051 ns on the round's own extraction, and the read-back of the views
after the eighth gives +0.051 ns. In every session only the cells that it adds, resizes or moves
are legalized, and every other cell stays locked, so that the session tears up
only the nets that it changes. Flow runs to 39 locked only the clock tree's
cells (since a tree cell that moves tears up two clock nets, and one leaf
buffer moved by 12 um made its eight registers 0.065 ns later on flow run 32),
except in the setup and pin-limit sessions, and the legalizer pushed neighbours
aside: on flow run 37's database the design-rule session then tore up 537 nets
and lost 0.104 ns of setup in the reroute, and the first hold session 775 nets
and 0.019 ns. With every unchanged cell locked they tore up 130 and 158 nets
and lost 0.006 ns and none.

The setup session repairs setup by resizing cells alone, and adds, clones,
swaps or removes no cell for it. A resized cell keeps its nets, whose extracted
parasitics stay valid, where the resizer sees a new buffer's net without wire,
and the session tears up only the nets of the cells that it resized. The scan
flop's larger size (``sdfrbpq_2``, the same pins and function) is allowed
there, because a register that drives a long net often starts a worst path: on
flow run 37 ``u_cpu.held_row[28]``, a ``sdfrbpq_1`` on 90 fF, took 0.71 ns. On
flow run 37's routed database the first session resized 259 cells and rerouted
698 nets, and setup went from -0.742 to -0.518 ns (TNS -88.0 to -16.1 ns). The
setup session before it buffered and resized on extracted parasitics, tore up
1,290 nets and went to -2.206 ns, so the guard took it back on flow runs 34 to
37 (run record "Setup by sizing and the pin-limit sessions"). Flow run 39 ran a
second setup session on the first one's extraction, which resized 23 cells for
nothing (-0.5184 to -0.5192 ns). The second setup session of the round runs on
a new extraction after the design-rule and pin-limit sessions instead. The session also
repairs hold at the slow corner.

From the design-rule session on, each session repairs the antennas of the nets
that it rerouted, rerouting after each of at most three rounds; the design-rule
session's check covers every net, and the sessions before it only report them.
The design-rule session exists because the hold sessions' delay cells drive
SRAM inputs and long nets with slow edges. It works on placement estimates,
which follow the nets that it adds, where extracted parasitics give a new net
no wire; the delay cells are held, so that none is swapped for a buffer of the
same function. It also gives each clock buffer that drives more than Liberty's
fanout limit of 8 a twin on the same input, each driving the loads on its side
(the tree builder holds its leaf clusters to the limit, not the level above
them), and repairs ``test_mode``'s net with its case analysis lifted (the
constraints hold it constant in every mode, and repair leaves a constant net
alone).

The pin-limit sessions exist because placement estimates read some routed nets
far shorter than they are: where the router detours around the congestion at an
SRAM's pin row, a connection of 373 um is routed over about 1,000 um (flow run
26b, the hold buffer macro's ``A_DIN[40]``), and there the wire, not the
driver, makes the slew (flow run 32g's ``A_DIN[34]`` of the same macro, 0.64 ns
at the slow corner behind a ``buf_16``). Each session reads the slew and
capacitance misses on extracted parasitics against Liberty's limits, which
sign-off judges, with the constraints' tighter design-wide limits lifted. An
SRAM input over its slew limit gets a ``buf_4`` in the rows beside its pin,
driving that pin alone, as the requirements ask, and its driver stays as it is.
The pins lie on the macro's lower edge in R0 and on its upper edge in MX, and
the buffer goes beside that edge (flow runs to 37 put it below the macro in
either orientation, 64 um of wire around the macro from an MX macro's pin). A
macro output over its capacitance limit gets a ``buf_4`` beside it, and any
other driver over its capacitance limit the next size or two of its cell. A
register clock pin whose slew at the slow corner is over 0.17 ns (80% of the
150 ps clock-pin limit at the typical corner, scaled by the slow corner's 1.39
times the typical slew on the worst such pin of flow run 26b) is moved to the
nearest leaf net of its own tree (the same root through buffers and delay cells
only) whose driver lies within 150 um and which has fewer than 8 loads, none of
them a buffer; only where there is none does it get a buffer of its own beside
the register. The tree builder hangs a few registers on the nets above its
leaves, and a buffer of its own adds its delay to the register's clock: on flow
run 32's detailed route it made ``u_cpu.u_hold.below_tail[12]`` the latest
register of ``clk_core``, 0.28 ns later than before. The second pin-limit
session takes the misses that the hold sessions' delay cells and the reroutes
made after the first.

The pin-limit sessions replace two sizing sessions, which replaced the driver
of every net over the constraints' limits by a larger size and legalized the
neighbours that the larger cells pushed aside. On flow run 37 they resized 291
drivers, tore up 1,592 nets and lost 0.30 ns of setup in the reroute, so the
guard took them back and left 45 SRAM inputs over their slew limit. On the
same database the first pin-limit session rerouted 93 nets and went from
-0.764 to -0.772 ns, with one slew miss and no capacitance miss left at the
slow corner, and a second one buffered that pin (run record "Setup
by sizing and the pin-limit sessions").

The router's reroute of the nets that a session tears up (every net of a cell
that it adds, resizes or moves) can lose more than the session's repair gains:
the incremental global route gives a torn net whatever GCells the other torn
nets leave, without regard to timing, and a 72 um connection on the worst path
came back at 165 fF (flow run 31). So the setup session's output is kept only
when the extracted setup WNS at the slow corner, with the functional
constraints, is no more than 0.02 ns below the one before it; otherwise the
next session starts from the session's input. Hold sessions, the
design-rule session and the pin-limit sessions are always kept, because hold
and the electrical limits must be met: the design-rule session alone splits the clock buffers over the
fanout limit, and on flow run 36 the guard took it back for 0.045 ns of setup
(-0.719 to -0.764 ns), which left two ``clk_spi_g0`` buffers at 16 loads
against 8. The round writes each decision, with the setup figures of the
design-rule and pin-limit sessions, to ``guard.txt`` in its work folder.

Each session extracts the database it starts from with the kit's reference
extraction rules, with 12% more capacitance at the slow corner and 12% less at
the fast one (the spread of the kit's other rule sets) and the nominal
resistance, as the sign-off's wire corners do. The sessions, the hand-off
parasitics and the own skew check first set the cut layers' resistance to the
kit's technology LEF values, as the sign-off does (the platform's RC settings
leave 2 ohm in the database); the extraction's output is the same either way.
On flow run 28c's final database this extraction gives the sign-off's setup and
hold figures at both corners (setup -0.7139 ns at the slow corner, shift hold
-0.0028 ns at the fast one), where the extraction of flow runs to 28c, with the
resistance scaled with the capacitance, read -0.7531 and +0.0449 ns.

Antenna diodes at the blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's antenna check (``check_antennas``, and the sign-off's antenna check
on the same figures) reads an SRAM pin's gate area, diffusion area and partial
metal only as the macro's LEF states them, and reads nothing inside the dose
monitor. On the GDS the metal and gates inside the macros count too, and a
driver or a diode protects a gate only from the metal layer that joins it: an
SRAM's own wire takes up to 41% of the technology LEF's cumulative ratio of 200,
and a net that runs up to Metal3 or Metal4 before it reaches its driver can stand
above the limit while the router's check passes.

So every input pin of a hardened block (the eleven SRAMs and the dose monitor)
and every cell input on a net that a block output drives gets an
``sg13g2_antennanp`` of its own, joined to the net on Metal1
(``flow/block_diodes.tcl``). A block input's diode goes in the first rows
outside the macro halo across from the pin, inside the macro's interface strip;
a gate's diode goes beside the gate's cell, in its strip where the cell is in
one. Each diode carries the name of its pin, so the placement is run again
without doubling: before global routing, after the global-route stage's
repairs, and in every session of the repair round, since a buffer that a repair
puts in front of a block pin or a gate leaves that pin on a net without its
diode. The pads' core-side pins get none: they lie about 230 um outside the
nearest row, where a diode protects no more than the driver in the core already
does. The diodes come on top of the router's own antenna repair, which places
diodes where its check finds a net over the ratio. A diode is a load: on the
BIST data nets, each of which reaches eight SRAM inputs, it doubles the count
against Liberty's fanout limit of 8, and on flow run 49 the design-rule
session's fanout buffers there cost 0.37 ns of setup, which the second setup
session took back by sizing.

A net between two cells can stand over the ratio as well, where its route
climbs to Metal4 before it reaches its driver. ``scripts/antenna_pins.py`` takes
each of the GDS check's flagged gates into the coordinates of the cell that
holds it and reads, from the kit's layout of that cell, the GatPoly there, the
contacts on it and the Metal1 pin label that they join; it writes the pins to
``flow/antenna_pins.txt``, and the repair round's last session puts a diode
beside each listed pin. The deck judges the part of a net that is joined up to
each layer, so the pin is read from the cell's layout and not from the loads of
the whole net. The list holds the scan data input SCD of
``u_fetch.data_dout[91]`` (ratio 202.1) and the D input of ``load_data[6]``
(200.7), read from flow run 49. It belongs to the layout that it was read
from: a change ahead of the round moves the routes, and the list must then be
made again from the new layout's check.

The own check ``antenna-gds`` (``scripts/antenna_gds.py``) judges the sealed
GDS with the kit's KLayout antenna deck, changed at run time in a copy outside
the repository: no net counts as protected because a diode lies somewhere on
it, and each layer's ratio counts as zero only where a diode or a driver's
diffusion of more than 0.16 um2 is joined to the gate through the metal up to
that layer. Every marker of the deck fails the check, against the deck's
cumulative ratio of 200 (Ant.b), which is the technology LEF's. It runs in
``make own-checks`` on 8 threads, in about 18 minutes on flow run 49e's GDS,
where it passed with 0 markers. Its two written cases in ``tests/cases/antenna_long_wire.py`` run in
CI: a gate of 0.5 um2 on 150 um2 of Metal1 must fail it (ratio 300), and the
same gate with a contacted diffusion of 0.36 um2 on the wire must pass.

Protocol models
---------------

The ordering, replay and forwarding rules of the re-execution queue and the hold
buffer, and the drain seam to the data cache, are checked by two Murphi models in
``model/murphi``. ``make model`` installs Rumur (Debian package ``rumur``) when it
is missing, translates each model to C, compiles it with ``cc -O2 -mcx16`` and
runs it on two threads with a limit of 300 s. The target fails on an error, on a
state from which nothing can move, and on a run that does not end within the
limit. It is not part of CI.

Both models check the same four properties.

===========  ===================================================================
Property     Checked as
===========  ===================================================================
ownership    a held entry belongs to one store at a time, a store commits only
             its own held entry, and a freed entry is never read, with the one
             exception given under Findings and decisions
data         a load's bytes at commit equal those of a reference memory that is
             written when a store commits
order        stores reach the data cache in the order in which they committed,
             and a load or store commits only after its own repeat agreed
progress     no work in flight stops for good, and no load is retried without end
===========  ===================================================================

Store data follows one rule in both models. In each run one store writes ones to
its bytes and every other store writes zeros, over a memory that starts at zero.
A load that takes a byte from the wrong store or from a stale word is caught in
the run in which the right source is the store that writes ones, so two values
per byte are enough. Any repeat may disagree, up to twice in a run. The first
disagreement replays, and a second one on the replayed instance halts with the
alarm. Idle fields are undefined, so that states differ only in what is still
read.

Message model
~~~~~~~~~~~~~

``verification_protocol.m`` treats the pipeline, the queue, the hold buffer, the
data cache and external memory as agents whose steps interleave in any order.
A load's first execution looks up the cache and matches the held entries in one
step, as M1 does, and either takes its bytes or is retried, waiting for its line
or for the hold buffer to empty. A store takes the hold tail, becomes drainable
when it commits and is freed by ``drain_done``. The data cache takes drains in
order and merges each over the youngest older drain to the same word still in
flight, or else over the line. It writes them in order and answers each with
``drain_done``. A drain that misses goes back to the cache's queue and starts an
allocation, which waits until no drain is past its lookup, writes back a dirty
victim, waits for the acknowledge and then for the fill data.

A run of the message model may have one correctable error in place of the
disagreeing repeats. A load's lookup can find it in the tag entry that the load
would hit, whose raw tag then matches no word. The load is retried, the
corrected entries of the set are copied into the tag correction buffer, and
every lookup takes its way from the buffer until a tag write (a fill or a
drain's dirty rewrite) empties it. The entry keeps its error until its own half
is written, so a later lookup replays again. A partial drain that reads its old
word from the line can find the error in that word. The drain is then squashed,
and the corrected word enters the write path ahead of it, with no tag write and
no ``drain_done``. The repeated drain merges over that word while it is in
flight, or over the rewritten line after it.

A message that its receiver does not expect is an error: ``drain_done`` when the
oldest entry has no drain outstanding, a commit of an entry that is not held, a
rewind over a committed entry, and a write acknowledge or fill data that no
allocation waits for. The memory system is also checked in every state. The
external memory, overlaid with the cached line, the drains in flight and the
committed entries in order, must equal the reference memory. A state from which
no step is possible must be a finished run, and a load may be retried at most
eight times in a row. While the buffer holds the set, its entries must equal the
entries of the lines.

Pipeline model
~~~~~~~~~~~~~~

``verification_pipeline.m`` has one rule, the clock edge, whose parameters are
the inputs of the cycle: the instruction on offer, a disagreeing repeat, a cache
miss and the data cache's timing. It keeps the registers of X, M1 to M4 and W,
the queue with its pointers, the two stages of the repeat unit, the commit
control flags and, for the hold buffer, the pointers, the address and byte-enable
flops, the registered match bits, the macro rows and output registers, the drain
read stages and the drain queue. Each cycle is computed as in the RTL: issue
withholding, repeat firing, the oldest flush cause, kills, the hold rewind one
cycle after the flush, macro port priority and the youngest-older select.

The data cache is seen at its seams. A lookup hits on a flat copy of memory or
misses, and a miss ends one or two cycles after it starts. A drain is accepted
whenever the cache has room and written in the next cycle or the one after, with
``drain_done`` a cycle later.

Besides the common properties the model checks that no access reaches W without
its repeat outcome, that a retried load never leaves M4, and that work in flight
never goes 12 cycles without an issue, a commit or a cache write.

Sizes and results
~~~~~~~~~~~~~~~~~

Both models use the smallest sizes at which requests collide. The queue and hold
buffer limits are the RTL's issue rules at the smaller depth.

==========================  ==============================  ==============================
Item                        Message model                   Pipeline model
==========================  ==============================  ==============================
words                       3 lines of one two-way set,     2
                            stores to 2 of them
bytes per word              2                               2
program                     4 loads and stores              4 instructions: ALU, ``lbu``
                                                            and ``lw`` of word 0, ``sb``
                                                            and ``sw`` of word 0, ``sw``
                                                            of word 1
in flight                   2 instructions                  queue of 4, accesses stop at
                                                            2 queued
hold buffer                 2 entries                       3 entries, one kept free
data cache                  2 drains, 1 allocation          2 accepted drains, 1 cycle
                                                            of extra latency
drain queue                 none                            2
repeat faults               2                               2
correctable errors          1 tag entry or old word, in     none
                            a run without repeat faults
states                      7,614,472                       3,633,967
rules fired                 23,408,113                      7,858,063
run time, 2 threads         257 s                           143 s
==========================  ==============================  ==============================

Left out
~~~~~~~~

The message model has no timing. It leaves out halts other than the alarm,
uncorrectable errors, poison and the refetch of clean lines, the scrubber, FENCE,
misaligned and out-of-range accesses, and the instruction cache's share of the
bus. Its lookup and merge are one step, so the squash of younger drains behind a
miss is not exercised. Its runs start from an empty cache and have at most four
accesses. A run of five accesses explored 12.1 million states in 577 s on one
thread without an error, before correctable errors were added. Its correctable
tag error is in the entry that the load would hit and reads as a miss, never as
a hit on another line. A run with a correctable error and up to two disagreeing
repeats did not end within 600 s (16.9 million states), so a run has one or the
other.

The pipeline model leaves out the inside of the data cache (allocation,
write-back and the in-flight merge, which the message model covers), register
dependencies with the load-use wait and the bypasses, branches, FENCE, halts
other than the alarm, SEC-DED and fetch latency (a refetched instruction is
offered in the first cycle after the flush). Its queue has four entries instead
of 8, its hold buffer three instead of ``HOLD_DEPTH`` and its drain queue two
instead of four.
Loads use word 0 only. With two cycles of extra cache latency and loads of both
words the model explored 9.7 million states in 342 s without an error but did
not finish, and with loads of both words alone it took 250 s, too close to the
limit, so both were cut.

Findings and decisions
~~~~~~~~~~~~~~~~~~~~~~

A load can read a hold entry that has just been freed. When a load is in M1 in
the cycle in which ``drain_done`` frees the entry that it matches, the match
still sees the entry, and the macro read in M2 lands on a free entry. The row is
still intact, because only a store younger than the load can take the entry
again, and that store's first-execution write comes after the load's read. The
model allows this one read, of that entry in that cycle, and its data check
confirms the load's bytes. The bench case is a word store followed by a byte load
of the same word, with the gap swept so that the load's M1 meets ``drain_done``,
once with the line present and once evicted.

The rewind takes the number of entries to drop from the distance between the
rewind target and the tail, which is zero both for an empty and for a full ring.
With an issue rule that let the buffer fill (a store withheld only at
``HOLD_DEPTH`` minus two held entries), the model found a replay of the oldest of
three held stores in a three-entry buffer that dropped nothing, after which the
buffer stayed full and issue withheld stores for good. Issue now withholds a
store when the held entries and the stores in X and M1 reach ``HOLD_DEPTH`` minus
one, so one entry always stays free, equal pointers always mean an empty buffer
and the rewind is exact at every depth. The model checks that one entry stays
free.

No access reached W without its repeat outcome, so the withholding rule of
section Repeat keeps every outcome in time, and the retry from W remains a
safety net only. A load can be retried several times in a row, because the
allocation for an older drain may evict the line that the load's own miss
brought in. No load needed more than four retries in a row without a correctable
error. A tag error adds replays, because every tag write empties the buffer
while the macro row keeps its error, and a bound of six retries was exceeded.
Eight holds.

Two broken copies of the message model confirm that the replays are checked.
With the corrected word written after the drain's bytes instead of ahead of
them, the data check fails after 1,422 states. With the repeated load taking its
way from the raw entry instead of the buffer, the load misses on a line that is
present, and the retry bound fails after about a million states.

Rumur's liveness check was not used, because its fixpoint pass after the
exploration took far longer than the exploration itself at these sizes. Progress
is checked instead by the stuck-state check, the bound on retries and the
12-cycle watch above. Both models bound the program and start empty, which
keeps a run short. The message model keeps the hold buffer as a list with its
oldest entry first, which may fill, while the pipeline model keeps the RTL's ring
with one entry free.
