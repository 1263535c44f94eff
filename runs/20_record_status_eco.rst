.. ==========================================================================
.. 20_record_status_eco.rst: second functional ECO, extractor wait and cut status
.. ==========================================================================

=================================================================
Run 20: the extractor's wait and the cut status as a second ECO
=================================================================

Release 1.2 has two faults of the record logic under long recorder stalls
(design review, rows 40 and 41). Run 20 puts their fixes into the routed
top of release 1.2 as a second functional ECO, stacked on the first, so
that no released cell moves. The layout is built, EQUIVALENT to the
twice-patched RTL and places no start cell elsewhere, but at sign-off it
misses setup by 0.011 ns and its goal of rerouted nets (section 5), so no
release 1.3 was made from it. Release 1.2 stays the hand-off.

The run was built in a working tree on the base layouts of run 19, which
the stamps accepted unchanged at ``THREADS=8``, with ``ECO_THREADS=8``.
Its files equal commit 761a8ec except for documents.

1 RTL change
============

``eco/list_wait_status.patch`` applies after the two patches of the first
ECO. The path list gives ``list_busy`` (``busy | queued``), and the
extractor waits for it in place of ``path_valid``, which is low for one
cycle while a waiting record is promoted (specification, section 8.3). The
snapshot reader keeps its four contexts and, for a cut beat whose context
snapshot n + 4 has taken, rebuilds the status from 19 new registers: the
number of the first snapshot that ended with ``mark_err`` (16 bits and a
valid bit), a bit set once the record being sent has reached that number,
and a bit for the first record after reset. q is n modulo 16 (section
3.10).

On this RTL ``pathpromote_24`` and ``longstall_25`` pass, as do the runs of
the first ECO's lane, ``allowstall_26`` and ``overstall_27`` and the path
list's own testbench (``make bench-eco2``). ``dropstall_19`` and
``dopstall_28`` stay listed misses (``eco/pending2``). Both of the first
runs fail on the first ECO's RTL (2 and 1 errors) and on the released RTL.

2 Stage
=======

``make eco2-top`` runs the rules of the first ECO in a make of its own
(``scripts/eco.mk``), with both patches' RTL, the scope ``u_extractor
u_snap_reader u_outstage`` and the first ECO's final layout and sign-off
parasitics as its start. The cones step needed three additions, each given
by an option, so that the first ECO rebuilds byte for byte (DEF ee95556b,
GDS 87088ee0, equal to run 19, from a clone of commit 7262ef5 on run 19's
base layouts at ``ECO_THREADS=8``):

* Bands of signatures (``--bands 64``). Uniform random words almost never
  make two buses equal, so the extractor's wait (``wr_period ==
  ext_snap``) and the reader's context match looked unchanged. A quarter
  of the bands give bus bits mostly 0, a quarter mostly 1, and a quarter
  take one shared word for bit i of every bus. Without the shared band the
  context match only came true for slots 0 and 3, and a rectified status
  bit that was wrong in slot 1 passed the simulation and failed
  equivalence.
* Rectification (``--rectify``). A register-level patch of the output
  stage copied its whole beat select into the patch and put 20 cells
  between the snapshot reader and the output stage, which cost 0.26 ns on
  the path list's data. The step now looks for a gate pin or a net ahead of
  the changed registers whose new value makes every register that it
  reaches take its target, and keeps the others as they are. The
  extractor's change became one gate at the input of the inverter that
  carries ``path_valid`` to its start logic, for 18 registers and gates.
* An added register behind a clock gate in synthesis goes on the free
  clock with a hold mux, and one whose output name the layout already has
  gets its own. The first try shorted ``out_first`` to
  ``u_config.u_ring.clk_rst_seen`` through the shared name ``_000046_``.

In the layout session the added flops take the clock, scan chain and reset
leaf of the nearest start register of their unit on the free clock, since
the changed registers lie 2 mm apart, and only a leaf with room within the
fanout limit of 8. The first form took a gated branch for five of them,
which equivalence caught, and a later one put 20 loads on one leaf, which
sign-off's electrical check caught. Every clock leaf of the snapshot
reader near the new flops is full, so they now reach leaves up to 244 um
away.

.. table:: Second ECO of run 20

   ================================  ===========================================
   Figure                            Value
   ================================  ===========================================
   registers with a new next state   35 (extractor and output stage)
   registers added                   19 (snapshot reader)
   rectified points                  7 (1 pin, 6 nets), none left at a register
   patch                             127 cells after synthesis
   cells added                       403 (146 placed, 257 by repair)
   cells removed                     55
   start cells moved                 0
   nets routed again                 601 (flow's count)
   routed flow, slow corner          setup -0.017 ns, 1 endpoint
   routed flow, fast corner          hold +0.025 ns
   overflow, router DRC, antennas    14, 0, 0
   equivalence                       EQUIVALENT (make equiv-eco2, under a minute)
   frozen list                       74 exceptions, as the record states
   ================================  ===========================================

3 Equivalence
=============

``make equiv-eco2`` proves the routed netlist in two steps that meet at the
synthesis of the twice-patched RTL: synthesis against that RTL with free
registers, as ``make equiv-top`` claims for the top, and the routed netlist
against that synthesis with registers paired one to one. The flat proof of
an earlier extractor trial had no answer after 996 s. Paired, the same
trial was NOT EQUIVALENT in 44 s at 8 registers that its cones had missed.
Run 20's layout is EQUIVALENT, and ``make test-equiv-eco2`` sees a NAND2
of the patch turned into a NOR2 fail as it must. The first ECO is
EQUIVALENT by the same method.

4 Forms tried
=============

Every form below is EQUIVALENT or was rejected by equivalence. The routed
slack is the flow's own report on its extraction at sign-off's scale.

.. table:: Forms of the second ECO, slow-corner setup

   ===============================================  ==========  ======  ========
   Form                                             Routed      Cells   Overflow
                                                    flow (ns)   added
   ===============================================  ==========  ======  ========
   register-level, first form of the status RTL     -0.352      636     30
   rectified, padded 2 sites, no shared band (1)    -0.026      394     19
   rectified, shared band, cells padded 2 sites     -2.032      376     17
   rectified, shared band                           -0.060      377     15
   rectified, padded 4 sites                        -0.167      385     21
   rectified, shared select held at 0               -0.126      413     19
   rectified, inputs moved to nearer copies         -0.416      387     18
   rectified, clock leaves within fanout (run 20)   -0.017      403     14
   ===============================================  ==========  ======  ========

(1) NOT EQUIVALENT at the status bits of the output stage (section 2).

In each form the late endpoints are bits of the output stage's snapshot
beat. In the form with -0.060 ns the worst is ``u_outstage.rec_data[49]``,
a bit that the ECO does not change: the repair of the ECO's cells put four
inverters into the select tree of the snapshot reader's head, and the
router took longer ways through the rows above the snapshot SRAMs, where
the new cells sit and the global route overflows on 15 edges. The estimate
that repair aims at gave +0.035 ns for that path. Run 20 has the same
inverters, and its worst flow endpoint is ``rec_data[13]``. A routed repair round on
the flow's own extraction, with the start cells held, added 14 buffers and
left -0.714 ns, because it routed 74 nets again through the same rows, and
was dropped.

5 Sign-off
==========

A whole sign-off run of ``signoff/csr_top_eco2.toml`` (not under the
release bars) ended with SIGNOFF FAIL: 29 checks passed, slack is open
with its row in ``signoff/pending``, and goals and record failed. The
record has no row for the configuration, since no run was made with
``--record``. An earlier run of the same form, before the fanout rule of
section 2, failed electrical on the clock leaf with 20 loads and lost its
LVS and mutant items to a full disk.

.. code-block:: text

   OPEN  slack        47 of 48 items passed
         setup/func/slow_1p08V_125C -0.011075 ns, u_snap_reader.out_number[4]$_DFFE_PN0P_/Q
         to u_outstage.rec_data[49]$_DFFE_PN0P_/D; 1 of 24148 endpoints miss
   FAIL  goals        8 of 9 items passed
         nets_rerouted 1311 (at most 1100)
   PASS  mutants      2 of 2 items passed
         all 29 of 30 caught, control 16 of 20 caught
   SIGNOFF FAIL csr_top_eco2 (not signed off): 29 passed; failed: goals, record; open: slack

.. table:: Sign-off of the second ECO, run 20

   =================  ========================  ==================================
   Figure             Value                     Goal or limit
   =================  ========================  ==================================
   setup, slow        -0.011 ns, 1 endpoint     0
   hold, fast         +0.024 ns                 0
   cells added        403                       at most 420
   cells moved        0                         0
   cells removed      55                        listed under except
   nets rerouted      1,311                     at most 1,100
   power, typical     103.3 mW                  --
   frozen, lvs, drc   pass                      --
   mutants            29 of 30, 16 of 20        85%, 70%
   =================  ========================  ==================================

The goal of 1,100 rerouted nets allowed 1.6 times the stage's own count of
about 520 that the cones estimate gave. The stage routed 601, and sign-off
counted 2.2 times that, because the router rewired neighbours in the
crowded rows. The five surviving mutants are those of the first ECO's
configuration: 92, 101, 103 and 105 in control logic, and number 17, a
path list whose new record starts beside a waiting one, which the path
list's testbench kills (``make test-path-list-bad``). None lies in the
logic that the second ECO changes. Two of the 50 mutants fell in the
snapshot reader, both outside the new status logic, and both were
caught.

6 Not done
==========

* No release 1.3 was built, because the second ECO misses setup. The
  release make target covers it, and ``make ci`` runs its lane with the
  flow's slack listed in ``signoff/pending``.
* The mutant check of the new configuration ran only as part of the
  sign-off run of section 5.
* The close picture of the ECOs (``doc/img/csr_top_ecos.png``) is drawn from
  this layout, which is not handed off.
