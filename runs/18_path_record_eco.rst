.. ==========================================================================
.. 18_path_record_eco.rst: path record rule as an ECO of the routed top
.. ==========================================================================

==========================================================
Run 18: the path record rule as an ECO of the routed top
==========================================================

The path record rule of release 1.2 cuts a path record only when a later
extraction overwrites an entry that the record has not yet sent, sends a
waiting record before a newer one, and sends a waiting record that a newer
one replaces as one cut beat, up to three of them counted (specification,
sections 3.10 and 3.11). A new layout of the changed netlist moved the free
placement of channel A and missed routing and the clock plan, so run 18
puts the rule into the routed top of run 15 as a functional ECO. Release
1.1 keeps that layout, which ``make`` still builds from the unchanged RTL.

The ECO was first built and signed off with the rule of run 16, which
differs only in replaced records. The figures of that form are kept in
section 6 for comparison. Everything else in this record is the rule of
release 1.2, built from a working tree whose files equal commit 03e9993,
with the base layouts copied from the build of the first form, which the
stamps accepted unchanged at ``THREADS=8`` and ``ECO_THREADS=4``.

1 Stage
=======

The RTL change is ``eco/path_record_rule.patch``. The path list's unit
testbench comes as ``eco/path_list_bench.patch``, which adds its files under
``tests/path_list``. ``make eco-top`` applies both to a copy in
``build/csr_top_eco/src`` and then runs the steps below on
``build/csr_top/6_final.odb``.

.. table:: Steps of the ECO stage

   ==========================  =============================================================
   Step                        What it does
   ==========================  =============================================================
   synthesis                   the patched RTL with the top's synthesis script, partition
                               as a black box
   cones                       ``scripts/eco_cones.py``: registers of ``u_extractor.u_list``
                               whose next state differs, found by simulating both netlists,
                               and their cones down to nets that the layout already has,
                               written as a patch module
   parasitics                  sign-off's SPEF of the released top
   patch timing                arrival of each patch input and required time of each output
                               on the released layout with sign-off's SPEF
   patch synthesis             the patch module against those times, less 0.8 ns for wires
   apply                       new cells and nets, dead gates swept, new cells placed for
                               least wire length with every start cell fixed, repair of the
                               new cells and touched nets with every start cell locked,
                               repair rounds on the late paths, legalization, incremental
                               global route, detailed route
   final                       antennas, fill, final views, chain lengths and GDS
   ==========================  =============================================================

Inside the path list, 37 registers change their next state and 4 are added
(``armed``, ``queued_armed`` and the two bits of ``replaced``). The cones
step wrote 28 data endpoints and 5 clock gate enables, with 123 gates in
the cones, 71 patch inputs and 31 outputs. Patch synthesis gave 141 cells
and ended 0.309 ns short of its own aim.

Synthesis of the new RTL frees ``ext_cut`` from the gate that it shares
with ``count[5:1]`` in the layout (``clockgate$_268``), and puts ``count``
and ``paths`` behind separate gates whose enables are equal. The first run
of the cones step stopped on this::

   eco_cones: register u_extractor.u_list.ext_cut$_DFFE_PN0P_ changes between a gated and a free clock

The step now gives a layout gate the OR of the new enables of the registers
behind it, a constant 1 where one of them is free, and puts a hold mux on
the data of each register whose own enable differs. ``clockgate$_268`` is
therefore tied on, and ``count[5:1]`` take five hold muxes. The clock tree
is not changed. The four added flops are scan flops on the clock leaf of
``cut_pending``, ahead of it in its scan chain, which grows from 2,684 to
2,688 flops.

2 Trials
========

The first apply step failed its own check because repair had moved two
start buffers (``rebuffer14250`` and ``rebuffer16075``) by one site::

   eco repair: 59 cells added by repair, 2 start cells moved
   Error: top_path_eco.tcl, 542 eco: legalization moved 2 cells of the released layout

Repair moves cells along late paths unless they are locked, so every start
cell now stays locked from the first repair until the new cells are
legalized. The late inputs of the patch, the write index from the maximum
tree and the deadline from the snapshot reader, arrive at 6.6 to 6.75 ns
over long wires of the released layout, which the first repair could not
touch. Later rounds open the nets of the released layout along the paths
that still miss the repair's margin of 0.25 ns at a changed endpoint, so
that repair may buffer them, while start cells keep their size and place.
The table gives the slack after repair on sign-off's SPEF with placement
estimates of the new nets, the routed flow's own figure and, where run,
sign-off's.

.. table:: Setup slack of the ECO trials, slow corner

   ============================================  ============  ==========  ==========
   Form                                          After repair  Routed      Sign-off
                                                 (ns)          flow (ns)   (ns)
   ============================================  ============  ==========  ==========
   one repair of the new cells and nets          -0.163        -0.269      --
   one round on late paths (17 nets)             -0.041        +0.043      -0.048
   one round, gate of ``index`` tied on          -0.064        -0.071      --
   up to three rounds (17, 24 and 12 nets)       +0.041        +0.061      +0.037
   ============================================  ============  ==========  ==========

The sign-off figure of the second form comes from a whole run that was
stopped after its slack check had failed. Its worst path ran from
``u_extractor.u_tree.stage3[18]`` through the released maximum logic and 7
patch gates to the enable of ``clockgate$_269``, which gates ``index``::

                       0.0606    0.0003    8.0017 ^ clockgate$_269/GATE (sg13g2_slgcp_1)
                                           7.9533   data required time
                                          -0.0484   slack (VIOLATED)

That gate sits high in the clock tree, so its enable is due about 0.4 ns
before the data of the flops behind it. Tying it on and moving its enable
to hold muxes on the data of ``index`` lost 0.02 ns, because the muxes and
the buffered enable took more than the later required time gave, and it was
not kept. On the kept form the third round opened 12 more nets and gained
nothing further.

3 Room and congestion
=====================

Before the first route the stage reads the placement and the released
top's congestion map in a window of 100 by 100 um around the changed
registers, at (1,718.4, 246.5) um in channel B::

   eco window at (1718.4, 246.5) um: rows 9836 um2, cells 53.5% of them, fill 4571 um2, 0 congested edges
   eco placement: 146 cells added, 58 removed, largest displacement 38.5 um

The ECO adds 2,967 um2 of cells and sweeps 499 um2, so it needs 2,468 um2
of the 4,571 um2 of fill in the window, and no start cell had to move.

4 Sign-off configuration
========================

``signoff/csr_top_eco.toml`` includes the top's locked limits, reads the
ECO's DEF and GDS, and takes the patched RTL's netlist as ``files.synth``
and ``designs/csr_top_eco.json``, which points at the patched copy, as its
design, so sign-off's own testbench runs on the patched RTL. Its
``[frozen]`` table starts from release 1.1's routed DEF and keeps ports,
pins, pin order, outline, clock tree and placement, with the 4 added flops
and the 58 swept cells as exceptions. ``make check-eco-frozen`` holds the
list to the stage's record and passed, and ``make test-eco-frozen`` saw it
fail on a record with one more removed cell.

The goals were set after the stage's first full run and one ``--only
frozen`` run of an earlier form, from the patch's 146 cells and 378 nets
routed again: at most 300 cells added, 0 moved and 800 nets rerouted.

5 Testbench runs on the patched RTL
===================================

``make bench-eco`` runs ``ci-bench`` on the patched copy with the ECO's own
pending list (``eco/pending``, which then held only ``dropstall_19``) and
``BENCH_WAIT_RUNS=pathwait_21``, then the path list testbench and its four
bad inputs. It passed in 3 min 50 s with the outcomes below.

.. table:: Testbench runs on the patched RTL

   =========================  ======================================================
   Run                        Outcome
   =========================  ======================================================
   first seven random runs    pass
   ``dropstall_19``           fails, listed: snapshot records 15 and 16 cut at their
                              63-chip deadlines, 507 errors, every path record whole
   ``drop63_20``              passes
   ``pathwait_21``            passes
   ``pathdrop_22``            passes
   ``pathreplace_23``         passes
   path list testbench        passes (2,400 records, 290 replaced)
   bad inputs of ci-bench     each fails as it must (early Doppler unload, extractor
                              that does not wait, bank read without grant, listed
                              run that passes, unknown listed run)
   path list bad inputs       each fails as it must (released list, list of run 16,
                              write of the next entry without a cut, count that
                              wraps)
   =========================  ======================================================

The bank read bad input had named its mutant by the path ``rtl/``, which
the file list of a patched copy does not hold, and now names it by
``BENCH_RTL``. The testbench of sign-off passed its 16 items on the patched
RTL in the whole run of section 6.

6 Results
=========

The table compares the released layout with both forms of the ECO. Sign-off
figures come from the whole run of each, the flow's from its stage reports.

.. table:: Released top against the ECO

   ==================================  =============  =============  =============
   Figure                              Run 15         Run 16 rule    Release 1.2
   ==================================  =============  =============  =============
   sign-off setup slack (ns)           +0.042         +0.002         +0.037
   sign-off hold slack (ns)            +0.094         +0.094         +0.091
   flow's setup WNS (ns)               +0.068         +0.023         +0.061
   flow's hold WNS, fast (ns)          +0.099         +0.099         +0.099
   cells added                         --             149            276
   cells removed                       --             46             58
   start cells moved                   --             0              0
   nets routed again by the stage      --             234            378
   nets rerouted, sign-off's count     --             465            613
   global route overflow               13             17             16
   router markers, antenna nets        0, 0           0, 0           0, 0
   ==================================  =============  =============  =============

A whole sign-off run of ``signoff/csr_top_eco.toml`` (``-j 8 --record``)
gave SIGNOFF PASS with 31 checks::

   PASS  slack        48 of 48 items passed, 390 s
   PASS  frozen       7 of 7 items passed, 623 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS csr_top_eco: 31 passed; not applicable: rebuilt, faults, record

The worst setup path is no longer the ECO's. It runs from
``u_combiner.wr_len[5]`` to ``u_extractor.u_maxima.g_block[30].entry[27]``
at +0.037 ns, a path of the released layout with no ECO cell on it. The
released top's worst path read +0.042 ns in run 15, and the 0.005 ns
between them was not traced. No path to a changed endpoint is among the
five worst of the clock ``clk``, the fifth at +0.049 ns. Hold is +0.091 ns at the fast corner, against +0.094 ns.
The goals read 276 cells added (at most 300), 0 moved (at most 0) and 613
nets rerouted (at most 800). Of the 276 cells, 141 are the patch's gates,
4 its flops, 1 a tie and 130 the repair's inverters and buffers. Sign-off
counts every net whose wires differ, so its 613 include the neighbours
that the router moved.

Equivalence of the routed netlist with the patched RTL passed in sign-off
and in ``make equiv-eco`` (144 s). Mutants caught 29 of 30 and 16 of 20 in
control logic, as for the first form. Survivor 17 still holds ``~queued``
at 1 in ``start_new`` of the path list, now in ``record_start & ~busy &
~queued``, and no testbench run tells it apart. The power figure rose from
102.888 to 103.034 mW. The main figures are recorded in
``runs/signoff.csv``.

The project's checks on the ECO's layout (``make checks-eco``) gave flat
setup +0.038 ns and hold +0.092 ns, register spread 0.266 ns, SRAM leads
0.333 to 0.429 ns, hold buffers 1.56% of the top and 0.67% of the design,
the four-state run of the patched RTL, and scan shift through all 21
chains, chain 16 with 2,688 flops. Electromigration passed on both levels,
and the top's worst figure is 0.178 mA/um on Metal1 against 1.0 mA/um.
A first run, started before sign-off had written its IR results, failed
only the top's electromigration items for want of the current files, and
the run above followed.

The bad inputs of the project's checks (``make test-checks`` with the ECO's
layout, sign-off folder, chains, hold list and design) each failed as they
must. The x-propagation bad input had named the output stage by the path
``rtl/``, so the step stopped on the ECO's file list, and it now takes the
file from the list of ``TOP_DESIGN``. It then failed as it must on the
patched and on the released RTL, with ``rec_kind`` unknown in 22 of 600
cycles.

7 Run time
==========

The times below are wall-clock, beside other jobs on the machine.

.. table:: Run times

   =============================================  ==========  ==============
   Step                                           Threads     Time
   =============================================  ==========  ==============
   ECO stage, cones to detailed route             4           1 min 30 s
   ECO final step, with both levels' GDS          4           1 min 46 s
   equivalence with the patched RTL               4           2 min 28 s
   ``make bench-eco``                             2           3 min 50 s
   whole sign-off run                             8           33 min 57 s
   project checks on the ECO's layout             4           26 min 12 s
   =============================================  ==========  ==============

8 Not checked
=============

* ``make signoff`` and ``make ci`` were not run whole. The ECO's stage,
  its sign-off run, ``make equiv-eco``, ``make bench-eco``, ``make
  checks-eco``, ``make check-eco-frozen`` and ``make test-eco-frozen`` were
  run by hand. ``bench-eco`` adds about 4 minutes to the ECO's part of CI,
  whose whole time beside the levels' checks was not measured, so its
  effect on the 30 minutes of CI is open.
* The stage was not rebuilt from an empty ECO folder for this form. After
  the scripts had been restored to the committed form, ``make eco-top``
  redid the cones, patch timing and patch synthesis and gave the same
  change script and DEF, by checksum.
* The ECO's own worst path at sign-off was not read, only that none is
  among the five worst paths of ``clk``.
* A repair round on the routed and extracted wires at sign-off's scale, as
  ``flow/top_timing_eco.tcl`` does for the released top, was not tried. The
  repair reads sign-off's SPEF with placement estimates of the new nets,
  which came within 0.007 ns of sign-off on the second form, where the
  routed flow's own extraction read 0.09 ns better than sign-off.
* The late-path rounds open 53 nets of the released layout for buffering.
  How many of the 130 repair cells sit on those nets was not counted.
* The goals were set after the stage's run, not ahead of it.
* Survivor 17 of the mutants is told apart only by the path list's own
  testbench, whose fifth bad input it is (119 errors). Sign-off's mutant
  check cannot count that bench.
* The kit's extra rule decks, the density rule and the stricter antenna
  deck were not run, as for run 15.

9 Release build (run 19)
========================

Release 1.2 was built from a fresh clone of commit 68584a4 into an empty
build folder beside the locked limit files, with ``make gds-corr views-corr
gds-top`` and then ``make release`` at eight threads. The release step
signed off both levels under the release bars, ran the ECO stage and its
sign-off beside the base layouts' checks and the testbench runs on the
patched RTL, wrote the hand-off views of the ECO's layout, and ran the
project's checks and their bad inputs on that layout. It ended with exit 0.

.. table:: Sign-off under the release bars, run 19

   ===============  ========  =============  ============  ============================
   Configuration    Checks    Setup (ns)     Hold (ns)     Not applicable
   ===============  ========  =============  ============  ============================
   ``csr_corr``     30        +0.349         +0.057        frozen, rebuilt, levels,
                                                           faults
   ``csr_top``      31        +0.042         +0.094        frozen, rebuilt, faults
   ``csr_top_eco``  32        +0.037         +0.091        rebuilt, faults
   ===============  ========  =============  ============  ============================

The lock check compared the locked limits at every level, and the record
check matched ``runs/signoff.csv``. The lines below are from the ECO's run::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  slack        48 of 48 items passed, 319 s
   PASS  frozen       7 of 7 items passed, 538 s
   PASS  lvs          12 of 12 items passed, 1702 s
   PASS  drc          3 of 3 items passed, 1869 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS csr_top_eco: 32 passed; not applicable: rebuilt, faults

The goals read 276 cells added, 0 moved and 613 nets rerouted, and the
ECO's IR drop is 0.0995% on ``VDD`` and 0.091% on ``VSS``. The stage gave
the same figures as in section 6, at eight threads where the ECO of
section 6 ran at four. The final DEF and GDS of all three layouts equal by
SHA-256 those of the builds of sections 1 to 6 and of release 1.1, so the
base still rebuilds release 1.1 byte for byte.

.. table:: Layouts of run 19

   ======================  ==============================  ==============================
   Layout                  DEF, SHA-256 (first 16)         GDS, SHA-256 (first 16)
   ======================  ==============================  ==============================
   ``csr_corr``            82450a38d3406e06                16c5db9a87ee757a
   ``csr_top``             d7a8033e4eaa23a5                1d308b806c4dfe73
   ``csr_top_eco``         ee95556bf185f00f                87088ee090f095f3
   ======================  ==============================  ==============================

The project's checks passed on the base layouts and on the ECO's. On the
ECO's layout they read flat setup +0.038 ns and hold +0.092 ns in ``func``,
tap spread 6 ps, skew 0.559 ns, register spread 0.266 ns, SRAM leads 0.333
to 0.429 ns flat, hold buffers 1.56% of the top and 0.67% of the design,
electromigration at most 0.178 of 1.0 mA/um (the top's Metal1), scan shift
through all 21 chains with chain 16 at 2,688 flops, and no unknown output
in the four-state run of the patched RTL. Every bad input of ``make
test-checks`` failed as it must on both layouts, and so did that of the
frozen list. ``make bench-eco`` passed every run but the listed
``dropstall_19``.

The hand-off (37 files, 712 MB) holds the partition as signed off and the
top as the ECO leaves it. Its manifest names the commit, the ECO's layout
and its start::

   csr_top    layout: build/csr_top_eco/6_final.def, the path record ECO (eco/) on the routed top build/csr_top/6_final.odb
              sign-off record build/signoff/csr_top_eco/report.json gives PASS; 6_final.def equal, 6_final.gds equal, ...
              start: routed top database 852f8bcd10be; scripts, constraints and RTL of every stage equal to HEAD

A copy of the kit's antenna deck, made stricter so that a diode joined
only by a higher metal does not count, which the repository does not hold,
found nothing in the GDS of ``csr_corr`` (8.5
minutes) nor in that of the ECO's top (44 minutes, one thread), both equal
to those of run 19.

.. table:: Run times of run 19, eight threads

   ===============================================  ==========
   Step                                             Time
   ===============================================  ==========
   flow of both levels to GDS and views             19 min
   sign-off of ``csr_corr``                         12 min
   sign-off of ``csr_top``                          32 min
   ECO stage and its sign-off, beside the base      35 min
   checks and the patched RTL's testbench runs
   hand-off and checks on the ECO's layout          27 min
   whole release step                               105 min
   ===============================================  ==========

Two faults of the ECO RTL were found after this build, both under recorder
stalls far beyond the allowance of the specification, section 9.1 (design
review, rows 40 and 41). They are not in this layout's fix, and their runs
``pathpromote_24`` and ``longstall_25`` are listed misses.

