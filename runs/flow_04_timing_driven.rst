Timing-driven placement
=======================

The second run placed the design for wirelength and routability only, because the
placer's timing-driven mode had crashed on a throwaway netlist during bring-up. Its
placed slack was dominated by long chains of weak buffers that repair_design had
inserted for fanout, slew and capacitance (``fanout8213/X (sg13g2_buf_1)`` at 0.8 ns
slew on the worst path, 8,945 buffers in 1,427 nets), and by cells left at their
smallest size.

Global placement of the same floorplan and netlist was then repeated with
``GPL_TIMING_DRIVEN = 1``, followed by the same resize and detailed placement steps.
The placer's rebuffering and sizing keep their changes, and the run finished without
the crash::

  [INFO GPL-1014] Final placement area: 998114.20 (+11.23%)
  worst slack max -1.656
  tns max -262.836
  worst slack min -0.611

=====================================  ==============  ==============
Figure                                 Routability     Timing-driven
=====================================  ==============  ==============
worst setup slack, slow corner         -13.46 ns       -1.66 ns
total negative slack                   -25,467 ns      -263 ns
worst hold slack, fast corner, ideal   -0.46 ns        -0.61 ns
placed standard cell area              913,197 um2     998,114 um2
global placement time                  1 min 04 s      3 min 16 s
=====================================  ==============  ==============

The remaining worst paths are logic depth in the RTL, near 47 gates each:

==================================================  ==========
From, to                                            Worst (ns)
==================================================  ==========
``u_execute.rs1_bypass`` to ``issue_blocked``       -1.66
``u_execute.rs1_bypass`` to ``redirect_valid``      -1.62
``u_execute.rs1_bypass`` to ``u_execute.squash``    -1.49
``u_execute.rs1_bypass`` to ``load_valid``          -1.36
``repeat_result`` to the re-execution queue         -1.11
==================================================  ==========

The first four run from the bypass mux through the branch compare into the redirect
and issue stall, all in one cycle. The fifth runs from the repeat's comparison into
the queue entries' enables.

``GPL_TIMING_DRIVEN`` is now 1. The chains were still stitched in name order here.
Not checked: the crash's cause on the throwaway netlist, and timing after the clock
tree.
