Routed length against the placement estimate
============================================

Flow run 23 (layout of commit 6de42c4) had a setup WNS of -0.224 ns after the clock tree with
placement parasitics and -16.93 ns in sign-off with extracted ones. To find out which nets
account for the difference, every net of the run was measured four ways. The first is the
Steiner length of the placement estimate that repair and timing used. The second is the global
route length, taken from the guides in ``5_1_grt.odb``. The third is the detailed route length
in ``6_final.odb``, and the fourth is the capacitance in the flow's ``6_final.spef``. Each net
also gets the worst setup slack at its driver pin, at the slow corner with the functional
constraints. ``scripts/net_correlation.py`` runs one OpenROAD session of
``scripts/net_correlation.tcl`` at 4 threads per mode. The timing mode lists the 50 worst nets
by slack and the 50 worst by the ratio of capacitance to the driver's limit. The length mode
lists the 100 longest nets by estimate, and it also runs on a folder that holds only
``5_1_grt.odb``.

Across the whole layout, the 49,046 routed signal nets were estimated at 3.53 m and routed at
5.06 m. Clock nets came to 0.310 m estimated and 0.314 m routed and kept to their
estimate. Of the 9,175 signal nets estimated at 100 um or more, 941 were routed at more than
1.5 times their estimate. Those 941 nets account for 1.38 m of the 1.53 m excess. In 936 of
them the detour is already present in the global route, and routed length over global route
length has a median of 1.02 over all 9,175 nets, with 90% of them within 10%. The detours are
therefore decided at global routing, where the length mode can judge a floorplan.

Diagnosis
---------

The detoured nets were sorted by hand, by their pins' bounding box against the macro outlines
in the database. The instruction cache columns are turned macros at x 436 to 555 um (west)
and 685 to 804 um (east), from y 929 to 2,162 um, with a 40 um gap between the stacked macros
at y 1,526 um. The data cache rows span x 951 to 2,164 um, at y 435 to 553 um and y 683 to
802 um, and the tag macro sits above them at y 842 to 961 um.

================================================================  =====  =============  ===========
Pins of the detoured net                                          Nets   Estimate (m)   Routed (m)
================================================================  =====  =============  ===========
in the instruction cache channel and east of the east column      397    0.178          0.865
in the data cache channel and north of the upper row              333    0.163          0.561
on both sides of both instruction cache columns                   85     0.049          0.228
elsewhere                                                         126    0.071          0.182
================================================================  =====  =============  ===========

The east column's SRAMs (``u_fetch.data_macro[2]`` and ``[3]``) have their output pins at
x 685 um, facing the channel. For 46 of their 96 outputs, the farthest load is placed east of
the column, mostly at x 840 to 850 um. The estimate runs straight across the macro, 300 to
380 um. The global route of ``macro_dout[21]``, for example, leaves the channel through the gap
between the stacked macros and crosses the west column at its own gap. It then runs outside the
core's west and north edges and comes back in at x 1,440 um, which gives 4,126 um. Of the
column's 96 outputs, 43 exceed the SRAM's 64 fF limit, the worst at 829 fF. The fetch logic
that is placed in the channel and drives registers east of the column detours the same way.
The worst such nets are ``_32401_`` (15.98 times its estimate) and ``u_fetch.data_dout[17]``
(17.56 times), on paths at -10.37 to -9.40 ns.

The worst path (-14.32 ns) is in the data cache's fill and scrub logic. ``_57885_`` (an
``sg13g2_inv_1``) is placed in the data cache channel at (1,325, 652) um, and it drives five
loads in the channel and one north of the tag macro at (1,316, 996) um. The estimate was
494 um, or 100 fF with the pins, a third of the inverter's 300 fF limit. The global route runs
east along the channel and leaves the core at its east edge. It then runs north outside the
core, past the hold-buffer macro, to y 1,641 um, and comes back west and south, for 3,560 um
and 759 fF. The net that returns into the channel (``_19315_``) was routed at 8.0 times its
estimate. Of the 50 worst nets by slack, 14 are detoured more than 1.5 times. The rest are
direct nets on the same paths, whose slack comes from the slew of the detoured ones.

Two other causes are smaller. The SRAMs' 64 fF output limit is reached with about 340 um of
direct wire. Eleven of the 250 drivers over their limit are SRAM outputs routed within 1.2
times a 297 to 365 um estimate, at 64.5 to 88 fF. Each register that takes an SRAM output
therefore needs to sit well inside that distance from the pin. Of the other over-limit
drivers, 193 are detoured, 7 lie between 1.2 and 1.5 times, and 39 are the bond-pad nets of the
bidirectional pads (2.29 pF of pad and board load against the pad's 2.19 pF). No net on either
list has a high fanout (8 loads at most). The drivers of the worst path (``inv_1``,
``nor2_1``, ``a21oi_2``) were well within their limits on the estimate. Their small size only
matters because of the detour and is not a separate cause.

Worst nets
----------

These are the first 15 rows of the slack list, with nets estimated under 50 um left out (ranks
9, 10, 14 and 15, on the same paths). Lengths are in um. The ratio is routed over estimate, and
"far load" is the load farthest from the driver.

====  ==========================================  ========  ========  ========  ======  ======  =====  ===========  ===========  ===========
Rank  Net                                         Slack     Cap       Estimate  Global  Routed  Ratio  Driver       Driver at    Far load at
                                                  (ns)      (fF)
====  ==========================================  ========  ========  ========  ======  ======  =====  ===========  ===========  ===========
1     ``_20840_``                                 -14.320   759.2     494       3,542   3,560   7.21   inv_1        1325, 652    1316, 996
2     ``_19315_``                                 -14.320   485.6     362       2,894   2,892   8.00   nor2_1       1323, 985    1325, 644
3     ``u_data_cache.data_macros[2].u_data.wen``  -14.320   212.5     340       1,102   1,114   3.28   inv_1        1287, 660    1288, 996
4     ``_21120_``                                 -14.320   277.8     348       1,138   1,135   3.26   a21oi_2      1319, 993    1303, 660
5     ``net24821``                                -14.320   72.6      256       252     267     1.04   buf_1        1429, 1019   1282, 988
6     ``u_data_cache.fill_way``                   -14.320   34.6      157       158     157     1.00   sdfrbpq_1    1431, 1046   1328, 992
7     ``_20842_``                                 -14.320   33.0      111       108     115     1.03   nand3_1      1317, 996    1231, 1015
8     ``net18699``                                -14.320   15.1      63        58      62      0.98   buf_1        1285, 660    1246, 684
11    ``u_data_cache.fill_data_write``            -14.033   81.7      353       346     365     1.03   sdfrbpq_1    1039, 988    1326, 992
12    ``_00248_``                                 -13.857   16.6      87        86      87      1.00   nand2_1      1289, 1000   1270, 1068
13    ``net18581``                                -13.857   26.9      117       122     118     1.01   buf_4        1268, 1068   1265, 1181
16    ``u_data_cache.fill_data_column``           -13.852   80.6      348       353     360     1.03   sdfrbpq_1    1045, 943    1328, 985
17    ``u_data_cache.data_macros[2].u_data.men``  -13.064   17.6      70        72      71      1.02   nand2b_1     1286, 656    1244, 684
18    ``u_fetch.data_dout[16]``                   -10.372   666.3     551       3,449   3,458   6.27   sdfrbpq_1    848, 1499    825, 1181
19    ``_32401_``                                 -10.372   579.2     194       3,110   3,101   15.98  nand4_1      662, 1472    849, 1465
====  ==========================================  ========  ========  ========  ======  ======  =====  ===========  ===========  ===========

The capacitance list is ranked by capacitance over the driver's limit. Of its first 35 rows,
34 are outputs of the two east-column SRAMs (rank 28 is a data cache SRAM output), and the
first 10 are shown below. They are followed by the five worst nets that standard cells drive
(ranks 36 to 40). Every driver in the first 35 rows has one load. Rank 39 is unconstrained.

====  ===============================================  =====  =====  =======  ========  ======  ======  =====  =======  ===========  ===========
Rank  Net                                              Cap    Limit  Slack    Estimate  Global  Routed  Ratio  Driver   Driver at    Far load at
                                                       (fF)   (fF)   (ns)
====  ===============================================  =====  =====  =======  ========  ======  ======  =====  =======  ===========  ===========
1     ``u_fetch.data_macro[3].u_sram.macro_dout[17]``  828.9  64     -1.796   333       4,003   3,973   11.94  SRAM     685, 1324    845, 1151
2     ``u_fetch.data_macro[3].u_sram.macro_dout[16]``  780.1  64     -1.764   337       3,917   3,887   11.54  SRAM     685, 1335    841, 1155
3     ``u_fetch.data_macro[3].u_sram.macro_dout[22]``  759.8  64     -1.844   302       4,118   4,096   13.54  SRAM     685, 1268    841, 1121
4     ``u_fetch.data_macro[3].u_sram.macro_dout[23]``  749.5  64     -1.650   299       3,881   3,875   12.95  SRAM     685, 1256    845, 1117
5     ``u_fetch.data_macro[3].u_sram.macro_dout[21]``  746.0  64     -1.588   302       4,126   4,111   13.60  SRAM     685, 1279    841, 1132
6     ``u_fetch.data_macro[3].u_sram.macro_dout[8]``   739.4  64     -1.632   336       3,686   3,661   10.91  SRAM     685, 1425    841, 1245
7     ``u_fetch.data_macro[3].u_sram.macro_dout[15]``  730.4  64     -1.476   348       3,528   3,517   10.12  SRAM     685, 1346    845, 1159
8     ``u_fetch.data_macro[3].u_sram.macro_dout[14]``  722.5  64     -1.565   355       3,967   3,948   11.12  SRAM     685, 1358    849, 1166
9     ``u_fetch.data_macro[3].u_sram.macro_dout[11]``  696.5  64     -1.467   375       3,629   3,549   9.46   SRAM     685, 1391    846, 1177
10    ``u_fetch.data_macro[3].u_sram.macro_dout[18]``  665.3  64     -1.498   324       3,910   3,889   12.01  SRAM     685, 1313    843, 1147
36    ``net23919``                                     867.6  300    -0.852   567       4,529   4,461   7.87   buf_1    947, 1004    664, 1238
37    ``_19317_``                                      851.6  300    -9.047   678       4,550   4,565   6.73   inv_1    1335, 1000   1520, 611
38    ``_20085_``                                      832.4  300    -3.031   660       4,781   4,789   7.26   inv_1    1235, 985    1208, 640
39    ``net25438``                                     784.7  300    --       826       3,701   3,701   4.48   buf_1    1261, 1208   1478, 600
40    ``net24635``                                     780.8  300    -3.417   445       4,514   4,515   10.15  buf_1    1362, 1038   1360, 625
====  ===============================================  =====  =====  =======  ========  ======  ======  =====  =======  ===========  ===========

Summary figures of the full lists:

==============================  =====  ======================  ======================  ========  ========  =========
List                            Nets   Routed / estimate       Global / estimate       Estimate  Routed    Extracted
                                       (median, worst, > 1.5)  (median, worst, > 1.5)  (um)      (um)      (fF)
==============================  =====  ======================  ======================  ========  ========  =========
worst by slack                  50     1.04, 17.56, 14         1.05, 17.57, 16         8,670     37,618    7,475
worst by capacitance            50     8.62, 18.63, 50         8.68, 18.85, 50         18,022    153,137   28,570
longest by estimate             100    1.01, 3.91, 25          1.01, 3.92, 25          117,068   163,423   --
longest, global route only      100    --                      1.01, 3.92, 25          117,068   --        --
==============================  =====  ======================  ======================  ========  ========  =========

Three quarters of the longest nets by estimate are direct. They are pad inputs and buffered
trees (``test_mode_in`` is 5,672 um over 47 loads, routed 1.03 times), so the length list finds
the detoured nets only where they are also long in the estimate. The last row comes from a
folder that holds only ``5_1_grt.odb`` and gives the same figures.

Tool lines
----------

From the timing mode (43 s)::

   nets 51243, with a global route 51170, routed 51170
   total length (um): estimate 3837728, global route 5289977, detailed route 5369478
   worst slack -14.320 ns at _57885_/Y, 7438 data nets with negative slack, 250 drivers over their capacitance limit
   nets with an unusual reading: 73

``report_wire_length -global_route`` reports nothing on a database read back from disk::

   [WARNING GRT-0241] Net _01000_ does not have global route.

The router keeps only its guides there, so the script adds up the guides' centre-to-centre
lengths (5.29 m). The router's own log total of 6,565,212 um is counted another way and is not
compared. The estimate is ``estimate_parasitics -placement`` with the platform's wire values,
and the estimated wire capacitance divided by the capacitance per um gives the Steiner length.
On two-pin nets this equals the Manhattan distance between the pins. The placement and its
estimate are the same in both databases (3,837,728 um each). The routed lengths come from
``report_wire_length -detailed_route`` (5.37 m and 422,069 vias). The capacitance limits are
the Liberty's, read from ``report_check_types -max_capacitance``. Clock nets are left out of
the slack list because they carry the slack of every path they launch. Nets held constant by
case analysis (2,377 nets, buffer trees of the case-analysis inputs and tie cells) have no limit
and are marked constant.

All 73 nets with an unusual reading are special nets that join a pad to its bond pad by
abutment. They have no wire, guides, estimate or SPEF entry. 39 of them are bidirectional, with
two drivers, and 7 are driven by a port and have no limit. No pin without a location was
found. The script stopped with exit code 1 and named the file when it was run without the
SPEF, without ``6_final.odb``, or with an empty ``5_1_grt.odb``. With an unreadable SPEF it
stopped with exit code 1 and pointed to the OpenROAD log.

Not measured
------------

The flow's ``6_final.spef`` gives -14.32 ns on the path where the sign-off's own extraction
gave -16.93 ns (759 against 848 fF on ``_20840_``). The sign-off's parasitics were not read.
Only setup at the slow corner with the functional constraints was measured. The typical and
fast corners, hold, and the shift and capture modes were not. The estimates before hold repair
(``3_place.odb`` and ``4_cts.odb``), whose netlists differ, were not measured. Detours were
placed relative to the macros by pin boxes, and the routes of three nets were followed through
their guides. No other routes were traced. No new floorplan has been judged with the length
mode yet.
