Floorplan check on a damaged copy
=================================

``make check-floorplan`` reads the placed database and the flow's settings. To see it
fail, a copy of the placed database from the second run was damaged in two ways: the
hold-buffer macro was set upright (R0) where it stood, and the scan-in buffer of chain 0
was moved into the dose monitor's corner. The check was then run on the copy with
``--odb``::

  FAIL  no other instance enters the corner (['u_cpu.u_hold.u_macro.u_macro', 'u_scan_in_buffer_0'])
  FAIL  u_cpu.u_hold.u_macro.u_macro fixed inside the core
  FAIL  u_cpu.u_hold.u_macro.u_macro R0, pins face south (plan: west, turned)
  FAIL  rows stay 20.0 um from every macro ([('ROW_320_3', 'u_cpu.u_hold.u_macro.u_macro'), ...])
  FAIL  chain lengths [848, 849, 659, 660, 1256, 1257, 1298, 1299] within 5% (97.1%)
  check_floorplan: 6 failed

The upright macro reaches past the core's east edge and into the rows, so three
checks catch it. The sixth failure, chain balance, is also present on the undamaged
database, because the RTL's scan groups differ by up to a factor of two.

On the undamaged database every other check passed, among them: 52.8% of the L at
the floorplan, 59.5% after placement, no row, cell or stray supply shape in the corner,
Metal1 to Metal5 closed there but for 928 um2 (the monitor's por_n gap and the 1 um
strip above the corner's edge), 73 signal pads and 18 supply pads on their sides,
eleven macros in their planned orientations with pins facing their logic, rows at
least 20 um from every macro, and eight chains from ``u_scan_in_buffer_k`` to
``u_scan_out_mux_k`` with a lockup latch at each of the two clock-tree changes of
group 0.
