Antenna diodes at the hardened blocks
=====================================

The release 1.2 layout passed the router's antenna check and the sign-off's, and still broke
the technology LEF's cumulative antenna ratio of 200 on the GDS: on nets into the SRAMs,
where the metal inside the macro counts as well and a driver protects a gate only from the
metal layer that joins it. Neither check reads a macro's inner metal. This record gives the
change, the GDS check that now judges it, and flow run 49, the layout built with it.

The change
----------

``flow/block_diodes.tcl`` gives every input pin of a hardened block (the eleven SRAMs and the
dose monitor) and every cell input on a net that a block output drives an
``sg13g2_antennanp`` of its own, joined to its net on Metal1. A block input's diode goes in
the first rows outside the macro halo across from the pin, in the macro's interface strip; a
gate's diode goes beside its cell. Each diode carries its pin's name, so the placement runs
again without doubling: before global routing, after the global-route stage's repairs, and in
every repair-round session, where a buffer put in front of a block pin or a gate leaves the
pin on a net without its diode. The pads get none (their core-side pins lie about 230 um
outside the nearest row). Commit af76efa.

The own check ``antenna-gds`` (``scripts/antenna_gds.py``) runs the kit's KLayout antenna
deck on the sealed GDS, changed at run time in a copy outside the repository so that a
diode or a driver's diffusion protects a gate only from the layer that joins it, and fails
on every marker against the deck's cumulative ratio of 200. Its two written cases in
``tests/cases/antenna_long_wire.py`` run in CI (``make antenna-gds-cases``): a 0.5 um2 gate
on 150 um2 of Metal1 fails it (ratio 300.2 at Ant.b_Metal1 and every step above), and the
same gate with a contacted diffusion of 0.36 um2 on the wire passes.

Before: flow run 48r
--------------------

Flow run 48r is ``make finish`` on a clean checkout of fdf4b26, the release 1.2 sources,
with 8 threads: the same repair round as flow run 48 (its guard's figures are flow run 48's,
setup -0.2703 to +0.0521 ns). On its sealed GDS the GDS antenna check failed on 16 gates in
pairs, each pair with one ratio, so 8 nets (1,363 s on 4 threads):

==================  =====  ==========  ===========================================
Gate (um)           Ratio  First step  Inside
==================  =====  ==========  ===========================================
(695.11, 1732.12)   229.7  Metal3      ``u_fetch.data_macro[1]``'s SRAM
(628.14, 2109.68)   225.7  Metal4      ``u_fetch.u_tag_sram``'s SRAM
(626.61, 2109.68)   217.2  Metal4      ``u_fetch.u_tag_sram``'s SRAM
(695.11, 1900.63)   211.9  Metal4      ``u_fetch.data_macro[0]``'s SRAM
(708.37, 1535.92)   211.2  Metal3      ``u_fetch.data_macro[2]``'s SRAM
(710.41, 1702.47)   203.0  Metal4      ``u_fetch.data_macro[1]``'s SRAM
(631.28, 1938.68)   201.3  Metal4      ``u_fetch.data_macro[0]``'s SRAM
(1456.27, 1169.16)  200.3  Metal3      ``place21822`` (a buffer driven by a buffer)
==================  =====  ==========  ===========================================

Each row stands for its pair, the second gate 1.8 um above the first. The router's antenna
check and the sign-off's antenna check passed this layout.

After: flow run 49
------------------

Flow run 49 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of af76efa with
8 threads, in one piece. Up to the tree it is flow run 48 (the same sources up to there).

- Global route: 3,022 diodes placed before routing (3,022 target pins), 230 added after the
  stage's repairs; flow report +0.063 ns at the slow corner (flow run 48: +0.101), cone measure
  -0.02 ns on ``u_cpu.u_hold.bist_fields[2]`` into the data cache's ``A_BIST_DIN[40]``
  (flow run 48: -0.067 ns on ``fetch_instr``). Overflow 0. The stage took 48.6 minutes
  against about 31.
- Detailed route: 0 violations, 32 minutes.
- Repair round (seven sessions; the sessions added 8, 1, 0, 123, 50, 0 and 0 diodes that
  buffers had left missing): setup -0.5443 to +0.0239 ns in the first session, -0.3499 ns
  after the design-rule session, -0.3375 after the pin-limit session and +0.0513 ns after the
  second setup session. The design-rule session's loss is the diodes' fanout: each SRAM input
  on a broadcast net (the BIST data to eight pins) now counts two loads against Liberty's
  limit of 8, so its repair put fanout buffers on those nets, and the worst path became
  ``u_fetch.bist_fields_q[2]`` into ``u_fetch.data_macro[2]``'s ``A_BIST_DIN[7]`` through 21
  buffers, -0.350 ns (+1.747 ns on flow run 48r's database at the same session). The
  second setup session recovered it by sizing.
- Diodes in the final database: 3,434 block diodes (3,022 on their pins' nets, the rest left
  on the driver side of a buffer put in front of a pin) and 321 from the router's antenna
  repair. 450 block diodes stand farther than 60 um from their pin, up to 224 um, where the
  strip beside an SRAM's data pins is full.

- Sign-off with ``--record``: SIGNOFF OPEN, 27 checks passed, the routing check's ``tool:``
  row for the 73 bond-pad ports alone open. Setup +0.051 ns in func and bist at the slow
  corner, +2.349 typical, +2.706 fast; shift +1.179 ns (``scan_en``), capture +3.060 ns. Hold
  +0.256 ns slow, +0.128 typical, +0.050 fast. Antenna 1 of 1, electrical 37 of 37, clocks 50 of
  50, DRC 0 markers with the extra rules (5,515 s), LVS 27 of 27, gatesim 24 of 24, bench 17 of
  17, mutants 27 of 30. Power 104.3 mW, IR 0.96% VDD and 0.80% VSS; shift variant 31.0 mW,
  0.30% and 0.24%. Cell area 1,077,835 um2 (flow run 48: 1,056,850), wire 4.89 m (4.79 m).
- Read-back of the views: setup +0.0513 ns (func slow), hold +0.0265 ns (func fast) and
  +0.0205 ns (shift and capture fast); ``scan_en`` timed at 7,942 of 7,942 pins.
- Own checks: chains 974 to 1,004 (3.1%), shift 8 of 8 chains, BIST 18.4 us, four-state 0 of
  2,802 cycles on RTL and netlist, L 64.5%, skew clk_core 0.350 ns (slow), hold-fix area
  1.05%.
- GDS antenna check (1,457 s on 4 threads, by hand on the sealed GDS): 4 gates on 2 nets, none
  of them into or out of a block: 202.1 at Metal4 on the scan data input SCD of
  ``u_fetch.data_dout[91]`` and 200.7 at Metal4 on the D input of ``load_data[6]``. Each net's
  route climbs to Metal4 before it reaches its driver.

The two nets between cells
--------------------------

``scripts/antenna_pins.py`` (bfb9370) maps the check's flagged gates to cell input pins and
writes ``flow/antenna_pins.txt``; the repair round's eighth session, the diode session, puts a
diode beside each listed pin. Its rule takes the pin whose whole net has exactly the flagged
cells as its loads. On flow run 49 it named the D input of both flops. For ``load_data[6]``
that is right; for ``u_fetch.data_dout[91]`` it is not: a probe of the cell's layout
(``sg13g2_sdfrbpq_1``, GatPoly at the flagged points joined through contacts to the Metal1
pin) puts both flagged gates on SCD, whose net has three loads, two of them joined to this
flop's part of the net only above Metal4. The deck judges the part of a net joined up to each
layer, not the whole net.

Flow run 49d is flow run 49's routed database with the diode session of bfb9370 run on it by
the round's own commands, the list naming D for both flops (2 diodes, 2 nets rerouted, 0
router violations), and ``make signoff SIGNOFF_FLAGS=--record`` from finish on a checkout of
bfb9370. Its GDS antenna check (1,429 s on 4 threads, by hand) left 2 gates on 1 net:
``load_data[6]``'s net was clean, and ``u_fetch.data_dout[91]``'s stood at 202.1 as before,
since the net of its SCD did not change. Its read-back gave flow run 49's figures. Its
sign-off was stopped before DRC, once flow run 49e superseded it.

Since cab4353 ``scripts/antenna_pins.py`` takes each flagged point into the cell's
coordinates and reads the GatPoly, the contacts and the Metal1 pin label from the kit's cell
layout. On flow run 49's check it names SCD of ``u_fetch.data_dout[91]`` (202.1) and D of
``load_data[6]`` (200.7); on flow run 48r's it stops ("gate at (626.61, 2109.68) lies in the
block u_fetch.u_tag_sram.u_macro"), as it must, since a block's pins take the block diodes.

Flow run 49e
------------

Flow run 49e is flow run 49's routed database with the diode session of cab4353 run on it by
the round's own commands (2 diodes, beside SCD of ``u_fetch.data_dout[91]`` and D of
``load_data[6]``; 2 nets rerouted, 0 router violations), and ``make signoff
SIGNOFF_FLAGS=--record`` from finish on a checkout of cab4353, the repair round's eight
sessions being those of that commit. A clean ``make signoff`` of cab4353 runs the same eight
sessions; it was not run in one piece.

- GDS antenna check, by hand on the sealed GDS (1,519 s on 4 threads): **PASS, 0 gates with
  0 markers over 31 rule steps**. The pending row of the check went with it.
- Read-back of the views: setup +0.0513 ns (func slow), shift +1.166, capture +3.059; hold
  +0.0265 ns (func fast), +0.0205 ns (shift and capture fast); ``scan_en`` timed at 7,942 of
  7,942 pins (setup +1.166, hold +2.526 ns slow; +2.192 and +3.299 ns fast).
- Sign-off with ``--record``: SIGNOFF OPEN, 27 checks passed, the routing check's ``tool:``
  row alone open. Setup +0.0513 ns in func and bist at the slow corner, +2.349 typical, +2.706
  fast; shift +1.179 ns, capture +3.060 ns. Hold +0.256 ns slow, +0.128 typical, +0.0505 fast.
  DRC 0 markers with the extra rules (5,576 s), LVS 27 of 27, antenna 1 of 1, electrical 37 of
  37. Power 104.3 mW, IR 0.96% VDD and 0.80% VSS. Cell area 1,077,846 um2, wire 4.89 m.
  ``runs/signoff.csv`` holds its figures.
- Own checks in the same ``make signoff`` (8,447 s from finish, exit 0, 0 steps failed): 8
  passed, none open. ``antenna-gds`` PASS, 0 gates with 0 markers (about 18 minutes on 8
  threads); chains 974 to 1,004, shift 8 of 8 chains, BIST 18.4 us, four-state 0 of 2,802, L
  64.5%, skew clk_core 0.351 ns (slow), hold-fix area 1.05%. Verdict lines in
  ``runs/signoff_flow_run_49e.txt``.
