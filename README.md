# Escalante-SVU

Escalante-SVU is a radiation-tolerant RV32I controller in IHP SG13G2 at 140 MHz. Every load and
store is executed twice, the second time from an eight-entry re-execution queue with its operands
shifted left two bits through a 34-bit adder, and a store reaches the write-back data cache only
when both executions agree. Caches, held stores and external memory carry a (39,32) SEC-DED code.
The chip is one flat level: 91 pads, eleven SRAM macros and an L-shaped core whose northeast corner
holds the analog group's dose monitor and power-on reset.

<img src="runs/routed.png" width="400" alt="routed layout of flow run 44">

The picture is the routed database of flow run 44, the release 1.1 build. The instruction cache
stack is on the west edge and the data cache stack on the east edge below the reserved corner.

## Targets

The design is **not signed off**. Setup misses by 0.061 ns on one endpoint at the slow corner, and the routing check's `tool:` row stays open. Timing figures are the read-back of flow run 44's views in plain OpenSTA, which `make signoff` runs before the sign-off; its sign-off (`signoff run`) had reported every other check that had ended as passed (electrical, antenna, clocks, IR, power, crossings, equivalence, parasitics, grid, LVS, the macros, the gate-level simulation and the constraints checks) and the mutants, and was still running DRC when this table was written. Flow run 44 is `make signoff` on a clean checkout of commit 7231115. Commit
8219476 moves three register banks across the scan groups and was checked through placement
only (flow run 45p).

| target | limit | measured | run | commit |
|---|---|---|---|---|
| setup, core clock, slow corner, 5% OCV, 0.2 ns uncertainty | 7.14 ns | -0.061 ns on 1 of 17,134 endpoints in func and bist (sign-off; -0.064 ns by the read-back), shift and capture met, typical and fast met | flow run 44 | 7231115 |
| setup after the tree, placement parasitics (cone measure) | +0.5 ns | +0.29 ns, 19 cones and 123 endpoints under +0.6 ns | flow run 44 | 7231115 |
| setup at global route (cone measure) | +0.2 ns | -0.02 ns | flow run 44 | 7231115 |
| hold, every mode and corner | 0 ns | met, worst +0.012 ns (shift and capture, fast) | flow run 44 | 7231115 |
| slew, capacitance, fanout | none over | none (electrical, 37 of 37) | flow run 44 | 7231115 |
| antennas | none | none | flow run 44 | 7231115 |
| DRC, LVS | clean | LVS clean (27 of 27); DRC not ended when this table was written | flow run 44 | 7231115 |
| global-route overflow | 0 | 0, no congested GCell | flow run 44 | 7231115 |
| clock skew, own check | 0.6 ns per domain and shift group | not run yet (after the sign-off in `make signoff`); clk_core spread 0.468 ns at the slow corner after the repair round's pin-limit session | flow run 44 | 7231115 |
| static IR drop at 1.25 times peak | 2% per rail (1.6% at peak) | functional 0.96% VDD, 0.81% VSS; shift variant not run yet | flow run 44 | 7231115 |
| power, functional | (no limit) | 90.0 mW, the total that the functional IR analysis reads | flow run 44 | 7231115 |
| sign-off in every mode | SIGNOFF PASS | not passed: setup and the routing check's `tool:` row open, DRC not ended | flow run 44 | 7231115 |
| store stream | at most 2.0 cycles per verified store | 2.000 (worst of word, halfword and byte streams) | bench run workload | 8219476 |
| load latency, cached or forwarded | within 5 cycles of the address register | bound asserted on every load (the pipeline gives 4) | every bench run | 8219476 |
| bench, coverage, mutants | every run passes, 97.6% lines, 97.1% branches, every mutant caught | 17 of 17, 98.26%, 97.72%, 28 of 30 and 20 of 20 (two equivalent survivors, below) | `make function` | 4cac3be |
| cells | about 32,000 (ceiling 64,000) | 45,035 cells with 7,906 flip-flops at floorplan | flow run 44 | 7231115 |
| starting utilization of the L | 52% | 52.0% at floorplan, 59.3% placed | flow run 45p | 8219476 |
| scan chains | eight, within 5% | 974 to 1,004 flops, 3.1% (flow run 44: 901 to 1,063, 18.0%) | flow run 45p | 8219476 |
| shift simulation and memory BIST on the final netlist | pass | not run yet (after the sign-off in `make signoff`) | flow run 44 | 7231115 |
| hold-fix cell area | under 8% of cell area | not run yet (after the sign-off in `make signoff`) | flow run 44 | 7231115 |

## Releases

Release 1.0 is commit 19910f9, built by flow run 25 (`make signoff` of 3 hours 53 minutes on a
clean checkout of 56dba2b). It was not signed off: setup missed by 0.878 ns at the slow corner,
with hold, slew, antenna and density misses besides, and `signoff run --release` was not run.

Release 1.1 restructures the long register-to-register cones in the RTL (hits from the raw tag
with correction replays, one-hot operand selects and an adder per consumer in execute, prefix
adders kept through mapping), resizes the core for the larger logic and rebalances the scan
groups. Its build is flow run 44: setup -0.064 ns on one endpoint at the slow corner by the read-back of its views, every hold met, no global-route overflow. Its sign-off had not ended when these notes were written, and `signoff run --release` on it was started and stopped unfinished to free the machine for the sign-off; while the routing check's `tool:` row is open, `--release` cannot pass. The release notes, the cone tables and the flow runs since release 1.0
are in [Release history](runs/history.rst) and [Logic cones restructured in the
RTL](runs/backend_17_logic_cones.rst).

## Tools and commands

The project needs the IHP SG13G2 PDK (`PDK_ROOT`), OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with
its built-in slang front end, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and the
`signoff` command. The `signoff` command is the project's sign-off, and only its verdict
SIGNOFF PASS counts as signed off. `make model` also installs Rumur from Debian's packages.

| command | what it does |
|---|---|
| `make test` | the CI test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make cases` | rewrites the test images and expected results in `tests/cases/` from their sources through the reference model |
| `make model` | runs the Murphi models of the verification protocol and pipeline (outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow stages, with results in `build/flow/` |
| `make check-floorplan`, `make early` | the floorplan and scan check, and the early sign-off on the placed database |
| `make cts`, `make grt`, `make route` | clock tree with hold passes one corner at a time, global route with repair, branch balancing and antenna repair, and detailed route with the repair round on extracted parasitics (`5_route.odb`) |
| `make finish` | final database, netlist and the GDS with seal ring and fill (`6_final_sealed.gds`) |
| `make views`, `make read-back` | hand-off views in `build/views/` (GDS, netlist, LEF, Liberty and SPEF per corner, a standalone SDC per mode), read back in plain OpenSTA |
| `make pinout`, `make test-pin-map` | the pinout and the test pin map, generated from the final database |
| `make own-checks` | scan shift and memory BIST on the final netlist, four-state reset, chain lengths, utilization of the L, skew and hold-fix area |
| `make signoff` | everything from a clean checkout: the flow, the views and their read-back, the full sign-off of both power variants, the own checks and the generated documents (hours, outside CI) |
| `make picture` | a layout picture of the final database, written to `runs/routed.png` |

`build/` is a scratch folder. Every result is rebuilt from the committed files.

The chip is one level with no hardened partition, so no flat timing across a hierarchy is needed.
The sign-off command times the whole layout flat in every mode and corner.

## Documents

- [Escalante-SVU specification](doc/specification.rst): the design, its pipeline, verification rules, memory system, clocks, modes, floorplan and the Murphi models.
- [Escalante-SVU interface](doc/interface.rst): every pad and SPI register, bus timing, the status outputs, and the outcome wherever requests meet.
- [Escalante-SVU pinout](doc/pinout.rst) and [Escalante-SVU test pin map](doc/test_pin_map.rst): generated from the final database.
- [Escalante-SVU integration notes](doc/integration.rst): notes for chip integration.
- [Escalante-SVU design review](doc/design_review.rst): the review findings and the test or run that covers each.
- [Runs](runs/runs.rst): one table of all flow and back-end runs, with the records of the runs that decided something.
- [Release history](runs/history.rst): release 1.0, the flow's changes since, and the known weaknesses in full.
- [runs/signoff.csv](runs/signoff.csv): the main sign-off figures of the last recorded sign-off, against which later runs are compared.

## Known weaknesses

- Setup misses at the slow corner by 0.061 ns on one endpoint (flow run 44, `u_data_cache.lookup_set[4]` into data macro 0's `A_MEN`), against -0.512 ns on 160 endpoints on flow run 40.
- The margins before routing are short of the targets: +0.29 ns after the tree and -0.02 ns at global route (flow run 44). The cones left start at SRAM outputs, at `dcache_init_done` and `load_valid`, and at the hold buffer's copy of its macro's row into `bypass_value`.
- Flow run 44 is commit 7231115. The scan group rebalance of 8219476 was placed and checked, not routed or signed off, and flow run 44's chains are 18% apart.
- Two mutants survive, both equivalent: 1 (tag macro output copy loaded every cycle) and 23 (the M2 ownership test), whose argument is asserted in every bench run. Mutants 91 and 100 are caught since 4cac3be by the directed programs `repair_behind` and `allocation_stream`.
- The design review's windows V3 (a gapless store stream with a scrub tag write) and V5 (a load in M1 holding the lookup while a repair word is written) are argued, not run.
- The cell count (45,035) is above the plan's estimate of 32,000.
- The routing check counts the pads' 73 bond-pad connections on TopMetal2 as nets above Metal5, a fault of the check.
- `por_n` has no timing arc in the dose monitor's black-box Liberty, so its bound is dropped with a warning.
- A tester timed from `mem_clk` must move its scan input edges back by 1.3 to 4.0 ns, because the test constraints time scan inputs from the shift clock buffers inside the chip.
- A host write of `INJECT_CTRL` whose last SPI edge lands in the cycle in which the repeat takes an armed fault is lost.
- The full list, with the older items, is in [Release history](runs/history.rst).
