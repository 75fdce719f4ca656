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

Floorplan after the first routed layout
---------------------------------------

The first routed layout (flow run 23) placed the instruction cache as two turned
columns facing a channel closed at its north end, and the data cache as two rows
facing a channel open only at its west end. Its estimate-against-route table
(run record "Routed length against the placement estimate") found 941 nets
routed at more than 1.5 times their placement estimate, decided at global
routing, and setup fell from -0.224 ns after the tree to -16.93 ns extracted.
The macro placement was redesigned as the specification's floorplan section
states, and that section was reviewed in the same way as the plan, by a reviewer
who had no part in it and worked from the requirements and the section alone.
Rows F1 to F7 are its findings. D1 settles how the board samples the status
outputs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Turned instruction cache columns face a channel closed at the north, and
       the data cache rows a channel open only at the west. Placement estimates
       cross the macros and routes go around them: ``u_fetch.data_macro[3]``
       ``A_DOUT[17]`` drives 928 fF against 64 fF, ``fill_way`` into the data
       macros' ``A_WEN`` has an 8 ns slew, setup -16.9 ns extracted against
       -0.22 ns after the tree, ``clk_core`` spread 1.44 ns.
     - high
     - Upright macros in two stacks on the west and east edges, paired across
       channels that open toward the pipeline, interface cells held beside the
       pins by placement regions, repair on global-route and extracted
       parasitics.
     - estimate-against-route table before and after, extracted setup, skew and
       electrical checks
   * - F1
     - With the hold-buffer macro and the data cache tags (784.5 um wide) at the
       top of the east stack, the core between the stacks is 346.5 um where both
       stand, and that gap carries all traffic between the north band and the
       south.
     - medium
     - The two wide macros stand lowest in the east stack, below the instruction
       cache stack, and the gap where both stacks stand is 534.5 um.
     - floorplan and scan check (macro positions), global-route congestion
   * - F2
     - The section said the stacks leave the whole core width free above and
       below them, but the west stack is flush with the north edge, so only the
       610 um between it and the corner lie under the north pads.
     - low
     - Text corrected. North pads over the west stack reach the core through
       the 116 um between the pad ring and the core ring.
     - global-route overflow and length correlation
   * - F3
     - On the 64x64 macro ``VDDARRAY!`` is 18.9 um of Metal4 stripes, and Metal5
       straps of one net every 40 um miss it for about half of the possible
       offsets, which leaves the array supply open.
     - medium
     - The floorplan check requires a Metal4 to Metal5 via on every supply pin of
       every SRAM.
     - floorplan and scan check
   * - F4
     - A register beside the pins gives a macro input 0.33 ns of clock-to-output
       and about 50 um of wire, against 1.06 ns of data hold at the slow corner.
       Every data and address input needs one or two delay cells beside the
       macro.
     - medium
     - The strips hold the registers, and the rows between the two strips of a
       channel stay open to repair and hold cells. Delay cells count in the
       hold-fix area.
     - sign-off hold at slow and fast, own hold-fix area check
   * - F5
     - On the 784.5 um macros the farthest pin is 781 um from the channel's open
       end, and the stages that read several channels span 700 um, so a
       register-to-stage wire can reach 1.3 mm, not 0.8 mm.
     - low
     - Figure corrected. About 1 ns of buffered wire in the correction and way
       select cycle.
     - setup at the slow corner with extracted parasitics
   * - F6
     - The list of shared inputs left out the data cache's own address and write
       data, which reach three channels (about 1.9 mm) and two channels (about
       2.5 mm).
     - low
     - Listed, and repaired with global-route parasitics like the others.
     - estimate-against-route table, setup with extracted parasitics
   * - F7
     - 60 um of channel is 15.9 rows, so a strip of half the channel holds 7 or
       8 whole rows depending on the macro's height, not 30 um.
     - low
     - Channels are 120 um (21 rows between the halos). Each strip is seven
       whole rows on the site grid, and the seven rows between them are open.
     - floorplan and scan check (cells inside their strips)
   * - D1
     - ``alarm``, ``bist_done`` and ``bist_fail`` were timed as if the board
       sampled them on the next ``clk_core`` edge at its pin, which misses by
       1.01 ns (about 3 ns of clock insertion and the pad).
     - medium
     - The interface states that these levels hold a new value for two cycles and
       that the board samples them on the second ``clk_core`` edge at its pin.
       The constraints give them two cycles for setup with hold on the launching
       edge.
     - bench assertion in every run (no change on two consecutive ``clk_core``
       edges), sign-off output setup


Restructured logic cones
------------------------

Flow run 40 missed setup by 0.512 ns at the slow corner with short wires: the
worst path ran 24 cells from a raw tag register through the syndrome, the
correction, the compare and the hit into the allocation state. Every cone with
less than +0.6 ns after the tree was restructured in the RTL (row L2), which
changes the microarchitecture, so the changed sections of the specification
(Pipeline, Drain, Line allocation, Data cache timing, Errors, Scrubber) were
reviewed again against the requirements alone, by a reviewer who had no part
in the change. Rows V1 to V14 are its findings. Each was then checked against
the RTL: none of them is a fault of the RTL, and the text was completed where a
rule was missing. Two windows that the check found are open and stand in the
README's known weaknesses (V3, V5).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L2
     - With the floorplan fixed and routes matching their estimates, setup
       missed by 0.51 ns on 160 endpoints. The worst path was 24 cells of
       syndrome, correction, compare and hit logic. After the tree the design
       had -0.17 ns and routing cost 0.35 to 0.57 ns.
     - high
     - Hits decided on the raw tag with the syndromes beside the compare, and a
       correctable tag or old word repeated through the tag correction buffer
       or the repair entry. Allocation decides a cycle after its read. Execute
       takes one-hot selects per consumer and has an adder per result. Counters
       step by bytes. Registers with a high fanout are copied.
     - cone table after the tree, at global route and signed off (run record
       "Logic cones"), every bench run, coverage and mutants
   * - V1
     - A tag with one flipped tag bit misses on the raw compare. On the repeat
       the buffer supplies the hit, but the text takes ``load_data``'s way and
       the drain's write row from the raw compare, so wrong data or a lost store
       follows.
     - high
     - None in the RTL: the hit, the way of ``load_data``, the drain's merge and
       its write row all come from one compare, taken from the buffer when it
       holds the set. Text corrected.
     - directed (``tag_column_faults``: a tag bit inverted in every row)
   * - V2
     - The repeat after a tag error still sees a nonzero syndrome, so a drain
       would be squashed again and a true miss would never request a line.
     - high
     - None in the RTL: while the buffer holds the set, no replay is raised and
       a buffered miss requests the line. Text corrected.
     - directed (``tag_column_faults``)
   * - V3
     - A scrub write of a tag row waits for no drain in flight, which a
       store stream without a gap could hold off indefinitely.
     - high
     - None. With V2 settled the replaying drain cannot hold it. A stream with
       no gap at all was not tested and stays open.
     - directed (``scrub_tag_under_store_stream``: corrections counted while the
       stream runs)
   * - V4
     - The drain's dirty rewrite of a tag half could re-encode a raw tag with
       a flipped bit into a valid, dirty, wrong tag.
     - high
     - None in the RTL: the half is encoded from the drain's address, with the
       age from the same compare. Text corrected.
     - directed (``tag_column_faults``, dirty rewrites and evictions)
   * - V5
     - A partial drain into a word with a stuck bit could replay for ever,
       reading the macro again before the repair word is written.
     - high
     - None for the stated case: the repeated drain merges over the repair word
       in the write queue. A window remains in which a load in M1 holds the
       lookup while the repair word is written, so the drain reads the macro
       again and replays once more. Open.
     - directed (``stuck_word_bit_drains``: data bit 5 inverted in every data
       macro). Its program ``repair_behind`` repeats a repair two or three
       times in some rounds, which is this window, and passes; no assertion
       marks the window itself.
   * - V6
     - The text gives no rule for when a load repeated after a tag error is
       issued again.
     - medium
     - Rule added: in the next free cycle, after one cycle of
       ``load_miss_pending``.
     - directed (``tag_column_faults``)
   * - V7
     - A single error in a dirty bit together with a double error in the word
       has two outcomes in the text, one of them a false alarm.
     - medium
     - None in the RTL: a nonzero tag syndrome makes the row unusable, so the
       tag replay goes first. Rule added.
     - directed (``tag_replay_precedence``)
   * - V8
     - The text does not say what each reset does to the new registers.
     - medium
     - Every new register of the data cache is reset by the core domain's
       reset. Rule added.
     - resets, directed (SAMPLE in the soft reset's write and during BIST)
   * - V9
     - The counters' byte stepping and joint sampling are not described.
     - medium
     - Rule added to the pipeline section's list of registered terms: every
       counter holds its exact value in every cycle, so sampling is unchanged.
     - spi, directed (SAMPLE after soft reset)
   * - V10
     - The rules for a load meeting a store whose verification ends in the same
       cycle, and for replay and alarm, were not in the changed sections.
     - medium
     - They stand unchanged in the sections that were not changed (Verification
       and Commit).
     - directed (``forward_verify``, gaps 0 to 10), faults
   * - V11
     - "A drain's request goes before a load's in the same cycle" cannot
       happen, because the two never read in the same cycle.
     - low
     - Replaced by the rule for a miss that meets a pending allocation.
     - reading only
   * - V12
     - The entry freed after its word is written was not named.
     - low
     - The hold-buffer entry, through ``drain_done``. Text corrected.
     - forward, directed
   * - V13
     - "An older drain to the same word" was not defined.
     - low
     - The whole word address. Text corrected.
     - drain_mix case in every run that loads it
   * - V14
     - The text names only ALU results on the W bypass.
     - low
     - Load results take the same bypass. Text corrected.
     - isa, forward
