# Escalante-SVU

Escalante-SVU is a radiation-tolerant RV32I controller in IHP SG13G2 at 140 MHz. Every load and
store is executed twice, the second time from an eight-entry re-execution queue with its operands
shifted left two bits through a 34-bit adder, and a store reaches the write-back data cache only
when both executions agree. Caches, held stores and external memory carry a (39,32) SEC-DED code.
The chip is one flat level: 91 pads, eleven SRAM macros and an L-shaped core whose northeast corner
holds the analog group's dose monitor and power-on reset.

<img src="runs/routed.png" width="400" alt="routed layout">

The picture is the routed database of flow run 23 (commit 6de42c4, back-end run 15):
instruction-cache columns on the west edge with a 40 um gap between the stacked macros,
data-cache rows and tags in the south, the hold-buffer macro below the corner.

The design is **not signed off**. Flow run 23 is routed with no router violation, sealed and
filled, and the full sign-off has been run on it (`runs/backend_runs.rst`, "Sign-off on the
routed layout"). `signoff/pending` lists every check that still fails, with its figure.

RTL freeze: commit d9cc203. Later RTL changes need a reason from a report, a review or a
failing test.

## Targets

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 0.2 ns uncertainty | 7.14 ns | routed, extracted: WNS -16.93 ns, 1,129 endpoints (small cells on long routed nets, see `signoff/pending`); after the tree with placement parasitics: WNS -0.224 ns, TNS -0.448 ns | sign-off on flow run 23 (layout 6de42c4, constraints 5749f22); back-end run 14 |
| hold, slow and fast corners | 0 ns | routed, extracted: functional -0.56 ns slow, -0.62 ns fast; shift and capture -1.72 ns slow, -0.77 ns fast | sign-off on flow run 23 |
| store stream | at most 2.0 cycles per verified store | 1.997 (worst of word, halfword and byte streams) | bench run workload, dc2a878 |
| load latency, cached or forwarded | within 5 cycles of the address register | bound asserted on every load (the pipeline gives 4) | every bench run, dc2a878 |
| cells | about 32,000 (ceiling 64,000) | 37,938 logic cells and 7,310 flip-flops after synthesis (buffers, ties, pads and macros not counted) | flow run 23, d9cc203 |
| hold-buffer depth | 16 to 48 after trial synthesis | 16 (38,122 / 41,171 / 43,901 cells at 16 / 32 / 48) | flow run 13, a498ec7 |
| starting utilization of the L | 52% | 51.9% at floorplan, 58.5% placed, 62.6% routed | flow run 23, 6de42c4 |
| scan chains | eight, within 5% | 896 to 924 flops, 3.1%; all eight flushed on the final netlist | flow run 23, own checks |
| skew per domain and shift group | 0.6 ns | extracted: clk_core 1.44 ns, shift group 0 1.65 ns, mem_clk_div 0.94 ns, the rest 0.74 ns or less; with placement parasitics after the tree 0.40 and 0.29 ns | flow run 23, own check and back-end run 14 |
| hold-fix cell area | under 8% of cell area | 1.25% | flow run 23, own check |
| static IR drop at 1.25 times peak | 2% per rail (1.6% at peak) | functional workload 0.99% on VDD and 0.96% on VSS; shift 0.30% and 0.26% (fed at the supply pads) | sign-off on flow run 23 |
| power | (no limit) | 99.1 mW in the functional workload with the 2 pF board load; 108.7 mW in the workload and 32.0 mW in shift with the 5 pF of the first run, from which the IR drop above comes (typical corner, activity from the bench on the final netlist) | sign-off on flow run 23 |
| global-route overflow, router violations | 0 | 61 global-route overflows inside the turned SRAMs' outlines; 0 router violations | back-end run 15 |
| DRC, LVS | clean | DRC: 3 markers, all Metal2 density below 25% in 800 um windows at the core's centre (M2Fil.h, 21.0% in the worst), with the kit's Pad.fR markers at its bond pads noted and not counted; LVS clean | sign-off on flow run 23 |
| sign-off in every mode | SIGNOFF PASS | not passed: setup, hold, recovery, electrical, clock slew, antenna and DRC (Metal2 density) open (`signoff/pending`); lock, design, bench, coverage, mutants (28 of 30, 19 of 20), gatesim, equivalence, RTL, structure, crossings, placement, macros, grid, parasitics, corners, sdc, constrained, exceptions, power, IR drop and LVS pass | sign-off on flow run 23 |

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
| `make cts`, `make route`, `make finish` | clock tree with hold passes one corner at a time, routing, and the GDS with seal ring and fill (`6_final_sealed.gds`) |
| `make views` | hand-off views in `build/views/`: GDS, netlist, SDC, and per corner SPEF, Liberty and the LEF abstract |
| `make signoff` | the whole flow, the full sign-off of both power variants and the project's own checks, from a clean checkout (hours, outside CI) |
| `make own-checks` | scan shift, memory BIST and four-state reset at gate level, chain lengths, utilization of the L, skew and hold-fix area |
| `make picture` | the layout picture above, from the final database |

`build/` is a scratch folder. Every result is rebuilt from the committed files.

The chip is one level with no hardened partition, so no flat timing across a hierarchy is
needed: the sign-off command times the whole layout flat in every mode and corner.

## Documents

- `doc/specification.rst`: the design, its pipeline, verification rules, memory system, clocks, modes, floorplan and the Murphi models.
- `doc/interface.rst`: every pad and SPI register, bus timing, and the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the runs tables (`flow_runs.rst` through placement, `backend_runs.rst` after it) and a record of each run that decided something.
- `runs/signoff.csv`: the main sign-off figures of flow run 23, written by `signoff run --record`, against which later runs are compared.

## Known weaknesses

- Timing was repaired with placement parasitics only. After routing, small cells drive long nets (slews up to 11 ns), so setup misses by 16.9 ns at the slow corner. Repair on global-route parasitics was dropped earlier because it took 25 minutes without converging, and no repair on extracted parasitics exists yet.
- The clock trees were balanced with placement parasitics. With extracted parasitics `clk_core` spreads 1.44 ns and shift group 0 1.65 ns, against 0.6 ns.
- Antenna repair after the detailed route stalled the router, so the routed layout has 578 antenna violations.
- Global routing counts no horizontal track inside the turned SRAMs and ends with about 60 overflows there. The stage goes on past them, and the detailed router routes them.
- The 73 nets that the routing check reports above Metal5 are the pads' bond-pad connections on TopMetal2. That item is listed as a fault of the check, with the router's own layer totals standing in.
- The four SRAM wrappers repeat the same BIST comparator code; one shared collar module would remove it.
- The bench's SPI host changes `spi_mosi` on the falling clock edge, 20 ns after the rising one, later than the 16 ns input budget that the constraints time; zero-delay simulation does not show the difference.
- Three mutants survive: the repeat unit's injection-spent flag, a repeat-result stage locator in M2 (probably equivalent) and one select bit of the fetch unit's scrub check.
- The bench's faulty-macro runs fault every macro of one size at once, through SRAM models that wrap the kit's behavioral core.
- The Murphi models were written alongside the RTL of the hold buffer and queue, not before it, and were checked against that RTL afterwards.
- The cell count is above the plan's estimate of 32,000 at the smallest allowed hold-buffer depth.
