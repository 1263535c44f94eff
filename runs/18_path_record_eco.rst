.. ==========================================================================
.. 18_path_record_eco.rst: path record rule as an ECO of the routed top
.. ==========================================================================

==========================================================
Run 18: the path record rule as an ECO of the routed top
==========================================================

The path record rule of runs 14 and 16 cuts a path record only when a later
extraction overwrites an entry that the record has not yet sent, and sends
a waiting record before a newer one (specification, section 3.11). A new
layout of the changed netlist moved the free placement of channel A and
missed routing and the clock plan, so run 18 puts the rule into the routed
top of run 15 as a functional ECO. Release 1.1 keeps that layout, which
``make`` still builds from the unchanged RTL. It was built on the ``eco``
branch from commit 33c4650, with the base layouts copied from the build of
that commit, which the stamps accepted unchanged.

1 Stage
=======

The RTL change is ``eco/path_record_rule.patch``, the change of
``rtl/csr_path_list.v`` from ``16_path_record_density.patch``. ``make
eco-top`` applies it to a copy of the RTL in ``build/csr_top_eco/src`` and
then runs the steps below on ``build/csr_top/6_final.odb``.

.. table:: Steps of the ECO stage

   ==========================  =============================================================
   Step                        What it does
   ==========================  =============================================================
   synthesis                   the patched RTL with the top's synthesis script, partition
                               as a black box (50,605 cells in sign-off's count, against
                               50,485)
   cones                       ``scripts/eco_cones.py``: registers of ``u_extractor.u_list``
                               whose next state differs, found by simulating both netlists,
                               and their cones down to nets that the layout already has,
                               written as a patch module
   parasitics                  sign-off's SPEF of the released top, from its whole run when
                               its report names the same DEF, else from ``signoff run
                               signoff/csr_top.toml --only parasitics``
   patch timing                arrival of each patch input and required time of each output
                               on the released layout with sign-off's SPEF
   patch synthesis             the patch module with the same synthesis script against those
                               times, less 0.8 ns for wires
   apply                       new cells and nets, dead gates swept, new cells placed for
                               least wire length with every start cell fixed, legalized with
                               every start cell locked, repair of the new cells and touched
                               nets only, incremental global route, detailed route
   final                       antennas, fill, final views, chain lengths and GDS
   ==========================  =============================================================

Registers outside the changed module keep their logic. Synthesis of the
patched RTL grouped clock gates differently across the whole design (the
ring's ``held_capture``, for example, came out gated), which is the same
function and which sign-off's equivalence check accepts. Inside the path
list, 37 registers change their next state. Of these, 18 take new data
logic, and the other 19 keep theirs behind clock gates whose enables
change (``clockgate$_12`` and ``clockgate$_13`` for the queued record,
``clockgate$_269`` for ``index``). The flops ``armed`` and
``queued_armed`` are added as scan flops on the clock leaf of ``sending``,
ahead of it in its scan chain, which grows from 2,684 to 2,686 flops.

2 Trials
========

The first form copied the synthesized gates as they were and placed each
at the mean of its neighbours. The deadline signal reaches the path list
at 6.73 ns over a 1,160 um wire from ``_042859_``, and the copied cones
took it through eight gates, so the worst path to ``clockgate$_269``
missed by 3.2 ns. Synthesis of the patch against the layout's times and a
placement for least wire length closed it. The figures below are the
flow's, on the estimate of the new nets and sign-off's SPEF for the rest,
after the repair of the new cells.

.. table:: Setup slack of the ECO trials before routing, slow corner

   ===================================================  ==========  ============
   Form                                                 WNS (ns)    Repair cells
   ===================================================  ==========  ============
   copied gates, mean place, no repair (routed)         -3.217      --
   copied gates, mean place                             -1.411      72
   patch synthesized, 0.35 ns for wires, mean place     -0.586      84
   patch synthesized, 0.35 ns for wires, least wire     +0.041      42
   patch synthesized, 0.8 ns for wires, least wire      +0.041      28
   ===================================================  ==========  ============

The mean place stacked the cells, and legalization moved 20 of them up to
89 um. The quadratic placement left at most 26 um to legalization.

3 Room and congestion
=====================

Before the first route the stage reads the placement and the released
top's congestion map in a window of 100 by 100 um around the changed
registers, at (1,716.3, 255.2) um in channel B. The rows there hold 8,960
um2, of which cells take 54.3% and fill 4,091 um2, and the global route of
run 15 names no congested edge in it. The ECO adds 1,018 um2 of cell area net
of the swept cells, so no start cell had to move, and none did.

4 Sign-off configuration
========================

``signoff/csr_top_eco.toml`` includes the top's locked limits, reads the
ECO's DEF and GDS, takes the patched RTL's netlist as ``files.synth`` and
``designs/csr_top_eco.json``, which points at the patched copy, as its
design. Its ``[frozen]`` table starts from release 1.1's routed DEF and
keeps ports, pins, pin order, outline, clock tree and placement. The lock
check passed this name with the top's limits included. It passed a
configuration of another name that included no locked limits at all too,
with only a note, so the lock does not tie this configuration to the
top's limits and the include must be kept by hand. ``make
check-eco-frozen`` holds the exceptions to the stage's own record
(``reports/eco_cells.txt``), and ``make test-eco-frozen`` sees it fail on
a record with one more removed cell.

5 Results
=========

The table compares the released layout with the ECO's. Sign-off figures
come from the whole run of each, the flow's from its stage reports.

.. table:: Released top against the ECO

   ==================================  =============  =============
   Figure                              Run 15         Run 18
   ==================================  =============  =============
   sign-off setup slack (ns)           +0.042         +0.002
   sign-off hold slack (ns)            +0.094         +0.094
   flow's setup WNS (ns)               +0.068         +0.023
   flow's hold WNS, fast (ns)          +0.099         +0.099
   cells added                         --             149
   cells removed                       --             46
   start cells moved                   --             0
   nets routed again by the stage      --             234
   nets rerouted, sign-off's count     --             465
   global route overflow               13             17
   router markers, antenna nets        0, 0           0, 0
   ==================================  =============  =============

The worst setup path at sign-off is the ECO's, from
``u_snap_reader.deadline_number[6]`` to the enable of ``clockgate$_269``,
which gates ``index``. The flow read it 0.021 ns better than sign-off.
Sign-off counts every net whose wires differ, so its count includes the
neighbours that the router moved. Of the 149 cells, 113 are the patch's
gates, 2 its flops and 34 the repair's buffers, inverters and sizes.

A whole sign-off run of ``signoff/csr_top_eco.toml`` (``-j 4 --record``)
gave SIGNOFF PASS with 31 checks. Equivalence with the patched RTL's
netlist passed, and the frozen check passed with the 46 swept cells and the
2 added flops as its exceptions. Its goals read 149 cells added (at most
175), 0 moved (at most 0) and 465 nets rerouted (at most 500). The bounds
were set after the stage's first run and one ``--only frozen`` run, from
the patch's 115 cells and 230 nets. Mutants caught 29 of 30 and 16 of 20
in control logic. The new survivor, number 17, holds ``~queued`` at 1 in
``start_new`` of the path list, and no testbench run tells it apart. The
project's checks on the ECO's layout (``make checks-eco``) all passed: flat
setup +0.000 ns and hold +0.094 ns, register spread 0.266 ns, SRAM leads
0.333 to 0.429 ns, hold buffers 0.67% of the design, electromigration, the
four-state run of the patched RTL, and scan shift through all 21 chains,
chain 16 with 2,686 flops. Rebuilt from an empty ECO folder, the stage gave
the same DEF and GDS, by checksum, as the run that sign-off read.

6 Run time
==========

The times below are wall-clock at four threads, beside other jobs on the
machine.

.. table:: Run times

   =============================================  ==============
   Step                                           Time
   =============================================  ==============
   ECO stage from an empty folder, to GDS         3 min 5 s
   sign-off's parasitics alone                    7 min 22 s
   equivalence with the patched RTL               2 min 22 s
   ``make ci-eco`` without a sign-off run         10 min 25 s
   whole sign-off run                             61 min
   project checks on the ECO's layout             27 min
   =============================================  ==============

7 Not checked
=============

* The testbench runs ``drop63_20`` and ``dropstall_19`` and the path list's
  unit testbench were not run on the patched RTL here. ``make ci-bench``
  still runs the released RTL, and its pending rows are unchanged.
* The sign-off setup slack of +0.002 ns is the ECO's own path, and the
  flow read it 0.021 ns better. A second repair round at sign-off's
  extraction scale was not tried. Taking every late input one inverter
  earlier was tried and lost 0.25 ns, and was not kept.
* The kit's extra rule decks, the density rule and the stricter antenna
  deck were not run, as for run 15.
* ``make signoff`` and ``make ci`` were not run whole. The ECO's part of
  CI was timed alone (section 6) and gave the same routed database, by
  checksum, as the signed-off run. It runs beside the levels' own checks,
  whose time was not measured here, so its effect on the 30 minutes of CI
  is open. The sign-off command of ``signoff-eco`` was run by hand with
  ``--record`` and its own output folder.
* The synthesized patch ended 0.25 ns short of its own aim, which counts
  0.8 ns for wires. The routed layout met sign-off's timing all the same.
