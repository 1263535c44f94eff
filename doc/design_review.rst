.. ==========================================================================
.. design_review.rst: faults found in the plan and their fixes
.. ==========================================================================

==========================================
Schwerinka-CSR, design review of the plan
==========================================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each fault below was shown with its failing case, and the plan was
fixed before the specification was written. The cases were worked at the
planned ``TAPS`` = 256, with codes of up to 1,023 chips, and every fix holds
for any ``TAPS``. The build uses ``TAPS`` = 168 (finding 13), so the
covering runs use codes of up to 671 chips.

The named runs are the runs of the top-level testbench (csr_top testbench,
section 3). All twelve pass on the RTL in the sign-off bench check, and the
coverage check passes. At the top level they catch 29 of 30 mutants, and
16 of 20 in control logic (run 21). Where no test covers a case, the table
says so.

Rows 18, 28, 31, 34 to 36 and 39 to 46 also name runs from a random start
state, which ``make ci-bench`` runs outside sign-off (csr_top testbench,
section 7). Those runs pass on the RTL, except ``dropstall_19`` of rows 31
and 39, whose stall lies beyond the allowance after a fall of L. It stands
in the pending list as the one listed miss.

.. table:: Findings of the review

   ==  ==================================================  ========  =============================================  ===========================================
   #   Failing case                                        Severity  Fix in the plan                                Covered by
   ==  ==================================================  ========  =============================================  ===========================================
   1   ``smp_valid`` low for one cycle: the top holds but  high      ``dl_en`` port on ``csr_corr`` from four       gaps run at 127 chips, single and burst
       all 1,024 taps shift, so the rest of the snapshot             equal registers in channel A, loaded on one    gaps and stray marks, against the model
       is one chip off its weights                                   edge. The valid bit travels with the sums.
   2   511-chip code at ``TAPS`` = 256: 544 beats, 544     high      P = floor((L + 1) / 32) and W = floor((L + 1)  len511 and windowend63 runs
       Doppler reader cycles and 576 extraction cycles in            / 4) for any L from 63 to 4 x ``TAPS`` - 1
       a 511-cycle period
   3   whole records in turn: the Doppler unload ends 590  high      records interleaved beat by beat, with         workload run at 671 chips with 21 paths a
       cycles into the next period and 8 paths are lost              ``rec_kind`` on every beat and ``rec_last``    snapshot, ``beats_per_1023_cycles``
       every period                                                  per record
   4   a 223-cycle stall during a late Doppler pass loses  medium    fixed latest start of the extractor, late      stalls run on the workload: random stalls,
       3 paths, and a long stall leaves a backlog of                 snapshot records cut with a status beat, and   80 cycles in period 8, 150 in period 10
       overwritten records                                           the stall allowance derived (84 cycles at L =  and two whole periods, with paths, cut
                                                                     671)                                           flags and record ends checked. The
                                                                                                                    stall starts at one point of the period,
                                                                                                                    and the 84-cycle bound is not swept
   5   staggered Doppler windows: a path that appears at   medium    all banks sum the same 8 snapshots, then bank  workload run at 671 chips, every Doppler
       snapshot 8 is seen by bank 7 seven times and by               k is unloaded in the k-th of the next 8        record against the model, with a path that
       bank 0 never                                                  periods                                        starts in period 19, mid-set
   6   bank conflicts slow the Doppler reader to one read  medium    4-entry buffer and fetch-ahead on any free     no test of the finish itself. The workload
       in three cycles and its pass ends 557 cycles late             bank slot                                      and windowend63 runs, with the window
                                                                                                                    ending at bin L - 1, fail on any cut record
                                                                                                                    or ``ext_cut`` flag
   7   window start at bin 1,000: reading in window order  medium    the wrapped head is read first, then the tail  wrap run, and shorten with a window that
       ends 535 cycles into the next period                          behind the writer                              wraps below bin 0
   8   ``ring_rst_n`` falls while a code write is in the   high      reset clears only the request and acknowledge  resets run: each reset at 200 ns, alone and
       ``clk`` synchronizer and a cleared word is                    flops, never held data. Sticky reset-seen      together, and in each cycle of a CTRL
       written, and a 4-cycle ``rst_n`` is missed by the             bits, updates refused while ``clk`` is in      transfer. The RTL runs start from reset
       ring side                                                     reset, 200 ns minimum length                   only. The gate-level runs of sign-off
                                                                                                                    repeat it from three random starts and
                                                                                                                    from all ones, on the synthesized and
                                                                                                                    final netlists, and pass (run 08)
   9   after ``rst_n`` the first unloads send SRAM words   medium    a valid bit per set, set only after 8 clean    resets run: ``rst_n`` in mid-traffic, then
       that were never written                                       snapshots, and invalid unloads tagged          both resets, with the first set's Doppler
                                                                                                                    records not valid
   10  paths at bins 100 and 110 share block 6, and a      medium    the maxima are rebuilt from all values read,   twopaths run, with paths at bins 100 and
       rebuild from the nine written bins drops bin 110              with the written values in place               110
   11  256x48 ``A_DIN`` hold of 1.02 to 1.09 ns at slow    medium    ``A_BM`` tied high, a delay cell at each       hold at both corners in sign-off, met at
       is not met by the early SRAM clock, and closing it            driven address and data pin (864 cells,        both levels. The project's clock-arrival
       by skew would pass the 0.8 ns limit                           14,100 um2) counted in the hold-buffer area,   and hold-area checks pass on the routed
                                                                     registers' spread within 0.3 ns                top: register spread 0.271 ns, SRAM leads
                                                                                                                    0.322 to 0.454 ns flat, hold-buffer area
                                                                                                                    1.50% of the top and 0.66% of the design
                                                                                                                    (run 21)
   12  256 taps of -128 against weight -1 sum to +32,768   medium    the derotator clamps to plus or minus 127      fullscale run
       and overflow the 16-bit partial sum
   13  without a full-adder cell a partition may reach     medium    ``TAPS`` = 168 after the first synthesis gave  run 01, and the workload run at the longest
       30,000 to 34,000 cells, and the size rule would               39,927 cells at 256. Trial syntheses gave      code, 671 chips
       pick a ``TAPS`` that cannot hold 1,023 chips                  26,327 cells at 168, the nearest to 26,000
                                                                     among the multiples of 8, which keep 800
                                                                     beats per 1,023 cycles. The longest code is
                                                                     671 chips, with 21 paths and a 168-bin window
                                                                     (specification, section 12.1).
   ==  ==================================================  ========  =============================================  ===========================================

The review found these sound: the 13-cycle bin latency at both ends of the
``TAPS`` range, an 18-cycle extraction pass, the SRAM rows and the strip's
height and width, the SRAM read path with the early clock, the symmetry of
the H-tree, the partial-sum transport in one cycle, the pin counts on every
edge, the 1% and 2% IR-drop split, scan chains by clock and edge, and the
weight load and code swap.

2 Cases found later
===================

A second reading of the plan worked five more cases. Each held against the
plan, and each is settled in the specification. They are stated here at the
build's ``TAPS`` = 168, where the longest code is 671 chips.

.. table:: Cases found later

   ==  ==================================================  ========  =============================================  ===========================================
   #   Failing case                                        Severity  Fix in the specification                       Covered by
   ==  ==================================================  ========  =============================================  ===========================================
   14  with path and Doppler beats ahead of the snapshot,  high      a ready snapshot beat goes first, so the       workload run at 671 chips,
       an unloading period at 671 chips sends the                    snapshot keeps up with the writer and the      ``beats_per_1023_cycles`` in an unloading
       snapshot at one beat in two cycles from cycle 189             other 335 cycles carry the 189 remaining       set, and ``bin_latency_cycles`` of 13 with
       on. Leftovers grow each period until the                      beats (section 3.10)                           R = 3 on every snapshot beat
       extractor's start cuts them, and the 800 beats per
       1,023 cycles are not sustained
   15  bin 671 is never written at L = 671, and bins 650   medium    maxima are rebuilt over bins below L only,     lchange run from 255 to 127 chips and
       to 655 keep old data after L falls from 671 to                and the maxima of blocks wholly above L stay   shorten run from 255 to 94, with the longer
       650. A rebuild that includes them reports a path              0 (sections 3.5 and 3.6)                       code's bins left above L. The gate-level
       at a delay that does not exist                                                                               runs of sign-off repeat both with the
                                                                                                                    SRAMs filled at random, and pass (run 08)
   16  the first pass ends later when the recorder         medium    the new NCO frequency applies at chip 0 of     stalls run: the workload, with the tracking
       stalls. Applied on arrival, the new frequency                 period n + 2 whatever cycle the pass ended in  loop on, against the model under random
       derotates a different number of samples, so the               (section 3.7)                                  stalls. The gaps and wrap runs also run the
       data depend on ``rec_ready``                                                                                 loop
   17  at L = 657 block 41 holds bin 656 alone, and a      medium    every block that holds a span bin is read,     len657 run, with a path at bin 655 and
       peak at bin 655 has a span over blocks 40, 41 and             three where the span crosses a short last      three blocks read on every pass
       0. Reading two blocks leaves part of the response             block, 22 cycles a pass (section 3.6)
       unsubtracted, which comes back as false paths
       whenever L mod 16 is 1 to 7
   18  with the window ending at bin 670, the eighth       medium    bank 0 is unloaded only after the eighth       workload and windowend63 runs, with the
       snapshot is still being added to bank 0 for up to             snapshot's last accumulation write (section    window ending at bin L - 1 and every
       202 cycles of the first unloading period. An                  3.8)                                           Doppler record against the model, and the
       unload that overtakes it sends and clears the                                                                order checker of the random-start runs
       upper bins early and leaves late sums in the bank                                                            (``make ci-bench``)
   ==  ==================================================  ========  =============================================  ===========================================

3 Changes after the plan
========================

The layout of the top level and RTL freeze changed the floorplan, the clock
tree, the reset release and the size. Each change is listed with the
failing case that called for it, and the specification carries its fix.
Row 23 was closed by the pipeline change of section 4 and the repair
margins of run 11.

.. table:: Changes after the plan

   ==  ==================================================  ========  =============================================  ===========================================
   #   Failing case                                        Severity  Fix or reason for none                         Covered by
   ==  ==================================================  ========  =============================================  ===========================================
   19  one abutted snapshot row of 3,333 um overflows      high      the row is parted at its centre by an 800 um   run 04: 141 overflowing edges and 180% in
       global routing: 4,763 gcell edges, 388% of                    gap, four banks each side, so the crossing     the tightest place. The sign-off routing
       capacity in the tightest place. TopMetal1 is the              wires use Metal2 and Metal4 in the gap         check passes on the routed top (run 06)
       only vertical layer over the SRAMs, and 1,442 nets            (sections 12.3 and 12.4)
       cross the row within its width, most of them near
       the centre
   20  the root buffer under the clock pin cannot be       medium    the root buffer stands at the foot of the      runs 03 and 06, and the project's
       placed, because the north margin has no rows or               trunk in channel A at (2,950, 582) um, and     clock-arrival check on the final layout,
       supply strap over the partition band                          the clock port's own net forms the trunk. The  with a tap spread of 20 ps. The sign-off
                                                                     trunk lies before the splits and adds nothing  clocks check passes at the top (run 08)
                                                                     to the tap spread (section 13.1)
   21  one synchronizer flop drives the reset of 12,600    high      the ``clk`` reset is released through a third  resets run, with the first sample taken at
       flops across the die, and its net cannot reach                stage of twelve equal-depth copies, one for    the third edge, and the sign-off recovery
       them within one period                                        each unit, one ``clk`` cycle later and within  check at the top, +0.410 ns (run 08, after
                                                                     the 200 ns minimum. The stages after the       -0.017 ns in run 06)
                                                                     first are kit scan flops with the reset on
                                                                     their set, so scan still bypasses them and
                                                                     clock gates form behind them (section 15.1)
   22  at freeze the partition synthesizes to 25,779       medium    partitions of 998.88 by 860 um and a die of    the floorplan check in CI, and the sign-off
       cells, 517,300 um2 with scan flops and the code               5,912.16 by 1,477.98 um, set at RTL freeze.    placement check at both levels (runs 05 and
       SRAM, which fill a 1,400 by 860 um outline to                 The width that the narrower partitions leave   06)
       about 43% against the specified 62%                           goes to the west column and an east margin
                                                                     (section 12.4)
   23  setup at the top misses by 1.242 ns at sign-off,    high      a register at every snapshot SRAM input, a     the sign-off slack check at the top: -0.307
       442 of 22,616 endpoints (1.746 ns and 604 in run              second read register at the extractor and the  ns after the register stages (run 10),
       06). The paths run from the extractor's span                  output reader, and the record port behind a    +0.052 ns after the repair margins, with
       registers and maximum tree to the snapshot                    two-entry buffer (section 16, reviewed in      no failing endpoint (run 11)
       SRAMs' address and enable pins, and from the                  section 4). The flow then repairs the global
       banks' read registers into the extractor's terms              routes and the routed layout with margins
                                                                     for the gap to sign-off's extraction (run 11)
   24  abutted SRAMs break the Metal1 and NWell spacing    high      neighbouring SRAMs of a row stand 4.8 um       the sign-off DRC check, with no marker on
       rules (M1.b, NW.b1) along every shared edge:                  apart (section 12.4)                           the routed top (run 08)
       1,218 and 24 markers in the top's first sign-off
       run
   25  the routed stages of the top's flow were timed      high      every stage reads its constraints through one  the stage reports and sign-off of run 08
       without the extracted wires, so the route stage               procedure that aims timing at sign-off, and    (-2.021 ns against -1.242 ns)
       read +0.518 ns where sign-off read -1.746 ns, and             the routed stages time their own extraction
       repair stopped on paths that sign-off failed                  (run 08)
   26  L falls from 255 to 232 within a Doppler set, and   medium    W and w0 are taken once a set, at q = 0, from  wrap run, with L moved from 255 to 232 at
       the RTL sized the window of each snapshot from its            that period's L, and each snapshot's window    q = 4 of its second Doppler set, every
       own L, so that the set's records differed from the            bin i is (w0 + i) mod its own L (sections      Doppler record against the model
       model from Doppler bin 19 on                                  3.11 and 16)
   27  the top synthesizes to 49,022 cells against its     medium    none in the design. The plan's size is         the sign-off size check at both levels
       estimate of 30,000, and the whole design to                   corrected from the synthesized counts, and     (run 08), and the cell tables of section
       152,134 against 134,000. The extractor alone has              the top is far below the cell count that       12.1, which ``scripts/unit_cells.py``
       25,587                                                        sign-off takes in one level, so ``TAPS``       writes from the netlists
                                                                     stays at 168 (section 12.1)
   ==  ==================================================  ========  =============================================  ===========================================

4 Review of the pipeline change
===============================

The register stages planned for row 23 change the top's pipeline: every
snapshot SRAM input gets its own register, and the extraction pass grows to
20 cycles for two blocks and 22 for three. The plan of that change was
reviewed in the same way as the first plan. Its budgets were recomputed,
and the stall cases were run in a small cycle model that follows the plan's
own rules. The change has since been made (specification, section 16).
The findings are listed below with the fix as built and the run that
covers it, and a row says so where no run does.

.. table:: Findings of the pipeline review

   ==  ==================================================  ========  =============================================  ===========================================
   #   Failing case                                        Severity  Fix or reason for none                         Covered by
   ==  ==================================================  ========  =============================================  ===========================================
   28  L = 671, window ending at bin 670: the 20-cycle     high      the extractor waits, besides the output        random-start run ``pathstall_18`` (``make
       passes on snapshot q = 7 end at cycle 589 of                  reader, until the path list of the snapshot    ci-bench``): L = 671 with the window of set
       period q = 8. An 80-cycle stall from 588, within              before has been sent, still only up to its     1 ending at bin 670, and ``rec_ready`` low
       the stated allowance, lets 4 of 21 path beats out             latest start. The path list of q = 7 can then  for 80 cycles from bin 591 of period 24,
       before the extractor of q = 8 starts, and the path            finish in period q = 9, the Doppler record     where the passes on snapshot 23 end. The
       list is cut. The largest stall that cuts nothing              sets the allowance again, and 80 cycles at     path list of snapshot 23 ends whole in
       is 46 cycles (18 with the Doppler reader at its               671 and 50 at 511 stand (sections 7.1, 8.3     period 25 and every record matches the
       bound), 36 at L = 511, against 88 in the current              and 9.1)                                       model, passed. A copy of
       design                                                                                                       ``csr_extractor.v`` without the path-list
                                                                                                                    wait passes this run too, because the list
                                                                                                                    stays ahead of the early extraction's
                                                                                                                    writes. ``pathwait_21`` adds a second stall
                                                                                                                    of 60 cycles in period 25 and fails on that
                                                                                                                    copy, with that path list cut after 2 beats
                                                                                                                    (``make test-bench-pathstall``). The stalls
                                                                                                                    run stalls in the first set, after the path
                                                                                                                    list of snapshot 7 has been sent, and
                                                                                                                    passes on that copy too. Neither run is
                                                                                                                    among the twelve of sign-off's bench
   29  the port holds Doppler beat D1 with ``rec_ready``   medium    the specification was changed to state the     stalls run: the beats of each kind against
       low and no snapshot beat is ready, so the skid                behaviour. A beat is chosen whenever the       the model in order, under random and long
       entry takes D2. Snapshot beat j is ready a cycle              spare entry is empty, so during a stall a      stalls, and the port assertions of every
       later, and the port sends D1, D2, j where section             beat may go ahead of one of higher priority    run, passed (run 10). No run checks the
       3.10 gives D1, j, D2                                          that becomes ready later, and only beats of    order across kinds, which the rule leaves
                                                                     one kind keep their order (section 3.10,       free
                                                                     interface specification, section 6.2). The
                                                                     model needs no change, because the testbench
                                                                     compares the records kind by kind
   30  a CTRL write with ``code_len`` = 94 and a load      medium    a code swap that falls due while a written     midset run: a CTRL write of 94 chips with a
       arrives at q = 3. The weights swap at q = 4 or 5              ``code_len`` waits for q = 0 is held with it   load lands at q = 3 of a 255-chip set, the
       and L stays 255 until the next q = 0, so periods              (``swap_hold``), and a held swap does not      code and L change together at the next
       q = 5 to 15 correlate the new code over the old               count as a change of the set, so the code and  q = 0, and every record matches the model,
       length and are marked clean                                   L change together at q = 0 and the set stays   with the Doppler records of both sets
                                                                     valid (section 3.11, interface specification,  valid. The lchange run does the same from
                                                                     sections 7.4 and 10)                           255 to 127 chips. Both passed (run 10).
                                                                                                                    Since the cases' swaps now wait, seven
                                                                                                                    control mutants of the partition's code
                                                                                                                    load survive (run 10, open)
   31  L falls from 671 to 63 at q = 0. The latest start   medium    the latest start is also reached once no pass  random-start runs ``drop63_20`` and
       of snapshot q = 15 is bin 243, beyond the 63 bins             can start any more, with fewer than T + 2      ``dropstall_19`` (``make ci-bench``): L
       of the next period, so a stall of about 120                   bins of the running period left or the writer  from 671 to 63 at q = 0, the first with
       cycles leaves the extractor to start on the half              beyond period n + 1. The snapshot record's     ``rec_ready`` high, the second low for 80
       that is being written again                                   deadline therefore falls inside period n + 1,  cycles from chip 620 of period 15.
                                                                     and the extraction of snapshot n ends with     ``drop63_20`` passes with every record
                                                                     period n + 1 (sections 3.6, 3.11 and 7.1)      whole. With the stall, the extraction of
                                                                                                                    snapshot 15 starts at bin 43 of period 16,
                                                                                                                    its latest start, with no pass, and cuts
                                                                                                                    the snapshot record of 15 after 329 of 336
                                                                                                                    beats. That stall lies beyond the allowance
                                                                                                                    of row 39, so ``dropstall_19`` fails and
                                                                                                                    stays a listed miss. Release 1.1 fails both
                                                                                                                    on the path record of 15 (csr_top
                                                                                                                    testbench, section 7)
   32  the new bench case at L = 94 gives 47 snapshot      low       none in the design. S = floor(L / 2) + 1       midset run: the snapshot records at L = 94,
       beats. The rule of section 1 gives 48, the last               gives 48 at L = 94 (section 1), as the model   from period 32 on, have 48 beats each and
       one {32'h0, status}                                           does, and the case generator asserts 48 for    match the model, passed (run 10). The
                                                                     the new case                                   shorten run sends 48-beat records at the
                                                                                                                    same L
   33  the stated reasons for the pass rule and the early  low       the specification was corrected. Section 7.1   text only, and no run near the bound. The
       end at a decrease do not match the pass schedule.             gives T + 2 as the longest pass with 2 cycles  case generator uses 10 + P x T to name the
       The last write-back reaches the macro at edge 15              to spare, and section 3.11 gives the early     path record that may end early, and the
       (17 for three blocks), and at 255 to 180 all 8                end at a decrease for a new L shorter than     midset run accepts that record whole or cut
       passes fit, against the stated 10 + (P + 1) x T               about 10 + P x T of the old T and P. The pass  (at 255 to 94 it comes cut). No case lies
                                                                     rule itself is unchanged                       between the two bounds, as 255 to 180 would
   34  the third term of the Doppler reader's bound also   low       section 9.1 now gives d as the least of its    the random-start run ``len200_17``
       binds at L = 128, 159, 160, 191, 192, 200, 223 and            three terms, with no claim about where the     (``make ci-bench``) at L = 200, where the
       224, not only at three-block lengths and 127                  third one binds                                third term gives d = 34, with the window
                                                                                                                    ending at bin 199 in periods 16 to 19 and
                                                                                                                    every record against the model, passed
                                                                                                                    (run 10). The reader runs at its own pace
                                                                                                                    there, so the bound itself is not reached.
                                                                                                                    The run is not among the twelve of
                                                                                                                    sign-off's bench
   ==  ==================================================  ========  =============================================  ===========================================

The review found these sound: the 13-cycle bin latency, passes of 20 and 22
cycles (21 at L = 657) within the 29-cycle limit, read after write between
passes, the latest start and the extraction table at every L from 63 to
671, the Doppler reader's bound and the unload of bank 0, the output beat
budget with the skid buffer, the Doppler stall table, the port protocol of
the skid buffer, the arbitration of the halves, and the rule for an L
change within a set.

The review left three questions open. The Doppler reader holds a credit
from each grant until the accumulator takes the word from its buffer, so a
read in the new tag stage counts against the four-entry look-ahead. The
unload of bank 0 starts only when the accumulator is idle, with no job
running or waiting, so it follows the last accumulation write at any
address (section 3.8). The order checker of the random-start runs checks
that order, but no case has a window that starts at bin L - 1. The span
registers now drive the SRAM input registers in the bank strips. In run 10,
sign-off's slack check of the top reads -0.307 ns, its worst path is on the
code write bus, and the paths of run 08 into the SRAM pins no longer lead.
The slack of the span path itself is not recorded.

5 Review of the path record rule
================================

The path record rule (specification, section 3.10) changes how the path
list cuts, orders and replaces its records. It went into the routed top of
release 1.1 by the ECO of release 1.2 and is now part of the RTL. Its RTL
and documents were reviewed in the same way as the plan, before that ECO.
The cases were worked cycle by cycle through the changed path list: L
falling from 671 to 63 and to 95 chips, with and without a recorder stall, a record that becomes ready in
the cycle in which the sender goes idle while another one waits,
back-to-back extractions that write unsent entries, and a reset of either
domain in mid-record. They were simulated in the top-level testbench with
the changed path list (80 runs, including stall sweeps of 40 to 130 cycles
at L = 63 and 95) and in a bench of the path list alone, and each trace was
judged against the rule's text. The findings are listed below with the fix
and the run that covers it.

.. table:: Findings of the path record review

   ==  ==================================================  ========  =============================================  ===========================================
   #   Failing case                                        Severity  Fix or reason for none                         Covered by
   ==  ==================================================  ========  =============================================  ===========================================
   35  L = 63, recorder stall of 141 cycles from chip 50   high      a waiting record goes out before any record    random-start run ``pathdrop_22``: passes.
       of period 5. The path record of snapshot 5 waits              that becomes ready after it, as one cut beat   Release 1.1 fails it with 38 path beats
       behind the cut beat of snapshot 4. That beat                  if its deadline has passed (section 3.10)      mismatched
       leaves as the record of snapshot 6 becomes ready,
       and the released path list starts snapshot 6 and
       loses snapshot 5 without a beat
   36  a third record becomes ready while one is being     high      a two-bit count of replaced records. Each      random-start run ``pathreplace_23`` (the
       sent and one waits. The waiting record is                     replaced record is sent as one cut beat (path  case of row 35 with a 150-cycle stall):
       replaced and lost without a beat and without                  0, ``valid`` 0, ``ext_cut`` 0, ``cut`` 1)      passes, and release 1.1 fails it with 41
       ``cut_event``, so the recorder gives every later              ahead of the waiting record, with              errors. The path list bench (``make
       path list to the wrong snapshot. The released                 ``cut_event``. A fourth replacement before     test-path-list``) passes with 290 replaced
       RTL and the first form of the rule do the same                the sender is free is lost, as section 3.10    and 92 lost records over 8 seeds, and fails
                                                                     states (interface specification, sections      on the list of release 1.1, the first form
                                                                     6.2 and 6.3)                                   of the rule and a copy whose count wraps
   37  the path list bench held back the take in the       low       none in the design. The bench now judges a     directed cases of the path list bench with
       cycle in which a third record becomes ready at                replacement on the sender's state before that  the third record 0, 1 and 2 cycles after
       the last beat of the record being sent, a cycle               cycle's take, as section 3.10 decides          the last beat. A copy of the list that does
       that section 3.10 decides                                                                                    not replace in that cycle passes every
                                                                                                                    seed and fails the directed cases with 20
                                                                                                                    errors
   38  the cut beat of a cut path record keeps its         low       the interface specification, section 6.3, now  every run of the top-level testbench checks
       ``ext_cut`` (bit 14) in the RTL and in section                gives ``ext_cut`` on the cut beat              every bit of a cut path beat. Two copies of
       3.11, but the interface specification gave its                                                               the list of release 1.1, one that clears
       other fields as 0                                                                                            ``ext_cut`` there and one that keeps the
                                                                                                                    power, fail on this check alone
   39  L falls from 671 to 63 with an 80-cycle recorder    medium    none in the design. Section 9.1 derives the    random-start run ``dropstall_19``: fails
       stall from chip 620 of period 15. With the path               allowance of this stall after the fall, 59     (listed miss). Random-start runs
       record rule every path record ends whole, but the             cycles from chip 620 of period 15 against 80   ``allowstall_26`` (59 cycles, every record
       extraction of snapshot 15 must start at bin 43 of             at a constant length, so the 80-cycle stall    whole) and ``overstall_27`` (60 cycles,
       the first 63-chip period, and the snapshot records            lies beyond it and its cuts are those of       snapshot record 16 cut after 31 beats
       of 15 and 16 are cut at their deadlines                       section 3.10 (section 3.11)                    alone) pass, and each fails with the
                                                                                                                    other's stall (``make
                                                                                                                    test-bench-allowance``). Release 1.1 fails
                                                                                                                    both, because its path list cuts path
                                                                                                                    record 15
   40  L = 63, recorder stall of 220 cycles from chip 50   medium    the extractor waits for ``list_busy`` (``busy  random-start run ``pathpromote_24``:
       of period 5 that ends in a 120-cycle smp_valid gap            | queued``) of the path list in place of       passes. Release 1.2 fails it with 2 errors
       before period 9, and rec_ready low for 40 cycles              ``path_valid`` (specification, sections 3.6    and release 1.1 with 41. The run also fails
       from the beat of the second replaced record. The              and 8.3)                                       on an extractor without the wait (``make
       path list promotes the waiting record of snapshot                                                            test-bench-pathstall``)
       7 in the next cycle, path_valid is low for that
       cycle, and the extractor, with the snapshot record
       of 8 sent and the writer short of the latest
       start, starts the extraction of 8. Its first write
       cuts the record of 7 before its first beat,
       against section 8.3
   41  L = 63, recorder stall of 240 cycles from chip 50   low       a cut beat whose context snapshot n + 4 has    random-start run ``longstall_25``: passes.
       of period 5. The snapshot reader keeps the status             taken gets its status rebuilt from 19          Release 1.2 fails it with 1 error and
       of four snapshots, indexed by the snapshot number             registers: a sticky mark from the first        release 1.1 with 37
       modulo 4. The cut beat of snapshot record 5 leaves            marked snapshot's number, clean from a
       after snapshot 9 has started and taken its                    first-record bit and q = n mod 16 (section
       context, and carries mark_err, clean and q at 0               3.10)
       (status 00058000 for 0005a005). A stall of 214
       cycles keeps the status and one of 215 loses it
   42  a cut snapshot record's beat carries 0 in [63:32]   low       none in the design, whose cut beat follows     every run of the top-level testbench checks
       in both releases, while the interface                         the form of the last beat for L even (section  bits [63:32] of a cut snapshot beat. A copy
       specification, section 6.3, gives bin 2j there.               3.9). The interface specification now gives 0  of the snapshot reader that sends the upper
       The testbench compares only bits [31:0] of that               in [63:32]                                     half of the queue's head word there fails
       beat, so no run shows it                                                                                     the stall run from random start 26 on this
                                                                                                                    check alone, with 2 errors (``make
                                                                                                                    test-bench-cut-beat``)
   43  L = 63, recorder stall of 110 cycles from chip 30   low       the Doppler unload keeps the cut beat of each  random-start runs ``dopstall_28``, and
       of period 8, the first unloading period. The                  record in its beat buffer, up to four, and     ``doplost_51`` and ``dopzero_52``, in which
       Doppler record of bank 0 is cut at the end of the             starts the next bank's record on time behind   a whole unloading period lies within the
       period, and its cut beat waits at the unload.                 it. A record whose deadline passes while four  stall. All three pass, and release 1.2
       Period 10 starts before the stall ends, its                   wait is lost without a beat and sets STATUS    fails each
       request of bank 2 takes the place of that of bank             cut (interface specification, section 6.3)
       1, which has sent nothing, and the record of bank
       1 is lost without a beat, against section 3.10.
       Stalls of 105 cycles and more from that chip do
       so, and so does one of 271 cycles from chip 50 of
       period 5
   44  section 3.10 of the second ECO says that a stall    low       section 3.10 now gives the condition: the      ``longstall_25``, whose cut beat of record
       of four periods or more lets snapshot n + 4 take              context is rebuilt for a cut beat that leaves  5 must take the rebuilt status. A probe saw
       the context of n. The context is taken whenever               after snapshot n + 4 has started               the context taken at 215 and 240 cycles,
       the cut beat of n leaves after snapshot n + 4 has                                                            and not at 214
       started. From chip 50 of period 5 at L = 63 a
       stall of 215 cycles (3.4 periods) does so, and the
       240 cycles of longstall_25 are 3.8 periods. Read
       as a limit, the sentence leaves the rebuilt status
       untested below four periods
   45  section 3.6 starts the extractor once the Doppler   low       section 3.6 now refers to section 8.3 for the  ``pathpromote_24`` for the promotion cycle.
       reader has finished and either the output reader              start, which includes the wait, up to the      It and ``pathwait_21`` fail on an extractor
       has finished or the latest start has come, with no            latest start, until the path list is free      without the wait (``make
       wait for the path list. Sections 7.1 and 8.3 add                                                             test-bench-pathstall``)
       that wait, and the second ECO makes it a wait for
       a free path list in 8.3 alone. Read from section
       3.6, an extractor that starts in the promotion
       cycle of row 40, or one that never waits for the
       path list, meets the rule
   46  L = 63, one recorder stall of 2,080,000 cycles      low       none in the design. Section 3.10 now states    no run, because the case takes about 15
       (about 33,000 periods) in a run of synthetic                  the bound: a single stall of 32,768 periods    minutes in the simulator. It was seen in
       samples. The snapshot reader takes the record                 or more (13 ms at L = 63, 142 ms at L = 671)   two scratch runs on the RTL of the second
       being sent as overdue while the number of the last            withdraws the cut beat, because the overdue    ECO of release 1.2, which are not kept. The
       extraction started, less its own number, is below             test takes a difference below 2^15             RTL and both releases share the test of the
       2^15. Once that difference reaches 32,768 the cut                                                            difference
       beat is withdrawn and the fetch side waits for a
       snapshot that no context holds. In 40 periods
       after the stall no snapshot beat comes, while path
       and Doppler beats do. After a stall of 2,050,000
       cycles the cut beats come at one a cycle. Section
       3.10 of the second ECO gives the cut beat after a
       stall of any length
   47  L from 671 to 63 at q = 0, ``track_en`` = 1, a      low       none in the design. Section 3.7 now states     no run of the bench, since the model uses
       recorder stall of 65 cycles from chip 620 of                  that such a stall can delay the update of the  every update from n + 2. Seen in scratch
       period 15. The extractor waits for snapshot                   last snapshot of the old L to n + 3, and       runs on the present RTL, which are not
       record 15 until bin 38 of period 16, and the                  interface section 10 repeats it                kept. Every stall that delayed an update
       update from snapshot 15 comes one cycle before                                                               was longer than one that already cut a
       the NCO latches chip 0 of period 17, where it                                                                snapshot record, from 41 cycles at chip
       needs two, so period 17 runs on the older adj.                                                               670 to 70 at chip 600. Stalls of the
       Falls from 671 to 127 and from 255 to 63 do the                                                              allowance's length left the update 5 to 9
       same with stalls of their own lengths                                                                        cycles ahead, and 54 falls without a stall
                                                                                                                    at least 21
   ==  ==================================================  ========  =============================================  ===========================================

The review found the rest sound. With ``rec_ready`` high, L falling to 63
and to 95 chips leaves every record whole with the path record rule
(``drop63_20`` passes, and a scratch copy at 95 chips did too), though at
63 chips the next extraction finds no path, so nothing is written while the record of
q = 15 is out. Writes of entries that a record has already sent do not cut
it, and back-to-back extractions cut only the records whose unsent entries
they write (the stalls run cuts the records of snapshots 14 and 15 at beat
0). A reset of ``rst_n`` in mid-record abandons the record as the interface
specification, section 9, states. A reset of ``ring_rst_n`` in mid-record
was worked by reading only, since none of the bench's ring resets fell
while a path record was being sent.

Two questions were left open at first and were then settled by the cases
of rows 40 and 41. The path list's ``path_valid`` is low for one cycle when
a waiting or replaced record is promoted, and the extractor reads that as
"the record has been sent". No run reached this in 13 targeted attempts.
The case of row 40 reaches it with a recorder stall that ends in a gap of
``smp_valid``, which holds the writer short of the latest start while the
snapshot record drains. The ``pathdrop`` stimulus with a 240-cycle stall
failed on both releases on a snapshot record's status, and row 41 gives the
cause. Both faults need stalls far beyond the allowance of section 9.1.
Release 1.2 has both, and the RTL mends them (rows 40 and 41).

The rules of the second ECO of release 1.2 (sections 3.10 and 8.3), which
the RTL now holds, were then reviewed in the same way, on that ECO's RTL and
on that of release 1.2. Rows 43 to 46 give the faults found. The cases were
run from random start 25 in copies of ``pathpromote`` and ``longstall`` with other
stalls, gaps and holds, with probes bound into the extractor, the path
list, the snapshot reader and the Doppler control, which are not kept.

Recorder stalls of 205 to 225, 240, 252 and 270 cycles from chip 50 of
period 5 at L = 63 pass on the RTL of the second ECO, where release 1.2
loses the status from 215 cycles on (row 41). A stray mark at chip 10 of
period 7, inside the stall, was added to copies with stalls of 200, 214,
215, 240, 252 and 270 cycles, and they pass as well. Stalls of 271 cycles
and more also lose the Doppler record of row 43, and stalls of six and
eight periods (378 and 504 cycles) lose the fourth replaced path list, as
section 3.10 allows, which the testbench cannot follow. In those two copies
with the stray mark, records 5 to 7 and 5 to 9 take the rebuilt status,
every cut snapshot beat carries the model's status word, so ``mark_err`` is
0 up to record 6 and 1 from record 7 on, and the runs fail only on the
Doppler record and the lost path lists. The ``dropstall`` stimulus with
stalls of 56 to 100 cycles from chip 620 of period 15 cuts the same records
on both. Every record is whole at 56 and 59 cycles, snapshot record 16
is cut from 60 cycles on and snapshot record 15 as well from 74 (row 39).
With those cuts accepted, stalls of 80, 140, 252 and 315 cycles pass there
on the RTL of the second ECO, and one of 504 cycles loses replaced path
lists as above. The specification gave no allowance for the first period
after a fall of L when these runs were made, so they were not judged
against one.

The promotion of a waiting record was worked in 288 copies of
``pathpromote`` (stalls of 200 to 240 cycles, gaps of 40 to 200 cycles,
holds of 10 and 40 cycles at the first to fourth path beat after the stall)
and 171 copies of ``longstall`` (stalls of 130 to 300 cycles). In all 6,110
extraction starts before the latest start the path list was free. The
latest start fell while the list was sending a record, while it held a cut
beat (also in the cycle in which that beat was taken), with one, two and
three replaced records owed, in the cycle in which the beat of a replaced
record starts, and three times in the cycle of a promotion. Every one of
these cases was found sound. The copies failed only on the Doppler record
of row 43, or on the hold of the copy, which the case checks to be the beat
of a replaced record. No start fell in the cycle in which the last beat of
a record is taken while another one waits, so that case was worked by
reading only, and the rule holds there because the waiting record keeps the
list busy.

A reset of ``rst_n`` alone was applied at 23 points from cycle 4,830 to
5,130 of the stall of 220 cycles in ``pathpromote`` and of a 252-cycle
stall in the copy of ``longstall`` with the stray mark, at the last cycle
of each stall and the cycle after it, and in the two cycles after the hold
of ``pathpromote``, in a copy of the testbench that is not kept. On the RTL
of the second ECO, and at points of the same range in ``pathpromote`` and
in ``longstall`` itself on that of release 1.2, ``rec_valid`` stayed low
during the reset, and the first beat offered after it was the first beat of
snapshot 0, whole with the reset code length, neither clean nor marked, as
the interface specification, section 9, gives it. On release 1.2 the runs
whose reset came after the faults of rows 40 and 41 failed on those alone.
A reset of ``ring_rst_n`` alone at the same points on the RTL of the second
ECO left every record as the model gives it, and set only
``ring_rst_seen``. Both were found sound.
