.. ==========================================================================
.. 16_top_density.rst: path record rule laid out at a lower density
.. ==========================================================================

===========================================================
Run 16: the path record rule at a placement density of 0.55
===========================================================

The path list of run 14 cuts a path record only when a later extraction
overwrites an entry that the record has not yet sent, and sends a waiting
record before a newer one (specification, section 3.10). Its RTL passed
the testbench, but the top's global route of the new netlist overflowed on
121 edges before repair and 214 after, against the make file's limit of
50. Run 16 finds the cause in the placement of channel A and lays the
netlist out at a lower placement density. It was built from working trees
on commit 7ed7b36 with the rule's commits of run 14 restored, and is not in
the build. ``16_path_record_density.patch`` holds the rule, its testbench
and documents, the density and the bank strip change of section 4
(``git apply`` from the root on the commit that adds it). The bench steps
of ``tools/bench.mk`` come with commit 6c3c047, and the ``drop63_20`` row
of ``signoff/pending`` goes with them.

1 Cause
=======

The top was placed at a target density of 0.65. The cells of channel A
then stood at 55 to 65% in most of its 200 um bins, at the target, in both
netlists. With the new netlist, the placer moved the extraction terms
(``g_term`` and ``read_data`` with their logic, about 56,000 um2) from the
snapshot row's gap to x = 1,400 to 2,400 um, and the path list from the
west end of channel B into the gap. The read data of all eight banks then
ran west through channel A over banks 2 and 3. The global router's own diagnostic
named 5% of the die above what detailed routing can fill, with a lower
density as the remedy.

The placement of channel A is not stable under small changes of the
netlist. Each trial below was judged at global route on both netlists, the
released one (N0) and the one with the new path list (N1).

.. table:: Global route of the trials, overflow before and after repair and WNS after repair

   ==================================================  ==================  ==================
   Placement                                           N0                  N1
   ==================================================  ==================  ==================
   density 0.65 (released)                             27/29, +0.368 ns    121/214, -1.676 ns
   terms held in the gap and channel A above it        57/55, +0.249 ns    159/175, +0.125 ns
   terms held in the gap alone                         61/60, +0.459 ns    77/86, -3.253 ns
   congestion of the placer from the global router     22/23, +0.341 ns    47/77, -2.795 ns
   the same, terms held in the gap and channel A       196/267, -1.330 ns  84/91, +0.002 ns
   the same, path list held in channel B's centre      509 before repair   483 before repair
   placement without timing weights                    105/105, +0.334 ns  46/48, -0.607 ns
   density 0.55                                        16/15, +0.523 ns    38/36, +0.318 ns
   ==================================================  ==================  ==================

Regions for single units moved the congestion to the region's edge or
lengthened other paths. A region that held the Doppler units, the
snapshot reader and the path list in channel B left the placed WNS at -8.2
and -6.4 ns, and was stopped.

2 Fix
=====

The top is placed at a target density of 0.55. The placer spreads the
cells of channel A further into the snapshot row's gap, the ends of the
rows and the east end of the partition band, and both netlists then route
within the limit with more slack at global route than the release had.

The routed repair as released then ended at -0.012 ns in the flow, and
sign-off's slack check read -0.086 ns on 8 endpoints. The flow's final
report reads about 0.1 ns more slack than sign-off on long nets (run 15).
Two further forms of the repair were tried on a working tree without the
clock changes of run 15.

.. table:: Routed repair of the new netlist, without the clock changes of run 15

   ==========================================  ============  ==============================
   Repair                                      Final WNS     Sign-off, setup
   ==========================================  ============  ==============================
   4 rounds (released)                         -0.012 ns     -0.086 ns, 8 endpoints
   more rounds, small gains                    +0.068 ns     -0.024 ns, 1 endpoint
   more rounds, small gains, worst paths       +0.191 ns     +0.076 ns, none
   ==========================================  ============  ==============================

The misses of the first two were bank 7's read data to the extractor's
peak word, over 3.9 mm, the code bus and a scan input to ``u_corr3``, the
record data and three paths of a few picoseconds. The code bus misses came
from repair inverters of the smallest size on a 3.5 mm net. The last form
doubled the final stage's time, and the clock ECO of run 15 already
repairs the paths that sign-off reads short at sign-off's extraction
scale, so the build keeps the repair as released and takes run 15's ECO.

3 Results
=========

The figures below are the flow's own reports at the slow corner, for the
new netlist, on the working tree with the last form of the repair and
without the clock changes of run 15.

.. table:: Flow figures of the new netlist, run 14 against run 16

   ==========================  ============  ============
   Figure                      Run 14        Run 16
   ==========================  ============  ============
   placed WNS (ns)             -1.406        -2.321
   global-route overflow       121/214       38/36
   global-route WNS (ns)       -1.676        +0.318
   route stage WNS (ns)        --            -1.037
   final WNS (ns)              --            +0.191
   final hold WNS, fast (ns)   --            +0.041
   final markers, antennas     --            0, 0
   ==========================  ============  ============

A whole sign-off run of that layout passed setup (+0.076 ns), hold (+0.044
ns) and every other check that it reached, the mutants among them with the
same four control survivors as the release, except LVS. LVS read a GDS that had
not been written again after the last final stage, and the run was stopped
before DRC, so neither says anything about that layout.

4 With the clock changes of run 15
==================================

The new netlist at density 0.55 was built once more with the clock
changes of run 15 and the repair as released. The placement was the same,
but global route overflowed on 63 edges before repair and 61 after, over
the corner of snapshot bank 3 and in the bank strips, where the subtree
buffers that joined the strips' groups had added cells. With those buffers
kept out of the strips, which are 30 um high so that a buffer beside one
stays near its registers, the overflow fell to 39. The build then missed
both the clock plan and timing.

.. table:: Stages of the combined build, flow's own reports at the slow corner

   ==================================  ============
   Figure                              Value
   ==================================  ============
   global-route overflow               39/39
   global-route WNS (ns)               +0.340
   route stage WNS (ns)                -1.729
   register spread, first correction   0.410 ns
   routed repair WNS (ns)              -0.280
   register spread, second correction  0.298 ns
   SRAM lead, second correction        0.323-0.423 ns
   ECO, before and after (ns, 1.12)    -0.598, -0.199
   ECO changes                         3,097 cells added, 1,064 resized
   final WNS (ns)                      -1.103
   ==================================  ============

The first correction did not settle. One clock gate's branch moved to a
neighbouring net in one round and back in the next, by 0.157 and then
0.226 ns, and the spread stayed at 0.410 ns. The ECO then had 0.6 ns to
repair where run 15 had 0.23, and its 10,547 reconnected pins, routed
without extraction, left the final stage at -1.103 ns. Sign-off was not
run on this layout. The clock changes of run 15 therefore went into the
build with the released netlist, and the path record rule stays out of
it.
