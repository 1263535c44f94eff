.. ==========================================================================
.. 11_top_setup_closure.rst: top setup, limits and subtree balance closed
.. ==========================================================================

=====================================================================
Run 11: csr_top repaired with margins, leaf buffers of the tree moved
=====================================================================

1 Cause
=======

Sign-off's slack check of run 10 read -0.307 ns at the slow corner on 195
endpoints. Three classes of path missed, all on wires of several
millimetres: the code write bus from ``u_config`` in the west end to
``u_corr3`` (-0.307 ns), the combiner's ``wr_len`` to the block maxima in
the east end (170 endpoints, -0.249 ns), and the maximum tree's
``stage3`` to the address registers and clock gates of snapshot banks 0
and 1 (-0.282 ns). In each, one large inverter drove a net of 2.5 to
2.8 mm on Metal5, and the wire alone took up to 1.8 ns.

The flow's stages had seen these paths close. The repair on the global
routes reached +0.096 ns, the routed layout then read -0.358 ns, and the
routed repair stopped at +0.026 ns on its own nominal extraction, which
sign-off reads with 12% more capacitance at slow. The same gap left a
configuration net to ``u_corr3`` at 3.116 ns of slew and two repair
buffers 2% over their load limit.

The register spread (0.613 ns in the flow's final report) came from the
subtree of tap 0, the widest quarter. The tree builder gave it 7 to 10
levels, 433 ps of skew at its own estimate, and its registers in the
north-west corner of the west column (``u_front``) arrived up to 0.36 ns
after the quarter's mean before routing and 0.42 ns after it once routed.

2 Fix
=====

* The repair on the global routes aims 0.30 ns above zero, for the
  0.45 ns that run 10 lost from the global routes to the extracted wires.
* The routed repair aims 0.35 ns above zero and holds slews below 2.2 ns
  (2.507 ns less the 12% of sign-off's scaling). It also takes the hold
  bound that scan shift gives the down-converter and recorder inputs
  (0 ns, against 0.1 ns in the functional mode), because the flow times
  the functional mode alone and a first layout missed shift hold by
  0.4 ps at ``smp_data[14]``.
* The H-tree stage moves a leaf buffer whose registers arrive more than
  0.08 ns from its quarter's mean onto a nearby net of the same subtree
  (within 250 um) that makes up the difference, in three rounds, each
  move undone where it does not help. The rounds kept 34 of 43, 6 of 46
  and 1 of 37 moves.
* The flow's hold-cell list counted every buffer that the repairs made
  from the start of setup repair. Buffers of setup and limit repair
  (``fanout``, ``rebuffer``, ``load_slew``, ``wire``) are no longer
  counted. Run 10's list of 1,777 held 56 of them, and the trials with
  the margins above about 1,000.

A trial that gave ``repair_design`` a longest wire of 800 um at placement
buffered 1,531 nets and read -9.067 ns at placement and -4.032 ns after
the tree (run 10: -2.227 and -1.932), because the placement estimate
prices the long nets as fast. It was dropped.

3 Results
=========

The flow ran from placement to the final stage with 8 threads. The figures
are the flow's own stage reports at the slow corner, with hold at the fast
corner.

.. table:: Stage reports, run 10 against run 11

   ==========================  ============  ============
   Figure                      Run 10        Run 11
   ==========================  ============  ============
   placed WNS (ns)             -2.227        -2.227
   clock tree stage WNS (ns)   -1.932        -3.117
   global-route overflow       34            29
   global-route WNS (ns)       +0.096        +0.368
   route stage WNS (ns)        -0.358        -0.735
   route stage markers         1             0
   final WNS (ns)              -0.217        +0.181
   final hold WNS, fast (ns)   +0.062        +0.038
   final markers, antennas     0, 0          0, 0
   top cells                   69,293        69,197
   top cell area (um2)         1,419,062     1,397,834
   hold cells (flow's list)    1,777         1,485
   hold cell area (um2)        23,799        20,838
   ==========================  ============  ============

.. table:: Clock arrivals, flow report at the slow corner

   ============================  ============  ============  ============
   Figure                        Run 10 final  Run 11 tree   Run 11 final
   ============================  ============  ============  ============
   tap spread (ns)               0.014         0.014         0.035
   register spread (ns)          0.613         0.331         0.407
   SRAM lead (ns)                0.378-0.513   0.310-0.397   0.359-0.502
   insertion, largest (ns)       2.968         2.428         2.757
   skew (ns)                     0.978         0.598         0.768
   ============================  ============  ============  ============

Two trials on the global routes of this run without the moved leaf
buffers were judged by sign-off's slack and electrical checks. With the
routed repair at 0.20 ns they read -0.084 ns on 16 endpoints and one pin
at 2.511 ns of slew. With 0.35 ns and the 2.2 ns slew limit they read
+0.0004 ns, hold +0.012 ns and no electrical miss.

The first full sign-off run of the top on this layout (``signoff run
signoff/csr_top.toml --record``, 8 cores, 48 minutes) passed 29 checks and
failed one. Its level check read the partition's report of the run before,
which failed only because a pending row of its record check had nothing
left under it. The partition's full run then gave SIGNOFF PASS, and the
top's full run was made again (6 cores, 47 minutes) and gave SIGNOFF
PASS with 31 checks passed, its record check among them.

.. table:: Sign-off of the top, run 10 against run 11

   ==================================  ==============  ==============
   Figure                              Run 10          Run 11
   ==================================  ==============  ==============
   setup WNS, slow (ns)                -0.307          +0.052
   failing setup endpoints             195 of 24,103   0 of 24,101
   hold WNS (ns)                       +0.056          +0.028
   slew, capacitance (slow)            15, 2 over      0, 0 over
   static IR drop, VDD                 --              0.315%
   power, typical (mW)                 --              104.3
   DRC markers, LVS                    --              0, pass
   ==================================  ==============  ==============

The worst setup path now runs from ``u_front.u_sequencer.s2_valid`` to
``dl_en3``, and the worst hold is shift mode at the fast corner, from
``smp_data[8]`` into ``u_front.in_data[8]``.

The project's checks (``make checks``) on this layout read the figures
below at the slow corner, with the parasitics of the sign-off run.

.. table:: Project checks of run 11

   ==================================  ==================  ==============
   Check                               Measured            Limit
   ==================================  ==================  ==============
   tap spread, top and flat            55 ps, 50 ps        100 ps
   insertion, flat                     2.733 ns            5.1 ns
   skew, flat                          0.742 ns            0.8 ns
   register spread, top and flat       0.384 ns            0.3 ns
   SRAM clock lead, top                0.338 to 0.507 ns   0.3 to 0.5 ns
   SRAM clock lead, flat               0.309 to 0.518 ns   0.3 to 0.5 ns
   hold cells, top alone               1.49%               2%
   hold cells, whole design            0.64%               2%
   flat setup, func slow               +0.052 ns           0
   flat hold, shift fast               +0.053 ns           0
   loaded drivers without parasitics   0                   0
   scan chains shifted through         21 of 21            21
   ==================================  ==================  ==============

4 Not checked
=============

The register spread and the SRAM clock lead window miss the
specification's own figures, and stay open after this third attempt. The
electromigration check passed on every layer of both levels, worst 0.374
of 1.0 mA/um on the top's Metal1. ``make ci`` ran from a
clean clone of commit 87f599b and passed in 22 minutes. The leaf moves
were judged at the H-tree stage only against the same stage without them,
with no second draw.
