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
covering runs use codes of up to 671 chips. The named runs are runs of the
top-level testbench, and a covering test is marked planned until its run is
recorded.

.. table:: Findings of the review

   ==  ==================================================  ========  =============================================  ===========================================
   #   Failing case                                        Severity  Fix in the plan                                Covered by
   ==  ==================================================  ========  =============================================  ===========================================
   1   ``smp_valid`` low for one cycle: the top holds but  high      ``dl_en`` port on ``csr_corr`` from four       gaps run at 127 chips, single and burst
       all 1,024 taps shift, so the rest of the snapshot             equal registers in channel A, loaded on one    gaps, against the model (planned)
       is one chip off its weights                                   edge. The valid bit travels with the sums.
   2   511-chip code at ``TAPS`` = 256: 544 beats, 544     high      P = floor((L + 1) / 32) and W =                len511 and len63 runs (planned)
       Doppler reader cycles and 576 extraction cycles in            floor((L + 1) / 4) for any L from 63 to
       a 511-cycle period                                            4 x ``TAPS`` - 1
   3   whole records in turn: the Doppler unload ends 590  high      records interleaved beat by beat, with         workload run at 671 chips with 21 paths a
       cycles into the next period and 8 paths are lost              ``rec_kind`` on every beat and ``rec_last``    snapshot, ``beats_per_1023_cycles``
       every period                                                  per record                                     (planned)
   4   a 223-cycle stall during a late Doppler pass loses  medium    fixed latest start of the extractor, late      stall run on the workload at 671 chips,
       3 paths, and a long stall leaves a backlog of                 snapshot records cut with a status beat, and   with ``rec_ready`` low for the allowance
       overwritten records                                           the stall allowance derived (84 cycles at      and for two periods, checking paths, flags
                                                                     L = 671)                                       and record ends (planned)
   5   staggered Doppler windows: a path that appears at   medium    all banks sum the same 8 snapshots, then bank  workload run at 671 chips, every Doppler
       snapshot 8 is seen by bank 7 seven times and by               k is unloaded in the k-th of the next 8        record against the model, with a path that
       bank 0 never                                                  periods                                        starts mid-set (planned)
   6   bank conflicts slow the Doppler reader to one read  medium    4-entry buffer and fetch-ahead on any free     bench assertion on the reader's finish,
       in three cycles and its pass ends 557 cycles late             bank slot                                      W + 34 cycles after the period end, 202 at
                                                                                                                    671 chips (planned)
   7   window start at bin 1,000: reading in window order  medium    the wrapped head is read first, then the tail  wrap run (planned)
       ends 535 cycles into the next period                          behind the writer
   8   ``ring_rst_n`` falls while a code write is in the   high      reset clears only the request and acknowledge  reset runs in each cycle of a
       ``clk`` synchronizer and a cleared word is                    flops, never held data. Sticky reset-seen      ring-to-``clk`` transfer, at 200 ns, alone
       written, and a 4-cycle ``rst_n`` is missed by the             bits, updates refused while ``clk`` is in      and together, from a random start (planned)
       ring side                                                     reset, 200 ns minimum length
   9   after ``rst_n`` the first unloads send SRAM words   medium    a valid bit per set, set only after 8 clean    mid-traffic ``rst_n`` reset run, checking
       that were never written                                       snapshots, and invalid unloads tagged          the first Doppler records (planned)
   10  paths at bins 100 and 110 share block 6, and a      medium    the maxima are rebuilt from all values read,   twopaths run (planned)
       rebuild from the nine written bins drops bin 110              with the written values in place
   11  256x48 ``A_DIN`` hold of 1.02 to 1.09 ns at slow    medium    ``A_BM`` tied high, a delay cell at each       hold at both corners in sign-off, and the
       is not met by the early SRAM clock, and closing it            driven address and data pin (864 cells,        project's hold-area and skew scripts
       by skew would pass the 0.8 ns limit                           14,100 um2) counted in the hold-buffer area,   (planned)
                                                                     registers' spread within 0.3 ns
   12  256 taps of -128 against weight -1 sum to +32,768   medium    the derotator clamps to plus or minus 127      fullscale run (planned)
       and overflow the 16-bit partial sum
   13  without a full-adder cell a partition may reach     medium    ``TAPS`` = 168 after the first synthesis gave  run record of the first synthesis, and the
       30,000 to 34,000 cells, and the size rule would               39,927 cells at 256. Trial syntheses gave      workload run at the longest code, 671 chips
       pick a ``TAPS`` that cannot hold 1,023 chips                  26,327 cells at 168, the nearest to 26,000     (planned)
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
       snapshot at one beat in two cycles from cycle 189             other 335 cycles carry the 189 remaining       set, and the snapshot beat delay of 13 + R
       on. Leftovers grow each period until the                      beats (section 3.10)                           (planned)
       extractor's start cuts them, and the 800 beats per
       1,023 cycles are not sustained
   15  bin 671 is never written at L = 671, and bins 650   medium    maxima are rebuilt over bins below L only,     lchange run from a longer to a shorter
       to 655 keep old data after L falls from 671 to                and the maxima of blocks wholly above L stay   code, with the SRAMs filled at random
       650. A rebuild that includes them reports a path              0 (sections 3.5 and 3.6)                       before reset (planned)
       at a delay that does not exist
   16  the first pass ends later when the recorder         medium    the new NCO frequency applies at chip 0 of     wrap run with ``track_en`` = 1 and a stall,
       stalls. Applied on arrival, the new frequency                 period n + 2 whatever cycle the pass ended in  against the model (planned)
       derotates a different number of samples, so the               (section 3.7)
       data depend on ``rec_ready``
   17  at L = 657 block 41 holds bin 656 alone, and a      medium    every block that holds a span bin is read,     len657 run, with a path at bin 655
       peak at bin 655 has a span over blocks 40, 41 and             three where the span crosses a short last      (planned)
       0. Reading two blocks leaves part of the response             block, 22 cycles a pass (section 3.6)
       unsubtracted, which comes back as false paths
       whenever L mod 16 is 1 to 7
   18  with the window ending at bin 670, the eighth       medium    bank 0 is unloaded only after the eighth       wrap run with the window ending at the last
       snapshot is still being added to bank 0 for up to             snapshot's last accumulation write             bin, and a bench assertion on the order
       202 cycles of the first unloading period. An                  (section 3.8)                                  (planned)
       unload that overtakes it sends and clears the
       upper bins early and leaves late sums in the bank
   ==  ==================================================  ========  =============================================  ===========================================
