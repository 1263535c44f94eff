.. ==========================================================================
.. 10_top_pipeline_layout.rst: pipelined top, regions refilled, tree balanced
.. ==========================================================================

=====================================================================
Run 10: csr_top with SRAM input registers, held regions, new tree
=====================================================================

1 Cause
=======

Sign-off of run 08 failed setup by 1.242 ns at the slow corner. The worst
paths ran in one cycle from the extractor's span registers and maximum
tree to the snapshot SRAMs' address and enable pins (up to 4 mm), from the
banks' read registers into the extractor's terms, and into the output
stage. Three further causes were found in the layout itself.

* The scan swap of the placement stage makes every flop anew, which drops
  it from its group. Every region of run 08 was therefore nearly empty at
  placement (a Doppler strip held 31 um2 of cells), and the banks' read
  registers were placed in channel B, up to 2 mm from their macro.
* The placer keeps every cell that is not in a group out of a region. A
  region that holds only a unit's registers pushes the unit's unnamed logic
  out, and trials that held the registers alone read -34 to -147 ns at
  placement.
* The tree builder balanced the top's subtrees coarsely below the taps. The
  register spread was 0.531 ns against the planned 0.3 ns, and some SRAM
  clock pins arrived after the registers, which took time from the read
  path and left 4,515 hold cells at the top.

2 Fix
=====

* RTL change after freeze (specification, section 16): every snapshot SRAM
  input is driven by a register in the bank's strip, the extractor and the
  output reader take the read data into a second register, and the record
  port leaves from a two-entry buffer by the recorder pins. The pass takes
  20 cycles (22 with three blocks), the bin latency stays 13 and R is 5.
* The placement stage refills every group after the scan swap, and each
  unit group takes its logic with its registers (each unnamed gate joins
  the registers nearest to it along the nets). The bank strips take their
  registers and the gate that drives each macro pin. The output stage is
  held in the Doppler row's gap by the recorder pins. A trial that fenced
  the block maxima and the first tree stage into the band's east end
  placed better (-4.389 ns) but overflowed 7,253 global-route edges, most
  of them inside that fence, and is not used.
* Every input port gets a buffer at placement, and ``scan_en`` and
  ``scan_mode`` get a buffer at their pin and a tree from a repair that
  ignores their case analysis.
* The H-tree stage balances each tap's subtree against the partition's
  insertion and hangs the SRAM clock pins on early branches.
* Every stage times as run 09 describes.

3 Results
=========

The flow ran from synthesis to the final stage on the working tree of
commit ed1241c (the same files as that commit), with 8 threads, in
29 minutes. The figures below are the flow's own stage reports at the
slow corner, with hold at the fast corner.

.. table:: Stage reports, run 08 against run 10

   ==========================  ============  ============
   Figure                      Run 08        Run 10
   ==========================  ============  ============
   placed WNS (ns)             -6.354        -2.227
   placed TNS (ns)             -5,266        -293.1
   clock tree stage WNS (ns)   --            -1.932
   global-route overflow       314           34
   global-route WNS (ns)       -1.730        +0.096
   route stage WNS (ns)        --            -0.358
   route stage markers         59            1
   final WNS (ns)              -2.021        -0.217
   final TNS (ns)              -1,053.7      -5.612
   final hold WNS, fast (ns)   +0.081        +0.062
   final markers, antennas     0, 0          0, 0
   top cells                   81,450        69,293
   top cell area (um2)         1,531,511     1,419,062
   hold cells                  4,515         1,777
   hold cell area (um2)        53,313        23,799
   ==========================  ============  ============

The run 08 column gives that run's flow figures, whose final stage still
timed with the crosstalk aim (run 09). The hold cells take 1.68% of the
top's own cell area in the flow's count.

The flow's clock report of the final layout, which uses its own
extraction, is below. The project's clock check on sign-off's parasitics
was not run on this layout.

.. table:: Clock arrivals of run 10, flow report at the slow corner

   ============================  ============  ============
   Figure                        H-tree stage  Final
   ============================  ============  ============
   tap spread (ns)               0.014         0.014
   register spread (ns)          0.455         0.613
   SRAM lead (ns)                0.310-0.397   0.378-0.513
   insertion, largest (ns)       2.534         2.968
   skew (ns)                     0.703         0.978
   ============================  ============  ============

Sign-off's slack and electrical checks ran on the final layout
(``signoff run --only slack,electrical``, 6 minutes). Its other checks and
the partition's were not run on it. The partition's layout is unchanged
but for the GDS, which is now written without a time stamp.

.. table:: Sign-off of the top, run 08 against run 10

   ==================================  ==============  ==============
   Figure                              Run 08          Run 10
   ==================================  ==============  ==============
   setup WNS, slow (ns)                -1.242          -0.307
   setup TNS, slow (ns)                -144.7          -15.66
   failing setup endpoints             442 of 22,616   195 of 24,103
   hold WNS (ns)                       +0.052          +0.056
   slew, clock-gate test pins          17 over         0 over
   slew, SRAM pins                     1 over          0 over
   input ports without a buffer        3               0
   slew, other pins (slow)             0               15 over
   capacitance (slow)                  0               2 over
   ==================================  ==============  ==============

The flow's final stage read -0.217 ns where sign-off reads -0.307 ns. The
worst setup path now runs from ``u_config.u_settings.cfg_code_data[12]`` in
the west end to the ``cfg_code_data[12]`` pin of ``u_corr3``, the code
write bus across the die, and the worst slew (3.116 ns against 2.507 ns) is
on ``cfg_code_addr[1]`` at the same partition. The paths of run 08 into the
SRAM pins, from the read registers into the extractor and into the record
port no longer lead. Two repair buffers drive 307 and 303 fF against
300 fF.

4 Not checked
=============

The full sign-off run and the project's checks (``make checks``) were not
run on this layout, so the clock arrivals, hold area, electromigration and
flat timing of run 08 still stand in the README, and the signed-off
figures there come from run 08. The register spread grew from the H-tree
stage to the final layout, and the final skew of 0.978 ns in the flow's
report is over 0.8 ns; its cause was not looked into. The mutants were run
again on the changed RTL and caught 30 of 30 over all modules and 16 of
20 in control logic. The bench, coverage, the random-start runs, the early
checks, the floorplan checks and equivalence of both levels passed on this
layout and RTL.
