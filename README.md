# Escalante-SVU

Escalante-SVU is a radiation-tolerant RV32I controller in IHP SG13G2 at 140 MHz. Every load and
store is executed twice, the second time from an eight-entry re-execution queue with its operands
shifted left two bits through a 34-bit adder, and a store reaches the write-back data cache only
when both executions agree. Caches, held stores and external memory carry a (39,32) SEC-DED code.
The chip is one flat level: 91 pads, eleven SRAM macros and an L-shaped core whose northeast corner
holds the analog group's dose monitor and power-on reset.

<img src="runs/placed.png" width="400" alt="placed layout">

The picture is the placed database of flow run 15 (commit 92719f0): instruction-cache columns on the
west edge, data-cache rows and tags in the south, the hold-buffer macro below the corner.

The design is **not signed off**. The flow is complete through placement. A first back-end pass
built the clock tree and a global route with no overflow, but its detailed route stopped at 42,008
violations, so no routed database, GDS or full sign-off run exists yet (`runs/backend_runs.rst`).
`signoff/pending` lists every open item with its figure.

## Targets

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner, placed, ideal clocks, 5% OCV, 0.2 ns uncertainty | 7.14 ns, WNS no worse than -0.36 ns at placement | WNS +0.169 ns, TNS 0 | flow run 15, 92719f0 |
| store stream | at most 2.0 cycles per verified store | 1.997 (worst of word, halfword and byte streams) | bench run workload, 92719f0 |
| load latency, cached or forwarded | within 5 cycles of the address register | bound asserted on every load (the pipeline gives 4) | every bench run, 92719f0 |
| cells | about 32,000 (ceiling 64,000) | 37,869 logic cells and 7,310 flip-flops at HOLD_DEPTH 16 (buffers, ties, pads and macros not counted) | flow run 15, 92719f0 |
| hold-buffer depth | 16 to 48 after trial synthesis | 16 (38,122 / 41,171 / 43,901 cells at 16 / 32 / 48) | flow run 13, a498ec7 |
| starting utilization of the L | 52% | 51.9% at floorplan, 58.5% placed | flow run 15, 92719f0 |
| scan chains | eight, within 5% | 896 to 924 flops, 3.1% | flow run 15, 92719f0 |
| skew per domain and shift group | 0.6 ns | clk_core 0.88 ns, shift group 0 2.00 ns, the others 0.21 to 0.86 ns (slow corner, placement parasitics) | back-end run 5, on flow run 9's placement |
| hold-fix cell area | under 8% of cell area | 1.23% (748 cells) after the clock tree | back-end run 5, on flow run 9's placement |
| static IR drop at 1.25 times peak | 2% per rail (1.6% at peak) | not measured yet | |
| sign-off in every mode | SIGNOFF PASS | design, bench and coverage pass; mutants 25 of 30 (bar 26) and 16 of 20 (bar 14); early sign-off passes on the placed database | flow run 15, 92719f0 |

## Use

The project needs the IHP SG13G2 PDK (`PDK_ROOT`), OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with
its built-in slang front end, OpenROAD, Verilator, Icarus Verilog, KLayout and the `signoff` command,
which is the project's sign-off: only its verdict SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make test` | the CI test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make cases` | rewrites the test images and expected results in `tests/cases/` from their sources through the reference model |
| `make model` | runs the Murphi models of the verification protocol and pipeline (outside CI; installs rumur from Debian's packages) |
| `make synth`, `make floorplan`, `make place` | the flow stages; results in `build/flow/` |
| `make check-floorplan`, `make early` | the floorplan and scan check, and the early sign-off on the placed database |
| `make cts`, `make route`, `make finish`, `make views` | clock tree, routing, the GDS with seal ring and fill, and the hand-off views (not yet run to the end) |
| `make signoff` | the whole flow, the full sign-off of both power variants and the project's own checks, from a clean checkout (hours, outside CI) |
| `make own-checks` | scan shift, memory BIST and four-state reset at gate level, chain lengths, utilization of the L, skew and hold-fix area |

`build/` is a scratch folder. Every result is rebuilt from the committed files.

## Documents

- `doc/specification.rst`: the design, its pipeline, verification rules, memory system, clocks, modes, floorplan and the Murphi models.
- `doc/interface.rst`: every pad and SPI register, bus timing, and the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the runs tables (`flow_runs.rst` through placement, `backend_runs.rst` after it) and a record of each run that decided something.

## Known weaknesses

- The four SRAM wrappers repeat the same BIST comparator code; one shared collar module would remove it.
- The bench's SPI host changes `spi_mosi` on the falling clock edge, 20 ns after the rising one, later than the 16 ns input budget that the constraints time; zero-delay simulation does not show the difference.
- Five mutants survive (two BIST comparators that only a faulty macro shows, the repeat unit's injection-spent flag, a repeat-result stage locator and the store-block threshold's low bit).
- The Murphi models were written alongside the RTL of the hold buffer and queue, not before it, and were checked against that RTL afterwards.
- The cell count (37,869 logic cells) is above the plan's estimate of 32,000 at the smallest allowed hold-buffer depth.
