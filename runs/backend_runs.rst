Back-end runs
=============

Runs from the placed database of flow run 9 (41,178 synthesized cells) to the routed,
sealed and filled GDS, each in ``build/backend/flow`` with 8 threads. Timing is taken in
sessions that hold one corner each: setup at the slow corner, hold at the slow and the fast
corner, with placement parasitics up to global routing and extracted ones after it. Area is
the standard cells' (no fill, decap or pads), and hold-fix area counts the cells named
``hold*`` that hold repair inserts.

===  ========================  =========  ========  =============  =============  ========  =========  ==========  ==========
Run  Stage                     WNS (ns)   TNS (ns)  Hold slow      Hold fast      Overflow  DRC        Area (um2)  Runtime
===  ========================  =========  ========  =============  =============  ========  =========  ==========  ==========
1    placed (flow run 9)       -0.06      -0.23     --             -0.65          --        --         881,013     --
2    first tree                -11.34     -504      -13.10         --             --        --         --          4 min
3    tree, clock fixes         -1.31      -87.1     -1.99          -0.95          --        --         --          2 min
4    tree, repair              -1.28      -25.6     -0.50          -0.26          --        --         --          4 min
5    hold pass, one corner     -1.09      -22.5     0.18           0.08           --        --         997,227     1.5 min
6    global route, repair      -0.96      -44.8     -0.43          --             0         --         --          stopped
7    global route              -1.10      -22.7     0.20           0.08           0         --         --          8 min
8    detailed route, stopped   --         --        --             --             --        42,008     --          51 min
===  ========================  =========  ========  =============  =============  ========  =========  ==========  ==========

Run 2 is timed with both corners in one session, against ``mem_clk`` at 17.2 ns at its pad,
which accounts for its WNS and hold figures. From run 4 on, the WNS is the bus input ``mem_dq`` to
``u_bus_interface.read_word_q`` (-1.28 ns before the pass), a budget that repair cannot
reach. The worst core path after run 4 is ``u_data_cache.u_scrub.state`` at -0.45 ns. Run
6's figures are from global-route parasitics with both corners in one session. Run 5's
hold-fix area is 748 cells and 12,262 um2, 1.23% of the cell area.

Run 8's DRC figure is the router's own count after its second iteration. It was stopped in
its third iteration, and no routed database exists yet.

Records: "Clock tree from the group muxes" (runs 2 to 5), "Global route and its repair"
(runs 6 and 7) and "Detailed route, first pass" (run 8).

Runs from the current floorplan
-------------------------------

Runs 9 to 15 start from flow runs 16 to 23 (the flow runs table) and run each stage in
``build/flow`` or a copy of it with 8 threads. Slack is from the hold passes after the tree,
one corner a session with placement parasitics: setup at the slow corner with the functional
constraints, hold at both corners with the functional and the shift constraints (worst of
the two). Overflow is global routing's total.

===  ==============================  =========  ========  ==========  ==========  ========  =========  ==========
Run  Stage reached                   WNS (ns)   TNS (ns)  Hold slow   Hold fast   Overflow  DRC        Runtime
===  ==============================  =========  ========  ==========  ==========  ========  =========  ==========
9    global route (flow run 16)      0.000      0         0.212       0.081       946       --         14 min GR
10   detailed placement (run 17)     --         --        --          --          --        --         stopped
11   global route (run 18)           -0.145     -0.166    0.257       0.080       64        --         6 min GR
12   global route, antennas (18)     as 11      as 11     as 11       as 11       64        --         stopped
13   detailed route (run 21)         -0.055     -0.055    0.194       0.080       48        --         stopped
14   detailed route (run 23)         -0.224     -0.448    0.179       0.080       61        0, then    25 min DR
                                                                                                       335
15   detailed route (run 23)         as 14      as 14     as 14       as 14       61        0          --
===  ==============================  =========  ========  ==========  ==========  ========  =========  ==========

Run 9's global route failed (GRT-0116) and run 11's too, in the flow's later incremental
route. Run 12 let global routing go on past the overflow and was stopped after 30 minutes of
antenna repair at global route. Run 13's detailed route stopped at the flow's supply check
(PSM-0069). Run 14 routed clean, then stalled in the repair around its antenna diodes, and
run 15 is run 14's detailed route again without that repair. Run 13 was the first with the
divider's own clock mux and the branch balancing, which took ``clk_core`` from 1.84 to 0.40 ns
and shift group 0 from 1.65 to 0.29 ns at the slow corner with placement parasitics.

Run 15's layout was finished (seal ring and fill, 3.7 minutes) and signed off: setup
-16.93 ns at the slow corner with extracted parasitics, against -0.224 ns estimated after
the tree, because no repair saw the routed wires.

Records: "Global route overflow at the instruction cache columns" (runs 9 to 12), "Detailed
route to a clean layout" (runs 14 and 15) and "Sign-off on the routed layout" (run 15).
