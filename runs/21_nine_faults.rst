.. ==========================================================================
.. 21_nine_faults.rst: nine RTL faults mended, top laid out again
.. ==========================================================================

====================================================================
Run 21: nine faults of release 1.2 mended and the top laid out again
====================================================================

Release 1.2 breaks nine rules of the specification and the interface
specification with legal input. Run 21 mends them in the RTL, together with
the two fixes that the second ECO had carried, and lays the top out again
from the RTL with the flow of release 1.1. The partition is unchanged and
rebuilds byte for byte (DEF 82450a38, GDS 16c5db9a). The ECO stages of
release 1.2 leave the build. Their scripts, patches and sign-off
configurations stay in ``eco/``, ``scripts/`` and ``flow/`` and run at
commit fe6cde2.

1 RTL changes
=============

Each fault was mended at its cause. The table gives the rule, the cause
and the change, and the registers that the change adds.

.. table:: Faults of release 1.2 and their mends

   ===  ====================================  ==========================================  =========
   No.  Rule broken                           Change                                      Registers
   ===  ====================================  ==========================================  =========
   1    a Doppler record that misses its      the unload keeps each cut beat with its     +62
        deadline is sent as one cut beat      bank and tag at the head of its beat
        with the next window bin (interface,  buffer (up to four), frees itself at once
        sections 6.2 and 6.3)                 and starts the next bank on time; the
                                              cut beat carries the bin read
   2    the extractor waits for the path      ``go`` waits for ``list_busy``              0
        list up to its latest start           (``busy | queued``)
        (section 8.3)
   3    a cut snapshot beat carries its       the status is rebuilt from the reader's     +19
        status after any stall (3.10)         own registers once snapshot n + 4 has
                                              taken the context
   4    a code write behind a waiting load    the code write waits for ``loading |        +2
        request is taken within 8 + 42        start``, and STATUS ``load_busy`` follows
        ``ring_clk`` cycles (interface 7.2,   a waiting request by a flag of its own
        10)
   5    a pass subtracts one whole response   the nine taps are taken from RESP in the    +80
        (3.6)                                 cycle in which the peak is chosen
   6    adj after snapshot n acts from        an update that comes before chip 0 of       +21
        period n + 2 (3.7)                    period n + 1 is held for that period
   7    a cut Doppler record sets STATUS      the Doppler unload raises a cut event       +1
        ``cut`` (interface 6.3)
   8    no record is cut without a stall      the accumulator is idle one cycle after     +7
        (interface 6.3, 10)                   the last write, and bins 0 to 3 of bank
                                              0 come from the eighth snapshot's writes
   9    a ring update is taken whole or       ``rst_n`` reaches the ring through two      0
        refused at a reset (15.1)             ``ring_clk`` flops as data, not through a
                                              synchronizer that the pin sets
   ===  ====================================  ==========================================  =========

Numbers 2 and 3 are the RTL of the second ECO of release 1.2 (run 20), and
the path record rule of the first ECO (run 18) is in the RTL too. The
specification, sections 3.4, 3.6, 3.7, 5.3, 8.2 and 9.1, and the interface
specification, section 6.3, state the new behaviour. Section 9.1 derives the
Doppler reader's bound again from the RTL's timing: the last accumulation
write comes W + 8 cycles after the period end with no slot lost, bank 0's
first beat two cycles after it, and d is at least 9 at every length.

Synthesis gives 51,301 top cells, 11,141 of them registers, against 50,512
cells for release 1.2.

2 Tests on release 1.2
======================

Each new run of the testbench plays a case from the reference model from a
random start state. Every one fails on the RTL of release 1.2 with its
fault's symptom and passes on the RTL of this run. The listed misses
``pathpromote_24``, ``longstall_25`` and ``dopstall_28`` pass now, and
``dropstall_19`` stays listed, since its stall lies beyond the allowance
of section 9.1.

.. table:: New runs on release 1.2

   ==================  ===============================================================  ======
   Run                 Outcome on release 1.2                                           Errors
   ==================  ===============================================================  ======
   ``doplost_51``      bank 3 lost without a beat, bank 4's beats in its place          63
   ``dopzero_52``      bank 6 lost, bank 7 sent as one cut beat with I = Q = 0          4
                       (``f800000000000000`` for ``f80000002400001f``)
   ``dopstatus_57``    bank 7 cut after 23, 23, 20 and 14 of 24 beats, and no STATUS    4
                       read shows ``cut``
   ``windowend63_53``  bank 0 of sets 1 and 2 cut after 14 of 16 beats, no stall        145
   ``windowend64_54``  bank 0 cut after 15 of 16 beats                                  2
   ``windowend65_55``  bank 0 cut after 15 of 16 beats                                  2
   ``windowend71_56``  bank 0 cut after 17 of 18 beats                                  2
   ``ringstop_41``     80 updates refused over 3,440 ``ring_clk`` cycles after the      2
                       CODE write while ``smp_valid`` stays low, the first taken
                       3,569 cycles after it
   ``respwrite_42``    path records 24, 28 and 35 fit no outcome of a whole response    8
   ``trackgap_43``     594 snapshot beats and 28 path beats differ from snapshot 8 on   622
   ==================  ===============================================================  ======

The first failing lines were these.

.. code-block:: text

   doplost_51      Doppler beat 176 (record 11, beat 0) at cycle 6277: expected 0 9800ffffccffffdf,
                   got 0 a000ffffd7000018
   dopzero_52      cut Doppler record 14 after 0 beats: beat f800000000000000, expected window
                   bin 0 00002f000018
   windowend63_53  Doppler beat 142 (record 8, beat 14) at cycle 6050: expected 0
                   802fffffd8ffff79, got 1 c02fffffd8ffff79
   ringstop_41     80 updates refused over 3440 ring_clk cycles after the CODE write while
                   smp_valid stayed low
   respwrite_42    path beat 123 (record 24, beat 3) at cycle 14195: expected 0
                   2c3811de0543811c, got 0 e617f5f605038060
   trackgap_43     snapshot beat 353 (record 8, beat 25) at cycle 7990: expected 0
                   00180077ffaf0017, got 0 00190077ffaf0017

Two scratch copies of the ``dopstatus`` case, one whose second stall never
starts and one that cuts nothing, failed the run's own checks (``stall 1 of
stalls.txt never started``, ``no record was cut``). A scratch copy of the
released ``csr_top.v`` with the Doppler cut in the cut event passed
``dopstatus_57``, and a copy of ``trackgap`` without gaps passed on release
1.2, so that run fails on where the gaps fall. ``respwrite_42`` fits one
pass with the old h(k) for the first 1 to 5 taps and the new for the
others, in a scratch model that is not kept.

Fault 9 cannot show in zero-delay simulation. The crossing list of
sign-off now gives each reset path its own scheme, and ``rst_n`` into the
ring is listed as a synchronizer. Release 1.2's top, rebuilt from a clone
of commit fe6cde2 (DEF ee95556b, GDS 87088ee0, equal to run 19), fails
sign-off's crossing check under that list:

.. code-block:: text

   FAIL  crossings    8 of 10 items passed, 30 s
           fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_n (asynchronous) to
               u_rst_clk_in_ring.u_stable (ring_clk).
           fail synchroniser/rst_n: rst_n, u_rst_clk_in_ring.*: matches no crossing that an
               earlier entry has not taken

Sign-off's mutant draw on the new RTL adds a mutant at number 3, the fill
slot of the Doppler unload with bit 1 stuck at 0, so the top's survivors
of earlier runs are now numbers 91, 100, 102 and 104 (before 92, 101, 103
and 105). Mutant 3 survived the twelve sign-off runs and is caught by
``windowend63``, which therefore replaces ``len63`` among them (sign-off
allows twelve). Sign-off then catches 29 of 30 and 16 of 20 in control
logic, with survivors 17, 91, 100, 102 and 104.

3 Layout
========

The top was laid out from the new netlist with the flow of release 1.1.
Its global route overflowed on 64 edges against the make file's limit of
50, at placement density 0.65. Every overflowed edge lay in channel A over
snapshot bank 3, where the read data of banks 0 to 3 runs east to the logic
in the snapshot row's gap, beside the snapshot reader's registers, which
the placer put there. The trials below were judged at global route where
they could be, and each change that stayed went into the next run.

.. table:: Trials of the top, the flow's own reports at the slow corner

   ==================================================  ========  ==============================
   Change                                              Overflow  Result
   ==================================================  ========  ==============================
   flow of release 1.1, density 0.65                   64        stopped at the limit of 50
   density 0.55                                        70        dropped
   partial blockage (40%) in channel A over banks 3    70        tree stage failed to legalize
   and 4                                                         (DPL-0033), dropped
   limit 80 on the first route                         64        0 markers; final +0.003 ns;
                                                                 sign-off -0.084 ns on 8 ends
   wider wires for long late nets at global route      64        same route as above, dropped
   nets over 1.5 mm on Metal4 to TopMetal2             72        286 markers after 11 minutes
                                                                 of detailed routing, stopped
   ECO: late nets over 1 mm rerouted on the two top    64        final -0.440 ns, dropped
   layers
   ECO: a buffer halfway along late nets (three        64        final -0.362, -0.190 and
   forms)                                                        -0.175 ns, dropped
   ECO: near misses closed by clocks, or at a higher   64        no change, dropped
   price in area
   routed repair with its rounds for faster layers     64        final +0.196 ns; sign-off
   and late nets that go round                                   setup passes, but two clock
                                                                 loops and 4 unclocked flops
   clock moves that never take a net below the         64        final +0.128 ns, register
   moving cell                                                   spread 0.386 ns
   late clock branches sized up before any move        64        final +0.191 ns, register
                                                                 spread 0.275 ns
   ==================================================  ========  ==============================

The paths that missed after routing ran from the maximum tree's
``stage3`` in the east to the address registers of snapshot banks 0 and
1, over a net that the router took round channel A (2,780 um for a pin
span of 2,030 um), whose wire took 1.4 ns. Sizing and buffering at
sign-off's scale left them at -0.094 ns, since a routed wire cannot be
split by repair. The routed repair's extra rounds move such nets to the
faster layers and shorten those that go round. With them the routed repair
ends at +0.146 ns on the final layout, where it ended at -0.064 ns without
them.

The clock corrections after routing moved a leaf buffer onto a net of its
own subtree twice, which closed two loops in the tree and left four
registers without a clock. Sign-off's ``constrained`` check found them.
The search for a new net now leaves out every net below the moving cell,
in the tree stage as well.

The registers that arrived latest, up to 0.26 ns after their quarter's
mean, hung on chains of the smallest clock buffers (``sg13g2_buf_4``), and
moving them between leaf nets shifted them back and forth without gain.
A late branch now first sizes its leaf buffer and the buffer that drives
it to ``sg13g2_buf_16``, which brought the register spread from 0.386 to
0.275 ns (plan 0.3 ns).

.. table:: Stages of the final layout, the flow's own reports at the slow corner

   ==========================  ============
   Figure                      Value
   ==========================  ============
   placed WNS (ns)             -1.936
   global-route overflow       64
   global-route WNS (ns)       +0.318
   route stage WNS (ns)        -0.610
   routed repair WNS (ns)      +0.146
   final WNS (ns)              +0.191
   final hold WNS, fast (ns)   +0.064
   register spread (ns)        0.275
   SRAM clock lead (ns)        0.337 to 0.431
   final markers, antennas     0, 0
   ==========================  ============

4 Sign-off and checks
=====================

Both levels were signed off on the layouts of the working build, whose
files equal commit d4c2f88. The top's run wrote its figures to
``runs/signoff.csv`` (``--record``). Neither run was under the release
bars.

.. table:: Sign-off of run 21

   ==================================  ==============  ==============
   Figure                              csr_corr        csr_top
   ==================================  ==============  ==============
   verdict                             PASS, 30        PASS, 30
   setup, slow corner                  +0.349 ns       +0.054 ns
   hold, fast corner                   +0.057 ns       +0.077 ns
   static IR drop                      0.060%          0.254%
   power at typical                    18.1 mW         102.4 mW
   synthesized cells                   25,778          51,301
   mutants caught, all and control     30 of 30,       29 of 30,
                                       18 of 20        16 of 20
   ==================================  ==============  ==============

Every check of the top passed, crossings with the new list included. The
worst static drop of the top rose from 1.19 mV (0.099%) in run 19 to 3.04
mV (0.254%), on ``VSS``, within the top's share of 2%. Its place was not
analysed.

``make checks`` and ``make test-checks`` passed on these layouts, and every
check failed on its bad input. The electromigration check was run again
after the top's sign-off had written its currents, which the first run of
the checks had started before.

.. table:: Project checks of run 21

   ==============================  ===============================  =================
   Check                           Measured                         Limit
   ==============================  ===============================  =================
   tap-to-tap spread, flat         16 ps                            100 ps
   insertion, flat                 2.631 ns                         5.1 ns
   skew, flat                      0.616 ns                         0.8 ns
   register spread, flat           0.271 ns                         0.3 ns
   SRAM clock lead, flat           0.322 to 0.454 ns                0.3 to 0.5 ns
   hold-buffer area                0.66% of the design, 1.50% of    2%
                                   the top
   flat setup and hold, func       +0.053 ns, +0.077 ns             0
   electromigration, worst         0.279 mA/um, top Metal1          1.0 mA/um
   scan shift                      all 21 chains                    every chain
   four-state run after reset      no unknown control output        none
   ==============================  ===============================  =================

5 Release build (run 22)
========================

Release 1.3 was built from a fresh clone of commit d4c2f88, placed beside
the folder of the locked limit files, into an empty build folder, with the
thread count of 8 that ``tools/tools.mk`` pins. ``make gds-corr views-corr
gds-top`` built both levels from the RTL, and ``make release`` then ran
sign-off at each level under its release bars, the hand-off and the
project's checks with their bad inputs.

.. table:: Steps of the release run

   ==========================================  ==========  =====================================
   Step                                        Time        Result
   ==========================================  ==========  =====================================
   synthesis and flow of both levels to GDS    10 min      DEF and GDS of both levels equal to
                                                           the layouts of run 21
   ``signoff run signoff/csr_corr.toml``       8 min       SIGNOFF PASS, 30 checks passed
   ``--release``, 8 cores
   ``signoff run signoff/csr_top.toml``        24 min      SIGNOFF PASS, 31 checks passed
   ``--release``, 8 cores
   ``make handoff``                            49 s        manifest of commit d4c2f88, tree
                                                           clean, both levels equal to their
                                                           sign-off records
   ``make -k checks test-checks``              14 min      every check passed, and every
                                                           ``test-`` target saw its check fail
                                                           on its bad input
   ==========================================  ==========  =====================================

The last lines of each sign-off run were these.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS csr_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS csr_top: 31 passed; not applicable: frozen, rebuilt, faults

Both sign-off reports carry ``release: true`` and an empty list of checks
not run. The lock check passed at both levels (2 of 2 items each), and the
record checks compared the figures with ``runs/signoff.csv``, which the
sign-off of run 21 wrote, and passed (17 and 19 items). Every figure
of both reports but the RTL simulation's run time equals run 21's: setup +0.349 and +0.054 ns, hold
+0.057 and +0.077 ns, static drop 0.060% and 0.254%, power 18.1 and 102.4
mW, and mutants 30 of 30 (18 of 20 in control) and 29 of 30 (16 of 20).
The project's checks gave the figures of section 4, electromigration
included, since here the checks followed the top's sign-off.

The final DEF and GDS of both levels equal, by SHA-256, those of run 21.

.. table:: Layouts of release 1.3

   ===========================  ================================================================
   File                         SHA-256
   ===========================  ================================================================
   ``csr_top/6_final.def``      afb054abf118e8e15ab543528f302f7e0edbd7cfa83aac5ef21770f4d531fb0f
   ``csr_top/6_final.gds``      f785e5437d0101c2a76d5bd676f3fb3f75a5e3dd324fe2b6a87c40add8668e01
   ``csr_corr/6_final.def``     82450a38d3406e06f768ee2793113515060e40583e11c7516dd4473dd3035f1f
   ``csr_corr/6_final.gds``     16c5db9a87ee757a4d40c3ebdc5dcc6784599c28b2b6f6aeb51a15d226630f9c
   ===========================  ================================================================

The hand-off manifest opens as follows.

.. code-block:: text

   commit     d4c2f889cdd6 (HEAD d4c2f889cdd68361eac1ffba4e322d7e4bcdf3fb), tree clean
   run        release from commit d4c2f88

   csr_corr   GDS 16c5db9a87ee and DEF 82450a38d340 equal to the sign-off record
              build/signoff/csr_corr/report.json (verdict PASS), checked by hash
              views written from the final database b55cfc3afaeb, as the views stamp records
              scripts, constraints and RTL of every stage equal to HEAD
   csr_top    layout: the top as the flow routes it
              sign-off record build/signoff/csr_top/report.json gives PASS; 6_final.def equal,
              6_final.gds equal, csr_corr.lef equal, csr_corr_slow.lib equal,
              csr_corr_typ.lib equal, csr_corr_fast.lib equal
              scripts, constraints and RTL of every stage equal to HEAD

An earlier build of the same commit, in a clone with no lock folder beside
it, gave the same layouts, verdicts and figures, with the lock check read
N/A at both levels. ``make ci`` passed in a third clean clone of the commit
with an empty ``HOME``, in 16.5 minutes beside that build. Its only miss
was the listed ``dropstall_19``.

The kit's extra rule decks and the density rule were not run at either
level. Sign-off notes that it leaves the extra rules out of a release of
over 10,000 cells, and ``[decks]`` in ``signoff/csr_top.toml`` turns them
off for the top in every run.
