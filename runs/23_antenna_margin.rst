.. ==========================================================================
.. 23_antenna_margin.rst: antenna diodes of the top's final stage
.. ==========================================================================

=======================================================
Run 23: antenna diodes in the top's final stage
=======================================================

The kit's antenna rule, as the technology LEF states it, limits the metal
area joined to a gate, summed over the layers up to each layer, to 200
times the gate's area. A driver's diffusion or a diode protects the gate
only from the layer whose metal joins them. The kit's KLayout deck counts a
diode anywhere on a net as protecting every layer, and sign-off's antenna
check reads the top's own wires only, so neither shows a gate over the
limit whose protection is joined only by a higher metal, nor the metal and
gates inside the macros. Run 23 adds a check of the GDS under that rule,
measures release 1.3 with it, and gives the top's final stage diodes that
keep most gates under half the limit. The partition and every stage of the
top before its final stage are unchanged. The layout was built in a working
build whose files equal commit 2e7d61d; the commits after it change
documents.

1 The check
===========

``make check-antenna`` runs the kit's ``antenna.drc`` on each level's final
GDS in a form edited at run time: the deck's diode flag is taken off, and a
layer's ratio counts zero where a diffusion of over 0.16 um2 joins the gate
by the metal up to that layer. The cumulative metal rule reports from a
ratio of 100, so that the gates between half the limit and the limit are
listed; a ratio at or over 200, or an item of any other rule of the deck,
fails. ``scripts/antenna_report.py`` names each gate by instance, pin and
net, through the partition's DEF for the gates inside a partition, and
prints the 20 highest.

``make test-antenna`` builds two small layouts (``scripts/antenna_case.py``):
a gate with 50 um2 of Metal1 whose diode only Metal2 joins, which the check
must fail (385.1 on Metal1), and the same gate with the diode on Metal1,
which it must pass. The kit's own deck passes both. The test runs in CI.

The top takes about 40 minutes on one core, the partition 7.

2 Release 1.3
=============

The release 1.3 layouts, rebuilt here byte for byte, pass the check: no gate
reaches 200. But 1,037 gates lie between 100 and 200, the highest at 199.6,
and 42 of them are inside the partition (highest 199.5 by the router's own
count, ``_32190_/A2`` on ``net1340``, on Metal4). Four nets of the top,
the data inputs ``_024278_``, ``_024287_`` and ``_024259_`` of two
snapshot banks' write registers and ``net15938``, measure 183, 194, 174 and
184 here and were seen at 267, 257, 229 and 225 on another build of commit
0df0628, so a route that differs moves such gates over the limit.

The router's check (``check_antennas -verbose``) gave the same cumulative
ratios as the deck on the two nets that were compared (182.7 and 194.2 on
TopMetal1), so the flow chooses its diodes from it. Its repair command,
``repair_antennas``, does not serve on routed wires: with ``-ratio_margin``
50 it added 4 diodes to the partition and none to ``net1340``, and with 90
it still left that net alone.

3 The top's final stage
=======================

``flow/antenna.tcl``, sourced by the top's final stage ahead of fill:

1. A guard diode goes beside each SRAM input that logic drives, each
   partition input and each gate that a partition output drives, unless a
   diode of the net stands within 40 um. SRAM pins held by a tie cell and
   the clock pins get none.
2. Then, for up to three rounds, a diode beside each gate whose cumulative
   ratio on a layer without a joined driver or diode is over 100, where the
   net's driver has 0.3 ns of setup slack on the extracted wires.
3. Each round's diodes are legalized with every other cell locked. A diode
   that legalization moved more than 40 um from its spot is taken out
   again, since it does not protect its gate and only loads the net. The
   router joins the others to the wires that stand.

.. table:: Diodes of the top's final stage (run 23)

   ==============================================  =====================
   Step                                            Count
   ==============================================  =====================
   guard diodes placed                             44
   guard diodes without a free site within 40 um   795
   gates over 100, round 1 / 2 / 3                 986 / 161 / 158
   diodes placed, round 1 / 2 / 3                  876 / 46 / 44
   gates left for their nets' slack, round 3       26
   gates without a free site, round 3              88
   gates over 100 after the rounds                 150, highest 197.5
   diodes in the top, release 1.3 / run 23         400 / 1,410
   ==============================================  =====================

The legalizer of the routed layout found no free site within 40 um of most
SRAM pins, where the rows hold the tie cells, the SRAM delay cells and the
bank registers, and moved those diodes up to 189 um. The guard diodes
therefore stand at 44 of 839 places. The SRAM inputs that logic drives come
from delay cells about 14 um away, whose diffusion protects the net from
the layer that joins it.

Of the four nets named in section 2, three
got a diode, and their gates read 6.6, 13.1 and 87.8 after the rounds
(``_024278_``, ``_024287_`` and ``_024259_``). ``net15938`` found no free
site beside ``_058403_`` and reads 183.9.

The final stage's own report gives setup +0.187 ns (release 1.3: +0.191
ns) and hold +0.062 ns (+0.064 ns), with no router marker and no antenna
violation by the router's check. Synthesized cells are unchanged; the top
has 70,231 cells without fill (69,221 in release 1.3). The final DEF and
GDS are 5749563e and bf91c782 (SHA-256).

4 Trials not kept
=================

Each was run in a scratch build from the databases of release 1.3 and
dropped.

* Guard diodes at global route, with the repair margin there raised from 10
  to 50 percent: the clock corrections then moved branches back and forth
  and left a register spread of 0.817 ns (release 1.3: 0.276 ns), and the
  data path ECO stopped on a delay cell under ``dont_touch``.
* A diode beside each gate over 100 with the wires of its net destroyed and
  routed again: 17 gates were left over 100 after four rounds, but setup
  fell to -1.317 ns, on nets that the new routes had lengthened.
* The same without rerouting and without a slack bound: setup +0.070 ns,
  with 67 gates left over 100.
* The router's own cure with the metal area counted twice: on the
  partition it cured the 29 nets over 100 in one round with setup 0.197 ns
  against 0.199 ns, but its timing views then differ, and the top placed
  against them reached -0.432 ns at the data path ECO. On the top it
  rerouted over 500 nets a round, left 110 gates over 100 (one at 816.8)
  after three rounds, and setup fell to -2.221 ns.
* Guard diodes placed by the stage's own search for free sites: the
  legalizer moved 408 of them away again, and 241 gates stayed over 100.
* Diodes kept only within 20 um of their spots: 30 guard diodes and 865
  gate diodes, 204 gates left over 100, setup +0.191 ns. This was the
  first layout of this run, and its check gave 253 gates from 100 with
  the highest 199.5 in the partition and 197.5 at the top.

5 Results
=========

The check of section 1 on both final layouts of the working build:

.. table:: Antenna check on the GDS (run 23)

   ========  ===============  ==================  ============
   Level     Gates over 200   Gates from 100      Highest
   ========  ===============  ==================  ============
   csr_corr  0                42                  199.5
   csr_top   0                199                 199.5
   ========  ===============  ==================  ============

At the top, 42 of the 199 gates are the partition's own, reported once for
its four copies, and the highest of the top's own gates reads 197.5
(``remap49996/A`` on Metal5). The top's check took about 50 minutes beside
the sign-off, the partition's 8.

5.1 Sign-off
------------

``csr_corr`` was signed off again on its unchanged layout, and ``csr_top``
on the layout of this run, with ``--record``, which wrote the top's rows of
``runs/signoff.csv``. Neither run was under the release bars. The lock
check passed at both levels.

.. table:: Sign-off of run 23

   ==================================  ==============  ==============
   Figure                              csr_corr        csr_top
   ==================================  ==============  ==============
   verdict                             SIGNOFF PASS    SIGNOFF PASS
   checks passed                       30              30
   setup slack, ns                     +0.349          +0.057
   hold slack, ns                      +0.057          +0.080
   static IR drop                      0.060%          0.254% (3.05 mV)
   power at typical, mW                18.1            102.5
   cell area, um2                      521,667         1,427,485
   ==================================  ==============  ==============

.. code-block:: text

   SIGNOFF PASS csr_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  antenna      1 of 1 items passed, 192 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS csr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Release 1.3's top read setup +0.054 ns and hold +0.077 ns at sign-off.
After the sign-off, every other check of ``make checks`` passed on these
layouts: flat setup +0.057 ns and hold +0.080 ns, insertion 2.634 ns, skew
0.616 ns, tap spread 16 ps flat, register spread 0.270 ns, SRAM lead 0.322
to 0.455 ns, hold area 0.65% of the design and 1.50% of the top, worst
current 0.279 mA/um on the top's Metal1, all 21 chains shift, and no
unknown output after reset.
``make ci`` passed from a clean clone of commit 2e7d61d with an empty
``HOME`` in 25 minutes, beside the top's sign-off, with the listed
``dropstall_19`` its only miss and ``test-antenna`` among its checks.

6 Open
======

* 150 gates of the top stay between 100 and 200 by the router's count,
  the highest at 197.5: 795 guard places and 88 gates of the last round
  found no free site within 40 um, and 26 nets have less than 0.3 ns of
  slack. They meet the limit in this layout, but a route that differs can
  move them over it.
* The partition is unchanged, with 42 gates between 100 and 200 and the
  highest at 199.5. Curing them changes its timing views, and the top
  must then be laid out again and closed against them.
* Diodes placed before global route, where cells can still make room,
  would protect every macro pin, but they change every later stage of the
  top.
