# Escalante-SVU

Escalante-SVU is a radiation-tolerant RV32I controller in IHP SG13G2 at 140 MHz. Every load and
store is executed twice, the second time from an eight-entry re-execution queue with its operands
shifted left two bits through a 34-bit adder, and a store reaches the write-back data cache only
when both executions agree. Caches, held stores and external memory carry a (39,32) SEC-DED code.
The chip is one flat level: 91 pads, eleven SRAM macros and an L-shaped core whose northeast corner
holds the analog group's dose monitor and power-on reset.

<img src="runs/routed.png" width="400" alt="routed layout of flow run 49">

The picture is the routed database of flow run 49, the antenna diodes' build. The instruction cache
stack is on the west edge and the data cache stack on the east edge below the reserved corner.

## Targets

The design is **not signed off**. The sign-off of flow run 49, run with `--record`, ended
SIGNOFF OPEN (27 checks passed), with the routing check's top-layer item alone open as a `tool:` row in
`signoff/pending` (the router's totals of 0 um on TopMetal1 and TopMetal2 stand in for it).
Flow run 49 is `make signoff` on a clean checkout of af76efa, in one piece: antenna diodes beside
every input of the SRAMs and the dose monitor and beside every gate that they drive. The own GDS
antenna check, which the sign-off does not make, found two nets between cells still over the
cumulative ratio of 200 on it (202.1 and 200.7). Flow run 49e is flow run 49's routed database
with the repair round's closing diode session of cab4353 (a diode beside each of those two
pins) and `make signoff` from finish; its GDS antenna check passes with 0 markers. Its
sign-off, run with `--record`, ended SIGNOFF OPEN on the same routing row alone (27 checks
passed, DRC 0 markers, LVS 27 of 27), with the same setup, hold, power and IR drop as flow run
49's to the digits that the table gives (setup +0.0513 ns, hold +0.0505 ns; `runs/signoff.csv`
holds its figures), and its own checks, the GDS antenna check among them, passed 8 of 8 in
the same `make signoff`, which ended with 0 steps failed. The read-back of the views in plain
OpenSTA gives the sign-off's worst setup in func (+0.051 ns at the slow corner) and +0.021 ns
of hold at the fast corner in shift and capture, where the sign-off gives +0.050 ns.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| setup, core clock, slow corner, 5% OCV, 0.2 ns uncertainty | 7.14 ns | +0.051 ns in func and bist by the sign-off and the read-back; shift +1.179 ns (set by `scan_en`), capture +3.060 ns; func at the typical corner +2.349 ns and at the fast corner +2.706 ns | flow run 49 | af76efa |
| setup after the tree, placement parasitics (cone measure) | +0.5 ns | +0.294 ns, 19 cones and 82 endpoints under +0.6 ns (not met) | flow run 48 | ad01a1f |
| setup at global route (cone measure) | +0.2 ns | -0.02 ns on the BIST data into the data cache's `A_BIST_DIN[40]` (not met; flow run 48: -0.067 ns) | flow run 49 | af76efa |
| hold, every mode and corner | 0 ns | met, worst +0.050 ns by the sign-off at the fast corner in every mode (+0.021 ns by the read-back in shift and capture, +0.027 ns in func), +0.128 ns typical, +0.256 ns slow | flow run 49 | af76efa |
| `scan_en` in shift mode, 4 to 7 ns after a group 3 edge | timed at every scan enable pin | 7,942 of 7,942 pins timed; setup +1.179 ns at the slow corner by the sign-off (read-back: setup +1.166, hold +2.526 ns at the slow corner, +2.192 and +3.299 ns at the fast corner) | flow run 49 | af76efa |
| slew, capacitance, fanout | none over | none (electrical, 37 of 37) | flow run 49 | af76efa |
| antennas | none | none by the sign-off (antenna, 1 of 1, flow run 49); on the GDS with the blocks' inner metal (own check `antenna-gds`) none on flow run 49e, where flow run 49 had two nets between cells at 202.1 and 200.7 and release 1.2 (flow run 48r) 7 nets into the SRAMs up to 229.7 and one between cells | flow runs 49, 49e | af76efa, cab4353 |
| DRC, LVS | clean | DRC clean (the kit's main and extra rules with density, 0 markers), LVS 27 of 27 | flow run 49 | af76efa |
| global-route overflow | 0, with no `-allow_congestion` | 0, no congested GCell | flow run 49 | af76efa |
| clock skew, own check | 0.6 ns per domain and shift group at every corner | passed: worst spread clk_core 0.350 ns, mem_clk_div 0.151, spi_sclk 0.030, clk_test 0.006; shift groups 0.160, 0.240, 0.164 and 0.350 ns (all at the slow corner) | flow run 49 | af76efa |
| static IR drop at 1.25 times peak | 2% per rail (1.6% at peak) | workload 0.96% VDD, 0.80% VSS; shift variant 0.30% VDD, 0.24% VSS | flow run 49 | af76efa |
| power | (no limit) | workload 104.3 mW at the typical corner with 2 pF board load; shift variant 31.0 mW | flow run 49 | af76efa |
| sign-off in every mode | SIGNOFF PASS | not passed: SIGNOFF OPEN (27 checks passed), the routing check's `tool:` row alone open | flow runs 49, 49e | af76efa, cab4353 |
| store stream | at most 2.0 cycles per verified store | 2.0 (worst of word, halfword and byte streams) | flow run 49, bench run workload | af76efa |
| load latency, cached or forwarded | within 5 cycles of the address register | bound asserted on every load (the pipeline gives 4) | flow run 49, every bench run | af76efa |
| bench, coverage, mutants | every run passes, 97.6% lines, 97.1% branches, every mutant caught | 17 of 17, 98.26%, 97.72%, 27 of 30 and 20 of 20 (three survivors, below) | flow run 49 | af76efa |
| cells | about 32,000 (ceiling 64,000) | 44,551 standard cells at floorplan, with 7,907 flip-flops and 41 clock gates | flow run 48 | ad01a1f |
| utilization of the L | 52% at the start, 68% at most | 51.8% at floorplan, 64.5% final | flow run 49 | af76efa |
| scan chains | eight, within 5% | 974 to 1,004 flops, 3.1% | flow run 48 | ad01a1f |
| shift simulation and memory BIST on the final netlist | pass | passed: 8 of 8 chains flushed; BIST done 18.4 us after `bist_en`, `bist_fail` low | flow run 49 | af76efa |
| four-state reset | no unknown control output | passed on the RTL and the final netlist (0 of 2,802 cycles) | flow run 49 | af76efa |
| hold-fix cell area | under 8% of cell area | 1.05% | flow run 49 | af76efa |

## Releases

Release 1.0 is commit 19910f9, built by flow run 25 (`make signoff` of 3 hours 53 minutes on a
clean checkout of 56dba2b). It was not signed off: setup missed by 0.878 ns at the slow corner,
with hold, slew, antenna and density misses besides, and `signoff run --release` was not run.

Release 1.1 restructures the long register-to-register cones in the RTL (hits from the raw tag with
correction replays, one-hot operand selects and an adder per consumer in execute, prefix adders kept
through mapping), resizes the core for the larger logic, rebalances the scan groups and adds a
second setup session to the repair round. Its sources are commit 49b7289, built by flow run 47
(`make signoff` of 4 hours 16 minutes on a clean checkout); the commits after it change only
documents, records, the pending list's text and the run name that the generated pinout carries.
`signoff run --release` on that build, with the figures recorded, ended SIGNOFF FAIL on the routing
check alone (28 checks passed, DRC with the main rules included), and cannot pass while its `tool:`
row is open. Open at release 1.1 are that row, the setup margins before routing (+0.339 and +0.092
ns against +0.5 and +0.2 ns) and the weaknesses below. The release notes, the cone tables and the
flow runs since release 1.0 are in [Release history](runs/history.rst) and [Logic cones restructured
in the RTL](runs/backend_17_logic_cones.rst).

Release 1.2 mends two faults of release 1.1: a load at or above 1 MiB looked up the data cache
and fetched its wrapped line before its halt, and a host write of INJECT_CTRL in the cycle in
which a unit applied a fault was lost. It also times `scan_en` in shift mode against the shift
clocks, and global routing stops on overflow. Its sources are ad01a1f, with the repair round's
closing hold session of 48bd36c, built by flow run 48. `signoff run --release` on that build,
with the figures recorded, ended SIGNOFF FAIL on the routing check alone (28 checks passed, the
record 17 of 17; 41 minutes), and cannot pass while its `tool:` row is open. Open at release 1.2 are the routing check's `tool:`
row, the setup margins before routing (+0.294 and -0.067 ns against +0.5 and +0.2 ns) and the
weaknesses below. No ECO script or metal-change patch outside the flow was made for it: the
closing hold session is a session of the round. The causes, the tests and the figures are in
[Range check before the lookup, INJECT_CTRL in the cycle of a fault, and scan_en timed in
shift](runs/backend_18_range_inject_scan_en.rst) and [Release history](runs/history.rst).

Release 1.2's layout breaks the technology LEF's cumulative antenna ratio of 200 on the GDS, on
7 nets into the SRAMs (up to 229.7) and one between cells, which neither the router's nor the sign-off's antenna check
sees, since neither reads a macro's inner metal. Flow run 49 (af76efa) puts a diode beside every
input of the SRAMs and the dose monitor and beside every gate that they drive, and the own check
`antenna-gds` judges the GDS with the kit's deck, changed so that a diode or a driver protects a
gate only from the layer that joins it. Every net into a block is clean there; two nets between
cells stood at 202.1 and 200.7. The repair round's closing diode session (cab4353) puts a diode
beside each pin that the check's gates lie on, read from the cell's layout, and flow run 49e,
flow run 49 with that session, passes the check with 0 markers. The record is [Antenna
diodes at the hardened blocks](runs/backend_19_block_diodes.rst).

## Tools and commands

The project needs the IHP SG13G2 PDK (`PDK_ROOT`), OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with
its built-in slang front end, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and the
`signoff` command. The `signoff` command is the project's sign-off, and only its verdict
SIGNOFF PASS counts as signed off. `make model` also installs Rumur from Debian's packages.

| command | what it does |
|---|---|
| `make test` | the CI test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan and scan check, `signoff run --early` on the placed database, and the GDS antenna check's written cases |
| `make cases` | rewrites the test images and expected results in `tests/cases/` from their sources through the reference model |
| `make model` | runs the Murphi models of the verification protocol and pipeline (outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow stages, with results in `build/flow/` |
| `make check-floorplan`, `make early` | the floorplan and scan check, and the early sign-off on the placed database |
| `make cts`, `make grt`, `make route` | clock tree with hold passes one corner at a time, global route with repair, branch balancing and antenna repair, and detailed route with the repair round on extracted parasitics (`5_route.odb`) |
| `make finish` | final database, netlist and the GDS with seal ring and fill (`6_final_sealed.gds`) |
| `make views`, `make read-back` | hand-off views in `build/views/` (GDS, netlist, LEF, Liberty and SPEF per corner, a standalone SDC per mode), read back in plain OpenSTA |
| `make pinout`, `make test-pin-map` | the pinout and the test pin map, generated from the final database |
| `make own-checks` | scan shift and memory BIST on the final netlist, four-state reset, chain lengths, utilization of the L, skew, hold-fix area, and the antenna ratios on the sealed GDS with the blocks' inner metal and gates (`antenna-gds`) |
| `make antenna-gds-cases` | the GDS antenna check on its two written cases, a gate on a long wire that must fail and the same gate with a diode that must pass (in CI) |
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
- [runs/signoff.csv](runs/signoff.csv): the main sign-off figures of flow run 49e, recorded by `signoff run --record`, against which later runs are compared.

## Known weaknesses

- The diode session's pin list (`flow/antenna_pins.txt`) belongs to the routes of flow run 49 that it was read from. A change ahead of the round moves the routes: the list must then be made again from the new layout's GDS check with `scripts/antenna_pins.py`, which `make` does not do by itself, and a net that the check flags on the new layout stays over the ratio until then. Flow run 49e's database is flow run 49's with the session run on it; a clean `make signoff` of cab4353, which runs the same eight sessions, was not run in one piece.
- The block diodes: 450 of 3,022 stand farther than 60 um from their pin, up to 224 um, where the interface strip beside an SRAM's data pins is full (flow run 49); the GDS check passes those nets. A diode counts as a load, so the BIST data nets, which reach eight SRAM inputs each, go over Liberty's fanout limit of 8 and get fanout buffers: on flow run 49 the design-rule session lost 0.37 ns of setup there, which the second setup session took back. The pads get no block diodes.
- The GDS antenna check takes about 24 minutes on 4 threads and 18 on 8 (`make own-checks`, flow run 49e).
- The margins before routing are short of the targets: +0.294 ns after the tree (flow run 48, the same as flow run 49 up to there) and -0.02 ns at global route (flow run 49; flow run 48: -0.067 ns), set by the instruction cache's output registers into `fetch_instr` (17 endpoints, 22 cells) after the tree and by the BIST data into the data cache at global route; the `fetch_instr` cone did not go back to the RTL. The repair round's setup sessions take the routed design from -0.544 to +0.051 ns (flow run 49), with little margin left.
- The repair round's design-rule session cost setup on flow run 47 (0.17 ns) and left one antenna net over its ratio after three rounds by its own count; on flow run 48 it repaired its 35 antenna nets in one round and gained 0.004 ns. The reroutes after the first hold sessions take hold back (flow run 48: -0.004 ns at the fast corner by the read-back after the sixth session), which the closing hold session repairs; the gap of about 0.02 ns between the round's hold measure and the read-back's was not traced.
- `flow/repair_reach.tcl` repeats a design repair whose own legalization stops with DPL-0036, after legalizing at the stage's reach (once on flow run 48); the cause in the repair was not traced.
- Three mutants survive. 1 (tag macro output copy loaded every cycle) and 23 (the M2 ownership test) are equivalent, and 23's argument is asserted in every bench run. 16 (the repeat unit's `inject_used` held at 0) is argued equivalent, not proved: without the flag a fault can be applied a second time only in the cycle after the first, on a younger access's repeat, which the first fault's replay or retry flushes, so the second application is spent without effect. Mutants 91 and 100 are caught since 4cac3be by the directed programs `repair_behind` and `allocation_stream`.
- The bench reads a kept or lost INJECT_CTRL write at the pins, by its halt figures: it cannot tell a write one cycle before or after the cycle of the application from one in it, so the sweep writes in each of 69 cycles around the first load's repeat fault, one of which is that cycle. The wrapped macro read that the fetch unit no longer makes at the top of the space is not seen at the pins either.
- The injection collision program of the SPI run means to store at 0x800, but its `sw` offset 0x800 sign-extends, so the store goes to 0xFFFFF800 and the program halts with cause 9 (store address at or above 1 MiB), seen in a probe of the run. The run checks REPLAYS and INJECT_CTRL after the halt and not its cause.
- The design review's windows V3 (a gapless store stream with a scrub tag write) and V5 (a load in M1 holding the lookup while a repair word is written) are argued, not run as such; `repair_behind` reaches V5 in some rounds, but no assertion marks it.
- The cell count (44,551 at floorplan) is above the plan's estimate of 32,000.
- The layout meets setup with the flow's cell Liberty (revision 0.1.3) only: the views of flow run 49e read back in functional mode with the kit's revision 0.1.4 miss setup by up to 0.155 ns on 24 endpoints at the slow corner. The hand-off netlist leaves out the 3,757 antenna diodes, whose pins and nets its SPEF still names, so a timer that reads both warns for each and leaves out their 1.1 fF (runs/handoff_read_back.rst).
- The routing check counts the pads' 73 bond-pad connections on TopMetal2 as nets above Metal5, a fault of the check (signoff 1.6d, with the same result on flow runs 44, 46, 47, 48 and 49).
- `por_n` has no timing arc in the dose monitor's black-box Liberty, so its bound is dropped with a warning.
- A tester timed from `mem_clk` must move its scan input edges back by 1.3 to 3.9 ns (flow run 48), because the test constraints time scan inputs from the shift clock buffers inside the chip.
- The full list, with the older items, is in [Release history](runs/history.rst).
