Runs
====

One table of every run that decided something, from the first top through placement to the
routed and signed-off layouts. Flow runs (F) go through placement in ``build/flow``, back-end
runs (B) take a flow run's placement on through the clock tree and routing, with 8 threads.
The records call them "flow run N" and "back-end run N". The releases, the flow's changes
since release 1.0 and flow runs 25 to 40 side by side are in `Release history <history.rst>`_.
Slack is at the slow corner with 5% derates and 0.2 ns setup uncertainty: with ideal clocks
after placement, with placement parasitics after the tree (from the hold passes, one corner a
session), with global-route parasitics at global route, and extracted after detailed routing.
Hold is the worst of the slow and fast corners, functional and shift constraints, after the
hold passes (before them for flow runs). Overflow is global placement's overflowed share for
flow runs and global routing's total for back-end runs. DRC is the router's count, or the
sign-off's markers where a sign-off ran. Area is utilization of the L (cells and SRAMs), or
standard-cell area where marked um2.

=====  ====================================  ==============  ========  =========  =======  ========  =========  =============
Run    Design or change                      Stage reached   WNS (ns)  TNS (ns)   Hold     Overflow  DRC        Area
=====  ====================================  ==============  ========  =========  =======  ========  =========  =============
F1     first top, core 1,732 um              placed          -19.53    -23,157    -0.46    10.6%     --         about 62%
F2     HOLD_DEPTH 32, core 1,757.8 um        placed          -13.46    -25,467    -0.46    14.3%     --         59.5%
F3     run F2, timing-driven placement       placed          -1.66     -263       -0.61    14.2%     --         60.8%
F4     newer RTL                             stitching       --        --         --       --        --         52.9%
F5     as F4, chains by location             placed          -1.26     -202       -0.46    14.2%     --         60.2%
F6     later RTL, 41,832 cells               placed          -1.15     -31        -0.50    14.3%     --         60.1%
F7     rebalanced groups, 40,867             placed          -2.23     -32        -0.54    14.2%     --         58.3%
F8     committed RTL, 41,178 cells           placed          -2.06     -31        -0.65    14.3%     --         58.4%
F9     F8, setup repair at the end           placed          -0.06     -0.23      -0.65    14.3%     --         58.4%
F10    F9 from an empty folder               placed          -0.06     -0.23      -0.65    14.3%     --         58.4%
F11    later RTL, 41,171 cells               placed          -0.04     -0.06      -0.53    14.2%     --         58.4%
F12    HOLD_DEPTH 16, 38,122 cells           placed          -0.009    -0.015     -0.51    14.2%     --         56.6%
F13    F12 in a 1,727.5 um core              placed          -0.020    -0.020     -0.58    14.3%     --         58.5%
F14    scan groups balanced                  placed          +0.014    0          -0.57    14.2%     --         58.5%
F15    BIST bundle registered, CI            placed          +0.169    0          -0.62    14.2%     --         58.5%
B1     F9's placement                        placed          -0.06     -0.23      -0.65    --        --         881,013 um2
B2     first tree                            tree            -11.34    -504       -13.10   --        --         --
B3     tree, clock fixes                     tree            -1.31     -87.1      -1.99    --        --         --
B4     tree, repair                          tree            -1.28     -25.6      -0.50    --        --         --
B5     hold pass, one corner                 tree            -1.09     -22.5      +0.08    --        --         997,227 um2
B6     global route, repair                  global route    -0.96     -44.8      -0.43    0         --         --
B7     global route                          global route    -1.10     -22.7      +0.08    0         --         --
B8     detailed route, stopped               detailed        --        --         --       --        42,008     --
B9     F16 (F15 again), back-end start       global route    0.000     0          +0.081   946       --         58.5%
B10    F17, 60 um column gap                 placement       --        --         --       --        --         --
B11    F18, 40 um column gap                 global route    -0.145    -0.166     +0.080   64        --         58.5%
B12    B11, antennas at global route         global route    as B11    as B11     as B11   64        --         58.5%
B13    F21, divider clock mux (RTL)          detailed        -0.055    -0.055     +0.080   48        --         58.5%
B14    F23, turned-macro straps offset 0     detailed        -0.224    -0.448     +0.080   61        0, 335     58.5%
B15    B14 without antenna repair            signed off      -16.93    -2,643     -1.72    61        3          62.6%
F24    macro stacks, pin strips (c6cbb55)    placed          -0.043    -0.093     -0.68    --        --         58.9%
B16    F24, repair at global route           global route    -1.261    -289       +0.044   0         --         --
B17    B16 with branch balancing again       global route    -1.007    -101       +0.044   0         --         --
B18    B17 with SRAM clock pins, routed      repair round    -1.599    -99.8      -0.024   0         0          --
B19    B18's route, clock windows extracted  repair round    -1.245    -183       +0.072   --        0          --
F25    make signoff, clean checkout 56dba2b  signed off      -0.878    -19.3      -0.053   0         1          63.8%
F26    OpenROAD 26Q2, ee2a688 and d11f35c    signed off      -1.074    -128.5     +0.024   42        0          63.9%
F26b   F26, design rules on estimates        repair round    -1.033    -118.9     -0.0004  42        --         --
F27    make signoff, clean checkout ee2a688  global route    -0.730    -16.5      --       --        --         --
F26c   F26b with the sizing sessions         repair round    -1.194    -119.2     +0.020   42        --         --
F28    make signoff, clean checkout e364cb4  signed off      -0.714    -19.85     -0.022   1         0          64.1%
F28b   F28 with the sizing sessions          repair round    -0.714    -14.04     -0.004   1         --         --
F28c   F28b, hold with shift constraints     repair round    -0.714    -14.04     -0.003   1         --         --
F29    make signoff, clean checkout 30daee0  timing checks   -15.82    -1,314     met      37        --         --
F30    make signoff, clean checkout 456e02b  synthesis       --        --         --       --        --         --
F31    make signoff, clean checkout 2d7eccc  repair round    -2.743    -216.1     +0.026   39        0          --
F31b   make route, clean checkout 2d7eccc    detailed route  -0.746    -100.3     --       39        --         --
F32    make signoff, clean checkout 56ef04c  signed off      -11.198   -877.8     +0.052   39        0          64.2%
F32g   F32's route, round with the guard     repair round    -0.947    -129.5     +0.039   39        --         --
F33    make signoff, clean checkout faa5778  detailed route  --        --         --       39        --         --
F33r   F32's route, round of f7b96ec         repair round    -0.823    -93.05     +0.055   39        --         --
F33v   F33r, own clock buffers, tree locked  repair round    -0.977    -138.8     --       39        --         --
F34    make signoff, clean checkout f7b96ec  signed off      -0.823    -93.05     +0.055   39        0          64.1%
F35    make signoff, clean checkout fef1b45  finished        -0.823    -93.05     +0.055   39        0          --
F36    make signoff, clean checkout 37fcca3  signed off      -0.705    -88.68     met      37        0          63.9%
F37    make signoff, clean checkout bdfac08  signed off      -0.762    -90.19     +0.028   37        0          63.9%
F37p   F37's drv output, pin-limit sessions  repair round    -0.774    -96.11     --       37        --         --
F37s   F37's route, setup by sizing          setup session   -0.518    -16.09     --       37        --         --
F38    make signoff, clean checkout ee7ef24  global route    --        --         --       --        --         --
F37l   F39's round, locked legalization      design rules    -0.544    -39.31     --       37        --         --
F39    make signoff, clean checkout 70b62e9  signed off      -0.644    -44.09     +0.026   37        0          64.0%
F40    make signoff, clean checkout 1ac9af1  signed off      -0.512    -16.51     +0.027   37        0          64.0%
F40r   make grt, clean checkout 1ac9af1      global route    -0.58     --         --       0 (37)    --         51.9%
F41    make signoff, clean checkout c835eec  global route    -1.093    --         --       0         --         --
F42    make signoff, clean checkout c835eec  synthesis       --        --         --       --        --         --
F43    make signoff, clean checkout 2b8efbb  repair round    +0.11     0          --       0         --         54.6%
F44    make signoff, clean checkout 7231115  sign-off        -0.061    -0.061     +0.012   0         --         52.0%
F45p   make place, commit 8219476            placed          +0.163    0          -0.609   --        --         52.0%
F46    make signoff, clean checkout 70ac2b7  sign-off        +0.041    0          +0.012   0         --         52.0%
F47    make signoff, clean checkout 49b7289  sign-off        +0.041    0          +0.026   0         0          52.0%
F48    make signoff, clean checkout ad01a1f  sign-off        +0.052    0          +0.040   0         0          51.8%
F48r   make finish, clean checkout fdf4b26   finished        +0.052    0          --       0         --         51.8%
F49    make signoff, clean checkout af76efa  sign-off        +0.051    0          +0.021   0         0          51.8%
F49d   F49, the round's diode session        read-back       +0.051    0          +0.021   0         --         51.8%
F49e   F49, the diode session of cab4353     sign-off        +0.051    0          +0.021   0         0          51.8%
=====  ====================================  ==============  ========  =========  =======  ========  =========  =============

Flow runs F16 to F23 were the placements of back-end runs B9 to B15 (F19 and F20 were route
reruns of F18's placement, F22 a floorplan that failed the flow's supply check). F1's
utilization is estimated from the flow's design area, because its database was overwritten.
F4 was stopped while its chains were being stitched. A global route of F2's placement had no
overflow. F15 is the CI test command on a clean clone of commit 92719f0 (37,869 logic cells,
7,310 flip-flops, chains of 924, 924, 913, 914, 918, 918, 896 and 897 flops, 3.1% apart).

B2 is timed with both corners in one session, against ``mem_clk`` at 17.2 ns at its pad. From
B4 on, until the bus budgets were moved to the forwarded clock, the WNS is the bus input
``mem_dq`` to ``u_bus_interface.read_word_q``. B5's hold-fix area is 748 cells and 12,262 um2,
1.23% of the cell area. B8's DRC figure is the router's count after its second iteration; it
was stopped in the third. B9's global route failed (GRT-0116) and B11's too, in the flow's
later incremental route. B12 was stopped after 30 minutes of antenna repair at global route.
B13's detailed route stopped at the flow's supply check (PSM-0069). B14 routed clean and then
stalled in the repair around its antenna diodes; B15 is its detailed route again without that
repair, finished and signed off: setup -16.93 ns extracted against -0.224 ns after the tree,
because no repair saw the routed wires, and 578 antenna violations.

F24 to B19 are the redesigned floorplan run stage by stage in ``build/flow``. B16 and B17 are
global routes of F24's tree, before and after the branch balancing on global-route
parasitics; B18 adds the SRAM clock pins, detailed routing and the repair round, timed by the
read-back of its views; B19 redid B18's repair round with the clock windows on extracted
parasitics and was stopped after its first pass, which made setup worse; its figures are the
slow corner's after that pass, extracted, with hold at the slow corner only. F25 is ``make
signoff`` on a clean checkout, the release run: its placement, tree and route follow the same
steps as F24 to B18 with another thread schedule. Its hold figure is the shift mode's at the
fast corner; its functional hold is +0.047 ns.

F26 is the flow on a new machine with OpenROAD 26Q2, stage by stage in ``build/flow``:
placement and tree as F25's files, global routing and later stages from commits ee2a688 and
d11f35c, with the repair round's last session run again by hand; its overflow is the global
router's count of 42 GCells with no track at the east stack's clock pins, which the detailed
router routed. F26b is F26's repair round with the
design-rule session run again on placement estimates (commit 800e9fe), judged by the sign-off
for slack, electrical, clocks and antenna only. F27 is ``make signoff`` on a clean
checkout of ee2a688, stopped in global routing (ODB-0373); its figures are the global-route
hook's, before the antenna repair.

F26c is F26b's database with the repair round's later sessions of commit 30daee0 (sizing,
sizing, hold at the fast corner), F28b the same on F28's repair-round output, and F28c F28b
with a hold session for the shift constraints after it, the round of commit 83a87c1; all three
were finished and judged by the sign-off for slack, electrical, clocks and antenna only, and
their overflow is that of the global route they descend from. F28 and F29 are ``make
signoff`` on clean checkouts, run side by side; F29 was stopped during its sign-off after the
timing checks, with the figures shown. F28's hold figure is the shift mode's at the fast
corner (functional +0.041 ns).

F30 was stopped in synthesis when the cause of the runs' differences was found. F31 and F31b
are clean checkouts of 2d7eccc run side by side to see the flow repeat: their databases are
the same byte for byte through the tree, and F31b was stopped in the detailed route; its
figures are the global-route hook's. F31 was stopped in the finishing step after the repair
round; its figures are from the round's output with the extraction of 7eeaf1c (the sign-off's
wire corners), one corner a timing session, with no sign-off; its DRC figure is the detailed
router's. F32 is ``make signoff`` on a clean checkout of 56ef04c; F32g is F32's detailed
route through the repair round with the guard that later went into the flow, run by a script
with the same session scripts, finished, and judged by the sign-off for slack, electrical,
clocks and antenna only.

F33 was stopped in the detailed route when the round's clock changes were ready. F33r is F32's
detailed route through f7b96ec's repair round, run in two pieces (af94397's round stopped in
its design-rule session), finished and judged by the sign-off for slack, electrical, clocks
and antenna only; F33v is F33r's first sizing input through the last four sessions with a
buffer of its own on each slow clock pin, judged by the kit's extraction alone. F34 is ``make
signoff`` on a clean checkout of f7b96ec.

F35 is ``make signoff`` on a clean checkout of fef1b45 (the flow of f7b96ec), stopped after the
GDS: its databases are F34's byte for byte through the detailed route and its round took F34's
decisions, so its figures are F34's sign-off's. F36 and F37 are ``make signoff`` on clean
checkouts of 37fcca3 and bdfac08, run side by side with F35; F36 was started twice, the first
time on 91485f3, and stopped in the tree step (below). F36's hold is met in every mode and
corner; its electrical check failed.

F37p, F37s and F37l are sessions of the repair round run alone on F37's databases (F37l on
F39's, which are F37's through the detailed route and the same in its round to the design-rule
session), judged by the round's extraction and guard; F37p is the first pin-limit session and
a second one on its output, F37s the setup session by sizing with the scan flop's larger size,
F37l the first hold session and the design-rule session with every unchanged cell locked.
F38 is ``make signoff`` on a clean checkout of ee7ef24, stopped in global routing. F39 and
F40 are ``make signoff`` on clean checkouts of 70b62e9 and 1ac9af1, run side by side.

F40r is F40's placement, tree and global route rebuilt with ``make grt`` on a clean checkout of
1ac9af1 with 4 threads, for the cone measure; its figures repeat F40's (its overflow is the
global router's, with F40's 37 congestion-report GCells in brackets). F41 is ``make signoff``
on a clean checkout of c835eec, the restructured cones, which ended at global route when its
machine was shut down; its figures are the stage's (+0.136 ns after the tree). F42, the same
commit again, was stopped in synthesis for the adder change. F43 is ``make signoff`` on a
clean checkout of 2b8efbb: its route stage stopped at decap insertion (PSM-0093), went on from
the global route with cf75667 (the stages before it do not read the changed script), and was
stopped in its repair round when the core was resized; its figures are global route's by the
cone measure (+0.305 ns after the tree), its area is the start utilization. F44 is ``make
signoff`` on a clean checkout of 7231115 with the resized core. Its slack is the sign-off's, its hold
the read-back's, and its DRC column is empty because the sign-off's DRC had not ended when
the row was written. F45p is 8219476, the scan groups
rebalanced, placed with 4 threads and checked by the floorplan check; its hold is before repair. F46 is
``make signoff`` on a clean checkout of 70ac2b7, the rebalanced groups with a second setup
session in the repair round. Its slack and hold are the read-back's, which the sign-off's slack
check gave too (setup met). Its sign-off failed on the pad net ``dq_pad_in[9]``, which the
round's last hold session had left without wire. F47 is ``make signoff`` on a clean checkout of
49b7289, the closing run of release 1.1: the round without that session, on a new machine of
the same kind, in 4 hours 16 minutes. It repeats F46 exactly up to the round's sixth
session (the same cell count, cone tables and round figures). Its slack and hold are the
sign-off's, which the read-back gave too, and its DRC column is the sign-off's markers. F48 is
``make signoff`` on a clean checkout of ad01a1f, the build of release 1.2: the range check
before the data cache lookup, INJECT_CTRL writes kept in the cycle of a fault, ``scan_en``
timed in shift mode and global routing that stops on overflow. Its read-back found -0.004 ns
of hold at the fast corner after the round's sixth session, so the round's closing hold
session (48bd36c) was run on the same database with the round's own commands, and finish,
the views and the sign-off were run again by ``make signoff``. Its slack and hold are the
read-back's after that session, and its area the floorplan's. F48r is ``make finish`` on a
clean checkout of fdf4b26, the release 1.2 sources, to read the release 1.2 layout's GDS with
the GDS antenna check: it repeats F48 (the round's guard gives the same figures), and its
slack is the round's extraction. F49 is ``make signoff`` on a clean checkout of af76efa, the
antenna diodes at the hardened blocks, in one piece; its slack and hold are the read-back's.
F49d is F49's routed database with the round's closing diode session of bfb9370, run on it
with the round's own commands, and ``make signoff`` from finish on a checkout of bfb9370; its
sign-off was stopped before DRC once F49e superseded it. F49e is the same with the diode
session of cab4353, whose pin list reads each gate's pin from the cell's layout; its GDS
antenna check passes. The slack and hold of F49d and F49e are the read-back's.

Records
-------

================================  ========================================
Runs                              Record
================================  ========================================
F1 to F4                          Flow bring-up: tool stops
F1                                First top through placement
F2                                Core sized to 52% of the L
F3                                Timing-driven placement
F5                                Chains by location, and the monitor's supply
F8 to F10                         Full RTL through placement
F12, F13                          Core resized for HOLD_DEPTH 16
F14                               Floorplan check on a damaged copy
F14                               Scan groups balanced
B2 to B5                          Clock tree from the group muxes
B6, B7                            Global route and its repair
B8                                Detailed route, first pass
B9 to B12                         Global route overflow at the instruction cache columns
B14, B15                          Detailed route to a clean layout
B15                               Sign-off on the routed layout
B15                               Routed length against the placement estimate
B15                               Read-back of the hand-off views
F24, B16, B17                     Upright macro stacks and repair on global-route parasitics
B18, B19, F25                     Clean-checkout build and sign-off of the new floorplan
F26, F27                          The flow on OpenROAD 26Q2, the design-rule repair session and the fill's lost polygons
F26b, F26c, F28, F28b, F28c, F29  Sizing on extracted parasitics, a last hold session, and clean-checkout builds
F30, F31, F31b, F32               Repeatable placement, the repair round's extraction, and the closing build
F33, F33r, F33v, F34              The clock tree in the repair round, SRAM inputs beside their macro, and the closing build
F35, F36, F37                     Registers on the tree's trunks, the design-rule session in the guard, and the closing correlation
F37p, F37s, F38, F37l, F39, F40   Setup by sizing and the pin-limit sessions
F40g                              Congestion at the data cache macros' clock chains
F40r, F41, F43 to F47             Logic cones restructured in the RTL
F48                               Range check before the lookup, INJECT_CTRL in the cycle of a fault, and scan_en timed in shift
F48r, F49, F49d, F49e             Antenna diodes at the hardened blocks
================================  ========================================
