.. ==========================================================================
.. 04_top_snapshot_gap.rst: top-level global route and the snapshot row
.. ==========================================================================

================================================
Run 04: global route of csr_top and the SRAM row
================================================

The first global route of the top, after the clock tree and timing repair,
ended with 4,763 overflowing gcell edges, and the repair on the global
routes left the slack at -10.6 ns. The router named the snapshot row as the
tightest place::

   Total   4605070   1186501   25.77%   8 / 9 / 10983
   Tightest area (2865.6, 360.0) (2894.4, 388.8) um: 388% of what detailed
   routing can fill; 11.9% of the die is above 100%.

The eight snapshot SRAMs formed one row of 3,333 um across the middle of
the die. Their obstructions cover Metal1 to Metal4, so TopMetal1 is the only
vertical layer over them. The top's logic (1.37 mm2 of cells) does not fit
in channel A, and the placer spreads the extractor and the snapshot buffer's
logic over both channels, so 1,442 nets have pins on both sides of the row
within its width. Most of them cross near the centre, where the combiner,
the extractor and the output stage meet. Halving the capacity taken off
Metal3 and giving TopMetal1 and TopMetal2 their full capacity had cut the
overflow from 45,267 to 9,053 units, which was still far from routable.

The row is now parted at the centre, four banks each side of an 800 um gap
(``snapshot_gap`` in ``flow/top_config.tcl``). The crossing wires then use
Metal2 and Metal4 in the gap. Both runs below start from the same top
netlist and the same settings.

.. table:: Global route with and without the gap

   ===================================  ============  ============
   Figure                               One row       800 um gap
   ===================================  ============  ============
   overflow, total units                10,983        123
   overflowing gcell edges              4,763         141
   tightest place, share of capacity    388%          180%
   WNS after repair, slow (ns)          -10.583       -1.509
   TNS after repair, slow (ns)          -1,861.4      -121.9
   hold WNS, fast (ns)                  +0.078        +0.100
   hold cells                           3,597         2,970
   hold cell area (um2)                 42,767        34,655
   ===================================  ============  ============

The remaining slack is on the reset distribution and the extractor's
longest paths, which the RTL now being revised addresses. The gap changes
the floorplan of the architecture's section on the floorplan (the snapshot
row is no longer one abutted row) and needs the same review as any other
change of the architecture. Detailed routing was not started on the run
without the gap.
