Logic cones restructured in the RTL
===================================

Flow run 40 missed setup at the slow corner by 0.512 ns on 160 endpoints after routing, with
-0.171 ns after the tree and 0.35 to 0.57 ns more lost to the route. Its worst paths ran
through 20 to 42 cells with short wires, so no back-end step could close them. Every
register-to-register cone with less than +0.6 ns after the tree was therefore measured,
restructured in the RTL, and measured again on the new layout.

Measure
-------

``scripts/cone_paths.tcl`` reports the slow corner's setup paths under a slack bound on a
placed, global-routed or extracted database (functional constraints, 5% derates, 0.2 ns
uncertainty, propagated clocks, scan flops and clock gates in place), and
``scripts/cone_table.py`` groups them by start and end register group with the endpoint
count, the logic depth and the cell and wire delay of the worst path, and the same
endpoints' slack at the later stages. The databases of flow run 40 were not kept, so its
placement, tree and global route were rebuilt with ``make grt`` on a clean checkout of
1ac9af1 with 4 threads (flow run 40r). The rebuild repeats flow run 40: the tree gives the
same worst slack as flow run 40's own measure (-0.02 ns, 59 cones, 466 endpoints), and global
route -0.58 ns against flow run 40's -0.578 ns, with the same ten GRT-0115 warnings. The
routed database was not rebuilt, so the sign-off column of flow run 40 holds only its worst
path (``runs/flow_run_40_paths.txt``).

The full tables are generated files: ``runs/cones_flow_run_40.rst`` (flow run 40r, after
the tree and at global route) and ``runs/cones_flow_run_44.rst`` (flow run 44, after the
tree, at global route and extracted at sign-off). The three families that the change had to
fix stand out in the first:

======================================  ========================  ==========  =====  ==========  ========
Start (flow run 40r)                    End                       Endpoints   Cells  After tree  Global
                                                                                                 route
======================================  ========================  ==========  =====  ==========  ========
tag decode ``entry_decode[*].data``     ``u_drain.write_word``    94          29     +0.002      -0.575
tag decode ``entry_decode[*].check``    ``u_fill.state``          4           28     +0.020      -0.532
tag decode ``entry_decode[*].data``     ``drain_write_row``       31          30     +0.051      -0.519
issue ``rs1_bypass``                    ``bypass_value``          21          36     +0.001      -0.501
issue ``rs1_bypass``                    ``queue_record``          9           40     +0.053      -0.394
issue ``rs1_bypass``                    ``redirect_pc``           7           42     +0.172      -0.383
issue ``buffer``                        ``issued``                30          24     +0.130      +0.042
hold buffer ``held_row``                ``bypass_value``          21          20     +0.386      +0.046
``u_drain.s2_addr``                     data macros               1           20     -0.019      +0.302
======================================  ========================  ==========  =====  ==========  ========

The tag decode registers (228 endpoints in all) fed the syndrome, the correction, the tag
compare, the hit and the fill or drain decision in one cycle. The issue stage's operand
bypass fed a shared and-or into every adder of execute, and the adders themselves were
ripple chains.

Change
------

The RTL changes are the commits between 1ac9af1 and 7231115. The specification's stage
timing table gives the structure of each stage and why it was chosen. In short:

- Hits are decided from the raw tag with the syndromes checked beside the compare. A
  correctable tag error takes a correction replay through a one-set buffer of corrected
  entries, and a correctable old word under a partial drain a replay that writes the
  corrected word through the write queue (09b1897, d5b032a, 67def52).
- Execute takes a one-hot select per consumer from issue, so each operand is one and-or over
  registered values, and the target, the address, the branch compare, the ALU sum and the
  less-than compare each have their own adder (bf71fe0, 6079f37, ecb91e0). The link is added
  at issue (19aded6).
- The register file is read through one-hot selects, the queue's head operands are read a
  cycle ahead, and the repeat outcome for W is registered a cycle ahead (cac952a, 56ba263,
  b8c6582).
- The prefix adders keep their carry-generate nodes through technology mapping (2b8efbb).
  ABC had folded each half adder into a ripple chain: in the synthesized netlist the cone from
  ``bypass_value`` to ``redirect_pc`` had 33 logic cells and 2.93 ns of logic delay, and with
  the nodes kept it has 20 cells and 1.52 ns.

Flow run 41 (``make signoff`` on c835eec, before the adder change) reached global route
before its machine was shut down: +0.136 ns after the tree (the flow's report), +0.30 ns by
the cone measure with 35 cones under +0.6 ns, and -1.093 ns at global route, where the only
cone below +0.10 ns was ``bypass_value`` into ``redirect_pc`` (-1.098 ns on 15 endpoints),
through the jump target adder's ripple chain. That cone led to 2b8efbb.

The larger logic (721,224 um2 of cells at floorplan against 648,938, and 7,899 flip-flops
against 7,304) started at 54.6% of the L, outside the floorplan check, and left the scan
groups 14.2% apart. Commit 7231115 resized the core to 52.0% and moved register banks across
the scan groups; flow run 44 is ``make signoff`` on a clean checkout of that commit.

Result
------

Flow run 44 has 19 cones and 123 endpoints under +0.6 ns after the tree, against flow run
40r's 59 cones and 466 endpoints, and the deepest cone has 21 cells against 42. None of the
three families is left under +0.6 ns after the tree except the hold buffer's row copy into
``bypass_value`` (15 endpoints, 20 cells), which is the known risk of the requirements:

=========================================  ==============  ==============
Figure                                     Flow run 40r    Flow run 44
=========================================  ==============  ==============
cones under +0.6 ns after the tree         59              19
endpoints under +0.6 ns after the tree     466             123
deepest cone (cells)                       42              21
worst slack after the tree (cone measure)  -0.02 ns        +0.29 ns
worst slack at global route                -0.58 ns        -0.02 ns
global-route overflow, congested GCells    0, 37           0, 0
repair round, extracted, before            -0.742 ns       -0.583 ns
after the setup session                    -0.518 ns       -0.046 ns
sign-off, slow corner, func                -0.512 ns       -0.061 ns
endpoints missing at sign-off              160             1
=========================================  ==============  ==============

The repair round's figures are its own extraction at the slow corner, as its guard writes
them; flow run 40's are from its record. The route itself still costs setup: the worst
cone at global route is the hold buffer's row copy into ``bypass_value`` (+0.387 ns after
the tree, -0.023 ns at global route), and the SRAM output cones into ``fetch_instr`` go from
+0.307 to +0.106 ns. The one endpoint left at sign-off is ``u_data_cache.lookup_set[4]`` into
data macro 0's ``A_MEN`` (+0.324 ns after the tree, +0.199 ns at global route). The
extracted column of ``runs/cones_flow_run_44.rst`` was not generated, because the sign-off's
parasitics came too late for it.

Flow run 46
-----------

Flow run 46 is ``make signoff`` on a clean checkout of 70ac2b7: the scan groups rebalanced
(8219476) and a second setup session in the repair round. Its cones after the tree and at
global route are in ``runs/cones_flow_run_46.rst``.

=========================================  ==============  ==============
Figure                                     Flow run 44     Flow run 46
=========================================  ==============  ==============
cones under +0.6 ns after the tree         19              17
endpoints under +0.6 ns after the tree     123             75
deepest cone (cells)                       21              26
worst slack after the tree (cone measure)  +0.29 ns        +0.339 ns
worst slack at global route                -0.02 ns        +0.092 ns
global-route overflow, congested GCells    0, 0            0, 0
repair round, extracted, before            -0.583 ns       -1.281 ns
after the first setup session              -0.046 ns       -0.122 ns
=========================================  ==============  ==============

The worst cone at global route is now the instruction cache's output registers into
``fetch_instr`` (14 endpoints, 26 cells, +0.339 ns after the tree, +0.092 ns at global
route). The extracted database's worst endpoint is not in the table, because it had more
than +0.6 ns after the tree: ``u_data_cache.u_tag.bist_fail``, the tag macro's BIST result,
at -1.281 ns from the tag decode register ``entry_decode[1].u_decode.check[4]``. At global
route the same path had +1.036 ns, and the endpoint's worst path +0.441 ns. The path is 15
cells spread over 1.4 mm, between the tag decode registers beside the east stack and the
BIST result registers in the north, and its long nets were routed at 1.5 to 2.2 times their
half-perimeter, as the global route's guides already were. The repair round's first extraction, before any session, read 0.19 to
0.28 pF on those nets, where the global-route estimate had read 0.11 to 0.14 pF:

==============================================  ==========  ==========  ============
Net (driver)                                    Global      Extracted   Routed over
                                                route (pF)  (pF)        half-perimeter
==============================================  ==========  ==========  ============
``entry_decode[1].u_decode.check[4]`` (flop)    0.111       0.213       2.23
``place26437`` (``buf_2``)                      0.114       0.201       1.05
``_136057_`` (``inv_1``)                        0.114       0.188       1.48
``place25748`` (``buf_2``)                      0.131       0.281       1.74
``place21137`` (``buf_2``)                      0.137       0.259       1.91
==============================================  ==========  ==========  ============

Flow run 46's sign-off found the pad net ``dq_pad_in[9]`` open (parasitics, routing and
LVS). The repair round's last session, a shift hold session that inserted nothing, had written
a database without that net's wire. The session was removed from the round (0217a34).

Flow run 47
-----------

Flow run 47 is ``make signoff`` on a clean checkout of 49b7289, the round without that
session, and is the build of release 1.1. It ran in one piece in 4 hours 16 minutes on a
new machine of the same kind. Up to the round's sixth session it repeats flow run 46
exactly: 44,842 cells and 7,906 flip-flops at floorplan, the cone tables after the tree and at
global route byte for byte (``runs/cones_flow_run_46.rst``), and the same round figures. The
flow's own reports give +0.338 ns after the tree and +0.107 ns at global route, with no
total negative slack at either stage.

=========================================  ==============  ==============
Figure                                     Flow run 40r    Flow run 47
=========================================  ==============  ==============
cones under +0.6 ns after the tree         59              17
endpoints under +0.6 ns after the tree     466             75
deepest cone (cells)                       42              26
worst slack after the tree (cone measure)  -0.02 ns        +0.339 ns
worst slack at global route                -0.58 ns        +0.092 ns
global-route overflow, congested GCells    0, 37           0, 0
repair round, extracted, before            -0.742 ns       -1.281 ns
after the last setup session               -0.518 ns       +0.041 ns
sign-off, slow corner, func                -0.512 ns       +0.041 ns
endpoints missing at sign-off              160             0
=========================================  ==============  ==============

The sign-off times setup and hold in every mode at the slow, typical and fast corners:

========  ==============  ==============  ==============  ==============
Mode      Setup, slow     Setup, fast     Hold, slow      Hold, fast
========  ==============  ==============  ==============  ==============
func      +0.041 ns       +2.578 ns       +0.130 ns       +0.026 ns
bist      +0.041 ns       +2.578 ns       +0.130 ns       +0.026 ns
shift     +2.792 ns       +6.650 ns       +0.246 ns       +0.044 ns
capture   +2.792 ns       +6.650 ns       +0.246 ns       +0.044 ns
========  ==============  ==============  ==============  ==============

At the typical corner func has +2.109 ns of setup and +0.058 ns of hold. The sign-off's
items are in ``build/signoff/escalante/report.json`` of that run, and passed in every check
but the routing check's top-layer item, the pending ``tool:`` row, and the record check,
which compared the run with the figures of flow run 40 that ``runs/signoff.csv`` still held.
Run again on the same build with ``--record``, the sign-off wrote ``runs/signoff.csv`` from
flow run 47 and ended SIGNOFF OPEN, with the ``tool:`` row alone open. The verdict lines of
both runs, and of ``--release`` on the same build (SIGNOFF FAIL on the routing check alone),
are in ``runs/signoff_flow_run_47.txt``.

What was not done
-----------------

The targets of +0.5 ns after the tree and +0.2 ns at global route were not reached: flow run
47 has +0.339 ns and +0.092 ns by the cone measure. Both are set by the instruction cache's
output registers into ``fetch_instr`` (14 endpoints, 26 cells, 5.78 ns of cell delay), whose
SRAM clock-to-output of 1.2 to 1.5 ns at the slow corner leaves about 4.4 ns of logic. That
cone did not go back to the RTL, because a further RTL round, its review and a full run did
not fit the time left. The repair round's two setup sessions then recovered what the route
cost, so setup is met at sign-off with +0.041 ns to spare. Flow run 43 (the adder change on
the old core) was stopped in its repair round when the core was resized, and its figures are
those of the tree (+0.305 ns, 31 cones) and global route (+0.11 ns, no overflow).
