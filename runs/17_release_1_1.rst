.. ==========================================================================
.. 17_release_1_1.rst: release 1.1 from a clean checkout
.. ==========================================================================

==========================================
Run 17: release 1.1 from a clean checkout
==========================================

Release 1.1 is the layout of run 15: the partition of release 1.0 and the
top with the clock tree of run 15, its clock corrections after routing and
its data path ECO. Before the release, the change of the top's static drop
between runs 12 and 15 was traced to its cause (section 1), and the four
surviving control mutants of the top were given a test or a proof where
one could be found (section 4).

1 The top's static drop
=======================

Sign-off read a worst static drop of 3.78 mV (0.315%) on the top's ``VDD``
in run 12 and 1.19 mV (0.099%) in run 15. Both IR reports were compared.
The two runs analysed the same grid with the same feed: the special nets of
the two final DEFs are equal line for line, and the IR scripts that
sign-off wrote give the same ten source stripes on TopMetal2, the same
layer resistances and supply, and the same power of 18.127 mW for each of
the four partitions. The reports read as follows.

.. code-block:: text

   run 12   Total power      : 1.04e-01 W        run 15   Total power      : 1.03e-01 W
            Average IR drop  : 1.95e-04 V                 Average IR drop  : 1.70e-04 V
            Worstcase IR drop: 3.78e-03 V                 Worstcase IR drop: 1.19e-03 V
            Maximum current  : 8.10e-04 A                 Maximum current  : 8.10e-04 A
            Number of resistors: 541499                   Number of resistors: 540424

The worst point lies in both runs on the ``VDD`` rail at y = 593.46 um, in
the two rows just below the ``west_column`` region (y = 598.08 to
1,458.08 um), west of ``u_corr0``. In run 12 it is at x = 466 um, among
leaf buffers of the clock tree, and in run 15 at x = 692 um beside
``clkbuf_2_0__f_clk_tap0``. Every second rail reaches the TopMetal1 stripes
through a via stack every 75.6 um, so the drop at a cell follows the
current of its own rail. ``scripts/ir_rail_load.py`` sums the powers that
sign-off gave the cells on that rail.

.. table:: Load of the rail at y = 593.46 um, x = 0 to 918 um

   ==============================  ==============  ==============
   Figure                          Run 12          Run 15
   ==============================  ==============  ==============
   power drawn from the rail       1.976 mW        0.348 mW
   clock buffers on the rail       184             14
   worst 75.6 um segment           0.311 mW        0.095 mW
   worst drop on the rail          3.78 mV         1.19 mV
   ==============================  ==============  ==============

The cause is the clock tree of run 12. Its builder kept every cell that
joins no group out of the placement regions, so the leaf buffers of the
registers in the west column were legalized in the row at the region's
lower edge, where they drew 1.98 mW from one rail. Run 15 builds the trees
with the regions taken off and puts the buffers into their loads' groups
(``flow/top_htree.tcl``), so the rail carries 0.35 mW. The worst
segments differ by a factor of 3.3 and the worst drops by 3.2. The
resistor count differs because run 15 has 192 fewer cells with a power
figure (69,025 against 69,217). No layout
lost or gained a connection, and both figures are sign-off's reading of
its own layout, so nothing changed in the flow and no row was added.

2 Release run
=============

Release 1.1 was built from a fresh clone of commit 11a068c into an empty
build folder, with the thread count of 8 that ``tools/tools.mk`` pins.
``make gds-corr views-corr gds-top`` built both levels from the RTL, and
``make release`` then ran sign-off at each level under its release bars,
the hand-off views and the project's checks with their bad inputs.

.. table:: Steps of the release run

   ==========================================  ==========  =====================================
   Step                                        Time        Result
   ==========================================  ==========  =====================================
   synthesis and flow of both levels to GDS    18 min      DEF and GDS of both levels equal to
                                                           the signed-off layouts of run 15
   ``signoff run signoff/csr_corr.toml``       13 min      SIGNOFF PASS, 29 checks passed
   ``--release``, 8 cores
   ``signoff run signoff/csr_top.toml``        35 min      SIGNOFF PASS, 30 checks passed
   ``--release``, 8 cores
   ``make handoff``                            2 min       manifest of commit 11a068c, tree
                                                           clean, both levels equal to their
                                                           sign-off records
   ``make -k checks test-checks``              27 min      every check passed, and every
                                                           ``test-`` target saw its check fail
                                                           on its bad input
   ==========================================  ==========  =====================================

Both sign-off reports carry ``release: true`` and an empty list of checks
not run. The record checks compared the figures with ``runs/signoff.csv``,
which run 15 wrote, and passed (19 and 17 items). The lock check had
nothing to compare in the clean clone, which has no lock folder beside it,
and read N/A. It was run on its own on the
same commit in a checkout beside the lock folder, and passed at both
levels (2 of 2 items each).

The final DEF and GDS of both levels equal, by SHA-256, those that the
whole sign-off runs of run 15 (top) and of commit aa6fc58 (partition)
read.

.. table:: Layouts of release 1.1

   ===========================  ================================================================
   File                         SHA-256
   ===========================  ================================================================
   ``csr_top/6_final.def``      d7a8033e4eaa23a57f276f430d97ea5c69ab668a5b45ec08c73c98f2ccd6dec2
   ``csr_top/6_final.gds``      1d308b806c4dfe73b2d827956174430a64649eea50eff946121457d1e42ada31
   ``csr_corr/6_final.def``     82450a38d3406e06f768ee2793113515060e40583e11c7516dd4473dd3035f1f
   ``csr_corr/6_final.gds``     16c5db9a87ee757a4d40c3ebdc5dcc6784599c28b2b6f6aeb51a15d226630f9c
   ===========================  ================================================================

The hand-off manifest opens as follows.

.. code-block:: text

   commit     11a068c1414a (HEAD 11a068c1414a9cd2ce0203af55c5b63b8cd460d1), tree clean
   run        release from commit 11a068c

   csr_corr   GDS 16c5db9a87ee and DEF 82450a38d340 equal to the sign-off record
              build/signoff/csr_corr/report.json (verdict PASS), checked by hash
              views written from the final database b55cfc3afaeb, as the views stamp records
   csr_top    sign-off record build/signoff/csr_top/report.json gives PASS; 6_final.def equal,
              6_final.gds equal, csr_corr.lef equal, csr_corr_slow.lib equal,
              csr_corr_typ.lib equal, csr_corr_fast.lib equal

3 Figures
=========

The sign-off figures below come from the two release reports, and the
project's figures from the checks of the same run.

.. table:: Sign-off of release 1.1

   ==================================  ==============  ==============
   Figure                              csr_corr        csr_top
   ==================================  ==============  ==============
   setup WNS, slow (ns)                +0.349          +0.042
   hold WNS (ns)                       +0.057          +0.094
   synthesized cells                   25,778          50,485
   cell area (um2)                     521,667         1,397,885
   static IR drop                      0.060%          0.099%
   power, workload (mW)                18.1            102.9
   DRC markers, LVS                    0, pass         0, pass
   mutants, all and control            100%, 90%       100%, 80%
   ==================================  ==============  ==============

The top's power counts the four partitions, each simulated as RTL.

.. table:: Project checks of release 1.1

   ==================================  ==================  ==============
   Check                               Measured            Limit
   ==================================  ==================  ==============
   tap spread, top and flat            6 ps, 6 ps          100 ps
   insertion, flat                     2.611 ns            5.1 ns
   skew, flat                          0.559 ns            0.8 ns
   register spread, top and flat       0.266 ns            0.3 ns
   SRAM clock lead, top                0.334 to 0.430 ns   0.3 to 0.5 ns
   SRAM clock lead, flat               0.333 to 0.429 ns   0.3 to 0.5 ns
   hold cells, top alone               1.56%               2%
   hold cells, whole design            0.67%               2%
   flat setup, func slow               +0.043 ns           0
   flat hold, func and shift fast      +0.094 ns           0
   loaded drivers without parasitics   0                   0
   electromigration, worst             0.178 mA/um         1.0 mA/um
   scan chains shifted through         21 of 21            21
   outputs unknown after reset         none                none
   ==================================  ==================  ==============

The worst electromigration figure is on the top's Metal1 (``VDD``). Every
figure equals that of run 15, whose layouts these are.

4 Surviving mutants of the top
==============================

Sign-off's mutant check of the release still catches 30 of 30 mutants and
16 of 20 in control logic at the top. Of the four survivors, number 103 now
has a test. The mutant reads bank 3 of half 0 when no unit uses the word
(74 reads that no grant covers in the 63-chip case). The specification,
section 3.5, now states when a bank is read, and a checker bound into
``csr_snap_buf`` holds each bank's read enable to that rule in every
random-start run of ``make ci-bench``. On the mutant copy it fails (``make
test-bench-bank-read``). Sign-off's bench cannot hold this checker, since
the bench may not reach inside the design, so its count does not change.

Numbers 92, 101 and 105 gave no proof on their units either. A scope of
the extractor fed by the sequencer and the combiner, as the top feeds it,
gave no answer for 92 in 1,800 s. The extractor and the Doppler control
alone were found not equivalent for 105 and 101, on exactly the events
that the margins of tb/README.rst, section 8, rule out. These three stay
open with those margins.

5 Not run or open
=================

* The kit's extra rule decks were not run at the top (``[decks]`` in
  ``signoff/csr_top.toml``).
* The random-start runs ``drop63_20`` and ``dropstall_19`` fail on the
  released RTL, and the path list can drop a whole path record under a
  long recorder stall (specification, section 3.11).
* Control mutants 92, 101, 103 and 105 survive sign-off's check at the
  top, and 92 and 106 in the partition.
