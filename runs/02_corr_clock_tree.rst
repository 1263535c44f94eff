.. ==========================================================================
.. 02_corr_clock_tree.rst: partition clock tree and hold repair
.. ==========================================================================

=======================================
Run 02: clock tree of csr_corr
=======================================

The tree was built on the placed partition from the ``clk`` pin at the centre
of the south edge, with leaf clusters of at most 8 sinks (the kit's fanout
limit), no inverters and a skew bound of 0.15 ns. The code SRAM's clock pin
was taken off the net before the tree and then driven by a buffer beside the
macro, hung on the tree net that brings it nearest 0.4 ns ahead of the
registers' mean arrival. One ``sg13g2_dlygate4sd3_1`` was put at each of the
24 driven address and data pins, and the timing was then repaired at both
corners with a hold margin of 0.1 ns. The inputs were the placed database of
the working tree on commit 2d94b60 (25,779 synthesized cells, WNS +0.654 ns
after placement).

The first tree had clusters of at most 60 um and buffers at most 160 um
apart. It came out 16 levels deep with 1,230 buffers, and its latency of
2.18 to 2.28 ns left 0.49 ns between the SRAM and the latest register::

   [INFO CTS-0018]     Created 1230 clock buffers.
   [INFO CTS-0017]     Max level of the clock tree: 16.

Most leaf clusters held 4 to 6 sinks, because a 60 um circle holds fewer than
eight flops at this density. Clusters of up to 120 um and buffers up to
240 um apart let the leaves fill to the fanout limit, and the latency fell
to 1.70 to 1.80 ns::

   [INFO CTS-0018]     Created 781 clock buffers.
   [INFO CTS-0017]     Max level of the clock tree: 13.

The shorter tree also needed fewer hold cells, because its spread is
smaller. The figures after timing repair and detailed placement are these.

.. table:: Clock tree settings compared after repair

   ================================  ============  ============
   Figure                            60 / 160 um   120 / 240 um
   ================================  ============  ============
   clock buffers                     1,230         781
   tree levels                       16            13
   register latency, slow (ns)       1.79 to 2.28  1.70 to 1.84
   SRAM lead, slow (ns)              0.43          0.35
   WNS, slow (ns)                    +0.207        +0.225
   hold WNS, fast (ns)               +0.100        +0.105
   hold cells (SRAM delay cells)     107 (24)      61 (24)
   hold cell area (um2)              1,288         945
   cell area (um2)                   553,162       547,294
   ================================  ============  ============

The second setting is kept. The delay-line branch behind the clock gate is
balanced with the rest of the tree (mean latency 1.749 ns against 1.746 ns at
the slow corner), and the registers spread over 0.139 ns.
