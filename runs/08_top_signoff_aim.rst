.. ==========================================================================
.. 08_top_signoff_aim.rst: top level timed as sign-off reads it
.. ==========================================================================

=====================================================
Run 08: csr_top timed as sign-off reads it
=====================================================

Cause
=====

The route stage of run 06 reported +0.518 ns of setup slack, and sign-off
found -1.746 ns on the same layout. The layout tool's extraction hands its
result to the timer only when asked to (tools/README.rst), so the routed
stage reports had been timed without the extracted wires. The estimates of
the earlier stages left out sign-off's coupling and its derates as well.
Repair therefore stopped on paths that sign-off then failed. One example is
a ``sg13g2_nor2_1`` whose 835 um net the stage read at 3 fF and sign-off at
151 fF.

Fix
===

Every top-level stage now reads its constraints through one procedure that
sets the extraction rules for the estimates and aims timing at sign-off
(coupling, derates, fixed port budgets). The routed stages time their own
extraction. Setup repair may spend area, because the core is two thirds
empty, and runs at high effort. The floorplan changes of the same run are
the 4.8 um gaps between neighbouring SRAMs and the strips that hold each
bank's registers along its macro (specification, section 12.4).

Trials
======

Each trial ran the same netlist (the RTL before the Doppler window change)
from the floorplan to global route, with 4 threads. The figures are the
stage reports at global route, timed as sign-off reads it.

.. table:: Global-route trials

   =====================================================  ========  ========  ========
   Settings                                               WNS (ns)  TNS (ns)  Overflow
   =====================================================  ========  ========  ========
   sign-off timing only                                   -2.833    -1,647    151
   and area for period, reachable ends closed             -2.008    -947      473
   and wide late nets, 400 um wire limit                  -2.155    -1,055    148
   and high effort, no wide nets or wire limit            -2.314    -829      363
   high effort, SRAM gaps and bank strips                 -1.730    -952      117
   =====================================================  ========  ========  ========

The last row is the committed flow. A trial that held the combiner and the
maximum tree in the snapshot row's centre gap was stopped in its clock tree
stage after 20 minutes, and was not judged.

Routed layout
=============

The current RTL went through the committed flow. Its global route read
-1.962 ns with 314 overflowing edges. The detailed route took 31 minutes on
4 threads and stopped at 59 markers on Metal5 and TopMetal1, which is the
only vertical layer over the SRAM rows. The final stage's four rounds of
routed repair cleared them, the last round was undone for a new violation,
and two nets were left over the antenna ratio. Sign-off failed them, so
the final stage now puts diodes on such nets and routes them in place. Its
log then reported the fifth repair round undone and five diodes waiting for
the router to join them.

.. table:: Routed top, stage reports (slow corner, timed as sign-off reads it)

   ================================  ============  ============
   Figure                            Route stage   Final stage
   ================================  ============  ============
   WNS, slow (ns)                    -1.905        -2.021
   TNS, slow (ns)                    -1,039.9      -1,053.7
   hold WNS, fast (ns)               +0.068        +0.081
   router markers                    59            0
   antenna nets                      --            0
   cells                             81,407        81,450
   hold cells                        4,490         4,515
   hold cell area (um2)              52,601        53,313
   cell area (um2)                   1,530,748     1,531,511
   ================================  ============  ============

Cell area grew by 13% over run 06, most of it buffers for the long wires
and 2,700 more hold cells.

Sign-off
========

``signoff run signoff/csr_top.toml`` ran in full on this layout in 39
minutes with 8 jobs, without the kit's extra rule decks. The partition's
run on the same GDS passed, so the top reads each partition as a checked
black box. The run passed lock, design, size, bench, coverage, mutants,
gatesim, structure, placement, grid, antenna, crossings, equiv, parasitics,
corners, macros, routing, power, ir, rtl, drc, lvs, clocks, constrained,
exceptions, sdc, levels and goals. It failed slack, electrical and record
(the top had no row in ``runs/signoff.csv`` yet), and the pending rows that
no longer failed::

   FAIL  slack        47 of 49 items passed
           fail setup/func/slow_1p08V_125C: -1.2417 ns (at least 0), u_extractor.span_left[2]$_DFFE_PN0P_/Q
           to u_snap_buf.g_bank[1].u_sram.u_macro/A_MEN; 442 of 22616 endpoints miss, by 144.7 ns in all
   FAIL  electrical   12 of 21 items passed
           fail slew/func/slow_1p08V_125C: 17 pins over; worst clockgate$_148/SCE 3.526 ns (at most 2.507)
           fail port_buffers: 3 ports meet logic with no buffer or pad between: rec_ready, ring_in, ring_shift
   PASS  drc          (0 markers)
   PASS  lvs
   PASS  levels       1 of 1 items passed

.. table:: Top-level sign-off, before and after

   ==============================  ====================  ====================
   Figure                          Run 06                Run 08
   ==============================  ====================  ====================
   setup WNS, slow (ns)            -1.746                -1.242
   setup TNS, slow (ns)            -155.2                -144.7
   failing endpoints               604                   442
   setup WNS, typical (ns)         --                    +0.968
   hold WNS, fast (ns)             --                    +0.052
   recovery, slow (ns)             -0.017                +0.410
   slew misses, slow               2 pins                17 pins
   capacitance misses, slow        6 pins                0
   ports without a buffer          46 outputs            3 inputs
   DRC markers                     2,266 (partial)       0
   IR drop, VDD                    not run               0.154%
   power, workload (mW)            not run               101.1
   gate-level runs                 fail from all ones    pass
   ==============================  ====================  ====================

The stage report of the final stage reads -2.021 ns where sign-off reads
-1.242 ns, so the flow's aim is now pessimistic by 0.78 ns on this layout.
The slew misses at the clock gates' test pins come from ``scan_mode``,
which the constraints hold by case analysis, so the repair left its 17
loads on one net. The three input ports lost their buffers because the
flow buffers only the outputs.

After the pending list dropped the rows that no longer failed, a second
full run with ``--record`` wrote the top's figures into
``runs/signoff.csv`` and ended::

   SIGNOFF OPEN csr_top (not signed off): 28 passed; open: slack, electrical

A clean clone of commit 2373508 through ``.ci/run`` took 87 minutes and
passed. Its flow wrote the same final DEF of both levels, byte for byte, as
the build that sign-off read.

Project checks
==============

``make checks`` ran on both final layouts with the parasitics and supply
currents of the first sign-off run, with 2 to 3 threads.

.. table:: Project checks

   ==================  ===========================================  =======
   Check               Figure                                       Verdict
   ==================  ===========================================  =======
   tap spread          20 ps (limit 100 ps)                         pass
   insertion, flat     2.981 ns (limit 5.1 ns)                      pass
   skew, flat          0.837 ns (limit 0.8 ns)                      fail
   register spread     0.531 ns flat, 0.496 ns top (plan 0.3 ns)    fail
   SRAM clock lead     -0.030 to 0.431 ns flat (plan 0.3 to 0.5)    fail
   parasitics          31 top drivers without, 15 flat              fail
   hold-cell area      1.52% of 3,618,180 um2; top alone 3.49%      fail
   flat setup, func    -1.242 ns at slow, TNS -146.4 ns             fail
   flat hold, shift    pass at both corners, both modes             pass
   electromigration    every layer of both levels within limits     pass
   scan shift          21 chains, every bit out on time             pass
   four-state reset    controls known in 600 cycles                 pass
   ==================  ===========================================  =======

The skew and spread grew over run 07 (0.743 and 0.412 ns), with 13% more
cell area on the same subtrees. The first ``make checks`` stopped at the
failing clock check, and the others were run again with ``make -k``.

Not checked
===========

The trials were not taken past global route, and their slack was not
compared with sign-off's.
