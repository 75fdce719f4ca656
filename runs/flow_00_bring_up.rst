Flow bring-up: tool stops
=========================

Before the top existed, the floorplan, grid, scan and placement scripts were run on a
throwaway netlist with the same pads, macros and clock cells, built under
``build/flow`` and never committed. The stops below were met there, and those marked
"top" again on the first top. Each fix is in the flow as committed.

Bond pads (place_bondpad)
-------------------------

::

  [ERROR PAD-0117] No instances matched sg13g2_IOPad*

``place_bondpad`` takes instance names, not masters, and treats the brackets of
generated names as patterns. The pad script now passes the pad instances as objects
from ``get_cells -filter "ref_name =~ sg13g2_IOPad*"``.

Turned macros (place_macro)
---------------------------

::

  [ERROR MPL-0034] Cannot place u_hold_data at (2101.4, 819.82) (2885.88, 884.18),
  outside of the core

``place_macro`` checks an R270 macro against the core with its upright outline. The
macro script sets orientation and location through odb instead, on the
manufacturing grid, and fixes each macro.

Named buffers removed (top)
---------------------------

With ``REMOVE_ABC_BUFFERS``, the floorplan step removed the shift clock buffers, so the
scan tracing found no shift clock and swapped no flop (``scan: 0 registers swapped``).
Holding the cells with ``setDoNotTouch`` then stopped global placement::

  [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_clock_reset.u_mem_clk_buffer/A'
  is dont_touch. Cannot insert a buffer.
  [ERROR RSZ-3006] Failed to insert buffer before loads for net u_clock_reset.count_q[1]

The hook before the floorplan now holds the output nets of the buffers that the RTL
instantiates by name (clock definitions and scan ends), which keeps buffer removal off
them and leaves their input nets free for repair. On the top it keeps 13 buffers.

Stitching onto a held net (top)
-------------------------------

::

  [ERROR ODB-0373] Attempt to connect iterm to dont_touch net scan_in[0]

The scan scripts lift the flag around each connection and restore it.

Dose monitor supply (pdngen)
----------------------------

::

  [ERROR PDN-0006] VDD on TopMetal1 is blocked by obstructions on TopMetal2 for u_dose_monitor

The monitor's LEF obstructs all of TopMetal2 over its outline, so a macro grid cannot
via its TopMetal1 pins upward. The monitor has no grid of its own. The core grid gets
one pair of TopMetal1 straps exactly over its two pins, and TopMetal1 obstructions
below the monitor cut them to the span from the monitor up to the north ring, where
they meet the ring's TopMetal2.

Chains stitched before placement (top)
--------------------------------------

::

  All pins are placed. Skipping global placement without IOs
  source /work/main/flow/scan_stitch.tcl

The bond pads give every port a placed pin, so the flow skips the global placement
that the stitching hook follows, and runs 1 to 3 ordered their chains with every cell
still at its starting point: by clock tree and name, not by location. The hook now runs
that global placement itself when fewer than half the cells are placed.

Timing-driven global placement
------------------------------

::

  Assertion '__n < this->size()' failed.
  sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
  rsz::Rebuffer::fullyRebuffer(sta::Pin*)
  gpl::TimingBase::executeTimingDriven(bool)

The placer's timing-driven mode crashed in its rebuffering step with both corners
loaded, on the throwaway netlist only. On the top it ran through, and it is on
(record "Timing-driven placement").

========================  ==================  ==================
Stop                      Before              After
========================  ==================  ==================
scan flops swapped        0                   all but the test controller's
floorplan to placement    stopped at 2_2      3_place.odb written
========================  ==================  ==================
