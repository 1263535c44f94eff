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

The table gives the figures at the slow corner, by estimate on the placed
wires. The first column is the netlist synthesized against the partition's
placed views (no internal insertion), the others the netlist of the routed
partition's views.

.. table:: Clock figures, slow corner, before timing repair

   ===============================  ============  ============  ============
   Figure                           One call      Gates with    Gates first
                                                  the taps
   ===============================  ============  ============  ============
   tap-to-tap spread (ns)           0.648         0.029         0.022
   registers (ns)                   2.248-4.453   1.915-3.157   2.134-2.866
   SRAM lead (ns)                   -0.004-0.745  0.023-0.354   0.268-0.378
   insertion, largest (ns)          4.453         3.157         2.866
   skew (ns)                        2.205         1.241         0.732
   ===============================  ============  ============  ============

The tap spread, the insertion and the skew are within the specification's
limits, and the SRAM lead is 0.03 ns short of its window at one SRAM. The
registers' own spread is 0.73 ns against the planned 0.3 ns. It comes from
the depth of the subtrees (up to 14 levels) and from the quarters, whose
means differ by up to 0.1 ns after the chains. These figures rest on wire
estimates and were not yet measured on the routed layout.
