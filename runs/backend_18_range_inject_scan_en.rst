Range check before the lookup, INJECT_CTRL in the cycle of a fault, and scan_en timed in shift
==============================================================================================

Release 1.1 (sources 49b7289, flow run 47) had two faults in the RTL and two places where a
constraint or a flow check was weaker than the documents said. All four changed the RTL, the
constraints or the flow, so they went into one new layout, flow run 48, laid out and signed
off once.

Causes and changes
------------------

A load at or above 1 MiB reached the memory bus. The range check marked such a load for its
cause 8 halt in M1, but ``load_store_unit`` drove the data cache's lookup for every load, so
the wrapped address was looked up, missed in M3 and allocated: a load of 0x00113000 fetched a
two-word line at ``mem_addr`` 0x04C00 before the halt, and the allocation could write back a
dirty victim. The M1 lookup flag now takes the range check from the X adder's upper twelve
bits (``m1_lookup <= x_lookup && x_high_address == 0``), so no lookup and no allocation starts.
The check is made in X, which has room for it, and not in M1 ahead of the macro enables. The
fetch unit's read-ahead had the same fault at the top of the space: the line after the last
one below 1 MiB is no longer read ahead at its wrapped row. Commit e4c31ab.

A host write of INJECT_CTRL in the cycle in which a unit applied a fault was lost. Each unit
reports the fault (``inject_done``) one cycle after it applies it, and the register block
cleared INJECT_CTRL on that report, so the clear landed in the cycle after the host's write
and erased it. The register block now ignores the report in the cycle after a host write of
INJECT_CTRL, and the fetch unit and the data cache re-arm on their own report, as the repeat
unit did, so a rewrite of the same target is applied again. Commit e4c31ab.

scan_en was not timed in sign-off. ``shift.sdc`` held it at 1 by case analysis, and the other
modes at 0, so no mode had a path from it. ``shift.sdc`` now leaves it free with input
delays of 4.0 ns (hold) and 7.0 ns (setup) after the group 3 edge, so each change is timed
at every scan flop's enable and every clock gate's test enable, at the slow and fast
corners. ``flow.sdc`` bounds its tree to 4.0 ns from the pad (the reason is written beside the
exception). The read-back of the views counts the scan enable pins that scan_en reaches in
each mode and corner and fails in shift mode when one is untimed; on a small design whose
shift constraints held scan_en by case analysis it failed with "read-back: scan_en reaches 0
scan enable pins". The interface and the test pin map give the tester the verified window,
4 to 7 ns after a group 3 edge. Commits e4c31ab and 4436e62.

Every global route ignored congestion. ``route_global.tcl`` renamed ``global_route`` so that
every call passed ``-allow_congestion``, for about 60 overflows inside SRAMs that were turned
at the time. The macros have been upright since the floorplan was redesigned. The wrapper is
gone, and the antenna repair and the repair round's incremental routes no longer pass the
option, so an overflow stops the route. Commit e4c31ab.

The testbench has a directed run for each RTL fault, written from the specification and seen
to fail on the old RTL (c1e52d2):

- ``wrap_load``: "an access at or above 1 MiB reached the memory bus, read of 2 word(s) from
  word 0x04c00 (byte 0x13000)"; with ``wrap_store``, ``wrap_fetch`` and
  ``wrap_fetch_evicted`` beside it, and a transaction check in the memory model.
- the INJECT_CTRL = 5 sweep over 69 write cycles around the first load's repeat fault:
  "a write of INJECT_CTRL = 5 ... (step 28 of 69) is lost: HALT_CAUSE 1, REPLAYS 0,
  INJECT_CTRL 0, INJECT_PENDING 0, every data line filled once"; and a rewrite of target 1
  and of target 5 in the cycle of their own fault, each lost on the old RTL.

Commit ad01a1f merges the tests.

First start
-----------

The first start of flow run 48, on e4c31ab, stopped in the global route stage's design repair
with DPL-0036: the repair's own legalization, at the placer's default reach of 500 sites and
100 rows, could not place the repeater ``wire30772`` that it put on ``mem_addr[14]``'s net at
1900, 2185 um, beside the reserved corner. ``flow/repair_reach.tcl`` wraps ``repair_design``
for the global route stage and the repair round: on DPL-0036 it legalizes with the stage's
reach (1,500 sites and 300 rows) and runs the repair again, at most five times, with a
FLW-0156 warning (31e006f). The second start, from the tree's database, reached the repair
round with no global-route overflow (+0.101 ns at global route by the flow's report); the
machine was replaced before its sign-off and its databases were lost. Flow run 48 was
therefore started again from a clean checkout of ad01a1f on the new machine, of the same kind.

Flow run 48
-----------

Flow run 48 is ``make signoff`` on a clean checkout of ad01a1f, with 8 threads. Synthesis
and floorplan took 3 minutes, placement 4, the tree and its hold passes 7, global route 31,
detailed route 27 and the repair round 68. The floorplan holds 44,551 standard cells with
7,907 flip-flops and 41 clock gates at 51.8% of the L (flow run 47: 44,842 and 7,906 at
52.0%). Global route had no overflow and no congested GCell without ``-allow_congestion``,
and its design repair met DPL-0036 once and went on after the wider legalization (FLW-0156).
Detailed routing ended with 0 violations and 4,787,412 um of wire.

The cone measure (``runs/cones_flow_run_48.rst``) gives 19 cones and 82 endpoints under
+0.6 ns after the tree, +0.294 ns after the tree and -0.067 ns at global route, where the
flow's own report, with the flow's constraints, gives +0.101 ns. The
limiting cone is again ``u_fetch.data_dout`` into ``fetch_instr`` (17 endpoints, 22 cells),
+0.360 ns after the tree and -0.067 ns at global route.

The repair round's six sessions took setup on its extraction from -0.270 to +0.052 ns. The
read-back of the views then gave -0.004 ns of hold at the fast corner in every mode, on the
scan path from ``u_data_cache.u_drain.slots[2].stored[29]`` into
``u_data_cache.fix_shadow[9]`` (``Q`` to ``SCD`` of two data cache registers whose clocks
arrive 0.28 ns apart), while the round's own extraction, with the functional constraints,
ended the sixth session at +0.017 ns; the gap of 0.021 ns between the two measures was not
traced. The round now closes with a hold session at the fast corner (48bd36c). It was run as
the seventh session on flow run 48's database, with the round's own commands: 51 hold
buffers, 102 nets rerouted with 0 violations and no antenna, hold +0.050 ns on the round's
extraction. ``make signoff`` then ran finish, the views, the read-back and the sign-off again
on that database. A clean ``make signoff`` of 48bd36c runs the same seven sessions; it was
not run in one piece. The first ``make signoff`` took 2 hours 31 minutes up to the read-back
and was stopped in its sign-off; the seventh session took 8 minutes, and the second ``make
signoff``, from finish to the generated documents, 1 hour 57 minutes, of which the sign-off
took 98 minutes.

=========================================  ==============  ==============
Figure                                     Flow run 47     Flow run 48
=========================================  ==============  ==============
cones under +0.6 ns after the tree         17              19
endpoints under +0.6 ns after the tree     75              82
worst slack after the tree (cone measure)  +0.339 ns       +0.294 ns
worst slack at global route                +0.092 ns       -0.067 ns
global-route overflow, congested GCells    0, 0            0, 0
repair round, extracted, before            -1.281 ns       -0.270 ns
after the last setup session               +0.041 ns       +0.052 ns
read-back, func, slow, setup               +0.041 ns       +0.052 ns
read-back, hold, fast, worst mode          +0.026 ns       +0.040 ns
=========================================  ==============  ==============

The read-back times ``scan_en`` in shift mode at all 7,942 scan enable pins, on the scan
flops and the clock gates: setup +1.303 ns and hold +2.206 ns at the slow corner, +2.241 and
+3.170 ns at the fast corner, with the window of 4 to 7 ns after the group 3 edge. It is the
worst setup path of shift mode at both corners. Run on flow run 48's views with
``set_case_analysis 1`` on ``scan_en`` added to the shift constraints, the read-back stopped
with "read-back: scan_en reaches 0 scan enable pins, 0 of them untimed (max) in shift at
slow".

The sign-off of flow run 48, run with ``--record``, ended SIGNOFF OPEN: 27 checks passed
and the routing check's top-layer item, the pending ``tool:`` row, is open (the same 73
bond-pad ports on TopMetal2; the router's totals are 0 um on TopMetal1 and TopMetal2). It
wrote ``runs/signoff.csv`` from this run. Crossings (16 of 16) searched shift mode with the
``rst_n`` entry that now names it. The sign-off times setup and hold in every mode at the
slow, typical and fast corners:

========  ==============  ==============  ==============  ==============
Mode      Setup, slow     Setup, fast     Hold, slow      Hold, fast
========  ==============  ==============  ==============  ==============
func      +0.052 ns       +2.627 ns       +0.230 ns       +0.050 ns
bist      +0.052 ns       +2.627 ns       +0.230 ns       +0.050 ns
shift     +1.305 ns       +2.242 ns       +0.230 ns       +0.050 ns
capture   +2.962 ns       +6.715 ns       +0.230 ns       +0.050 ns
========  ==============  ==============  ==============  ==============

The worst setup path of shift mode at the slow corner starts at ``scan_en`` and ends at the
test enable of the clock gate ``u_bus_interface.u_resp_word_gate.u_gate`` in group 0. Its
figure was +2.792 ns on flow run 47, when ``scan_en`` was held by case analysis. Power is
104.2 mW on the workload and 30.9 mW in shift, IR drop 1.00% on VDD and 0.81% on VSS
(shift 0.30% and 0.24%), DRC 0 markers with the kit's main and extra rules and density, LVS
27 of 27, electrical 37 of 37, clocks 50 of 50, bench 17 of 17 in 40.1 s of simulation,
lines 98.26%, branches 97.72%, mutants 27 of 30 and control 20 of 20. The survivors are 1,
23 and, new, 16 (the repeat unit's ``inject_used`` held at 0), which the README lists as
argued equivalent, not proved.

The own checks passed 7 of 7 on the final database: the eight chains (974 to 1,004 flops,
3.1%) flushed on the final netlist, the memory BIST done 18.4 us after ``bist_en`` with
``bist_fail`` low, four-state reset with 0 of 2,802 cycles unknown on the RTL and the
netlist, 63.8% of the L, skew within 0.521 ns per domain and shift group at every corner,
and hold-fix area 1.11% of the cell area. The pinout and the test pin map were generated
from the final database.

What was not done
-----------------

The targets of +0.5 ns after the tree and +0.2 ns at global route are further off than on
flow run 47 (+0.294 and -0.067 ns), set by the same cone into ``fetch_instr``, which did not
go back to the RTL. The RTL changes of this record lie outside that cone as the RTL reads;
its worse figure at global route comes with the new placement. The gap between the round's hold measure and the
read-back's at the fast corner was not traced. ``flow/repair_reach.tcl`` works round a design
repair that places a repeater beyond its own legalizer's reach; the cause in the repair was
not traced. The wrapped macro read that the fetch unit no longer makes is not visible at the
pins, so no bench run shows its absence.
