Congestion at the data cache macros' clock chains
=================================================

Flow run 40, as flow runs 35 to 39 before it, left 37 GCells in the global-route stage's
congestion report (flow run 34: 39), all of them without capacity and used once, on the clock
nets of data cache macros 1 and 3 and of the tag macro. The stage's own global route had no
overflow. Flow run 40::

   Total          3226912        591019           18.32%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:01:12

The report comes from the incremental routes that the SRAM clock step of
``route_balance.tcl`` runs while it builds each macro's delay chain. Its log gives ten
warnings there, two to three for each of data cache macros 1 to 3 and the tag macro::

   macro clock: u_data_cache.data_macros[0].u_data.u_macro/A_CLK, ...
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   macro clock: u_data_cache.data_macros[1].u_data.u_macro/A_CLK, ...

The last congested route writes ``congestion.rpt`` and the marker category ``Global route``
(37 markers), which ``5_1_grt.odb`` keeps. A fresh ``global_route`` on that database
therefore writes the same 37 entries to its own report, although its table shows no overflow.
Flow run 40's ``4_cts.odb`` holds no markers.

Cause
-----

The 37 GCells are not at the clock pins. They lie inside the macros, where the router gives them
no capacity::

   violation type: Horizontal congestion
   	srcs: net:skew_delay_net_47_31688
   	comment: capacity:0 usage:1 overflow:1
   	bbox = (1850.4000, 1281.6000) - (1857.6000, 1288.8000) on Layer -

=====================  ===================================  =========================
Macro                  GCells of the report (um)            clock pin (um)
=====================  ===================================  =========================
data cache macro 1     x 1850.4 to 1872.0, y 1260.0 to      (1859.9, 1381.6), upper
(MX, y 1262.96 to      1296.0                               edge
1381.74)
data cache macro 3     x 1828.8 to 1864.8, y 878.4 to       (1859.9, 1004.0), upper
(MX, y 885.40 to       914.4                                edge
1004.18)
tag macro (R0, y       x 1670.4 to 1699.2, y 835.2 to       (1765.9, 746.8), lower
746.62 to 865.40)      864.0                                edge
=====================  ===================================  =========================

The clock step inserts each chain with ``insert_buffer`` and no location. The tool puts the
cell between the net's driver and its loads. For these three macros the tree's leaf buffer
stands on the far side of a macro from the pins (``clkbuf_leaf_1_u_bist_controller.clk`` at
(1863.8, 1075.5), in the channel below data cache macro 2, drives the pins of macros 2 and 1),
so that point is inside a macro. The same call on flow run 40's ``4_cts.odb``, one buffer on
each macro's clock pins, put the cells here:

=====================  ========================  =======================================
Macro                  buffer placed at (um)     place
=====================  ========================  =======================================
data cache macro 0     (1752.38, 1466.80)        channel below it
data cache macro 1     (1860.69, 1279.56)        inside the macro
data cache macro 2     (1860.69, 1108.02)        channel below it
data cache macro 3     (1845.02, 901.85)         inside the macro
tag macro              (1674.19, 836.16)         inside the macro
hold-buffer macro      (1782.35, 650.14)         channel above it
=====================  ========================  =======================================

Each estimate in the chain's loop then routes the new nets from those places. The detailed
placement after the loop moves the cells out to the channels (flow run 40: ``max displacement
153.1 u``), and the final routes of the stage avoid the macros, but the chains of those three
macros were sized on the parasitics of routes from inside them. The floorplan and the grid
are not involved: no routing blockage is near the pins, the macro grid's nearest Metal5 strap
runs 3 to 6 um inside each pin edge, and the layer adjustments of ``route_global.tcl`` are the
same everywhere.

Fix
---

The clock step now moves each cell of a chain, as it is inserted, to a site beside the
macro's clock pins on the channel side, past the 20 um halo and the seven-row interface strip,
before the estimate routes it.

Flow run 40g is the global-route stage alone on flow run 40's tree: flow run 40's results
through ``4_cts.odb`` copied into an empty work folder, and the flow's ``do-5_1_grt`` target
run there with this checkout's configuration on 4 threads (34.5 minutes). Its SRAM clock step
gave no warning, its placement after the step moved no cell more than 14.4 um, and the stage
wrote no ``congestion.rpt`` and no ``Global route`` markers. The chains' last cells stand in
the channels (data cache macro 1 at (1860.00, 1432.62), macro 3 at (1860.00, 1062.18), the tag
macro at (1765.92, 691.74)). A fresh ``global_route`` with the stage's layer adjustments on
each stage's ``5_1_grt.odb``, without pin access, gave these tables::

   flow run 40:   Total          3226912        595289           18.45%             0 /  0 /  0
   flow run 40g:  Total          3226912        594934           18.44%             0 /  0 /  0

=======================================  ===================  ===================
Global-route stage                       flow run 40          flow run 40g
=======================================  ===================  ===================
GRT-0115 warnings                        10                   0
GCells in the stage's congestion report  37                   none written
stage's global route, total overflow     0                    0
fresh global route of 5_1_grt.odb,       0, and 37 entries    0, and no report
overflow and report                      from the markers
placement after the SRAM clock step,     1,337.0 / 153.1      169.3 / 14.4
total / max displacement (um)
WNS, TNS at the end of the stage (ns)    -0.578, -75.102      -0.584, -75.721
=======================================  ===================  ===================

Both logs agree line for line up to the SRAM clock step, the repair figures included (setup
repair ``final`` at -0.813 ns, 425 buffers). From there the chains differ, and the setup
repair after them starts from different clock arrivals, which ends 0.006 ns of WNS worse.

Not checked
-----------

Flow run 40g stops after global routing: its detailed route, repair round and sign-off were
not run, so the chains' effect on the routed clock skew is not known. The tree's leaf nets
that cross a back-to-back pair (``clknet_leaf_1`` to ``clknet_leaf_3``) still route around
the stack's east end, outside the core edge, and were left as the tree builds them.
