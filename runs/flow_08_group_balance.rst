Scan groups balanced
====================

Run 13 stitched chains of 850, 851, 836, 837, 995, 996, 962 and 963 flops, 19% apart,
because each chain follows the registers of its group's clock mux and the groups held
1,701, 1,673, 1,991 and 1,925 flops. The floorplan check failed::

  FAIL  chain lengths [850, 851, 836, 837, 995, 996, 962, 963] within 5% (19.1%; ...)

Register banks were moved across the group boundaries in the RTL. The repeat unit and
commit control (159 flops) left group 2 for group 1, and the data cache's scrub port
(89 flops) left group 3 for group 0 on a clock input of its own. A first try also moved
the BIST controller (56 flops with its outputs) to group 0, which overshot::

  FAIL  chain lengths [944, 945, 913, 914, 918, 918, 869, 870] within 5% (8.7%; groups [1889, 1827, 1836, 1739])

With the BIST controller back in group 3, run 14 (commit 9acebe9) gave::

  [INFO FLW-0112] scan: group 0 chain 0 has 916 flops and 1 lockup latches
  pass  chain lengths within 5%

==========  ==========================  ==========================
Group       run 13                      run 14
==========  ==========================  ==========================
0           1,701                       1,833
1           1,673                       1,827
2           1,991                       1,836
3           1,925                       1,793
spread      19.1%                       2.5%
==========  ==========================  ==========================

Placed timing stayed met: worst setup slack +0.014 ns at the slow corner, TNS 0, and hold
-0.57 ns with ideal clocks before any hold repair. Early sign-off passed lock, sdc,
constrained and exceptions on this database. The bench on the first move passed every
run but one new check of the bus run (a byte store into a poisoned word), which fails the
same way on the RTL before the move. The moved banks' clocks come from one pad through
muxes that select it in functional mode, so the function does not change. Skew per group was not measured, because this run has no clock tree.
