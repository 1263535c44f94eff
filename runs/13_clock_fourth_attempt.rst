.. ==========================================================================
.. 13_clock_fourth_attempt.rst: clock plan figures, fourth attempt
.. ==========================================================================

==========================================================================
Run 13: subtrees built without the regions, and a clock ECO after routing
==========================================================================

Run 13 is the fourth attempt at the register spread and the SRAM clock lead
window of the specification's clock plan (section 13). It was built from a
working tree on commit 55ca208, whose RTL and scripts equal those of the
release (run 12), with the change in ``13_clock_eco.patch`` (``git apply``
from the root). The change met both figures in the flow's own report, but
sign-off's slack check failed on the new layout, so it was not taken into
the build and the release layout stays as it was.

1 Cause
=======

The flow's extraction of the run-12 layout (slow corner) gave the west
column's 858 registers a mean arrival of 2.577 ns against 2.483 ns for the
other 9,888, and all of the latest registers. Their leaf buffers stood on
the column's east and north edges, up to 400 um from the registers that
they drive. The tree builder keeps its buffers out of every placement
region, and legalization keeps out any cell that is not in the region's
group, so a buffer of registers that are held in a region is pushed to its
edge. The same held for the bank strips.

2 Fix
=====

* The regions and groups are lifted while the subtrees are built and put
  back after. Every new buffer whose loads all lie in one group then joins
  it, from the leaves upwards: 898 buffers.
* A clock gate that then stands more than 60 um from the root of its gated
  tree, which legalization has moved into its region, moves beside it: 8
  gates. On the netlist of run 14, without this step, a snapshot bank's
  address registers arrived 0.59 ns after the mean in the estimate, behind
  a gate 830 um away.
* The buffers of the clock tree are no longer taken out of the west
  column's group with the repair buffers before the timing repair.
* The quarters aim 0.15 ns below the partition's insertion (0.20 before),
  because the top's registers arrived about 0.04 ns before the partitions' in
  run 12, and the SRAM lead aims at 0.31 ns (0.35 before).
* A new stage after detailed routing measures the arrivals on the
  extracted wires and corrects them, in up to three rounds of a measuring
  and an applying session. A quarter late by more than 0.06 ns as a whole
  loses the delay-chain stage next to its tap. A branch late by more than
  0.14 ns first gets TopMetal1 and TopMetal2 on its long nets, and a branch
  still off takes its clock from another net of its subtree, at half the
  difference, while no more than 20 are off. An SRAM whose lead lies
  outside 0.32 to 0.48 ns moves one stage along its chain.

A first form of the stage measured and routed in one session. It reached a
register spread of 0.242 ns, but the timing repair of the final stage then
rerouted nets whose router patches the extraction had dropped, and the
spread returned to 0.401 ns. A form that moved every branch over 0.14 ns,
however many there were, and by the whole difference, overloaded the nets
that it moved them to, and the spread grew in each round to 1.527 ns. A
form without the quarter correction that moved up to 40 branches by half
the difference left quarter 0 late by 0.077 ns, with 52 branches off, and
a spread of 0.493 ns, so the quarter is the part to correct. A form with
the quarter and SRAM corrections alone reached 0.300 ns after its rounds,
and the final stage's repair then moved one branch 0.07 ns later (0.365 ns,
flow's final WNS +0.162 ns), so a correction must also follow the last
repair.

3 Results
=========

The figures below are the flow's own clock reports at the slow corner for
run 12's layout and for run 13.

.. table:: Clock figures of the flow, run 12 against run 13

   ============================  ============  =============  =============
   Figure                        Run 12        Run 13 routed  Run 13 final
   ============================  ============  =============  =============
   register spread (ns)          0.407         0.396          0.233
   SRAM lead (ns)                0.359-0.502   0.218-0.474    0.332-0.441
   skew (ns)                     0.768         0.713          0.550
   tap spread (ps)               35            21             11
   insertion, largest (ns)       2.757         2.767          2.601
   ============================  ============  =============  =============

The estimate of the H-tree stage read a register spread of 0.191 ns (0.331
in run 12), and the global route 0.226 ns. The stage after routing dropped
one chain stage of quarter 0, which was 0.073 ns late, moved four leaf
buffers that were 0.17 ns late and moved the clock driver of Doppler bank
2 two stages earlier, from a lead of 0.218 ns.

.. table:: Timing of the flow's stages, run 12 against run 13

   ==========================  ============  ============
   Figure                      Run 12        Run 13
   ==========================  ============  ============
   global-route WNS (ns)       +0.368        +0.433
   global-route overflow       29            13
   route stage WNS (ns)        -0.735        -1.401
   final WNS (ns)              +0.181        -0.111
   final hold WNS, fast (ns)   +0.038        +0.048
   final markers, antennas     0, 0          0, 0
   ==========================  ============  ============

Sign-off's slack check of the run-13 layout (``signoff run
signoff/csr_top.toml --only slack``, 228 s) failed:

.. code-block:: text

   FAIL  slack        47 of 48 items passed, 228 s
           fail setup/func/slow_1p08V_125C: -0.17727 ns (at least 0),
           u_doppler.u_unload.bank[2]$_DFFE_PN0P_/Q to
           u_doppler.u_unload.entry[0][34]$_DFFE_PN0P_/D; 17 of 24103
           endpoints miss, by 0.9584 ns in all
   figures: period_ns=6.45 setup_slack_ns=-0.17727 hold_slack_ns=0.058991

The misses are the Doppler unload's bank select into its entries (-0.177
to -0.134 ns) and the code write bus into ``u_corr3`` (-0.055 ns). The
flow's own worst path, -0.111 ns, runs from the maximum tree's ``stage3``
to snapshot bank 0's address registers, which the dropped chain stage made
0.07 ns earlier. The final stage's repair could not close it on the changed
clocks.

4 Open
======

The clock plan figures stay in ``signoff/pending``. A fifth attempt would
keep the H-tree stage's change and the quarter and SRAM corrections, run
them again after the final repair, and give the paths that the corrected
clocks shorten a repair of their own before sign-off. The project's checks
were not run on these layouts, and no sign-off check other than the slack
check above was run on them.
