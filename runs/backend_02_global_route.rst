Global route and its repair
===========================

Global routing starts from the repaired tree of "Clock tree from the group muxes". Before it,
``flow/route_global.tcl`` puts an ``sg13g2_antennanp`` diode beside every macro input and
beside every gate that a macro output drives, 2,982 in all, and legalizes them out of the
halos.

Layer adjustments
-----------------

The hook first also set adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5 in a
file named by ``FASTROUTE_TCL``. This flow sources that file in the floorplan step only, so
the route ran with the adjustment stored at the floorplan (0.05 on every layer)::

   [INFO GRT-0022] Global adjustment: 0%
   Metal2     Vertical      1029583        960580          6.70%

The route had no overflow after 27 of the 30 extra iterations::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          960580        252817           26.32%             0 /  0 /  0
   Metal3         1145436        265309           23.16%             0 /  0 /  0
   Metal4          964983         92419            9.58%             0 /  0 /  0
   Metal5         1144303         60885            5.32%             0 /  0 /  0
   Total          4215302        671430           15.93%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:04:22

The higher adjustments were not tried, and the hook keeps the stored ones.

Repair at global route
----------------------

The flow's repair after global routing took 41 minutes and was stopped. Design repair took 9
minutes (573 buffers). Setup repair with global-route parasitics found 642 endpoints and
ran for 25 minutes::

   [INFO RSZ-0094] Found 642 endpoints with setup violations.
   final | 193 | 748 | 282 | 0 | 195 | +0.3% | -0.957 | -44.8 | -58.0 | 298 | u_fetch.data_dout\[6\]$_DFFE_PN0P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

The worst endpoint is the register beside an instruction cache macro, whose clock-to-output
is 5.26 ns at the slow corner, so repair cannot move it. Hold repair then found 189 endpoints
at -0.43 ns and made no progress for six minutes after its 30th iteration, on one thread.

With ``SKIP_INCREMENTAL_REPAIR = 1`` the stage runs the route, antenna repair and nothing
else. Timing then rests on the repair after the tree, which was done against placement
parasitics with a hold margin of 0.08 ns.

==========================  =================  =================
Figure                      with repair        without repair
==========================  =================  =================
overflow                    0                  0
setup WNS, slow             -0.957 ns (GR)     -1.10 ns (placement)
antenna violations          --                 289, then 0
runtime                     stopped at 41 min  8 min
==========================  =================  =================
