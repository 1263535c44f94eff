.. ==========================================================================
.. integration.rst : integration notes for the chip team
.. ==========================================================================

===========================================
Schwerinka-CSR, integration notes
===========================================

1 Design
========

Schwerinka-CSR is delivered as one hard block, ``csr_top``, with four
instances of one hardened partition, ``csr_corr``, inside it. The block
sits between the down-converter, which abuts its north edge, and the
recorder framer, which abuts its south edge. It has one main clock
(``clk``), one configuration clock (``ring_clk``), two resets, one supply
pair and 21 scan chains. What is seen at the ports and the registers is
specified in the interface specification. These notes cover what the chip
needs to place, connect, time and test the block.

This is release 1.4, built from commit 0234901. The repository carries no
release tags. Releases are named by commit in section 14. Release 1.4 has
the RTL of release 1.3 and adds antenna diodes (``sg13g2_antennanp``).
Every SRAM input, every gate that an SRAM or a partition drives and every
input port of ``csr_corr`` has a diode within 40 um, placed before global
route. Both levels were laid out again for them. The partition's GDS,
abstract and timing views are new, and the top's standard cells and clock
tree are placed and routed anew. Nothing changes at the ports or pins.
Run 24 built both layouts in a working build. The release build (run 25)
made both layouts again from a clean clone of commit 0234901, equal byte
for byte to those of run 24, and both levels gave SIGNOFF PASS under
sign-off's release bars, ``csr_corr`` with 30 checks and ``csr_top`` with
31. The figures in these notes come from the runs named beside them.

2 Outline
=========

The block is a 4:1 strip. Its outline never grows.

.. table:: Outline

   ==========================  =======================================
   Item                        Value
   ==========================  =======================================
   ``csr_top`` outline         5,912.16 by 1,477.98 um (8.738 mm2)
   aspect                      4.000
   core                        5,903.52 by 1,462.86 um
   ``csr_corr`` outline        998.88 by 860 um
   routing layers, top         Metal2 to TopMetal2
   routing layers, partition   Metal2 to Metal5, supply on TopMetal1
   ==========================  =======================================

The four partitions stand in a band along the north edge, 20 um apart,
centred under the clock pin, with the top's own logic in the west column,
the east margin and the two channels south of the band. The snapshot SRAMs
and the Doppler SRAMs form two rows below the band. The specification,
section 12.4, gives the regions and their heights. The partitions are
placed at these origins, all in orientation N.

.. table:: Partition instances

   ==========  ===================  ==================
   Instance    Origin, um           Outline, um
   ==========  ===================  ==================
   u_corr0     (928.32, 598.08)     998.88 by 860
   u_corr1     (1,947.20, 598.08)   998.88 by 860
   u_corr2     (2,966.08, 598.08)   998.88 by 860
   u_corr3     (3,984.96, 598.08)   998.88 by 860
   ==========  ===================  ==================

The block routes on every layer of the kit up to TopMetal2, so the chip
cannot route over it. Its abstract blocks every layer over the whole
outline, and the chip connects to the pins only.

3 Pins
======

The signal pins are on the north, south and west edges. Sample and clock
pins are on Metal4 on the north edge, recorder pins on Metal4 in the gap of
the Doppler row on the south edge, and ring, reset and scan pins on Metal3
on the west edge. The east edge has none. Positions are the pin centres in
um from the south-west corner of the block, along the edge, and a bus runs
from bit 0 to its highest bit. The table is generated from the final DEF
(``make pin-table``), and ``pins/csr_top.pins.csv`` of the hand-off lists
every pin with both coordinates.

.. include:: integration_pins.rst

The supply pins are described in section 6.

4 Port budgets
==============

4.1 csr_top
-----------

Every port budget counts from the mean clock arrival at the block's
registers, not from the clock pin. The constraints find that arrival on the
built tree and name a register at it as the reference of each port delay.
The constraints assume that an ``sg13g2_buf_4`` drives every input and that
every output drives 10 fF. The budgets of the functional mode are these.

.. table:: csr_top port budgets, func mode

   =======================================  ========  ========  ========  ==================================
   Ports                                    Clock     Min (ns)  Max (ns)  Far end
   =======================================  ========  ========  ========  ==================================
   ``smp_data``, ``smp_valid``,             clk       0.1       2.9       down-converter output register
   ``smp_mark`` (in)
   ``rec_ready`` (in)                       clk       0.1       2.6       recorder framer
   ``rec_data``, ``rec_valid``,             clk       0.0       2.6       recorder framer input register
   ``rec_kind``, ``rec_last`` (out)
   ``ring_in``, ``ring_shift``,             ring_clk  0.1       16.0      configuration master
   ``ring_update`` (in)
   ``ring_out`` (out)                       ring_clk  0.0       16.0      configuration master
   ``scan_en``, ``scan_mode``,              clk       0.0       2.58      tester, 40% of the period
   ``scan_in[19:0]``, ``scan_out[19:0]``
   ``scan_in[20]``, ``scan_out[20]``        ring_clk  0.0       16.0      tester, 40% of the period
   ``rst_n``, ``ring_rst_n`` (in)           none      --        6.0       reset source, asynchronous
   =======================================  ========  ========  ========  ==================================

An input maximum is the latest time after the reference edge at which the
outside has the input stable, and its minimum is the earliest time at which
the input may change. An output maximum is the time that the outside needs
before the next edge, and its minimum is the hold that the outside needs
after the edge. In the ``shift`` mode every port has a maximum of 16 ns and
a minimum of 0, against a 40 ns period. The resets are bounded to 6.0 ns
from the pin to their synchronizers, and their release is timed inside the
block.

The reference edge lies 2.529 ns after the edge at the ``clk`` pin at the
slow corner and 1.060 ns after it at the fast corner (final stage report,
run 24). The chip must therefore clock the down-converter's output register
and the recorder's input register about that much after the edge at the
``clk`` pin, or carry the difference in its own budget. The
timing views (section 9) hold the same requirements as setup and hold
arcs at the pins, counted from the ``clk`` pin, and serve the chip's timing
directly.

4.2 csr_corr
------------

The four partitions are instances of one layout and share one set of port
budgets, the partition's budget set. It holds for every instance, because
the tree brings the four partition clocks within the tap spread of each
other, which every budget carries as a loss. The specification, section
11, gives the budgets and derives them. Inside the block, the top's paths to
the partition pins are timed with the partition's timing view, so each side
is held to its share, and flat timing across both levels checks the sum.

5 Clock at the pin
==================

The ``clk`` pin is at the middle of the north edge (x = 2,956.32 um). The
pin's own net runs south, down the channel between ``u_corr1`` and
``u_corr2``, to the root buffer of an H-tree in the
top row of channel A. From the root, equal arms reach four tap buffers, one
under each partition, and each tap drives its partition's ``clk`` pin, the
top's own subtree in its quarter and the SRAM branches. After routing, and
again after the routed repair, a clock ECO measures the arrivals on the
extracted wires and corrects each quarter, branch and SRAM lead. The
specification, section 13, gives the tree and the corrections. The hand-off
carries the H-tree script but not the scripts of the corrections. The
arrivals are these.

.. table:: Clock arrivals from the clk pin, func mode

   ================================  ==================  ==================  ==================================
   Figure                            Slow                Fast                Source
   ================================  ==================  ==================  ==================================
   clk pin to the four taps          0.767 to 0.773 ns   0.332 to 0.335 ns   project check, flat (slow), and
                                                                             final stage report (fast), run 24
   clk pin of a partition to its     1.698 ns            0.739 ns            final stage report, run 24
   registers
   mean arrival at the registers     2.529 ns            1.060 ns            final stage report, run 24
   latest arrival at a flop or SRAM  2.668 ns            1.155 ns            project check, flat (slow), and
                                                                             final stage report (fast), run 24
   ================================  ==================  ==================  ==================================

The tree meets the targets of the specification, section 13.2. The
project's clock check of run 24 reads these figures on the final layouts
of release 1.4 at the slow corner, with the parasitics of each level's
sign-off.

.. table:: Clock targets, run 24

   ================================  ==================  ==================  ==================
   Figure                            Top level           Flat                Limit
   ================================  ==================  ==================  ==================
   tap-to-tap spread                 11 ps               6 ps                100 ps
   skew between any two sinks        0.600 ns            0.600 ns            0.8 ns
   registers' spread                 0.279 ns            0.279 ns            0.3 ns
   SRAM clock pin ahead of the       0.333 to 0.455 ns   0.318 to 0.441 ns   0.3 to 0.5 ns
   registers
   ================================  ==================  ==================  ==================

The block expects a clock at its pin with these properties. It uses the
rising edge only, at every register, SRAM and port. The clock gates latch
their enables while the clock is low.

.. table:: Clock that the block expects at clk

   ============================  ======================================================
   Item                          Value
   ============================  ======================================================
   period                        6.45 ns in ``func`` (155 MHz), 40 ns in ``shift``
   waveform                      50% duty cycle
   drive                         at least that of an ``sg13g2_buf_4``, into 126 fF at
                                 the pin (slow view), transition at most 2.5 ns
   pulse width                   at least 0.63 ns high and 0.52 ns low at a sharp
                                 edge, 0.69 and 0.55 ns at a 2.5 ns transition
                                 (slow view)
   jitter and outside skew       within the 0.2 ns setup and 0.05 ns hold
                                 uncertainty of the constraints
   ============================  ======================================================

``ring_clk`` enters on the west edge and has an ordinary tree in the west
column, where all of its registers sit. It is asynchronous to ``clk`` and
runs at 40 ns in both modes. The two clocks need no phase relation.

6 Power
=======

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. Its
supply pins are ten ``VDD`` and ten ``VSS`` straps on TopMetal2, 5 um wide,
that run east to west across the die from x = 4.32 um to x = 5,907.84 um.
Each kind repeats every 151.2 um, and a ``VSS`` strap lies 75.6 um south of
each ``VDD`` strap. Their centres are these.

.. table:: Supply straps on TopMetal2, centres in um from the south edge

   ======  ====================================================================
   Net     y
   ======  ====================================================================
   VDD     1,463.96 1,312.76 1,161.56 1,010.36 859.16 707.96 556.76 405.56
           254.36 103.16
   VSS     1,388.36 1,237.16 1,085.96 934.76 783.56 632.36 481.16 329.96
           178.76 27.56
   ======  ====================================================================

The top's straps join the partitions' TopMetal1 supply pins, and Metal5
grids join the SRAMs' Metal4 supply pins. The static IR-drop limit of 3% per
rail is split as 1% in a partition and 2% at the top, because the drops of
the two levels add. Both figures below assume an ideal supply on every
TopMetal2 strap over its whole length, so the chip must feed every strap,
and the drop of the chip's own grid up to the straps is not included.

.. table:: Power and static IR drop at the workload

   ==========================  =================  ========================================
   Figure                      Value              Source
   ==========================  =================  ========================================
   IR drop, ``csr_top``        0.178% (2.14 mV),  sign-off, run 24, ``VDD``
                               share 2%           (``VSS`` 0.166%, 1.99 mV)
   IR drop, ``csr_corr``       0.060% (0.72 mV),  sign-off, run 24, ``VSS``
                               share 1%           (``VDD`` 0.056%, 0.68 mV)
   power, whole block          104.6 mW           sign-off, run 24, typical corner
   power, top level's own      32.1 mW            the whole block less four partitions
   cells and SRAMs
   power, one ``csr_corr``     18.1 mW            sign-off, run 24, typical corner
   ==========================  =================  ========================================

The top's power check simulates the partitions as RTL and counts each of
them at the 18.13 mW of the partition's own run, so the block's figure
holds the four partitions. The top level's own figure is that total less
the four partitions. The workload is the testbench's sustained run at the
longest code, with ``ring_clk`` at 40 ns, and its activity leaves out
glitches. Both levels meet the electromigration limits on every layer at
the currents of their own sign-off runs, the worst at 0.280 of 1.0 mA/um on
``VDD`` in the top's Metal1 (project check, run 24).

7 Scan
======

Every flop is a scan flop, and every clock gate has a test pin. The block
has 21 chains, each with its own ``scan_in[i]`` and ``scan_out[i]`` pin on
the west edge, and no chain mixes clocks or edges. For a scan test,
``scan_mode`` is held at 1 throughout and ``scan_en`` is 1 while shifting,
with ``clk`` and ``ring_clk`` at 25 MHz. In ``scan_mode`` the reset
synchronizers are bypassed, so ``rst_n`` and ``ring_rst_n`` act directly,
and every clock gate is open. The chains are these, with their lengths
from the project's scan check on the final netlists of run 24.

.. table:: Scan chains

   ===========  ==================================  ========  =================
   Chains       Contents                            Clock     Length, flops
   ===========  ==================================  ========  =================
   4p + c       chain c of partition p (p and c     clk       1,089 for c = 0
                from 0 to 3)                                  to 2, 1,088 for
                                                              c = 3
   16 to 19     the top's ``clk`` flops             clk       2,733, 2,733,
                                                              2,733, 2,730
   20           the top's ``ring_clk`` flops        ring_clk  198
   ===========  ==================================  ========  =================

The longest chain takes 2,733 shift cycles, about 109 us at 25 MHz. The
project's scan check shifted 64 bits through each of the 21 chains on the
routed netlists of run 24, and each chain returned them after as many
shifts as it has flops.

8 Resets
========

``rst_n`` resets the ``clk`` domain, the partitions included, and
``ring_rst_n`` the ``ring_clk`` domain. Both are active low, asserted
asynchronously and released through a two-flop synchronizer in their own
clock. Each must be held low for at least 200 ns (five ``ring_clk``
periods), so that the handshake between the clocks clears in every case.
The specification, section 15, derives the length and gives what each
reset alone does, and the interface specification, section 9, gives the
first cycle in which each port accepts a transfer again. Either reset may
be applied alone or with the other. The SRAMs keep their contents through a
reset.

9 Corners of the views
======================

The timing views are written at three corners, each in a session of its
own. With several corners loaded, a view would take the slow corner's
clock-to-output at the fast corner and hide hold misses at the chip.

.. table:: Corners

   ========  ==========================  ==========================  ==========================
   Corner    Cells                       SRAMs                       Files
   ========  ==========================  ==========================  ==========================
   slow      1.08 V, 125 C               1.08 V, 125 C               ``*_slow.lib``,
                                                                     ``*_slow.spef``
   typical   1.20 V, 25 C                1.20 V, 25 C                ``*_typ.lib``,
                                                                     ``*_typ.spef``
   fast      1.32 V, -40 C               1.32 V, -55 C               ``*_fast.lib``,
                                                                     ``*_fast.spef``
   ========  ==========================  ==========================  ==========================

The kit characterizes the SRAMs' fast corner at -55 C and the cells' at
-40 C, and both stand as the fast corner. Every SRAM has a view at all three
corners. The extraction rules of the flow hold one RC model, so the three
SPEF files of a level carry the same wires. Sign-off times slow with
maximum and fast with minimum RC, which these files do not reproduce.

The top's timing views time the partitions by their own timing views, so
their figures are estimates. The views of ``csr_top`` that the release
build wrote (run 25) give a minimum period for ``clk`` of 6.06 ns at the slow
corner, 3.87 ns at the typical and 2.66 ns at the fast corner. Sign-off,
which times the slow corner with 12% more wire capacitance, has only
+0.166 ns of setup slack at 6.45 ns (run 25), so the slow view's figure is
optimistic. The views leave out the top's path exceptions that name an end
point, which are the bounds between ``clk`` and ``ring_clk``, so the
crossings may read tighter in the views than in the block.

10 Hand-off files
=================

``make handoff`` writes the hand-off from the final layouts and views of
both levels into one folder (``build/handoff``, or ``HANDOFF_OUT``), and
``make release`` runs it after the top's sign-off. It depends on the final
files by path only, so it never rebuilds a stage, and it stops on a missing
input. In the release build (run 25) the hand-off took 38 s with eight
threads and wrote 712 MB. The folder holds these files.

.. table:: Hand-off folder

   ===============================  =============================================================
   Path                             Content
   ===============================  =============================================================
   ``gds/csr_top.gds``              layout of the block, the partitions' and SRAMs' layouts merged
   ``gds/csr_corr.gds``             layout of the partition, as signed off
   ``lef/csr_top.lef``              abstract of the block
   ``lef/csr_corr.lef``             abstract of the partition
   ``lib/csr_top_CORNER.lib``       timing view of the block, slow, typ and fast
   ``lib/csr_corr_CORNER.lib``      timing view of the partition, slow, typ and fast
   ``verilog/LEVEL.v``              netlist without supply pins or fill cells
   ``verilog/LEVEL.pg.v``           netlist with supply pins and every cell
   ``spef/LEVEL_CORNER.spef``       extracted parasitics of each level, at each corner
   ``sdc/LEVEL.MODE.sdc``           constraints of each level and mode (``func``, ``shift``),
                                    the partition's being its budget set
   ``sdc/LEVEL.MODE.final.sdc``     the same, resolved on the extracted layout
   ``sdc/LEVEL.views.sdc``          ``func`` constraints without driving cells, from which the
                                    timing views are written
   ``scripts/flow/top_htree.tcl``   the H-tree script, with the files that it sources
   ``pins/LEVEL.pins.csv``          every signal pin with its layer, position and size
   ``MANIFEST``                     every file with its size, sha256, maker and estimate mark
   ``SHA256SUMS``                   the hashes, for ``sha256sum -c``
   ===============================  =============================================================

The committed constraints find the reference register of each port delay
with a procedure of the sign-off installation (section 4.1). The resolved
files name that register and stand without it. They were resolved with the
slow and fast corners loaded.

The manifest gives the commit of the tree that wrote the hand-off
(``git describe``, the full hash of HEAD and whether the tree was dirty),
the run named by ``HANDOFF_RUN``, and for each level whether the inputs
recorded in the stage stamps of the layout equal the files at HEAD. The
partition's GDS and DEF are checked by hash against the partition's
sign-off record, which must give PASS, and its views must come from the
final database that the GDS was written from, by the hash that the views'
stamp records. A mismatch stops the hand-off. Where no sign-off record is
available, the manifest says so and only the database check holds. For the
top it records the verdict of the top's sign-off record and whether that
run read the same layout and the same partition views.

11 Not checked
==============

The following was not run or does not hold for the hand-off of release
1.4 (run 25).

* A decrease of the code length from 671 to 63 chips with a recorder stall
  of 80 cycles from chip 620 of the last long period cuts the snapshot
  records of snapshots 15 and 16 at their 63-chip deadlines
  (specification, section 3.11, testbench run ``dropstall_19``, a listed
  miss). The allowance for a stall from that chip after this fall is 59
  cycles (section 9.1). Every path record ends whole there, and without
  the stall every record ends whole. A host that must keep every snapshot
  record whole should not stall the recorder while it decreases L from the
  longest code to 63 chips.
* Such a stall beyond the allowance after a fall of L can also delay the
  tracking update of the last snapshot of the old length by one period
  (specification, section 3.7). No run of the testbench covers it.
* The kit's extra rule decks and the density rule were not run at either
  level.
* The timing views of ``csr_top`` were not compared with flat timing or
  with sign-off.
* The abstract of ``csr_top`` was not read back into a test design or
  routed to.
* The netlists with supply pins were not put through LVS. Sign-off's LVS
  compared each GDS with its own netlist.
* The resolved constraints were not read by sign-off.
* The antenna values that the abstracts carry were not compared with the
  layouts.

12 Hand-off note
================

The requirements ask for a note of the measured tap-to-tap spread and the
hold-buffer area with the hand-off. The figures below were measured in run
24 on the final layouts of both levels, whose sources equal those of
commit 0234901.

.. table:: Hand-off figures

   =================================  ============  ====================================  ========  ============
   Figure                             Limit         Measured                              Run       Layout of
   =================================  ============  ====================================  ========  ============
   tap-to-tap spread, slow corner     100 ps        11 ps at the top level (taps 0.777,   24        0234901
                                                    0.782, 0.771 and 0.771 ns), 6 ps
                                                    flat (0.773, 0.773, 0.767 and
                                                    0.768 ns)
   hold-buffer area, whole design     2% of cell    0.66% (23,484 of 3,554,850 um2, each  24        0234901
                                      area          partition counted four times)
   hold-buffer area, csr_top alone    2%            1.49% (21,887 um2 in 1,630 cells of   24        0234901
                                                    1,464,807 um2)
   hold-buffer area, csr_corr alone   2%            0.08% (399 um2 in 25 cells of         24        0234901
                                                    522,511 um2)
   =================================  ============  ====================================  ========  ============

Both figures come from the project's own checks (``make checks``) on the
final layouts, with the parasitics of each level's sign-off run. The
hold-buffer area counts the SRAM delay cells and every cell that a hold
repair added. The check takes them from the flow's list of hold cells, the
repair's instance names and the delay cells at the SRAM pins.

13 Changes from release 1.3
===========================

Release 1.4 has the RTL of release 1.3. Both levels are laid out again
with the antenna diodes of section 1. The partition keeps the placement of
release 1.3, and its diodes go in before global route. The outline, the
signal and supply pins and the places of the partitions and SRAMs are
those of release 1.3, as a comparison of the final DEF files of both
levels shows. The partition's abstract differs from release 1.3's in its
antenna figures only, since its input pins now carry the diffusion area of
their diodes. The top's standard cells and its clock tree are placed and
routed anew. The differences that the chip sees are these.

.. table:: Changes from release 1.3

   ==============================  ==============================  ==============================
   Item                            Release 1.3                     Release 1.4
   ==============================  ==============================  ==============================
   ports, pins, outline            as in section 3                 unchanged
   antenna diodes, ``csr_top``     400 (run 21)                    2,671 (run 24)
   antenna diodes, ``csr_corr``    0 (run 21)                      155 (run 24)
   scan chains 0 to 15             1,088 and 1,089 flops           unchanged, same order
   scan chains 16 to 19            2,733, 2,733, 2,733 and 2,730   same lengths, new order
                                   flops
   scan chain 20                   198 flops                       same length, new order
   setup, hold at sign-off,        +0.054 ns, +0.077 ns (run 21)   +0.166 ns, +0.086 ns (run 24)
   ``csr_top``
   setup, hold at sign-off,        +0.349 ns, +0.057 ns (run 21)   +0.350 ns, +0.058 ns (run 24)
   ``csr_corr``
   static IR drop, ``csr_top``     0.254% (run 21)                 0.178% (run 24)
   static IR drop, ``csr_corr``    0.060% (run 21)                 0.060% (run 24)
   power at typical, whole block   102.4 mW (run 21)               104.6 mW (run 24)
   ==============================  ==============================  ==============================

The chains are stitched by location at placement. The top's placement is
new, so its chains keep their lengths but not their order. Of the 11,059
links from one flop to the next in the top's chains, 874 are the same as in
release 1.3 (placed layouts of run 24 and of release 1.3). The partition's
placement and chains are those of release 1.3. Scan patterns must be
generated again for release 1.4. Release 1.3 had mended nine faults of
release 1.2's RTL and laid the top out again from that RTL.

14 Releases
===========

Each release is named by the commit that it was built from. The table
gives the run that built each release and the first eight digits of the
SHA-256 of each handed-off layout. Release 1.3's release build (run 22)
gave the same layouts as run 21, and release 1.4's (run 25) the same
layouts as run 24.

.. table:: Releases

   =======  ========  ===  =====================  =====================
   Release  Commit    Run  Top, DEF / GDS         Partition, DEF / GDS
   =======  ========  ===  =====================  =====================
   1.0      8eaa112   12   not recorded           82450a38 / 16c5db9a
   1.1      11a068c   17   d7a8033e / 1d308b80    82450a38 / 16c5db9a
   1.2      68584a4   19   ee95556b / 87088ee0    82450a38 / 16c5db9a
   1.3      d4c2f88   22   afb054ab / f785e543    82450a38 / 16c5db9a
   1.4      0234901   25   a226160c / 2b964e84    291b2def / 76331dd3
   =======  ========  ===  =====================  =====================
