Upright macro stacks and repair on global-route parasitics
==========================================================

Flow run 24 is the first run of the redesigned floorplan: upright macros in two stacks on
the west and east edges, paired across 120 um channels that open toward the pipeline, with
each macro's interface cells held in a seven-row strip beside its pins. The channels are
closed to global placement and opened again when the interface cells are moved in. The flow
holds every net to 1.0 ns and 200 fF, repairs with global-route parasitics after global
routing, repairs antennas there, and balances the clock branches once more on global-route
parasitics.

Bring-up stops
--------------

Four stops came before the run went through:

- The global placer's own regions diverged on the 30 um strips (``GPL-0304``, "RePlAce
  diverged at initial iteration"), so the interface cells are moved after global placement
  and held by the regions from then on.
- The detailed placer keeps other cells out of a region. With the channels open to global
  placement, 160 to 390 other cells a strip had to leave the channel and 1,185 could not be
  placed (``DPL-0036``). The channels are now closed to global placement.
- A region that does not lie on whole rows and sites stops the detailed placer
  (``DPL-0017 cannot place instance``); snapped to the grid it legalized in 3 seconds. At
  half a channel (four whole rows) a strip was 53% full, and the detailed placer failed again,
  so the channels grew from 100 to 120 um and each strip is seven rows.
- Repair at global route put a repeater on a north pad net above the reserved corner, out of
  the detailed placer's default reach of 500 sites (``DPL-0036`` on ``wire30142``). The global
  route stage now gives it 1,500 sites and 300 rows.

Estimates against routes
------------------------

The same script as for flow run 23 (``scripts/net_correlation.py length``) on the global
route, before the second balancing:

==========================================  ======================  ======================
Figure                                      Flow run 23             Flow run 24
==========================================  ======================  ======================
100 longest nets, global route / estimate   median 1.01, worst      median 1.00, worst
                                            3.91, 25 over 1.5       1.53, 1 over 1.5
all nets, estimate and global route         3.53 m, 5.06 m          4.00 m, 4.27 m
global-route overflow                       61                      0
antenna violations after global route       not repaired            262, 0 after repair
==========================================  ======================  ======================

The three nets of the 100 over 1.4 are a clock branch of group 1 (1.45) and two repair
nets of 876 and 905 um (1.43 and 1.53).

Timing
------

=====================================================  =========  ==========
Point (slow corner, functional constraints)            WNS (ns)   TNS (ns)
=====================================================  =========  ==========
placed, ideal clocks                                   -0.043     -0.093
after the tree and the hold passes, placement          -0.017     -0.017
global route, after repair_design                      -1.809     -438
global route, after setup repair                       -1.261     -289
=====================================================  =========  ==========

The worst paths at global route were not long wires but clock skew. The worst,
``u_data_cache.entry_decode[1].u_decode.data[9]`` to ``u_data_cache.u_fill.state[0]``, is
21 gates of SEC-DED decode and fill decision, launched at 5.01 ns of clock latency and
captured at 3.59 ns. The own skew script on the global route (``SKEW_GLOBAL_ROUTE=1``) read:

================  ============  =========================
Clock             Spread        Placement estimate
================  ============  =========================
clk_core          1.183 ns      0.351 ns
shift group 3     1.146 ns      0.351 ns
shift group 1     0.636 ns      0.330 ns
shift group 0     0.337 ns      0.177 ns
================  ============  =========================

The branch balancing therefore runs again after global routing, on global-route parasitics
(``flow/route_balance.tcl``), followed by setup repair. It took ``clk_core`` from 1.162 to
0.527 ns.
