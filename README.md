# Escalante-SVU

Escalante-SVU is a radiation-tolerant RV32I controller in IHP SG13G2 at 140 MHz. Every load and
store is executed twice, the second time from an eight-entry re-execution queue with its operands
shifted left two bits through a 34-bit adder, and a store reaches the write-back data cache only
when both executions agree. Caches, held stores and external memory carry a (39,32) SEC-DED code.
The chip is one flat level: 91 pads, eleven SRAM macros and an L-shaped core whose northeast corner
holds the analog group's dose monitor and power-on reset.

<img src="runs/routed_run40.png" width="400" alt="routed layout of flow run 40">

The picture is the routed database of flow run 40. The instruction cache stack is on the west
edge and the data cache stack on the east edge below the reserved corner.

## Targets

The design is **not signed off**. Two items stay open in `signoff/pending`: setup at the slow
corner, and the routing check's `tool:` row, which is a fault of the check. Flow run 40 is
`make signoff` on a clean checkout of commit 1ac9af1.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| setup, core clock, slow corner, 5% OCV, 0.2 ns uncertainty | 7.14 ns | -0.512 ns on 160 endpoints, typical corner met | flow run 40 | 1ac9af1 |
| recovery | 0 ns | met | flow run 40 | 1ac9af1 |
| hold, every mode and corner | 0 ns | met | flow run 40 | 1ac9af1 |
| slew, capacitance, fanout | none over | none | flow run 40 | 1ac9af1 |
| clock-pin slew at typical | none over | met | flow run 40 | 1ac9af1 |
| antennas | none | none | flow run 40 | 1ac9af1 |
| DRC, LVS | clean | clean | flow run 40 | 1ac9af1 |
| global-route overflow | 0 | 37 GCells | flow run 40 | 1ac9af1 |
| clock skew, own check, slow corner | 0.6 ns | clk_core 0.537 ns | flow run 40 | 1ac9af1 |
| static IR drop at 1.25 times peak, functional | 2% per rail (1.6% at peak) | 0.82% | flow run 40 | 1ac9af1 |
| power, functional | (no limit) | 98.2 mW | flow run 40 | 1ac9af1 |
| sign-off in every mode | SIGNOFF PASS | not passed, setup and the routing check's `tool:` row open | flow run 40 | 1ac9af1 |
| store stream | at most 2.0 cycles per verified store | 2.000 (worst of word, halfword and byte streams) | bench run workload | 1da475d |
| load latency, cached or forwarded | within 5 cycles of the address register | bound asserted on every load (the pipeline gives 4) | every bench run | -- |
| cells | about 32,000 (ceiling 64,000) | 37,938 logic cells and 7,310 flip-flops after synthesis | flow run 23 | 6de42c4 |
| hold-buffer depth | 16 to 48 after trial synthesis | 16 (38,122 / 41,171 / 43,901 cells at 16 / 32 / 48) | flow run 13 | -- |
| starting utilization of the L | 52% | 51.9% at floorplan, 58.9% placed, 63.8% routed | flow run 25 | 56dba2b |
| scan chains | eight, within 5% | 896 to 924 flops, 3.1% | flow run 25 | 56dba2b |
| shift simulation and memory BIST on the final netlist | pass | eight of eight chains flushed, BIST done 18.4 us after `bist_en` rose with `bist_fail` 0 | flow run 25 | 56dba2b |
| hold-fix cell area | under 8% of cell area | 1.50% | flow run 25 | 56dba2b |

## Releases

Release 1.0 is commit 19910f9. Flow run 25 built its layout, hand-off views and sign-off in one
`make signoff` of 3 hours 53 minutes on a clean checkout of 56dba2b. It is not signed off, and
`signoff run --release` was not run. Open at release were setup at the slow corner (-0.878 ns on
107 endpoints), hold in shift and capture at the fast corner, slew on 63 pins, capacitance on one
SRAM output, fanout on two clock buffers, 54 antenna violations, one Metal2 density window and the
routing check's fault. The hand-off views and the integration notes are those of flow run 25.

Release 1.1 is in progress. The long register-to-register cones that miss setup at the slow
corner are restructured in the RTL so that setup closes. The release also addresses the
global-route overflow at the east stack's clock pins, and the repair round is judged again on the
new design. The flow's changes since release 1.0, flow runs 25 to 40 side by side and the release
1.0 targets are in [Release history](runs/history.rst).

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

- Setup misses at the slow corner by 0.512 ns (flow run 40), register to register through about 20 gates, worst the data cache's tag decode into the fill state. Sizing alone stops there.
- Each repair session's reroute gives its torn-up nets whatever GCells remain, without regard to timing.
- Clock skew is met on flow run 40 but was missed on flow run 34 (0.609 ns), when a register moved off a routed trunk. The tree step now moves such registers before routing.
- Placement estimates read some SRAM-pin nets a third as long as their routes. A pin just under its limit is not buffered, so a later reroute beside it could take it over.
- Antenna diodes count as loads in OpenSTA's fanout report but not in the sign-off's.
- Eight register clock pins stay on nets above the `clk_core` tree's leaves, with no leaf of their own tree within 150 um.
- The routing check counts the pads' 73 bond-pad connections on TopMetal2 as nets above Metal5, a fault of the check.
- The four SRAM wrappers repeat the same BIST comparator code.
- One mutant survives (the M2 ownership test in commit control inverted), and it is equivalent.
- A host write of `INJECT_CTRL` whose last SPI edge lands in the cycle in which the repeat takes an armed fault is lost.
- A tester timed from `mem_clk` must move its scan input edges back by 1.3 to 4.0 ns, because the test constraints time scan inputs from the shift clock buffers inside the chip.
- `por_n` has no timing arc in the dose monitor's black-box Liberty, so its bound is dropped with a warning.
- The bench's faulty-macro runs fault every macro of one size at once.
- The Murphi models were written alongside the RTL of the hold buffer and queue, not before it.
- The cell count is above the plan's estimate of 32,000 at the smallest allowed hold-buffer depth.
