.. ==========================================================================
.. 06_top_route.rst: top-level detailed route and final repair
.. ==========================================================================

=====================================
Run 06: csr_top to routed layout
=====================================

The top was taken from synthesis to GDS with the snapshot row parted
(run 04) and the clock tree of run 03. The global route left 20 gcell edges
over the capacity that remains after the layer adjustments, and the router
reported no edge short of free tracks::

   Total   4820331   919002   19.07%   2 / 1 / 23
   With 729 tracks over 115% and 0 gcell edges short of free tracks
   (0.1 tracks a crowded gcell), most such dies close.

The detailed route took 9.4 minutes on 5 threads and went from 5,864
violations after the first pass to none, with no antenna violation left.

The route stage extracted the wires and read +0.518 ns of setup slack and
-0.023 ns of hold at the fast corner, the hold miss on ``scan_in[2]`` into
``u_corr0``. The final stage therefore repairs the routed design before
fill (two rounds, hold margin 0.03 ns). That repair's own extraction read
the same layout at -1.260 ns of setup, and after fill the stage's report
agrees with it::

   Startpoint: u_snap_buf.g_bank[7].dout_q[12]$_DFFE_PN0P_
   Endpoint: u_outstage.rec_data[12]$_DFFE_PN0P_
      1.58    8.52 ^ _056475_/Y (sg13g2_nor2_1)
          -1.25   slack (VIOLATED)

The failing paths run from the snapshot banks' read registers and the path
list to ``rec_data`` in the output stage at the centre of channel B. Their
delay is mostly wire, across the gap in the snapshot row and along channel
B, and the repair found the wires too crowded to add repeaters there. The
output stage reads the banks of both halves within one cycle, so a register
stage in the gap, in the RTL, is the likely fix. The two extractions of the
route stage and of the final stage were not compared further, and sign-off
gives the slack that counts.

.. table:: Routed top

   ================================  ============  ============
   Figure                            Route stage   Final stage
   ================================  ============  ============
   WNS, slow (ns)                    +0.518        -1.252
   TNS, slow (ns)                    0             -25.273
   hold WNS, fast (ns)               -0.023        +0.074
   router markers                    0             0
   antenna nets                      0             0
   hold cells                        1,783         1,807
   hold cell area (um2)              22,727        23,090
   cell area (um2)                   1,356,698     1,357,024
   utilization outside the macros    0.320         0.320
   ================================  ============  ============

A first sign-off run on this layout stopped where it reads the layout's
netlist, because the root and split buffers of the H-tree had the names of
the nets that they drive::

   ERROR: Cannot add cell `\clk_htree_east' because a signal with the same
   name was already created

The H-tree, delay-chain and SRAM branch buffers now carry a ``_buf`` or
``_net`` suffix, and the layout was built again from the H-tree stage with
the same figures.

The clock on the extracted wires at the slow corner has a tap-to-tap spread
of 9 ps, the registers between 1.903 and 2.562 ns, the SRAM pins 0.161 to
0.471 ns ahead of the registers' mean, and 0.659 ns of skew.

Sign-off of this layout (``signoff run signoff/csr_top.toml``, both modes)
passed lock, design, size, structure, placement, grid, antenna, bench,
crossings, equiv, parasitics, corners, routing, rtl, macros, coverage,
clocks, constrained, exceptions and sdc. The items below failed.

.. table:: Sign-off failures of the routed top

   ==========================================  ==========================================
   Item                                        Figure
   ==========================================  ==========================================
   slack, setup/func/slow_1p08V_125C           -1.746 ns, 604 of 22,616 endpoints,
                                               TNS -155.2 ns
   slack, recovery/func/slow_1p08V_125C        -0.017 ns at 1 endpoint
   electrical, slew (func and shift, slow)     2 pins, worst 3.196 ns against 2.507 ns
   electrical, capacitance (slow)              6 pins, worst 323.6 fF against 300 fF
   electrical, port_buffers                    46 ports without a buffer
   power, period/ring_clk                      workload runs ring_clk at 7 ns, not 40 ns
   ir                                          not run, since the power is not known
   lvs, inside/csr_corr                        no passing partition run on its current GDS
   gatesim, 24 runs                            every run fails when registers start at
                                               ones, on the synthesized netlist too
   ==========================================  ==========================================

The setup slack reads 0.5 ns worse than the flow's own, because sign-off
takes the slow corner with the extraction's capacitance raised by 12%. The
ports without a buffer are outputs whose register also feeds the next scan
flop. The repair stage now puts a buffer on every output and keeps it, and
keeps 20% of the slew and load limits in hand; that stage was run again
(90 output buffers, WNS -0.411 ns, hold +0.097 ns) but the layout was not
routed or signed off again with it. The partition's passing run had read
an earlier GDS of the partition than the one merged here, so lvs could not
take the partition as clean. The drc deck and the level check had not
finished when this record was written.

The DRC step of that sign-off run was still running after two hours. Its
finished decks reported these markers::

   back.lyrdb    M1.b 1,218   metal1_pin_Offgrid 1,024
   wells.lyrdb   NW.b1 24
   front.lyrdb and extra decks 1, 2, 4, 5: none

Decks extra0 and extra3, and the checks levels, goals, faults and record,
had not finished when this record was written, so the run has no verdict.
