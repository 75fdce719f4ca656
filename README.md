# Escalante-SVU

Escalante-SVU is a radiation-tolerant RV32I controller in IHP SG13G2 at 140 MHz. Every load and
store is executed twice, the second time from an eight-entry re-execution queue with its operands
shifted left two bits through a 34-bit adder, and a store reaches the write-back data cache only
when both executions agree. Caches, held stores and external memory carry a (39,32) SEC-DED code.
The chip is one flat level: 91 pads, eleven SRAM macros and an L-shaped core whose northeast corner
holds the analog group's dose monitor and power-on reset.

<img src="runs/routed.png" width="400" alt="routed layout">

The picture is the routed database of flow run 25, the release run: the instruction cache stack on the west edge
and the data cache stack on the east edge below the reserved corner, each macro upright and paired
across a channel that opens toward the pipeline.

The design is **not signed off**. Release 1.0 below is the best routed database from a clean
checkout of its day: flow run 25, built and judged by one `make signoff`. The flow has changed
since (see "Since release 1.0"): `signoff/pending` and `runs/signoff.csv` now hold the figures
of flow run 40, `make signoff` on a clean checkout of 1ac9af1; the pending list names every
check that still fails, with its figure and cause: setup at the slow corner (-0.512 ns on 160
endpoints) and the routing check's `tool:` row. Every other sign-off check and every own check
passes on it, the electrical limits and clock skew (clk_core 0.537 ns against 0.6) included.

RTL freeze: commit d9cc203. The RTL has not changed since.

## Targets

Figures are from flow run 25 (`make signoff` on a clean checkout of commit 56dba2b) unless
the row names another run.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 0.2 ns uncertainty | 7.14 ns | routed, extracted: WNS -0.878 ns, TNS -19.3 ns, 107 of 15,935 endpoints (data cache control cones into the macros, see `signoff/pending`); typical and fast corners met; placed -0.044 ns, global route -1.075 ns | flow run 25 |
| hold, slow and fast corners | 0 ns | functional and BIST met at every corner (+0.150 ns slow, +0.047 ns fast); shift and capture -0.053 ns at the fast corner on one test-mode input | flow run 25 |
| recovery, removal, status outputs | 0 ns | met (recovery +1.64 ns, removal +0.164 ns, output setup +4.65 ns) | flow run 25 |
| store stream | at most 2.0 cycles per verified store | 2.000 (worst of word, halfword and byte streams) | bench run workload, 1da475d |
| load latency, cached or forwarded | within 5 cycles of the address register | bound asserted on every load (the pipeline gives 4) | every bench run |
| cells | about 32,000 (ceiling 64,000) | 37,938 logic cells and 7,310 flip-flops after synthesis (buffers, ties, pads and macros not counted) | flow run 23, same RTL |
| hold-buffer depth | 16 to 48 after trial synthesis | 16 (38,122 / 41,171 / 43,901 cells at 16 / 32 / 48) | flow run 13 |
| starting utilization of the L | 52% | 51.9% at floorplan, 58.9% placed, 63.8% routed | flow run 25 |
| die area | at most 6,760,000 um2 | 6,760,000 um2 (2,600 um square, pad-limited) | flow run 25 |
| scan chains | eight, within 5% | 896 to 924 flops, 3.1%; all eight flushed by the shift simulation on the final netlist | flow run 25 |
| shift simulation and memory BIST on the final netlist | pass | eight of eight chains flushed; BIST done 18.4 us after `bist_en` rose, `bist_fail` 0; no unknown control output after reset (RTL and netlist) | flow run 25, own checks |
| skew per domain and shift group | 0.6 ns | clk_core 0.593 / 0.390 / 0.289 ns at slow / typical / fast, shift group 3 0.593 ns, the other domains and groups 0.382 ns or less (register arrivals, extracted, nominal wires) | flow run 25, own check |
| hold-fix cell area | under 8% of cell area | 1.50% | flow run 25, own check |
| static IR drop at 1.25 times peak | 2% per rail (1.6% at peak) | functional workload 0.77% on VDD and 0.70% on VSS; shift 0.24% and 0.22% (fed at the supply pads, pad current left out) | flow run 25 |
| power | (no limit) | 98.1 mW in the functional workload (17.5 mW of it in the pads) and 28.6 mW in shift, typical corner, 2 pF board load, activity from the bench on the final netlist | flow run 25 |
| placement estimate against route | (the closure's own measure) | 100 longest nets: routed over estimate median 1.01, worst 1.55, 1 over 1.5 (flow run 23: worst 3.91, 25 over 1.5); all nets 4.01 m estimated, 4.40 m routed (flow run 23: 3.53 m and 5.06 m) | flow run 24 |
| global-route overflow, router violations | 0 | 0 and 0 | flow run 25 |
| antennas | none | 54 nets over the ratio (flow run 23: 578) | flow run 25 |
| electrical | none over | slew 63 pins at slow (flow run 23: 1,012), capacitance 1 pin (244), fanout 2 clock buffers | flow run 25 |
| DRC, LVS | clean | DRC: one marker, M2Fil.h, Metal2 and its fill at 23.6% in the 800 um window centred at (1200, 1200) um against 25% (flow run 23: three at 21.0%); every other rule clean, the kit's Pad.fR markers at its bond pads noted and not counted; LVS clean | flow run 25 |
| sign-off in every mode | SIGNOFF PASS | not passed: within `make signoff` SIGNOFF FAIL, because `signoff/pending` still held flow run 23's rows and `runs/signoff.csv` its figures; with both renewed from this run, slack, electrical, antenna, routing and DRC stand open and every other check passes | flow run 25 |

## Release 1.0

Release 1.0 is commit 19910f9. Its flow is that of commit 56dba2b, from which flow
run 25 built the layout, the hand-off views and the sign-off in one `make signoff` of
3 hours 53 minutes on a clean checkout with 8 threads; later commits change documents,
records and `signoff/pending` only. It is not signed off: `signoff run --release` was not
run, because the sign-off still has open checks. Open at release:

- setup at the slow corner, -0.878 ns on 107 endpoints;
- hold in shift and capture at the fast corner, -0.053 ns on one endpoint;
- slew on 63 pins, capacitance on one SRAM output, fanout on two clock buffers;
- 54 antenna violations;
- one Metal2 density window (M2Fil.h) at 23.6% against 25%;
- the bond-pad connections on TopMetal2 that the routing check counts as signal wires, a fault of the check.

The hand-off views are in `build/views/` after `make views`: `escalante.gds` (seal ring and
fill), `escalante.v`, `escalante.lef`, `escalante_{slow,typ,fast}.lib` and `.spef`, and a
standalone `escalante_{func,bist,shift,capture}.sdc` for each mode (flow run 25: GDS 133 MB,
netlist 7.3 MB, SPEF 65 MB a corner, Liberty 17 kB a corner, LEF 26 kB, SDC 29 to 34 kB).
`doc/integration.rst` says how to read them.

## Since release 1.0

The machine that builds the project now has OpenROAD 26Q2, on which release 1.0's flow stops
in global routing (EST-0005 after the antenna repair). The flow since then (commits ee2a688 to
the last):

- antenna repair at global route runs last in the balancing hook, with diodes only, past
  congestion, and with the nets that the flow holds released for it;
- each SRAM's clock pins are moved until the macro's worst write and read paths have the same
  slack, in place of 0.8 ns ahead of the earliest register;
- the repair round on the routed database has eight sessions: a setup session, a hold session
  at the fast corner for each set of constraints, a design-rule session on placement estimates,
  a pin-limit session on extracted parasitics, the two hold sessions again and a second
  pin-limit session; antennas are repaired from the design-rule session on;
- the GDS fill keeps the gaps where no fill square fits (Metal2 at the core's centre 23.6% in
  release 1.0, 33.4% now);
- the flow repeats: the macros' interface cells enter their placement groups in name order
  (2d7eccc; before, the order followed memory addresses and the detailed placement differed
  from run to run). Two clean checkouts are the same byte for byte through the clock tree and
  again from the detailed route;
- the repair round extracts as the sign-off does, with the capacitance alone spread by 12% at
  the slow and fast corners and the nominal resistance (7eeaf1c); flow runs to 28c scaled the
  resistance too. On flow run 28c's database this gives the sign-off's figures to the
  picosecond, where the old extraction read +0.045 ns of shift hold for the sign-off's
  -0.0028 ns. Every extraction of the flow also sets the kit's via resistance first, as the
  sign-off does, which leaves its output unchanged;
- the setup session of the repair round is kept only when the extracted setup WNS at the slow
  corner does not fall by more than 0.02 ns (f2b0e89; until ee7ef24 the guard judged the
  design-rule and sizing sessions too);
- the round keeps the clock tree's cells locked while it legalizes, moves a register clock pin
  over the slew target to a nearby leaf of its own tree, and gives an SRAM input that the
  largest driver leaves over 80% of its limit a buffer beside the macro (af94397, f7b96ec).
- right after the tree, a register clock pin on a net above the tree's leaves (a net that also
  drives clock buffers with loads of their own) moves to the nearest leaf of its own tree,
  before anything is routed (37fcca3): 44 pins moved, 8 have no leaf within 150 um;
- the round keeps its design-rule session whatever its setup, as it keeps the hold sessions,
  since that session alone splits the clock buffers over the fanout limit (bdfac08);
- pin-limit sessions replace the sizing sessions: they repair only the slew and capacitance
  misses against Liberty's limits, with a buffer beside each SRAM input over its limit (beside
  the pin's own edge, the upper one in MX) and the driver left alone, and they are always kept
  (ee7ef24);
- the setup session resizes cells alone, the scan flop's larger size allowed, with every other
  cell locked, in place of buffering and resizing on extracted parasitics (70b62e9, with the
  session run twice);
- every session legalizes only the cells that it adds, resizes or moves, and the setup
  session runs once (1ac9af1).

Flow run 34 is `make signoff` on a clean checkout of f7b96ec, everything above before the
register move off the trunks. Flow run 37 is `make signoff` on a clean checkout of bdfac08;
its guard took back the setup session and both sizing sessions, whose reroutes lost 1.46 and
0.30 ns of setup. Flow run 39 is `make signoff` on a clean checkout of 70b62e9, everything
above but the last item: its setup session took the routed database from -0.742 to
-0.518 ns, and the sessions after it gave back 0.126 ns. Flow run 40 is `make signoff` on a
clean checkout of 1ac9af1, everything above, and its sessions after the setup session end at
-0.512 ns. Against release 1.0:

| check | flow run 25 (release 1.0) | flow run 28 | flow run 34 | flow run 37 | flow run 39 | flow run 40 |
|---|---|---|---|---|---|---|
| built by | `make signoff`, clean checkout | `make signoff`, clean checkout of e364cb4 | `make signoff`, clean checkout of f7b96ec | `make signoff`, clean checkout of bdfac08 | `make signoff`, clean checkout of 70b62e9 | `make signoff`, clean checkout of 1ac9af1 |
| setup, slow corner | -0.878 ns, 107 endpoints | -0.714 ns, 148 | -0.823 ns, 303 (typical met) | -0.762 ns, 292 (typical met) | -0.644 ns, 213 (typical met) | -0.512 ns, 160 (typical met) |
| recovery | met | met | met | met | met | met |
| hold, every mode and corner | -0.053 ns (shift, 1 endpoint) | -0.022 ns (shift, 2) | met | met | met | met |
| slew (slow / typical / fast) | 63 / 21 / 5 pins | 34 / 10 / 2 | none | 45 / 16 / 0 pins | none | none |
| capacitance | 1 pin | none | none | 3 / 1 / 0 pins | none | none |
| fanout | 2 clock buffers | none | none | none | none | none |
| clock-pin slew at typical | met | 1 pin, 209 ps | met | met | met | met |
| antenna | 54 nets | none | none | none | none | none |
| DRC | 1 (M2Fil.h) | clean | clean | clean | clean | clean |
| LVS | clean | clean | clean | clean | clean | clean |
| power, IR drop (functional) | 98.1 mW, 0.77% | 98.6 mW, 0.80% | 98.2 mW, 0.81% | 98.1 mW, 0.82% | 98.3 mW, 0.82% | 98.2 mW, 0.82% |
| global-route overflow | 0 | 1 GCell | 39 GCells | 37 GCells | 37 GCells | 37 GCells |
| clock skew, own check, slow corner | 0.593 ns | 0.590 ns | 0.609 ns (limit 0.6) | 0.540 ns | 0.544 ns | 0.537 ns |

The records are in `runs/` ("Setup by sizing and the pin-limit sessions"; "Registers on the tree's trunks, the design-rule session in the
guard, and the closing correlation"; "The clock tree in the repair round, SRAM inputs beside their macro, and the closing build"; "Repeatable placement, the repair round's extraction, and the
closing build"; "Sizing on extracted parasitics, a last hold session, and clean-checkout
builds"). The release section, the hand-off documents and the views' figures stay those of
release 1.0 (flow run 25).

## Use

The project needs the IHP SG13G2 PDK (`PDK_ROOT`), OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with
its built-in slang front end, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and the
`signoff` command, which is the project's sign-off: only its verdict SIGNOFF PASS counts as signed
off. `make model` also installs Rumur from Debian's packages.

| command | what it does |
|---|---|
| `make test` | the CI test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make cases` | rewrites the test images and expected results in `tests/cases/` from their sources through the reference model |
| `make model` | runs the Murphi models of the verification protocol and pipeline (outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow stages; results in `build/flow/` |
| `make check-floorplan`, `make early` | the floorplan and scan check, and the early sign-off on the placed database |
| `make cts`, `make grt`, `make route` | clock tree with hold passes one corner at a time; global route with repair, branch balancing and antenna repair; detailed route and the repair round on extracted parasitics (`5_route.odb`) |
| `make finish` | final database, netlist and the GDS with seal ring and fill (`6_final_sealed.gds`) |
| `make views`, `make read-back` | hand-off views in `build/views/` (GDS, netlist, LEF, Liberty and SPEF per corner, a standalone SDC per mode), read back in plain OpenSTA |
| `make pinout`, `make test-pin-map` | `doc/pinout.rst` and `doc/test_pin_map.rst`, generated from the final database |
| `make own-checks` | scan shift and memory BIST on the final netlist, four-state reset, chain lengths, utilization of the L, skew and hold-fix area |
| `make signoff` | everything from a clean checkout: the flow, the views and their read-back, the full sign-off of both power variants, the own checks and the generated documents (hours, outside CI) |
| `make picture` | the layout picture above, from the final database |

`build/` is a scratch folder. Every result is rebuilt from the committed files.

The chip is one level with no hardened partition, so no flat timing across a hierarchy is
needed: the sign-off command times the whole layout flat in every mode and corner.

## Documents

- `doc/specification.rst`: the design, its pipeline, verification rules, memory system, clocks, modes, floorplan and the Murphi models.
- `doc/interface.rst`: every pad and SPI register, bus timing, the status outputs, and the outcome wherever requests meet.
- `doc/pinout.rst` and `doc/test_pin_map.rst`: generated from the final database.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `runs/runs.rst`: one table of all flow and back-end runs, with the records of the runs that decided something.
- `runs/signoff.csv`: the main sign-off figures of the last recorded sign-off, against which later runs are compared.

## Known weaknesses

- Setup misses at the slow corner after routing, register to register through about 20 gates: on flow run 40, -0.512 ns on 160 endpoints, worst the data cache's tag decode (`u_data_cache.entry_decode[1].u_decode.data[7]`, a register on 169 fF) into `u_data_cache.u_fill.state[0]` (flow run 28: -0.714 ns; flow run 34: -0.823 ns; flow run 37: -0.762 ns, worst `u_cpu.held_row[28]` into `u_cpu.bypass_value[15]`; flow run 39: -0.644 ns, worst `u_cpu.u_issue.buffer[85]` into `u_cpu.u_execute.rs1_register[0]`). The repair round's setup session resizes cells alone and holds its gain through the reroute (-0.742 to -0.518 ns), and stops where no larger size helps. The worst path's cones also hold the library's only `xor2` size.
- The repair round's reroutes: each session tears up the nets of the cells that it adds, resizes or moves, and the incremental global route gives them whatever GCells the other torn nets leave, without regard to timing. On flow run 39 the hold and design-rule sessions, which still let the legalizer push neighbours aside, tore up 775 and 537 nets and lost 0.019 and 0.104 ns of setup. With every unchanged cell locked (1ac9af1, flow run 40) they tore up 158 and 130 nets, and the design-rule session gained 0.008 ns.
- Clock skew (own check) is met on flow run 40 (clk_core 0.537 ns at the slow corner). Flow run 34 missed it at 0.609 ns: the repair round moved `u_cpu.u_repeat.inject_used` off a routed trunk net, whose reroute made two leaves' registers 0.117 ns later. The tree step now moves such registers before routing (`runs/`, "Registers on the tree's trunks ...").
- Placement estimates read some SRAM-pin nets a third as long as their routes (a 373 um connection routed over about 1,000 um around the congestion at the pin rows). The pin-limit sessions buffer those pins on extracted parasitics (flow run 40: 43 SRAM inputs and two macro outputs, no electrical miss left). A pin just under its limit is not buffered, so a later reroute beside it could take it over; none did on flow runs 39 and 40.
- Antenna diodes count as loads in OpenSTA's fanout report but not in the sign-off's: on flow run 39 `fanout32174` drives 8 cells and 4 diodes (12 in the report, 8 in the sign-off, whose limit is 8), and on flow run 40 `wire32178` reads 18 in the report and passes the sign-off.
- Eight register clock pins stay on nets above the `clk_core` tree's leaves, with no leaf of their own tree within 150 um (flow runs 36 to 40, whose trees are the same: `u_cpu.bypass_value[16]`, `u_cpu.queue_check_index[0]`, `u_cpu.store_row[15]`, `u_cpu.u_commit.w[70]`, `u_cpu.u_hold.head[1]`, `u_fetch.data_dout[98]`, and `loaded_q` and `read_q` of `u_fetch.data_macro[2]`); the clock-pin slew check passes on them.
- The 73 nets that the routing check reports above Metal5 are the pads' bond-pad connections on TopMetal2. That item is listed as a fault of the check, with the router's own layer totals standing in.
- The four SRAM wrappers repeat the same BIST comparator code; one shared collar module would remove it.
- One mutant survives: inverting the M2 ownership test in commit control. It is equivalent, because a repeat's outcome is registered two cycles after it fires and so always finds its access in M4 or W, never in M2, and the mutated signal only adds a trigger that M4 or W already gives (a probe over every bench run saw 527 disagreeing outcomes, each owned by M4 or W).
- A host write of `INJECT_CTRL` whose last SPI edge lands in the one core cycle in which the repeat takes an armed fault is lost. The interface says that a write in the cycle in which the core applies a fault is kept, which holds only if "applies" is the cycle after the repeat fires.
- The test constraints time scan inputs from the shift clock buffers inside the chip, and `mem_clk` shows `shift_clk0` 1.3 to 4.0 ns later, so a tester timed from `mem_clk` must move its edges back by that delay. The own shift simulation drives the scan inputs with zero delay and checks chain order, not tester timing.
- `por_n` has no timing arc in the dose monitor's black-box Liberty, so its bound in the constraints is dropped with a warning.
- The bench's faulty-macro runs fault every macro of one size at once, through SRAM models that wrap the kit's behavioral core.
- The Murphi models were written alongside the RTL of the hold buffer and queue, not before it, and were checked against that RTL afterwards.
- The cell count is above the plan's estimate of 32,000 at the smallest allowed hold-buffer depth.
