.. ==========================================================================
.. 05_corr_route_signoff.rst: partition routing and first sign-off runs
.. ==========================================================================

==============================================
Run 05: csr_corr routed and signed off
==============================================

The partition was routed from the clock-tree database of run 02 on Metal2 to
Metal5, with 0.65, 0.50, 0.15 and 0.15 of each layer held back from global
route. The first routes overflowed 79 tracks on 77 gcell edges in the first
run and 34 on 33 in the second, and the extra rounds cleared them both times.
The tightest area came to 79% of what detailed routing can fill. Antenna
repair on the global routes put in 14 diodes in the first run and found
nothing to repair in the second, and the router cured the rest with metal
jumpers. Detailed routing ended with no violation, and filler cells (no decap
cells) were placed afterwards. The inputs were the working tree on commit
2d94b60 with the back-end scripts added.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Total           598492        136440           22.80%             0 /  0 /  0
   [INFO GRT-0302] Inserted 30 jumpers for 28 nets.
   [INFO DRT-0199]   Number of violations = 0.

The first full sign-off passed routing, DRC, LVS, antennas, equivalence and
setup, and failed on three counts::

   fail port_buffers: 73 ports meet logic with no buffer or pad between: cfg_active_taps[0], ...
   fail hold/shift/fast_1p32V_m40C: -0.017409 ns (at least 0), cfg_active_taps[5] to active_taps[5]$_DFF_PN0_/D;
        24 of 8782 endpoints miss, by 0.2775 ns in all
   error run: the bench does not build: %Error-MODMISSING: rtl/csr_sram_256x48.v:14:5: ...

The flow timed the functional mode alone, in which the inputs arrive 0.05 to
0.1 ns after the clock, while scan shift times every input from 0 ns. The
register inputs next to the pins therefore met hold in one mode and missed it
in the other. No step buffered the ports. The testbench runs the partition
inside the top level, whose SRAM models the configuration did not name.

The clock-tree step now puts a buffer on every input and output (61 inputs
and 52 outputs, and ``scan_en`` and ``scan_mode`` one by one, since case
analysis holds them), repairs hold in functional mode with the 0.1 ns margin,
then reads the shift constraints and repairs hold there with 0.05 ns before
it returns to the functional ones. The sign-off configuration names the
top level's two SRAM kinds for the testbench. The port buffers also took the
place of most hold buffers, since they add delay on the port paths.

.. table:: Before and after the port buffers and the shift-mode hold repair

   ====================================  ============  ============
   Figure                                First run     Second run
   ====================================  ============  ============
   setup slack, sign-off (ns)            +0.343        +0.349
   hold slack, sign-off (ns)             -0.017        +0.057
   ports without a buffer                73            0
   hold cells (SRAM delay cells)         61 (24)       25 (24)
   hold cell area (um2)                  945           399
   cell area with the SRAM (um2)         547,370       549,794
   utilization                           0.656         0.659
   router DRC, antenna nets              0, 0          0, 0
   sign-off verdict                      FAIL          PASS
   ====================================  ============  ============

The second run gave SIGNOFF PASS with all 28 checks that apply. The worst
paths and clock figures of that run are these.

.. table:: Sign-off figures of the second run

   ===========================================  ===================================================
   Figure                                       Value
   ===========================================  ===================================================
   worst setup, func, slow                      +0.845 ns, code SRAM ``A_DOUT[10]`` to ``code_word[10]``
   worst output setup, func, slow               +0.349 ns, delay-line tap to ``dl_out``
   worst hold, shift, fast                      +0.057 ns, ``dl_in[12]`` to tap 12
   worst hold, func, fast                       +0.075 ns, ``scan_in[2]`` to a weight register
   mean register latency, slow / fast           1.710 ns / 0.733 ns
   clock skew, port skew, clock slew at typ     0.151 ns, 0.101 ns, 56 ps
   IR drop, VDD / VSS                           0.066% / 0.074%, against the 1% share
   power on the workload, typ                   30.2 mW
   ===========================================  ===================================================

The flow's own figures on the extracted layout were +0.199 ns of setup at
the slow corner and +0.077 ns of hold at the fast one. The code SRAM's clock
pin leads the registers' mean by 0.333 ns at the slow corner and 0.147 ns at
the fast one, and the registers spread over 0.167 ns.

DRC ran the kit's main rules without the density rules, and the code SRAM
was a black box in DRC and LVS. The partition's abstract and timing views
were written from this layout with extracted parasitics, and the abstract
carries antenna values on its pins. Antennas across the partition's edge are
still to be judged at the top level.
