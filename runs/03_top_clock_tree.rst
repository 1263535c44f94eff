.. ==========================================================================
.. 03_top_clock_tree.rst: top-level H-tree and subtrees
.. ==========================================================================

==================================
Run 03: clock tree of csr_top
==================================

The H-tree of ``clk`` is built by ``flow/top_htree.tcl`` on the placed top.
The north margin has no rows over the partition band, so the root buffer
stands at the foot of the trunk channel in the top row of channel A, and
the clock port's own net forms the trunk. The root drives the two second
splits in the channels between ``u_corr0`` and ``u_corr1`` and between
``u_corr2`` and ``u_corr3`` (1,019 um each way), and each split drives two
tap buffers 509 um away, directly south of the partitions' ``clk`` pins.
All seven are ``sg13g2_buf_16`` in one row, and the arms are routed on
Metal5 to TopMetal2 with double width and spacing. The top's registers go
to the tap nearest in x, which makes four quarters.

The first build put every sink of the tap nets, the partitions' ``clk``
pins and the clock gates' nets into one call of the tree builder. The
builder hung the partition pins behind its own buffers, and it built the
gated nets as trees of their own without balancing them against the
registers beside their gates::

   u_corr2/clk      0.60    1.62   -1.02 (VIOLATED)
   slow   tap_spread_ns          0.648  (2.703 2.521 2.480 3.128)
   slow   register_spread_ns     2.205  (2.248 to 4.453)

The script was changed in three steps. The partitions' clock pins are taken
off before the tree and joined to the taps after it. The gated nets are
built in a first call and the tap trees in a second, so that the second
call counts the delay behind each gate. A chain of ``sg13g2_buf_8`` between
each tap and its subtree then brings every quarter to the delay of the
slowest one, and to no less than the partition's insertion of its timing
view (1.672 ns at the slow corner). With the gated nets in the same call as
the tap trees, the registers behind the larger gates still came 0.8 ns
late::

   0.292    2.522 ^ clkbuf_leaf_190_clk_tap0/X (sg13g2_buf_4)
   0.326    2.848 ^ clockgate$_316/GCLK (sg13g2_slgcp_1)
   0.163    3.315 ^ clkbuf_leaf_0__001244_/X (sg13g2_buf_8)

The gated branches of the larger gates were then moved up their subtrees,
but the first version moved every gate, 1,010 of them by less than 0.1 ns.
The moved gates loaded a few leaf nets with long wires, and those became the
latest branches::

   0.329   0.526   0.451   8.682 ^ clkbuf_leaf_92_clk_tap3/X (sg13g2_buf_4)
   0.017   0.135   0.518   9.200 ^ clockgate$_858/GCLK (sg13g2_slgcp_1)

A gate now moves only when its branch is 0.1 ns or more apart from its
quarter, and only to a net within 150 um, and none needed to move in the
last run. The table gives the figures at the slow corner, by estimate on
the placed wires. The first column is the netlist synthesized against the
partition's placed views (no internal insertion), the others the later
netlists against the routed partition's views (1.668 to 1.672 ns of
insertion).

.. table:: Clock figures, slow corner, before timing repair

   ===============================  ============  ============  ============  ============
   Figure                           One call      Gates with    Gates first,  Gates moved
                                                  the taps      all moved     when needed
   ===============================  ============  ============  ============  ============
   tap-to-tap spread (ns)           0.648         0.029         0.021         0.001
   registers (ns)                   2.248-4.453   1.915-3.157   2.009-3.050   1.942-2.494
   SRAM lead (ns)                   -0.004-0.745  0.023-0.354   0.118-0.418   0.210-0.443
   insertion, largest (ns)          4.453         3.157         3.050         2.494
   skew (ns)                        2.205         1.241         1.041         0.552
   hold cell area at global route   --            --            39,447        22,727
   (um2)
   ===============================  ============  ============  ============  ============

Leaf clusters of up to 120 um, which shortened the partition's tree, made
the top's eastern quarter slower (2.25 ns after its tap against 1.68 ns), so
every other quarter needed a longer chain and the skew grew to 0.94 ns. The
clusters stay at 60 um.

The tap spread, the insertion and the skew are within the specification's
limits. The SRAM lead is 0.09 ns short of its window at the worst SRAM, and
the registers' own spread is 0.55 ns against the planned 0.3 ns, which
comes from the subtrees' depth and the remaining differences between
quarters. These figures rest on wire estimates, and the routed figures are
in the final reports.
