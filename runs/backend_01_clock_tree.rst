Clock tree from the group muxes
===============================

The tree is built on the placed database of flow run 9 (41,178 cells) with
``CTS_CLUSTER_SIZE = 8``, ``CTS_CLUSTER_DIAMETER = 60`` and ``CTS_BUF_DISTANCE = 100``,
passed as ``CTS_ARGS`` with ``-apply_ndr none``. Timing repair after the tree runs in
``flow/cts_repair.tcl``, which reads ``constraints/flow.sdc`` again with the tree built.
Figures below are from sessions that hold one corner each, with placement parasitics.

Tool stops
----------

The first build stopped on the named clock buffer that carries ``mem_clk_div``::

   [ERROR ODB-0372] Attempt to disconnect iterm u_clock_reset.u_mem_clk_mux.u_mux/A0 of dont_touch net u_clock_reset.mem_clk_div

The placement flow holds the output nets of the named buffers against buffer removal.
``flow/cts_release.tcl`` releases the nets of ``u_mem_clk_buffer`` and the four shift
buffers for the tree, and the repair hook holds them again.

The second build crashed in the latency balancer::

   [INFO CTS-0033] Balancing latency for clock mem_clk_div
   [WARNING ODB-0047] instance u_pad_north_mem_clk has no output pin
   Signal 11 received
    3# cts::LatencyBalancer::buildGraph(odb::dbNet*)

The balancer follows the forwarded clock into the ``mem_clk`` pad. The pad's ``c2p`` pin is
taken off its net while the tree is built and connected again afterwards.

First tree
----------

With both fixes the tree was built, and the first timing read::

   worst slack max -11.339
   worst slack min -13.103

Three faults of the tree were behind these figures.

* The latency balancer put 72 buffers (``delaybuf_*_mem_clk_div``, 7.2 ns at the slow corner)
  between the divider and the forwarded clock's mux. ``mem_clk`` reached its pad at 17.2 ns,
  so every bus budget counted from a clock 11 ns late. They are removed by name after the tree.
* The bus divider hung at a leaf of group 0's tree, so the bus registers were clocked at
  6.6 ns against 2.2 to 4.1 ns for the core registers (hold -3.8 ns on the core to bus
  paths). The two divider flops are moved to the output of group 0's clock mux.
* Each group's tree is balanced on its own below its mux. The mean register latencies at the
  slow corner were 3.53, 3.12, 2.83 and 3.62 ns for groups 0 to 3. The hook inserts
  ``sg13g2_buf_4`` cells at the mux outputs of the early groups until each mean is within
  0.1 ns of the latest: 11 buffers, giving 3.53, 3.57, 3.53 and 3.62 ns.

Repair with both corners
------------------------

With the slow and fast corners in one session, the fast corner takes the slow corner's
latency up to the divider. The flow's hold repair then saw -2.7 ns on the core to bus
paths, where one corner alone shows -0.95 ns (fast) and -1.99 ns (slow). It stalled::

   0 |  0 |   0 | 0 | +0.0% | -2.937 | -172.666 | bus_addr[4]$_DFF_PN0_/D
   ...
   final |  0 |  37 | 0 | +0.6% | -2.291 | -120.429 | bus_dq_out[12]$_DFF_PN0_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The same mixing puts ``mem_clk`` late at the bus pads, so the repair session takes the bus
pads out of repair, and hold from ``clk_core`` to ``mem_clk_div`` out of the two-corner
repairs. ``flow/cts_hold.tcl`` then repairs hold once for each corner alone (fast first,
then slow with setup), each with a 0.08 ns margin.

Figures
-------

=========================================  ===============  ================  =================
Figure (one corner a session)              first tree       after the fixes   after the hold pass
=========================================  ===============  ================  =================
setup WNS, slow (ns)                       -11.34           -1.31             -1.09
hold WNS, slow (ns)                        -13.10           -1.99             0.18
hold WNS, fast (ns)                        --               -0.95             0.08
mem_clk latency at its pad, slow (ns)      17.2             8.6               8.6
register latency spread, clk_core (ns)     1.98             1.98              1.98
=========================================  ===============  ================  =================

The setup miss left at the slow corner is the bus input ``mem_dq`` to
``u_bus_interface.read_word_q`` (-1.28 ns, budget against ``mem_clk`` at its pad) and
``u_data_cache.u_scrub.state`` (-0.45 ns).

Register clock arrival spread at the slow corner after the hold pass, by the register
trees below each mux:

==============  =======  ===========  ===========  ===========
Clock           Group    Earliest     Latest       Spread
==============  =======  ===========  ===========  ===========
clk_core        0        3.34         4.14         0.80
clk_core        1        3.45         3.66         0.21
clk_core        2        3.41         3.66         0.25
clk_core        3        2.96         3.82         0.86
mem_clk_div     bus      5.44         5.77         0.33
spi_sclk        spi      1.19         1.21         0.02
shift_clk0      0        2.04         4.04         2.00
shift_clk1      1        3.65         3.86         0.21
shift_clk2      2        3.57         3.82         0.25
shift_clk3      3        3.11         3.97         0.86
==============  =======  ===========  ===========  ===========

Group 0's figure leaves out the two divider flops (2.16 ns); its latest register is the
lockup latch ``scan_lockup_0_1_0`` (4.14 ns). Group 3's earliest registers are the 216 flops
behind the drain pipeline's four clock gates, which the tree builder balances only coarsely
against the free branches. Shift group 0 also holds the SPI and bus trees, which are 1.5 to
2 ns shorter than the core tree below the same shift clock.

Open
----

The skew target of 0.6 ns is missed in groups 0 and 3, in shift group 0 and in the
``clk_core`` domain as a whole (0.88 ns without the divider). Shift-mode hold was not
repaired in the flow, whose constraints are the functional ones.
