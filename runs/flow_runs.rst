Flow runs
=========

Runs of the flow through placement. Slack is at the slow corner with ideal clocks, 5%
derates and 0.2 ns setup uncertainty. Hold is at the fast corner, also with ideal
clocks, before any hold repair. Overflow is the share of routing tiles that global
placement's own estimate finds overflowed. Utilization is cells and SRAMs over the L.

===  ==============================  ==========  ========  =========  ========  ========  ===  ===========
Run  Design                          Stage       WNS (ns)  TNS (ns)   Hold      Overflow  DRC  Utilization
===  ==============================  ==========  ========  =========  ========  ========  ===  ===========
1    first top, core 1,732 um        placed      -19.53    -23,157    -0.46     10.6%     --   about 62%
2    HOLD_DEPTH 32, core 1,757.8 um  placed      -13.46    -25,467    -0.46     14.3%     --   59.5%
3    run 2, timing-driven placement  placed      -1.66     -263       -0.61     14.2%     --   60.8%
4    newer RTL                       stitching   --        --         --        --        --   52.9%
5    as 4, chains by location        placed      -1.26     -202       -0.46     14.2%     --   60.2%
6    later RTL, 41,832 cells         placed      -1.15     -31        -0.50     14.3%     --   60.1%
7    rebalanced groups, 40,867       placed      -2.23     -32        -0.54     14.2%     --   58.3%
8    committed RTL, 41,178 cells     placed      -2.06     -31        -0.65     14.3%     --   58.4%
9    run 8, setup repair at the end  placed      -0.06     -0.23      -0.65     14.3%     --   58.4%
10   run 9 from an empty folder      placed      -0.06     -0.23      -0.65     14.3%     --   58.4%
11   later RTL, 41,171 cells         placed      -0.04     -0.06      -0.53     14.2%     --   58.4%
12   HOLD_DEPTH 16, 38,122 cells     placed      -0.009    -0.015     -0.51     14.2%     --   56.6%
13   run 12 in a 1,727.5 um core     placed      -0.020    -0.020     -0.58     14.3%     --   58.5%
14   scan groups balanced            placed      +0.014    0          -0.57     14.2%     --   58.5%
15   BIST bundle registered, CI      placed      +0.169    0          -0.62     14.2%     --   58.5%
16   run 15 again, back-end start    placed      --        --         --        --        --   58.5%
17   60 um column gap                detailed    --        --         --        --        --   --
18   40 um column gap                placed      --        --         --        --        --   58.5%
21   divider clock mux (RTL)         placed      --        --         --        --        --   58.5%
22   turned-macro straps, offset 10  floorplan   --        --         --        --        --   --
23   straps at offset 0              placed      --        --         --        --        --   58.5%
===  ==============================  ==========  ========  =========  ========  ========  ===  ===========

Run 1 utilization is estimated from the flow's design area, because its database was
overwritten. Run 4 was stopped while its chains were being stitched before placement,
and its utilization is the floorplan's. A global route of run 2's placement had no
overflow. Run 15 is the CI test command on a clean clone of commit 92719f0 (37,869 logic
cells, 7,310 flip-flops, chains of 924, 924, 913, 914, 918, 918, 896 and 897 flops, 3.1%
apart); its worst path is no longer the BIST data broadcast, which is now registered beside
each cache's macros.

Runs 16 to 23 were taken on through the clock tree and routing, and their figures after
placement are in the back-end runs table. Run 17 failed in the detailed placement
improvement step (DPL-0033). Run 21's detailed route stopped at the flow's supply check
(PSM-0069, the hold-buffer macro's VDDARRAY! pins without a strap), and run 22, with the
straps 5 um further east, failed the same check run by hand on its floorplan. Runs 19 and 20 are route reruns of run 18's placement. The floorplan and scan
check passes on run 23 (chains as in run 15).

Each run has a record of its own: "First top through placement", "Core sized to 52% of
the L", "Timing-driven placement", "Chains by location, and the monitor's supply" (run
5), "Full RTL through placement" (runs 8 to 10) and "Core resized for HOLD_DEPTH 16"
(runs 12 and 13). Runs 6, 7 and 11 placed other copies of the RTL with the same flow and
decided nothing new. "Flow bring-up: tool stops" lists the stops met on the way, and
"Floorplan check on a damaged copy" shows the floorplan check failing.
