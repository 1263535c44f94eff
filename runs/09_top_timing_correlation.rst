.. ==========================================================================
.. 09_top_timing_correlation.rst: top-level stage timing against sign-off
.. ==========================================================================

=====================================================
Run 09: csr_top stage timing against sign-off
=====================================================

1 Cause
=======

The final stage of run 08 reported -2.021 ns of setup slack at the slow
corner, and sign-off read -1.242 ns on the same layout. Both figures were
reproduced by timing the final database of run 08 again in the layout tool,
once as the final stage does it and once on sign-off's own SPEF files, and
comparing every endpoint with sign-off's slack at the slow corner.

On sign-off's SPEF and without the aim's extra factors, the layout tool's
timer gave -1.242 ns, and the 100 worst sign-off endpoints agreed within
15 ps (mean -3 ps). The timer is therefore not the cause. Two faults in the
stage's setup were, and they pulled in opposite directions.

The aim was set for a sign-off with crosstalk. The stages set
``set_signoff_aim -ports 0``, which takes the tool's defaults on top of the
SDC's 5% derates: a factor of 1.15 on late data (clock gates are present),
crosstalk at twice the grounded coupling and a stacking term. Sign-off times
by the libraries' tables on one SPEF a corner, with the coupling counted as
ground. On sign-off's own SPEF these defaults read -4.456 ns.

The stage's extraction was lighter than sign-off's. The platform's wire
script sets each via layer to a tenth of the resistance that the technology
LEF gives it (Via1 to Via4 2 ohm instead of 20, TopVia1 0.4 instead of 4,
TopVia2 0.22 instead of 2.2), and the extraction takes the via layers'
values, so the stage's nets had a quarter of sign-off's total resistance.
Sign-off also scales its nominal extraction by 1.12 at the slow corner and
0.88 at the fast one (``*C_UNIT 1.12 PF`` in its slow SPEF), and the stage
used one nominal extraction for both corners. Against that, the layout
tool's extraction reads 3.7% more capacitance than sign-off's at nominal
(median over nets above 5 fF).

2 Fix
=====

The aim now names the factors of a sign-off by tables alone (share 1, early
1, coupling 1, stacks 0, ports 0), at every stage. Before each extraction of
the routed stages, the via layers get the resistance of the technology LEF
back. The timing of the route and final stages extracts once, writes the
SPEF, and reads a copy for each corner with its capacitance scaled by 1.08
at slow and 0.85 at fast. These are sign-off's 1.12 and 0.88 divided by the
3.7% offset measured on this layout. The routed repair extracts once for all
corners at nominal, which reads the worst setup ends 0.16 ns better than
sign-off (median of the 100 worst, fast hold within 23 ps). A setup margin
of 0.15 ns was tried there (section 5) and left router markers, so the
repair keeps a margin of zero.

3 Steps on the layout of run 08
===============================

Each row below is the final database of run 08, timed at the slow corner in
one session of the layout tool with 2 threads. The comparison takes the 100
endpoints with the worst setup slack in sign-off's slow-corner timing and
subtracts sign-off's slack from the stage's (negative is pessimistic).
The working tree rested on commit 3018f2a.

.. table:: Slow-corner setup, stage timing against sign-off (100 worst endpoints)

   ================================================  ========  ==========  =========  ==============
   Timing                                            WNS (ns)  Mean (ns)   Max (ns)   Within 50 ps
   ================================================  ========  ==========  =========  ==============
   final stage of run 08 (crosstalk aim)             -2.021    -0.959      1.208      0
   aim by tables, own extraction                     -0.352    +0.616      1.909      0
   and the LEF's via resistance                      -0.910    +0.160      0.331      2
   and sign-off's scale of 1.12                      -1.398    -0.060      0.156      25
   and the scale of 1.08 (committed)                 -1.255    +0.014      0.046      100
   sign-off's SPEF, aim by tables                    -1.242    -0.003      0.015      100
   sign-off                                          -1.242    --          --         --
   ================================================  ========  ==========  =========  ==============

The next table compares the whole design before and after the change,
with fast-corner hold taken the same way over sign-off's 100 worst hold
endpoints.

.. table:: Final-stage timing of the run 08 layout, before and after

   ==============================  ============  ============  ============
   Figure                          Before        After         Sign-off
   ==============================  ============  ============  ============
   setup WNS, slow (ns)            -2.021        -1.255        -1.242
   setup TNS, slow (ns)            -1,053.7      -139.7        -144.7
   failing setup endpoints, slow   1,379         449           442
   100 worst, mean difference      -0.959        +0.014        --
   100 worst, largest difference   1.208         0.046         --
   hold WNS, fast (ns)             +0.081        +0.058        +0.052
   100 worst hold, largest diff.   0.062         0.014         --
   ==============================  ============  ============  ============

The largest remaining difference of the nets lies in the four nets of the
H-tree on the wide rule (``clk``, ``clk_htree_root``, ``clk_htree_east`` and
``clk_htree_west``), which the layout tool extracts 41 to 48% heavier than
sign-off does. Taking sign-off's values for those four nets moved the worst
endpoint by 29 ps, so they are left as they are.

4 Nets without parasitics
=========================

The project's clock check had failed on 31 top-level drivers without
parasitics (15 in the flat design). Each of them drives no load, so there
is no wire to extract.

.. table:: Drivers without parasitics

   ==============================================  =====  =====  ===============================================
   Driver                                          Top    Flat   Cause
   ==============================================  =====  =====  ===============================================
   ``u_corr3/dl_out[0]`` to ``[15]``               16     0      the delay line ends at the last partition
   ``Q`` of ``u_rst_*.u_stable``                   3      3      the synchronizer stage drives ``Q_N`` alone
   ``Q`` of ``u_rst_clk.g_copy[1]`` to ``[12]``    12     12     as above, for each copy of the third stage
   ==============================================  =====  =====  ===============================================

In the flat design the partition's outputs are hierarchical pins, and the
drivers inside ``u_corr3`` have their own wire to the port. Sign-off's timing
session of run 08 counted 81,913 loaded nets and listed none without
parasitics. The check should count only drivers that have a load, and list
the others as unloaded outputs. A trial copy of the check passed on the run
08 files (31 and 15 unloaded outputs) and failed, at both scopes, on a top
SPEF from which the net of ``u_rst_clk.g_copy[1].u_stage/Q_N`` had been
removed.

5 Trial of the final stage
==========================

The final stage ran once with the new procedures on the routed database of
run 08, with 2 threads, in 24 minutes. The repair read -0.681 ns on its
nominal extraction, kept one of its four rounds, and ended at -0.680 ns.
The antenna step then placed about 300 diodes (5 in run 08), and the stage
ended with 45 router markers (19 shorts, 25 spacing, 1 cut short), and
the extraction reported 29 layout faults and kept no parasitics.

The timing stopped there, because the plain extraction stops on shorts. The timing now extracts with ``-allow_connection_faults``, so
that shorts and opens are left to the stage's own checks, as before. Timed
so, that layout read -0.924 ns (TNS -120.4 ns, fast hold +0.058 ns) with
81,644 cells. It is not usable, and the cause of the markers was not
found.

6 Not checked
=============

No layout from the changed flow has been through sign-off. The capacitance
offset of 3.7% was measured on the layout of run 08 alone. The earlier
stages, whose aim changed as well, were not run again here; run 10 is the
first layout made with them. The check of section 4 was tried on a copy and
is not yet in the project's checks, which still count the unloaded drivers.
