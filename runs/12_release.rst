.. ==========================================================================
.. 12_release.rst: release 1.0 from a clean checkout
.. ==========================================================================

==========================================
Run 12: release 1.0 from a clean checkout
==========================================

1 Run
=====

Release 1.0 was built from a fresh clone of commit 8eaa112 into an empty
build folder, with the thread count of 8 that ``tools/tools.mk`` pins.
``make gds-corr views-corr gds-top`` built both levels from the RTL, and
``make release`` then ran sign-off at each level under its release bars
(``signoff run ... --release``), the hand-off views (``make handoff``) and
the project's checks. The layouts of both levels are byte for byte those
of run 11, since the flow's inputs are unchanged since commit 252da70.

.. table:: Steps of the release run

   ==========================================  ==========  ===============================
   Step                                        Time        Result
   ==========================================  ==========  ===============================
   synthesis and flow of both levels to GDS    16 min      DEF and GDS of both levels
                                                           equal to run 11 by SHA-256
   ``signoff run signoff/csr_corr.toml``       13 min      SIGNOFF PASS, 30 checks
   ``--release``, 8 cores
   ``signoff run signoff/csr_top.toml``        36 min      SIGNOFF PASS, 31 checks
   ``--release``, 8 cores
   ``make handoff``                            1 min       manifest of commit 8eaa112,
                                                           tree clean, both levels equal
                                                           to their sign-off records
   ``make checks test-checks``                 25 min      failed at 8eaa112 and was
                                                           run again at 2817adc, see
                                                           section 2
   ==========================================  ==========  ===============================

Both sign-off reports carry ``release: true`` and an empty list of checks
not run. The release bars compare each level's figures with
``runs/signoff.csv``, which run 11 wrote, and both record checks passed.

2 The project's checks
======================

At commit 8eaa112 every check that needs the two levels' netlists failed
with ``no result``, because ``check-netlists`` wrote its logs into a
``build/checks`` folder that a clean build does not yet have. Commit 2817adc
creates the folder first, and ``make -k checks test-checks`` was run again
on the same build from a clone updated to that commit. Only
``scripts/checks.mk`` differs between the two commits.

.. table:: Project checks of the release build (commit 2817adc)

   ==================================  ==================  ==============
   Check                               Measured            Limit
   ==================================  ==================  ==============
   tap spread, top and flat            55 ps, 51 ps        100 ps
   insertion, flat                     2.734 ns            5.1 ns
   skew, flat                          0.741 ns            0.8 ns
   register spread, top and flat       0.384 ns            0.3 ns
   SRAM clock lead, top                0.338 to 0.507 ns   0.3 to 0.5 ns
   SRAM clock lead, flat               0.302 to 0.529 ns   0.3 to 0.5 ns
   hold cells, top alone               1.49%               2%
   hold cells, whole design            0.64%               2%
   flat setup, func slow               +0.052 ns           0
   flat hold, shift fast               +0.046 ns           0
   loaded drivers without parasitics   0                   0
   electromigration, worst             0.374 mA/um         1.0 mA/um
   scan chains shifted through         21 of 21            21
   outputs unknown after reset         none                none
   ==================================  ==================  ==============

Every check passed but the clock arrivals, which fail on the register
spread and the SRAM clock lead as in run 11. The worst electromigration
figure is on the top's Metal1 (``VDD``). Every ``test-`` target saw its
check fail on its bad input. On the same layout, run 11 read
0.309 to 0.518 ns for the flat SRAM lead and +0.053 ns for flat hold. Both
checks read the parasitics of the sign-off run of their build, and the
cause of the difference was not looked into.

3 Sign-off figures
==================

The figures below come from the two release reports.

.. table:: Sign-off of release 1.0

   ==================================  ==============  ==============
   Figure                              csr_corr        csr_top
   ==================================  ==============  ==============
   setup WNS, slow (ns)                +0.349          +0.052
   hold WNS (ns)                       +0.057          +0.028
   synthesized cells                   25,778          50,485
   cell area (um2)                     521,667         1,397,834
   static IR drop                      0.060%          0.315%
   power, workload (mW)                18.1            104.3
   DRC markers, LVS                    0, pass         0, pass
   lines, branches covered             100%, 100%      99.27%, 98.61%
   mutants, all and control            100%, 90%       100%, 80%
   ==================================  ==============  ==============

The top's power counts the four partitions, each simulated as RTL.

4 Not run or open
=================

* The kit's extra rule decks were not run at the top (``[decks]`` in
  ``signoff/csr_top.toml``).
* The register spread and the SRAM clock lead window miss the
  specification's own plan figures (``signoff/pending``).
* Control mutants 92, 101, 103 and 105 survive at the top, and 92 and 106
  in the partition.
* The runs ``dropstall`` and ``drop63``, added after the release, fail on
  the released RTL. A decrease of L from 671 to 63 chips cuts the path
  record of snapshot q = 15 (specification, section 3.11).
