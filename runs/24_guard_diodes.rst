.. ==========================================================================
.. 24_guard_diodes.rst: guard diodes placed before global route
.. ==========================================================================

==================================================
Run 24: guard diodes placed before global route
==================================================

Run 23 gave the top's routed layout its guard diodes in the final stage,
where 795 of 839 found no free site within 40 um, and left the partition
without a diode. The gate ``_058403_/C`` (``net15938``) read 183.9 there,
and 225 on another build whose route was longer, against the technology
LEF's limit of 200. Run 24 places the diodes before global route at both
levels, lays both levels out again and signs them off. The kept layouts
were built in a working build whose files equal commit 71ae352, and run
25, the release build of release 1.4, made them again byte for byte.

1 Cause
=======

The legalizer keeps a cell out of an inclusive region unless the cell
belongs to the region's group. Every SRAM of the top has a bank strip, a
region 30 um deep along its pin edge behind a 10 um halo, and the logic of
the west column and the output stage sits in unit regions. A guard diode
put beside an SRAM pin or beside a gate in a strip joined no group, so the
legalizer moved it out of the strip, 40 to 189 um away, and the final
stage took it out again. On run 23's routed database, the same 839 guard
diodes all stayed within 40 um once each joined the group of the region
beside its spot, against 44 before:

.. code-block:: text

   PROBE guards 839 kept 44 dropped 795        (run 23, no group)
   PROBE guards 839 kept 839 dropped 0         (the same layout, each diode in its region's group)

The partition's flow placed diodes only by the router's repair, which
passed gates just under the limit, and the top's final stage had stopped
running that repair when the router's check found a violation.

2 Fix
=====

``flow/antenna.tcl``, at both levels before global route:

* A diode goes beside each SRAM input that logic drives, each gate that an
  SRAM or a partition drives, and, in the partition, each input port. The
  top no longer places diodes at the partitions' inputs, which are now
  protected inside. SRAM pins held by a tie cell are left out, and so is
  a clock pin whose buffer stands within 40 um.
* A diode joins the group of the gate beside it, or of the region within
  10 um of its spot. A gate's diode stands at the gate's edge that faces
  the net's driver, on the way that the net takes anyway.
* The diodes are legalized with every other cell locked. A diode that
  lands more than 40 um from its spot goes back to it, and the movable
  cells within 20 um of the spot are legalized with it, clock tree cells
  excepted. A diode still far is taken out and counted.

``flow/antenna_routed.tcl``, in both final stages: the same guard diodes
for cells added since global route, a diode beside each SRAM clock pin
whose buffer stands over 40 um from the pin (box to box, as ``make
check-guard-diodes`` measures), up to three rounds of diodes beside the
gates over half the limit whose net has 0.1 ns of setup slack (clock nets
whatever their slack), and the router's repair whenever its check finds a
violation, whatever the slack. The routed repair then runs once more,
for slew and load, since the diodes' routes push some neighbouring nets
round crowded spots (section 4.3). Each gate left over half the limit
after that is written to ``reports/6_final_antenna_left.txt`` with its
ratio and reason.

Two faults met on the way were mended as well:

* The top's floorplan gave the threshold setting ``cfg_threshold`` to the
  west column. The search that fills the unit groups then gave the column
  the extractor's 16-bit compare of the peak power against it, and the
  extractor's paths to the snapshot banks' address registers ran through
  the column and back (about 9 mm). After the routed repair they missed by
  0.449 ns. The setting now stays free, and the compare with it.
* The data path ECO's apply session stopped (ODB-0370) where the repair
  had buffered the net in front of an SRAM's ``dont_touch`` delay cell. It
  now lifts the mark for that one reconnection.

3 Layouts tried
===============

Every trial ran the flow from the changed stage on. The table gives the
top at global route, after the repair there, and where the run ended.

.. table:: Trials of run 24 (flow's own reports)

   ==================================================  ========  ===============  ========================
   Trial                                               Overflow  WNS at groute    End
   ==================================================  ========  ===============  ========================
   gate diodes at the gate's far edge                  140       -0.192 ns        stopped at the overflow
   the same placement without any diode                84        +0.328 ns        scratch
   diodes facing the driver, partition port diodes     39        +0.361 ns        final -0.449 ns
   every gate reading a free register left free        239       -0.229 ns        stopped at the overflow
   the same with a 50% blockage over channel A         110, 400  +0.103 ns        stopped at the overflow
   the same with routability-driven placement          239       -0.229 ns        no change at all
   compare gates moved out of the column after CTS     52        +0.270 ns        routed -2.913 ns
   threshold setting free (kept)                       63        +0.197 ns        final +0.216 ns
   clock diodes judged from the pin at global route    74        +0.100 ns        final -0.000 ns
   ==================================================  ========  ===============  ========================

The trial that moved the released gates to the middle of their nets after
the clock tree left their fan-out in the column, and a moved ``a22oi_1``
drove a 3.5 ns wire after detailed route. The last trial judged the SRAM
clock pins from the pin already at global route; it added 6 diodes there,
and the new route closed at -0.000 ns, so that judgement was moved to the
final stage of the kept layout.

The overflow counts the edges over the capacity left after the layer
adjustments; the flow stops above 80. In every trial the overflow sat in
channel A above the westerly snapshot banks beside the gap, where run 21
had 64. Diodes alone did not cause it: without any diode, the placement
of the first row gave 84 against 140, and that of the second blockage 386
against 400.

4 Results
=========

4.1 Flow
--------

.. table:: Diodes of run 24

   ==================================================  ========  ========
   Step                                                csr_corr  csr_top
   ==================================================  ========  ========
   guard diodes before global route                    108       1,610
   guard diodes without a site within 40 um            0         0
   guard and clock-pin diodes in the final stage       0         67
   gates over half the limit, rounds 1 / 2 / 3         47 / 0    1,152 / 38 / 35
   gates left over half the limit                      0         33
   highest ratio by the router's count                 98.2      187.9
   diodes in the final layout                          155       2,671
   ==================================================  ========  ========

Every gate left over half the limit has a diode beside it that the router
joined on a layer above the one where the ratio builds up; a second diode
beside it would join the same way. None was left for want of slack or of
a site. Section 5 lists them.

The partition's final stage reported setup +0.199 ns and hold +0.076 ns
(release 1.3: +0.199 and +0.070 ns). The top's reported setup +0.216 ns
and hold +0.090 ns with no router marker and no violation by the router's
check, before and after the last repair of limits, which changed 10 cells.
The top has 74,408 cells without fill (run 23: 70,231). The final DEF and
GDS are a226160c and 2b964e84 at the top, 291b2def and 76331dd3 for the
partition (SHA-256). The gate ``_058403_/C`` now reads 37.6 on TopMetal1
by the router's count (net ``net16201``), under half the limit, on a
shorter route.

4.2 Checks
----------

``make check-guard-diodes`` passes at both levels. On the layouts of
commit d59da22 it failed 108 of 108 pins of the partition and 1,461 of
1,616 of the top.

.. code-block:: text

   PASS  guard_diodes corr: 108 pins at 1 blocks, each with a diode within 40 um
   PASS  guard_diodes top: 1616 pins at 20 blocks, each with a diode within 40 um

``make check-antenna`` passes at both levels of the release build
(run 25). The partition has no gate from 100, where release 1.3 had 42 up
to 199.5. The top has 33 from 100, the same gates as the router's count of
section 5, where run 23 had 199 including the partition's:

.. code-block:: text

   PASS  antenna csr_corr: no gate at or over 200 (0 reported from 100)
   NOTE  antenna csr_top: rebuffer10387/A (sg13g2_inv_1, net net10388): 187.9 on Metal3
   PASS  antenna csr_top: no gate at or over 200 (33 reported from 100, highest 187.9)

Every other check of ``make checks`` passed on these layouts, with the
parasitics of the sign-off runs of section 4.3: flat setup +0.160 ns and
hold +0.086 ns, insertion 2.668 ns, skew 0.600 ns, tap spread 6 ps flat
and 11 ps at the top, register spread 0.279 ns, SRAM lead 0.318 to 0.441
ns flat, hold area 0.66% of the design and 1.49% of the top, worst
current 0.280 mA/um on the top's Metal1, all 21 chains shift, and no
unknown output after reset.

4.3 Sign-off
------------

``csr_corr`` was signed off on the layout of commit 1d3694d with
``--record``, and ``csr_top`` twice, each with ``--record``. Neither was
under the release bars. The lock check passed at both levels.

The first top run, on the layout of commit 1d3694d, failed one check:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 270 s
         fail slew/func/slow_1p08V_125C: 2 pins over; worst u_snap_buf.g_bank[1].u_sram.mem_din[0]$_DFFE_PN0P_/D
              2.603 ns (at most 2.507), guard_diode_1788/A 2.602 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer6718/Y 315 fF (at most 300)

Neither net had been over a limit after the data path ECO. The routes of
the final stage's diodes pushed them round crowded spots, and the flow's
extraction reads 3.7% less capacitance than sign-off's. The final stage
now runs the routed repair once more for slew and load after the diodes
(commit 71ae352). It changed 10 cells and left setup in the flow's report
at +0.216 ns. An extraction of the final layout scaled by sign-off's 1.12
showed both pins over their limits on the first layout and no pin over a
limit on the second. The first run's other checks passed, DRC, LVS and
the antenna check among them, with setup +0.166 ns and hold +0.086 ns.

The second top run, on the layout of commit 71ae352, passed:

.. table:: Sign-off of run 24

   ==================================  ==============  ==============
   Figure                              csr_corr        csr_top
   ==================================  ==============  ==============
   verdict                             SIGNOFF PASS    SIGNOFF PASS
   checks passed                       29              30
   setup slack, ns                     +0.350          +0.166
   hold slack, ns                      +0.058          +0.086
   static IR drop                      0.060%          0.178% (2.14 mV)
   power at typical, mW                18.1            104.6
   cell area, um2                      522,511         1,464,807
   mutants caught, all / control       30 of 30 /      29 of 30 /
                                       18 of 20        16 of 20
   ==================================  ==============  ==============

.. code-block:: text

   SIGNOFF PASS csr_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  electrical   19 of 19 items passed, 269 s
   PASS  antenna      1 of 1 items passed, 155 s
   SIGNOFF PASS csr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Run 23's top read setup +0.057 ns and hold +0.080 ns at sign-off.

5 Gates left over half the limit
================================

The top's final stage leaves these 33 gates between half the limit and
the limit by the router's count, each with a diode of its net within 40 um
that the router joined above the layer named. None was left for want of
slack or of a site. The partition leaves none.

.. table:: Gates of csr_top over half the antenna limit after the final stage (run 24)

   ================================================================  ===========================================  =====  =========
   Gate                                                              Net                                          Ratio  Layer
   ================================================================  ===========================================  =====  =========
   ``rebuffer10387/A``                                               ``net10388``                                 187.9  Metal3
   ``hold46923/A``                                                   ``net21179``                                 185.7  Metal2
   ``_062867_/A2``                                                   ``u_extractor.write_data[56]``               172.3  Metal3
   ``u_snap_buf_g_bank_0_u_sram_u_macro_dly_A_DIN_11_20407/A``       ``u_snap_buf.g_bank[0].u_sram.mem_din[11]``  158.6  Metal3
   ``remap23090/A1``                                                 ``net28948``                                 148.7  Metal2
   ``_058009_/A1``                                                   ``u_doppler.u_unload.entry[3][15]``          148.3  Metal3
   ``u_snap_buf.g_bank[4].u_sram.mem_din[7]$_DFFE_PN0P_/SCD``        ``u_snap_buf.g_bank[4].dout_q[14]``          147.0  Metal3
   ``u_snap_buf.g_bank[7].u_sram.mem_din[23]$_DFFE_PN0P_/D``         ``_024185_``                                 145.8  Metal3
   ``clockgate$_695/GATE``                                           ``_006339_``                                 145.2  Metal2
   ``u_doppler.g_lane[2].u_lane.twiddle[1]$_DFF_PN0_/D``             ``net13430``                                 145.0  Metal3
   ``u_extractor.write_data[92]$_DFFE_PN0P_/SCD``                    ``u_extractor.write_data[95]``               144.3  Metal2
   ``_063231_/B1``                                                   ``net19877``                                 141.3  Metal3
   ``output21167/A``                                                 ``net21168``                                 136.1  Metal2
   ``output21172/A``                                                 ``net21173``                                 129.8  Metal3
   ``_070101_/A2``                                                   ``u_combiner.g_block[29].entry[15]``         129.6  Metal2
   ``u_snap_buf.g_bank[0].u_sram.mem_din[26]$_DFFE_PN0P_/D``         ``_024261_``                                 129.4  Metal3
   ``_062920_/A2``                                                   ``u_extractor.write_data[103]``              124.3  Metal3
   ``u_doppler.g_lane[1].u_lane.mem_addr[7]$_DFF_PN0_/D``            ``net8743``                                  123.2  Metal3
   ``u_extractor.u_list.g_entry[13].peak[12]$_DFFE_PN0P_/D``         ``net14785``                                 121.0  Metal4
   ``u_extractor.u_list.g_entry[10].peak[19]$_DFFE_PN0P_/D``         ``net6332``                                  119.4  Metal2
   ``_061860_/A1``                                                   ``u_extractor.u_tree.g_stage1[0].node[2]``   112.4  Metal2
   ``u_front.u_track.prod_b_lo[1]$_DFF_PN0_/D``                      ``_015479_``                                 110.2  Metal2
   ``_059386_/A2``                                                   ``_020464_``                                 110.0  Metal3
   ``u_snap_buf_g_bank_0_u_sram_u_macro_dly_A_ADDR_7_20437/A``       ``net19726``                                 109.2  Metal3
   ``_063371_/A2``                                                   ``u_extractor.write_data[78]``               108.7  Metal3
   ``_071308_/A2``                                                   ``net21615``                                 106.4  Metal2
   ``u_snap_buf_g_bank_6_u_sram_u_macro_dly_A_ADDR_0_20670/A``       ``u_snap_buf.g_bank[6].u_sram.mem_addr[0]``  106.1  Metal3
   ``u_doppler_g_lane_5_u_lane_u_bank_u_macro_dly_A_DIN_9_21027/A``  ``u_doppler.g_lane[5].u_lane.mem_din[9]``    104.0  Metal3
   ``_062935_/A``                                                    ``net20276``                                 103.1  Metal3
   ``rebuffer32707/A``                                               ``u_config.u_settings.cfg_code_data[11]``    102.9  Metal2
   ``max_cap21355/A``                                                ``u_snap_buf.g_bank[7].dout_q[31]``          102.7  Metal3
   ``u_config.u_settings.status_held[23]$_DFFE_PP_/SCD``             ``u_config.u_settings.cfg_resp[37]``         101.6  Metal2
   ``u_snap_buf_g_bank_1_u_sram_u_macro_dly_A_DIN_12_20445/A``       ``net19753``                                 101.0  Metal3
   ================================================================  ===========================================  =====  =========

6 Release
=========

Run 25 is the release build of release 1.4, commit 0234901, which adds
the sign-off record of section 4.3 to commit 71ae352. A clean clone beside
the locked limit files built both levels into an empty build folder with
``make gds-corr views-corr gds-top``; its final DEF and GDS, and the
partition's views, equal those of run 24 byte for byte. ``make release``
then gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS csr_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS csr_top: 31 passed; not applicable: frozen, rebuilt, faults

Setup, hold, IR drop and power equal those of section 4.3. The hand-off
manifest names commit 0234901 with a clean tree, the partition's GDS and
DEF equal to its sign-off record, and the top's record read with the same
layout and partition views.
``make checks`` and ``make test-checks`` then passed in the same build,
every check on the final layouts and every check's bad input failing as
it must. The release build took 105 minutes after the layouts, most of
it in the antenna check of the top's GDS. ``make ci`` passed from
another clean clone of commit 0234901 with an empty ``HOME`` in 21
minutes, beside the release build, with the listed ``dropstall_19`` its
only miss.

The top's scan chains keep their lengths, but they are stitched by
location and the top's placement is new, so their order changed and scan
patterns must be generated again (integration notes, section 13).

7 Open
======

* 33 of the top's gates stay over half the antenna limit by the router's
  count (section 5). Each has a diode of its net within 40 um that the
  router joined above the layer where the ratio builds up; the flow does
  not route a diode's connection on a given layer.
* The guard diodes at a pin held by a tie cell and at a clock pin whose
  buffer stands within 40 um are left out by design; the check counts
  them apart (2,144 tied pins at the top, 62 in the partition, and the
  partition's code SRAM clock pin).
* The overflow of global route in channel A beside the snapshot gap is
  not mended. The kept layout had 63 edges, under the flow's bar of 80;
  other placements of this run gave up to 400.
* Trials that were dropped are in section 3. Their databases were not
  kept.
