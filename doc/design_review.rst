Escalante-SVU design review
===========================

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it. Every finding below came with a failing case
worked through the plan, and the plan was fixed as stated. No requirement was
eased. Findings R1 to R15 come from that review. Cases S1 to S5 come from a
second reading of the plan and the requirements, made later without running
anything, and are settled in the same way.

Bench runs are named as in the testbench (``+test=NAME``). The project's own
scripts are named by what they check.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An instruction fill reads four words and a dirty write-back is issued in
       the next bus cycle, while the memory still drives the fourth word. Both
       sides drive ``mem_dq`` and ``mem_ecc`` and both words are lost.
     - high
     - A write after a read waits with the chip's drivers off (two idle cycles
       after S4).
     - bus (fill followed at once by a dirty write-back, the memory model fails
       on two drivers)
   * - R2
     - In ``sw x5,0(x10); lw x6,0(x10)`` the load waits in M2 for the store's
       repeat and gets its data six cycles after its address register, seven
       with another access queued, against a bound of five.
     - high
     - Loads take bytes from unverified held stores. The commit rule keeps this
       safe, and the verification flag is not in the select path.
     - latency assertion in the RTL, forward (``sw;lw``, ``sw;sw;lw``,
       ``lw;addi;sw`` loops)
   * - R3
     - The scrubber reads a row with one flipped bit, a drain writes that row in
       the next cycle, and the scrubber then writes back its stale corrected
       word with valid check bits. A committed store disappears. Dirty bits and
       fill words are exposed the same way.
     - high
     - A scrubber read-modify-write is atomic on its row. Its write-back is
       cancelled if any other write reached the row after its read.
     - faults (single error injected, drain to the same word in the cycle after
       the scrub read)
   * - R4
     - In ``sb x5,0(x10); lbu x6,1(x10)``, with byte enables only in the macro,
       the load matches by word, takes the partial path and waits about ten
       cycles for a drain.
     - high
     - Each held entry keeps a copy of its byte enables in flops. Loads match per
       byte and merge one entry's bytes over the cache word, and only two or more
       older writers make a load wait.
     - forward (``sb;lbu`` on another byte, ``sb;lw``, ``sb;sb;lh``), latency
       assertion in the RTL
   * - R5
     - Each byte store drains in three cycles (read, merge, write of one word),
       so after about 96 stores a byte stream commits once every three cycles.
     - medium
     - A drain read overlaps the previous write, and an entry for the word just
       written merges into the drain's copy without a read. The throughput
       figure is the worst of word, halfword and byte streams.
     - workload (``store_interval`` over the three streams)
   * - R6
     - After ``rst_n`` rises the SPI reset synchronizer releases on the first two
       ``spi_sclk`` edges of the next frame, so the frame decodes two bits late,
       possibly as a write of soft reset or a fault.
     - high
     - The SPI domain has no reset synchronizer. Its frame reset is held while
       ``rst_n`` or ``por_n`` is low or ``spi_cs_n`` is high, and is released by
       ``spi_cs_n`` falling.
     - resets (a frame begun during each reset, the first frame after it)
   * - R7
     - ``lw x5,0(x5)`` followed by five ``addi``: the load reaches W with no
       older access and commits before its own repeat. A faulty first address
       commits wrong data, or halts with a false cause, and no alarm is raised.
     - high
     - An instruction commits only when it and every older load and store have
       agreed. Misaligned and range causes are taken only after the repeat
       agrees.
     - faults (address fault on a load's repeat followed by ALU instructions:
       replay, no commit, no halt)
   * - R8
     - The cache macros power up with random bits. 88 of every 128 random words are
       uncorrectable and tags read as valid and dirty, so a fault-free chip
       raises the alarm or writes garbage to memory.
     - high
     - After ``por_n``, ``rst_n`` or a soft reset every cache row is written with
       zero data, correct check bits and an invalid tag before fetch and the
       scrubber start.
     - resets (an access in the first cycle after each reset), four-state reset
       simulation, every run on the final netlist from random starts in sign-off
   * - R9
     - A double error in a dirty line's tag clears its dirty bit. The line is
       refetched as clean and a committed store is lost without an alarm.
     - high
     - Any uncorrectable data cache tag halts with the alarm, whatever its dirty
       bit reads.
     - faults (double error injected in a data cache tag)
   * - R10
     - ``bist_en`` rises while fetch reads an instruction macro and BIST writes
       row 0 in the next cycle, which the SRAM datasheets forbid in the cycle
       before or after ``A_BIST_EN`` changes. The same happens at exit.
     - high
     - ``bist_en`` is synchronized. The controller holds the core in reset,
       raises ``A_BIST_EN`` a cycle later, idles a cycle, runs, idles five
       cycles, lowers it and releases the core, whose reset leaves two cycles
       later.
     - bist (``bist_en`` raised in mid-traffic, dropped in mid-March), memory
       BIST simulation on the final netlist
   * - R11
     - In shift, a 1 shifted into the soft-reset bit, a 0 through a reset
       synchronizer or ``spi_cs_n`` idling high resets flops in mid-shift, so no
       chain flushes.
     - high
     - When ``test_mode`` is 1 every asynchronous reset comes straight from the
       ``rst_n`` pad, bypassing synchronizers, soft reset and ``spi_cs_n``.
     - scan shift simulation on the final netlist with patterns that set those
       bits, shift
   * - R12
     - Scan groups chosen by unit hold about 450, 1,300, 1,840 and 1,700 flops,
       so chains differ by about four to one against the 5% target.
     - high
     - Groups are set by flop count (about 1,325 each) and by floorplan region,
       and balanced by moving whole register banks.
     - chain-length check (5%), skew check per shift group
   * - R13
     - A store stream larger than the data cache needs a fill and a write-back
       for every line over a bus that moves one word every four core cycles,
       about eight cycles per store.
     - medium
     - The throughput target is stated for streams that stay in the data cache,
       which is what the bus budget allows.
     - workload (streams of at most 4 KB after a warming pass), bus (streams
       larger than the cache)
   * - R14
     - Macro input hold is 1.02 ns (data, mask) and 0.85 ns (address) at the slow
       corner, 0.38 and 0.34 ns at the fast one. A clock advance of 0.3 ns closes
       neither, and a delay cell on each of about 2,350 inputs costs 5.8% of cell
       area against the 8% hold budget.
     - medium
     - Masks of macros written whole are tied high, each shared address and data
       net has one driving register and one delay cell, and these cells count in
       the hold-fix area.
     - sign-off hold at slow and fast, hold-fix area check
   * - R15
     - A figure named "hold-buffer area" would be read as the store hold buffer,
       about 17% of cell area, giving a false failure while the cells added by
       hold repair go unmeasured.
     - medium
     - The figure is the hold-fix cell area, the cells added by hold repair,
       found by instance name or cell type.
     - hold-fix area check, seen to fail once on a bad input
   * - S1
     - External memory outside the loaded program powers up random, and 69% of
       random 39-bit words are uncorrectable. The first store to the stack
       misses, its line fill reads such a word, and the chip halts with the
       alarm. Software cannot clear memory, because every store miss fills the
       line first. A memory model preloaded with valid check bits hides this.
     - high
     - A fill word that cannot be corrected is stored unchanged with poison
       bits set (row bits 41:39, majority). It halts (cause 12) only when a
       verified load, a partial store merge or a committing instruction uses it.
       A full-word store clears it, and a write-back writes it out unchanged.
     - bus (never-written memory with random check bits)
   * - S2
     - Verified entries ``sb A+0``, ``sb B+0``, ``sb A+1`` drain one every two
       cycles. The third reads word A before the first has written it, merges
       over the old byte 0 and writes it back. Both executions agreed and the
       check bits are valid, so the loss is silent.
     - high
     - Each partial drain compares its word with every drain still in flight and
       merges over the copy of the youngest one to the same word.
     - forward (byte stores alternating between two words)
   * - S3
     - The last bit of an SPI write sets a request that the core needs 14 to 21
       ns to take through its synchronizer. ``spi_cs_n`` may rise 10 ns after
       that edge, and its asynchronous reset of the whole SPI domain clears the
       request and the data. No further ``spi_sclk`` edge repeats the write.
     - high
     - ``spi_cs_n`` resets only the bit counter and the frame state. The
       completed command, data and request toggle are held in flops reset only
       by ``rst_n`` and ``por_n`` until the core has taken them.
     - spi (``spi_cs_n`` raised 10 ns after the last write edge)
   * - S4
     - The memory drives read data up to the edge where the chip captures it and
       may take 14 ns after that edge to release the bus. A write in the
       following cycle drives from 0 ns, so up to 39 pads with 16 mA drivers
       fight for several nanoseconds. Zero-delay simulation and timing both pass.
     - high
     - A second idle bus cycle follows the one that carries the read data, and the
       chip's drivers stay off through both.
     - bus (read followed by a write, the memory model drives read data into the
       next cycle and fails on two drivers)
   * - S5
     - The test controller's reset is released straight from the pad in test
       mode, so pad and reset-tree delay decide on which ``clk_test`` edge the
       shift clocks start, and the tester cannot see it. On a chip that starts
       one edge late, group 3 captures where it should shift.
     - high
     - In test mode ``shift_clk0`` is output on the ``mem_clk`` pad, and the test
       controller's reset is released through its ``clk_test`` synchronizer.
       ``scan_en`` and scan data are timed against ``mem_clk``.
     - shift (``mem_clk`` shows ``shift_clk0``), scan shift simulation timed
       against ``mem_clk``
