.. ==========================================================================
.. spec.rst: Schwerinka-CSR block specification
.. ==========================================================================

=========================================
Schwerinka-CSR correlator, specification
=========================================

1 Design
========

Schwerinka-CSR is the receive correlator of a flight-test multipath
instrument, in IHP SG13G2 at 155 MHz. It takes 8-bit complex baseband
samples from the down-converter at one sample per cycle, derotates them with
an NCO, and correlates them against a periodic PN probe of L chips in a
matched filter of 4 x ``TAPS`` taps. Every code period it writes one complex
impulse-response snapshot, extracts up to P paths from it, and adds it into
delay-Doppler profiles. The three record kinds leave on one 64-bit
valid/ready stream to the recorder.

The sizing parameter ``TAPS`` (taps per partition) is defined once, as the
macro ``CSR_TAPS`` in ``rtl/csr_params.vh``, and is never overridden at an
instance. The build uses ``TAPS`` = 168, which section 12.1 derives.

The quantities below follow from ``TAPS`` and the code length L.

.. table:: Derived sizes

   ==================  ===========================  ==================
   Quantity            Rule                         L = 671
   ==================  ===========================  ==================
   L                   63 to 4 x TAPS - 1           671
   Paths P             floor((L + 1) / 32)          21
   Doppler window W    floor((L + 1) / 4) bins      168
   Snapshot beats S    floor(L / 2) + 1             336
   ==================  ===========================  ==================

The snapshot bins 0 to 4 x ``TAPS`` - 1 (0 to 671) form 4 x ``TAPS`` / 16 =
42 blocks of 16 bins.

2 Clocks, resets and modes
==========================

.. table:: Clocks and resets

   ==============  =========  ====================================================
   Name            Kind       Value
   ==============  =========  ====================================================
   ``clk``         clock      6.45 ns in ``func``, 40 ns in ``shift``
   ``ring_clk``    clock      40 ns in both modes, asynchronous to ``clk``
   ``rst_n``       reset      active low, asynchronous assert, synchronized to ``clk``
   ``ring_rst_n``  reset      active low, asynchronous assert, synchronized to ``ring_clk``
   ==============  =========  ====================================================

The ``func`` mode has ``scan_en`` = 0 and ``scan_mode`` = 0. The ``shift``
mode has both at 1. In ``scan_mode`` the reset synchronizers are bypassed and
every clock gate is enabled through its test pin.

Each reset must be held low for at least 200 ns (five ``ring_clk`` periods,
31 ``clk`` periods), which covers the two-flop synchronizers of the slower
clock on both sides of the configuration handshake.

3 Functional definition
=======================

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right
(floor). ``sat16(x)`` limits x to -32,768 to 32,767.

3.1 Sample numbering and code periods
-------------------------------------

Only cycles with ``smp_valid`` high carry a sample. Samples are numbered in
the order in which they arrive, counting valid samples only. After
``rst_n`` the block is unaligned. The first valid sample with ``smp_mark``
high starts code period 0, and every L valid samples start the next period.
The sample with index b within period n is chip b of that period, and gives
bin b of snapshot n.

Once aligned, the block never realigns. A mark on a valid sample that is not
chip 0, or a chip 0 without a mark, sets the sticky ``mark_err`` status bit.
``smp_mark`` on a cycle with ``smp_valid`` low is ignored.

3.2 Derotation
--------------

Input sample x = (xI, xQ) with xI = ``smp_data[15:8]`` and
xQ = ``smp_data[7:0]``, both signed.

The NCO phase is a 20-bit unsigned accumulator, 0 after reset. The sample
with index s uses phase phi(s), and phi(s + 1) = (phi(s) + f(s)) mod 2^20,
where f(s) is the 20-bit signed frequency word in force for that sample.
Before alignment f = ``nco_freq``. In period m, f = f_m (section 3.7).

The table index is k = phi[19:12]. The table values are
C(k) = floor(127 cos(2 pi k / 256) + 0.5) and
S(k) = floor(127 sin(2 pi k / 256) + 0.5).

.. code-block:: text

   yI = clamp127((xI*C + xQ*S + 64) >>> 7)
   yQ = clamp127((xQ*C - xI*S + 64) >>> 7)

``clamp127`` limits a value to -127 to 127. The delay line carries
{yI, yQ} as 16 bits, I in the upper byte.

3.3 Matched filter
------------------

Global tap g = p x TAPS + t lies in partition p (0 to 3) at local tap t.
When the sample with index s is at tap 0, tap g holds y(s - g), and samples
before reset are 0. The weight of tap t in partition p for code k is bit k of
word t of that partition's code SRAM: bit value 0 is +1 and 1 is -1. Taps
with g >= L have weight 0.

Each partition sums its taps into ``psum_i`` and ``psum_q`` (16 bits), and
the bin value is

.. code-block:: text

   bI(n, b) = (psum_i0 + psum_i1 + psum_i2 + psum_i3) >>> 2
   bQ(n, b) = (psum_q0 + psum_q1 + psum_q2 + psum_q3) >>> 2
   power(n, b) = bI*bI + bQ*bQ            (32 bits, unsigned)

Bin b of snapshot n uses the weights, active taps and L of period n.

3.4 Code load
-------------

A CTRL write with ``load`` = 1 starts a background load of code
``code_sel`` into the shadow weights of all four partitions. The load reads
all 256 words once, one a cycle, and words from ``TAPS`` (168) up are read
but not used. The new weights are used from the first period that starts
after the load ends, or at once while unaligned. A load request that
arrives during a load, or after its 256 reads but before its swap, waits
for that swap and then starts. A code write that arrives during the 256
reads of a load waits until they end, so the load reads the old word. A
code write that arrives while a load request waits for the swap of an
ended load is applied at once, and that load then reads the new word. No
load starts in the cycle in which a code write is applied.

3.5 Snapshot buffer and block maxima
------------------------------------

Snapshot n is written into half n mod 2 of the snapshot buffer. Bin b lies
in bank b mod 4 at address b div 4, as the word {bI[15:0], bQ[15:0]}. Bins
at or above L are never written and keep older contents.

Banks are read only on a grant. A read granted to the output reader reads
the two banks of its bin pair, one granted to the Doppler reader reads the
bank of its bin in the half that it names, and one granted to the extractor
reads the four banks of its own half. A bank is read in exactly the cycles
in which one of these grants covers it, and in no other. Because every
bank registers its inputs beside the macro, the read enable of the macro
(``A_REN``) follows the grant by one cycle.

The combiner keeps, for each block j (bins 16j to 16j + 15, j = 0 to 41),
the largest power of a bin written in this snapshot and its position (0 to
15). A bin replaces the maximum only if its power is strictly greater, so
ties go to the lower bin. At the start of a snapshot all 42 maxima are 0
with position 0.

3.6 Path extraction
-------------------

The extractor works on snapshot n during period n + 1, in half n mod 2. It
starts as section 8.3 states, which includes waiting, up to the latest
start, until the path list is free. It makes passes until P paths are
found, the peak falls to the threshold, or the period ends. One pass:

1. The block j with the largest maximum is chosen, ties to the lower j. The
   peak bin is p = 16j + position, with power Pp.
2. If Pp[31:16] <= ``threshold``, extraction ends.
3. The span is the nine bins (p + k) mod L for k = -4 to 4. Every block
   that holds a bin of the span is read whole (two blocks, or three where
   the span crosses a last block that holds fewer than 16 bins).
4. The peak value (vI, vQ) is the value of bin p as read. The path record
   gets p, vI, vQ and Pp.
5. Each span bin is updated with the response h(k) (10-bit signed, 256 is
   1.0):

   .. code-block:: text

      bI' = sat16(bI - ((vI*h(k) + 128) >>> 8))
      bQ' = sat16(bQ - ((vQ*h(k) + 128) >>> 8))

   and the nine bins are written back. The nine taps h(-4) to h(4) are
   taken from RESP together in the cycle in which the peak is chosen, so
   every pass uses one whole response. A RESP write that lands during a
   pass is first used by a later pass.
6. The maximum of every block read is rebuilt from its 16 values, with the
   new values in place of the old, over bins below L only. Ties go to the
   lower bin.

Let T be 22 when L mod 16 is 1 to 7, and 20 otherwise (the longest pass,
section 7). A pass is started only while at least T + 2 bins of period n + 1
remain to be written, so that no pass overlaps snapshot n + 2. If a pass
could not start for that reason, the path record of snapshot n carries the
``ext_cut`` flag.

The extractor starts once the Doppler reader has finished with snapshot n
and, in addition, either the output reader has finished with it or the
writer has reached bin L - 8 - T x P of period n + 1. The extractor always
waits for the Doppler reader, because the reader's finish is bounded and
never depends on the recorder, and a bin that the extractor changes before
the reader has read it would change the Doppler record.

3.7 Doppler tracking loop
-------------------------

Let z(n) be the peak value of the first path of snapshot n. When
``track_en`` is 1 and both z(n - 1) and z(n) exist:

.. code-block:: text

   cross = zI(n-1)*zQ(n) - zQ(n-1)*zI(n)                     (33 bits)
   adj   = sat20(adj + (cross >>> (20 + loop_shift)))

``adj`` is 0 after reset and while ``track_en`` is 0. The value of ``adj``
after snapshot n is used from period n + 2 on, whatever cycle the first pass
ended in: f_m = (``nco_freq`` + adj_m) mod 2^20, with adj_m the value after
the updates from snapshots up to m - 2. When a gap of ``smp_valid`` holds
back chip 0 of period n + 1, the update from snapshot n can come before that
chip. It is then kept out of period n + 1 and used from period n + 2. The
one exception follows a fall of the code length. A recorder stall beyond
the allowance of section 9.1 can hold the extraction of snapshot n, the
last of the old length, until late in period n + 1, because the extractor
waits for the snapshot record. The update must come at least 2 cycles
before chip 0 of period n + 2 reaches the NCO, and a later one is used from
period n + 3. In simulation of the fall from 671 to 63 chips, every stall
within the allowance left the update 5 cycles or more ahead of that chip.
The ``adj`` field of STATUS shows the value after the latest update at
once.
A write of ``track_en`` = 0 clears ``adj`` at once, without the delay of
two periods that updates have, so every period that starts after the write
uses ``nco_freq`` alone.

3.8 Doppler accumulator
-----------------------

Periods are grouped in sets of 16 from period 0: q = n mod 16. In periods
with q = 0 to 7 snapshot n is accumulated with index s = q. In periods with
q = 8 to 15 bank q - 8 is unloaded.

The window start w0 is fixed for a set at its period with q = 0:
w0 = (p_first(n - 2) - ``lead``) mod L, where p_first is the bin of the first
path of that snapshot. If that snapshot has no path, w0 keeps its value
(0 after reset), reduced modulo the set's L. Window bin i (0 to W - 1) is
snapshot bin (w0 + i) mod L.

Bank k (0 to 7) holds a 24-bit I and Q per window bin at address i. With
m = (k x s) mod 8 and the window bin's value (I, Q), the term is
rot(m, I, Q):

.. code-block:: text

   rot(0, I, Q) = ( I,  Q)      rot(2, I, Q) = ( Q, -I)
   rot(4, I, Q) = (-I, -Q)      rot(6, I, Q) = (-Q,  I)
   rot(1, I, Q) = (((I + Q)*181 + 128) >>> 8, ((Q - I)*181 + 128) >>> 8)
   rot(m, I, Q) = rot(m - 1, rot(1, I, Q))     for m = 3, 5, 7

For s = 0 the term is written into the bank; for s = 1 to 7 it is added.

A set is valid when its eight accumulated snapshots are clean and no code
swap takes effect at q = 1 to 7. L never changes within a set (section
3.11). Snapshot 0 after a reset is not clean; all later snapshots are clean.

Unloading bank 0 starts only after the last write of the set's eighth
snapshot.

3.9 Records on the stream
-------------------------

Every beat carries its kind in ``rec_kind``; ``rec_last`` marks the last beat
of a record.

.. table:: Record kinds

   ==========  ===========  =========================  =====================
   rec_kind    Record       Beats                      Sent in
   ==========  ===========  =========================  =====================
   0           snapshot     S                          period n, behind the writer
   1           path list    P                          after extraction of n
   2           Doppler      W                          unloading period of the bank
   ==========  ===========  =========================  =====================

Snapshot beat j carries bins 2j in [63:32] and 2j + 1 in [31:0]. The last
beat carries the status word in [31:0]: for L odd that beat is
{bin L - 1, status}, for L even it is {32'h0, status}.

.. table:: Snapshot status word

   ========  ===================================================
   Bits      Field
   ========  ===================================================
   [31:16]   snapshot number n, modulo 2^16
   [15]      ``cut``: the record was cut short (section 3.10)
   [14]      ``mark_err`` sticky bit at the end of the period
   [13]      ``clean``: the snapshot was computed on a refilled delay line
   [12:4]    0
   [3:0]     set phase q
   ========  ===================================================

.. table:: Path beat

   ========  ===================================================
   Bits      Field
   ========  ===================================================
   [63:48]   vI
   [47:32]   vQ
   [31:22]   bin p
   [21:16]   path number, 0 to P - 1
   [15]      ``valid``: this entry holds a path
   [14]      ``ext_cut``: extraction was cut by the period end
   [13]      ``cut``: the record was cut short
   [12:0]    Pp[31:19]
   ========  ===================================================

Unused entries have bits [63:16] = 0 except the path number, and ``valid`` =
0.

.. table:: Doppler beat

   ========  ===================================================
   Bits      Field
   ========  ===================================================
   [63]      ``valid``: the set is valid
   [62]      ``cut``: the record was cut short
   [61:59]   bank k
   [58:48]   w0 of the set (10 bits in [57:48], [58] = 0)
   [47:24]   I of window bin i
   [23:0]    Q of window bin i
   ========  ===================================================

3.10 Priority, stalls and overload
----------------------------------

The output stage chooses a beat whenever its spare entry is empty: a ready
snapshot beat first, then a path beat, then a Doppler beat. The spare entry
fills only while a beat waits at the port, so during a stall one beat may be
chosen ahead of a beat of higher priority that becomes ready later. Beats of
one kind always keep their order. Once ``rec_valid`` is high the beat and its
kind stay until ``rec_ready`` takes it.

A record that is not fully sent by its deadline is cut short: its next beat
is its last, with ``cut`` = 1, and the rest is dropped. The deadline of the
snapshot record of n is the extractor's start for snapshot n, and that of a
Doppler record is the end of its unloading period. The cut beat of a
Doppler record waits in the unload while the next bank's record starts, as
the interface specification, section 6.3, states.

The cut beat of a snapshot record carries the status word of snapshot n
(section 3.9), with ``cut`` = 1, after a recorder stall of any length, also
when newer snapshots have been written meanwhile. The snapshot reader holds
the status of the last four snapshots, one context each, and snapshot n + 4
takes the context of n when it starts. A cut beat that leaves after that
gets its status rebuilt from 19 registers, rather than from a status kept
for every period that a stall can last. Because ``mark_err`` is sticky from
reset, it keeps the number of the first snapshot that ended with it and a
bit that is set once the record being sent has reached that number.
``clean`` is 0 only for the first record after reset, which one bit marks,
and q is n modulo 16.

Snapshot numbers are counted modulo 2^16, and the reader takes a record as
overdue while the extraction's snapshot is less than 2^15 snapshots ahead
of it. A single stall of 32,768 periods or more (13 ms at L = 63, 142 ms
at L = 671) therefore withdraws the cut beat, and snapshot records stop
until the numbers meet again. This is the only bound on the stall.

The path list has a single buffer of P entries. The path record of n is
therefore cut in the same way when the extraction of snapshot n + 1, or of
a later snapshot, writes an entry that holds one of the record's paths and
has not yet been sent. The start of that extraction does not cut the
record, and writes before it never do. Entries that the record has sent, or
sends as unused, may be written freely. An entry is first written with the
bin and power of its path, and this write decides, so a beat taken in the
same cycle still carries the old entry. A path record that waits behind
another one is cut before its first beat by such a write to any of its
paths. A waiting record goes out before any record that becomes ready after
it.

Only one record can wait. A record that becomes ready while another waits
replaces it, which takes a recorder stall of more than a period. This holds
also in the cycle in which the last beat of the record being sent is taken.
The waiting record starts in the cycle after that beat, unless replaced
records are still owed their beats, and a record that becomes ready in that
cycle waits behind it. The replaced record is still sent, as one cut beat,
so that the stream carries one path record for every snapshot. The path list
counts replaced records up to three. Whenever the count is above zero and no
record is being sent, it sends the beat of the oldest replaced record, sets
``cut`` in STATUS and decrements the count. These beats go before the
waiting record, which is newer than they are, and no record starts while the
count is above zero. A fourth record that is replaced before the sender is
free is lost without a beat, and the recorder can then no longer tell which
snapshot a later path record belongs to.

The beat of a replaced record carries no entry, because the entries of that
record are no longer held. Its fields are listed below.

.. table:: Beat of a replaced path record

   ========  ===================================================
   Bits      Value
   ========  ===================================================
   [63:22]   0
   [21:16]   path number 0
   [15]      ``valid`` = 0
   [14]      ``ext_cut`` = 0
   [13]      ``cut`` = 1
   [12:0]    0
   ========  ===================================================

It is the only beat of its record, so ``rec_last`` is 1.

3.11 Further rules
------------------

The rules below settle cases that the sections above leave open. The
reference model follows them.

* The ring selector resets to CTRL.
* A written ``code_len`` takes effect at chip 0 of the first period with
  q = 0 that starts after the write has reached the ``clk`` side, and at
  once while the block is unaligned. The value in force at that chip 0 is
  used, so a later write replaces an earlier one that has not yet taken
  effect. Until then every record keeps the old L, with its S, P and W.
* P, T, the span's modulus, the mask of bins below L and the length of the
  path record use the L of snapshot n, also when the snapshot is extracted
  in a period with another L. The latest start of the extractor uses the
  same L and P, and is never earlier than bin 0.
* A written ``code_len`` equal to the L in force, after the limits of
  section 5.1, changes nothing and replaces a length that waits. Only a
  different length waits for q = 0, and a code swap that falls due
  meanwhile waits with it, so that the code and its length change together.
* Snapshot q = 15 of the last set of the old L is extracted in the first
  period of the new one. Its extraction starts about R + 3 cycles into that
  period and a pass starts only while T + 2 bins of the new period remain, so
  where the new L is shorter than about 10 + P x T of the old T and P, it may
  end before P paths. Its path record then carries ``ext_cut`` on every
  beat, the paths found are, in order, the first paths that the whole
  extraction would find, and the other entries are unused. At 255 to 94
  chips, for example, at most four of the eight paths are found. No other
  record is affected.

  A path record of q = 15 that ends early holds its paths in its first
  entries, which go out first. It is cut only if the extraction of the next
  snapshot writes one of them before it has been sent (section 3.10). In
  the testbench run ``drop63``, where L falls from 671 to 63 chips with
  ``rec_ready`` high, that record (21 beats, two paths) is still being
  sent when the next extraction starts, ends whole, and the run passes.
  The run ``dropstall`` adds a recorder stall of 80 cycles from chip 620
  of the last long period, which ends 29 cycles into the first 63-chip
  period. That is beyond the allowance of 59 cycles that section 9.1
  derives for a stall from that chip after this fall. Every path record
  ends whole there too. The extraction of q = 15, however, must start at
  bin 43 of that period, where fewer than T + 2 bins are left, while its
  snapshot record is still behind. The snapshot records of q = 15 and of
  the next snapshot are therefore cut at their deadlines, after 329 of 336
  and 23 of 32 beats, as section 3.10 specifies. The case expects every
  record whole, so the run stays a listed miss. The runs ``allowstall_26``
  and ``overstall_27`` play the same case with stalls of 59 and 60 cycles.
  Copies of both runs with new lengths of 79, 95 and 127 chips and the
  same stimulus otherwise passed with a path list that differs from that
  of section 3.10 only in replaced records. Other pairs of lengths were not
  run.
* For a Doppler set, w0 and W are fixed at q = 0 from that period's L.
* A Doppler set is valid as section 3.8 states. Every code swap counts
  there, even one to the same code.
* Unused path entries have bits [15] and [13:0] at 0. ``ext_cut`` is set on every
  beat of a path record whose extraction was cut, its cut beat included.
  Only the beat of a replaced record (section 3.10) has ``ext_cut`` = 0
  whatever its extraction did.
* ``mark_err`` in the status of snapshot n counts errors in samples up to
  the end of period n. A missing mark at chip 0 of period n + 1 counts in
  period n + 1.
* The tracking update needs first paths in both n - 1 and n. The value of
  ``adj`` in force in period m is the value after snapshot m - 2, and 0 for
  m < 2. A write of ``track_en`` = 0 acts sooner (section 3.7).
* ``clean`` is 1 for every snapshot but snapshot 0 after a reset, however
  many samples came before alignment.
* The path record of the last snapshot and the Doppler unload of the last
  period are sent without further samples, because neither waits for the
  next period to start.

4 Ports
=======

4.1 Top level ``csr_top``
-------------------------

.. table:: csr_top ports

   ====================  =====  ====  ========  ==========================================
   Port                  Dir    Bits  Clock     Function
   ====================  =====  ====  ========  ==========================================
   ``clk``               in     1     --        main clock
   ``rst_n``             in     1     async     main reset, active low
   ``ring_clk``          in     1     --        configuration ring clock
   ``ring_rst_n``        in     1     async     ring reset, active low
   ``smp_data``          in     16    clk       I in [15:8], Q in [7:0]
   ``smp_valid``         in     1     clk       sample valid
   ``smp_mark``          in     1     clk       first chip of a code period
   ``rec_data``          out    64    clk       beat data
   ``rec_valid``         out    1     clk       beat valid
   ``rec_kind``          out    2     clk       record kind
   ``rec_last``          out    1     clk       last beat of a record
   ``rec_ready``         in     1     clk       recorder accepts the beat
   ``ring_in``           in     1     ring_clk  ring serial input
   ``ring_shift``        in     1     ring_clk  shift enable
   ``ring_update``       in     1     ring_clk  update strobe
   ``ring_out``          out    1     ring_clk  ring serial output
   ``scan_en``           in     1     --        scan shift enable
   ``scan_mode``         in     1     --        scan test mode
   ``scan_in``           in     21    --        chains 0 to 15: partitions, 16 to 19: top clk, 20: ring_clk
   ``scan_out``          out    21    --        chain outputs
   ====================  =====  ====  ========  ==========================================

Chain c of partition p is top chain 4p + c. While ``rst_n`` is low,
``rec_valid`` is low and samples are ignored. While ``ring_rst_n`` is low,
``ring_out`` is low and shifts and updates are ignored.

4.2 Partition ``csr_corr``
--------------------------

.. table:: csr_corr ports

   ======================  =====  ====  =============================================
   Port                    Dir    Bits  Function
   ======================  =====  ====  =============================================
   ``clk``                 in     1     main clock
   ``rst_n``               in     1     synchronized reset from the top
   ``dl_in``               in     16    delay-line input, registered at the source
   ``dl_en``               in     1     delay-line enable, registered at the top
   ``dl_out``              out    16    last tap, a register
   ``psum_i``              out    16    partial sum I, registered
   ``psum_q``              out    16    partial sum Q, registered
   ``cfg_code_we``         in     1     code SRAM write
   ``cfg_code_addr``       in     8     code SRAM write address
   ``cfg_code_data``       in     16    code SRAM write data
   ``cfg_code_sel``        in     4     code k for the next load
   ``cfg_load``            in     1     one-cycle strobe: start a weight load
   ``cfg_swap``            in     1     one-cycle strobe: shadow weights into use
   ``cfg_active_taps``     in     9     taps in use, 0 to TAPS
   ``scan_en``             in     1     scan shift enable
   ``scan_mode``           in     1     scan test mode
   ``scan_in``             in     4     chain inputs
   ``scan_out``            out    4     chain outputs
   ======================  =====  ====  =============================================

Timing inside the partition, counted in ``clk`` edges from the edge that
registers ``dl_in`` at the source (edge 3 of the bin pipeline):

* edge 4: tap 0 takes ``dl_in`` where ``dl_en`` is 1; every tap shifts
  together under one gated clock whose enable is ``dl_en``.
* edges 5 to 8: adder tree, two levels a stage; ``psum_i`` and ``psum_q``
  at edge 8 hold the sum over the taps as they were after edge 4.
* ``cfg_swap`` and ``cfg_active_taps`` sampled at edge 4 apply to the tap
  contents of that same edge.
* ``cfg_load`` starts 256 reads of the code SRAM, words 0 to 255 in order,
  one a cycle; bit ``cfg_code_sel`` of word t goes to shadow weight t.
  The top never asserts ``cfg_code_we`` during a load.

5 Configuration ring
====================

The ring shifts on the rising edge of ``ring_clk`` while ``ring_shift`` is
1. It is a 4-bit selector stage next to ``ring_in``, followed by the
shift register of the selected segment, whose bit 0 drives ``ring_out``.
A write of segment N shifts N data bits, bit 0 first, then the 4 bits of the
next selector value, bit 0 first, and then pulses ``ring_update``.

On ``ring_update`` the segment that was in the ring is written, the new
selector value takes effect, and the shift register of the newly selected
segment is loaded with its read value. CTRL, RESP and CODE read as 0.

.. table:: Segments

   ========  ======  =====  ===============================================
   Selector  Name    Bits   Use
   ========  ======  =====  ===============================================
   0         CTRL    64     settings, section 5.1
   1         RESP    90     h(k) for k = -4 to 4 at bits 10(k + 4) + 9 : 10(k + 4)
   2         CODE    26     [15:0] data, [23:16] address, [25:24] partition
   3         STATUS  64     read only, section 5.2
   4 to 15   BYPASS  1      one bit, reads 0
   ========  ======  =====  ===============================================

5.1 CTRL
--------

.. table:: CTRL fields

   ========  ==============  ==========  ==========================================
   Bits      Field           Reset       Function
   ========  ==============  ==========  ==========================================
   [9:0]     ``code_len``    4*TAPS-1    L, 63 to 4*TAPS-1. Values outside are
                                         clamped to the nearer limit
   [13:10]   ``code_sel``    0           code k for a load
   [14]      ``load``        0           1 starts a weight load
   [15]      ``track_en``    0           Doppler tracking loop on
   [19:16]   ``loop_shift``  0           tracking loop gain
   [39:20]   ``nco_freq``    0           NCO base frequency, signed
   [47:40]   ``lead``        0           Doppler window lead, bins
   [63:48]   ``threshold``   16'hFFFF    path threshold on Pp[31:16]
   ========  ==============  ==========  ==========================================

``nco_freq`` and the code swap take effect at the start of the next period,
and ``code_len`` at the start of the next period with q = 0 (section 3.11).
All three take effect at once while unaligned. ``threshold``, RESP, ``lead``,
``loop_shift`` and ``track_en`` are read by each unit when it uses them.
RESP resets to h(0) = 256 and all other taps 0.

5.2 STATUS
----------

Selecting STATUS sends a capture request to the ``clk`` side, which copies
its status into a held register and acknowledges. The ring side then loads
the shift register. A capture clears the sticky bits that it reports.

.. table:: STATUS fields

   ========  =================  =====================================================
   Bits      Field              Function
   ========  =================  =====================================================
   [0]       ``clk_rst_seen``   ``rst_n`` was low since the last read (ring side)
   [1]       ``ring_rst_seen``  ``ring_rst_n`` was low since the last read (clk side)
   [2]       ``update_lost``    an update was refused since the last read
   [3]       ``mark_err``       sticky, section 3.1
   [4]       ``cut``            a record or an extraction was cut since the last read
   [5]       ``aligned``        a code period has started
   [6]       ``load_busy``      1 during the 256 reads of a load and while a load
                                request waits, 0 while an ended load only waits
                                for its swap
   [11:7]    0
   [17:12]   ``pass_max``       longest extraction pass since the last read, cycles,
                                0 if no pass ran
   [37:18]   ``adj``            tracking adjustment, signed
   [53:38]   ``period``         number n of the current period, modulo 2^16
   [59:54]   ``paths``          paths found in the last snapshot whose extraction
                                ended, 0 where no pass could start
   [63:60]   0
   ========  =================  =====================================================

After ``rst_n`` and ``ring_rst_n`` low together, the first read shows both
``clk_rst_seen`` and ``ring_rst_seen`` at 1.

5.3 Transfers between the clocks
--------------------------------

An update of CTRL, RESP or CODE, or a STATUS capture, copies the data into a
held register in the ``ring_clk`` domain and raises a level request. The
``clk`` side synchronizes the request in two flops, applies the held data,
and raises an acknowledge, which returns through two flops; the request then
falls, and the acknowledge after it. An update that arrives while a transfer
is under way, or while the ``clk`` side is in reset, is refused and sets
``update_lost``.

A reset of one domain alone clears only the request and acknowledge flops on
its side and never the held data. A transfer in flight therefore either
completes with its own data or is dropped. Each reset sets the reset-seen
bit of the other domain asynchronously.

The ring side sees ``rst_n`` through a two-flop synchronizer in
``ring_clk``, for its fall as well as its rise, so every register that takes
an update sees the same value of it at a ``ring_clk`` edge. An update at
the first three ``ring_clk`` edges after ``rst_n`` falls can therefore still
be taken, and the ``clk`` side applies it once after it leaves reset.

6 Bin latency
=============

The bin latency is counted in ``clk`` edges. Edge 1 takes chip b of a
period from ``smp_data``, and the count ends at the edge that writes bin b
into the snapshot buffer. The limit is 14 edges, and the latency must be the
same in every build, because absolute path delay is calibrated against the
time mark. The pipeline below gives 13.

.. table:: Bin pipeline

   ======  ====================================================  =======================
   Edge    Stage                                                 Place
   ======  ====================================================  =======================
   1       input register                                        top, west column
   2       derotation products                                   top, west column
   3       derotation sum, rounding and clamp, into the          top, west column
           delay-line source register
   4       delay-line tap 0, weights and active taps applied     partition
   5 to 8  adder tree, two levels a stage, ``psum`` registered   partition
           at edge 8
   9       partial-sum transport register                        channel A, below each
                                                                 partition
   10      combiner input register                               channel A, centre
   11      four-way sum, shifted right by 2, with its bin        channel A, centre
           number and half, which form the write request
   12      SRAM input registers (enables, address, data) beside  snapshot row, the
           the bank, bin power in the combiner                   bank's strip
   13      SRAM write                                            snapshot row
   ======  ====================================================  =======================

A valid bit travels beside every stage. A cycle with ``smp_valid`` low holds
the delay line and the bin counter, and the bin of every valid sample is
still written exactly 12 edges after edge 1.

At ``TAPS`` = 168 each partition sums 168 taps in eight adder levels, two
in each of edges 5 to 8, as at any ``TAPS`` from 129 to 256. At ``TAPS`` =
128 there are seven levels. The stage registers stay at edges 5 to 8 and
the last stage then holds one level, so the partial sums leave the partition
at edge 8 and the latency is 13 at every ``TAPS`` of the range.

The longest hop of the pipeline is edge 9 to edge 10, from the transport
register below ``u_corr0`` or ``u_corr3`` to the combiner at the centre of
channel A. It is about 2,100 um long and is routed on Metal5 and the thick
metals with repeaters. The transport register sits about 100 um below the
partition, so the long route starts from a register and has the whole
period. The hop from edge 11 to edge 12 runs from the combiner to the SRAM
input registers of the farthest bank, about 2,100 um away at the end of the
snapshot row, through the bank's request multiplexer. It also has the whole
period, and each macro pin is then driven by one flop beside it.

6.1 Measurement at the ports
----------------------------

The testbench sees the bin write only through the snapshot record. The
output reader presents snapshot beat j a fixed number of cycles R after
bin 2j + 1 is written, provided that it is not behind the writer.

The delay R is a constant of the top-level RTL, given below.

.. table:: Snapshot reader delay

   ======  ===================  ==========================================
   Symbol  RTL parameter        Value
   ======  ===================  ==========================================
   R       ``SNAP_READ_DELAY``  5 cycles
   ======  ===================  ==========================================

The reader asks for bins 2j and 2j + 1 in the cycle after edge 13. The
request passes the SRAM input registers (edge 14), the macro (edge 15), the
banks' first flops (edge 16) and the reader's beat queue (edge 17), and the
output stage drives the beat onto ``rec_data`` at edge 18. With edge 1
taking chip 2j + 1 of period n, beat j of snapshot n is therefore driven by
edge 13 + R = 18, which is the port-to-beat delay. For every beat that carries a bin 2j + 1, the testbench
subtracts R from the measured delay and reports the largest result as
``bin_latency_cycles``. In a run without recorder stalls every result must
be exactly 13, with or without gaps in ``smp_valid``.

A recorder stall can leave the reader behind the writer in the half being
written, and it gains only once the writer has left that half, so it can
take several periods until it is no longer behind and the delay of 13 + R
holds again. At an even L a reader that has fallen behind can stay up to 3
cycles behind in every later period, and beat j is then driven by edge
16 + R at most. The bin write keeps its latency of 13 in either case.

7 Extraction pass budget
========================

A pass runs from the edge that registers the chosen peak to the edge that
registers the next peak, so it contains the rebuild of the block maxima and
the 42-way maximum tree. The limit for an uncontended pass is 29 cycles. A
pass takes 20 cycles when the span touches at most two blocks and at most 22
when it touches three.

A block of 16 bins holds four bins in each bank, so two blocks take 8 reads
a bank. Three blocks are read only when the last block holds 1 to 7 bins,
which lie at no more than two addresses, and the reads stop at bin L - 1, so
three blocks take at most 10 reads a bank. The nine span bins hold at most
three bins of any bank. They are read last, each group once the response
terms that it needs will be ready when its data arrive, and the peak bin is
read first, on its own. The write-back of each bank follows its reads,
because the port is single. Every SRAM read takes five stages: request,
SRAM input register beside the bank, macro, first flop, and the extractor's
own read register, which takes the data across the die from the first flop.

The pass is scheduled as follows, counted in edges after the peak register.

.. table:: Pass schedule

   ==================================================  ==========  ============
   Step                                                Two blocks  Three blocks
   ==================================================  ==========  ============
   peak register (block j, position, Pp)               0           0
   read requests, one address of all four banks        1 to 8      1 to 10
   an edge
   SRAM input registers                                2 to 9      2 to 11
   macro reads                                         3 to 10     3 to 12
   read data in the first flop                         4 to 11     4 to 13
   read data in the extractor's register               5 to 12     5 to 14
   products vI x h(k) and vQ x h(k), nine taps         6           6
   rounding (+128, shift right by 8)                   7           7
   subtraction and saturation of the nine span bins    8           8
   write-back requests                                 11 to 13    13 to 15
   write-back in the macros                            13 to 15    15 to 17
   bin power of each value, new values in place        6 to 13     6 to 15
   16-way maximum of each block read, bins below L     14 to 15    16 to 17
   block maxima registers                              16          18
   42-way maximum tree, two levels an edge             17 to 19    19 to 21
   next peak register                                  20          22
   ==================================================  ==========  ============

The next pass asks for its first read at edge 21 (or 23), after the last
write. Every access of a bank keeps its order through the SRAM input
registers, so a pass that returns to a block reads the values written by the
one before.

Three blocks are read only when the span covers the whole of a last block of
fewer than 8 bins, that is when L mod 16 is 1 to 7. At L = 657, for example,
block 41 holds bin 656 alone, and a peak at bin 655 has a span over blocks
40, 41 and 0, read at 9 addresses in 21 cycles. At 63, 127, 255, 511 and 671
chips the last block holds 15 bins and every pass takes 20 cycles. The
longest pass at a code length is called T below: 22 cycles when L mod 16 is
1 to 7, and 20 otherwise.

7.1 Latest start
----------------

Snapshot n + 2 is written into the same half as snapshot n from the end of
period n + 1. A pass therefore starts only while at least T + 2 bins of
period n + 1 remain, which covers the longest pass with 2 cycles to spare.
P passes of T cycles that end 8 cycles before the period end must start by
bin L - 8 - T x P, which is the latest start of section 3.6. The last of
those passes starts at bin L - 8 - T, inside the rule. The latest start is
also reached as soon as no pass could start any more, which happens first
only in a period shorter than the snapshot's own (section 3.11). The
snapshot record's deadline therefore always falls inside period n + 1.

The extractor always waits for the Doppler reader. Its last read request is
granted at most W + d - 9 cycles into period n + 1, with d of section 9.1,
because at least 9 cycles of pipeline follow it up to the last accumulation
write.
The first pass then starts 3 cycles later. The table gives the worst case,
with the Doppler window ending at bin L - 1 and the reader at its bound.

.. table:: Extraction window

   ==============================================  =====  =====  =====  =====  =====  =====
   Quantity                                        L=63   127    255    511    657    671
   ==============================================  =====  =====  =====  =====  =====  =====
   passes P                                        2      4      8      16     20     21
   longest pass T                                  20     20     20     20     22     20
   latest start, bin of period n + 1               15     39     87     183    209    243
   Doppler reader's last grant, W + d - 9          16     42     90     154    190    194
   first pass starts at the latest                 19     45     93     184    210    244
   last pass starts                                39     105    233    484    628    644
   last pass start allowed, bin L - T - 2          41     105    233    489    633    649
   end of the P passes                             59     125    253    504    650    664
   ==============================================  =====  =====  =====  =====  =====  =====

Every code length from 63 to 671 chips has room for its P passes in this
way, because d is bounded by that room (section 9.1). Gaps in ``smp_valid``
hold the writer, so they only add cycles to the extractor's window, which is
counted in bins.

Besides the output reader, the extractor waits until the path record of the
snapshot before has been sent, again only up to the latest start. A stall
that ends late in a period then delays extraction rather than cutting that
path record. An extraction that starts at its latest start while the record
is still being sent cuts it only when it writes an entry that the record
has not yet sent (section 3.10).

8 Snapshot-period timeline
==========================

The timeline below follows snapshot n with the stream never stalled and no
gaps. Cycle 0 is the cycle in which bin 0 of snapshot n is written, so
period n + 1 starts at cycle L.

.. table:: Timeline of snapshot n

   ============================================  ===============  ===============
   Event                                         L = 671          L = 511
   ============================================  ===============  ===============
   writer, bins 0 to L - 1 into half n mod 2     0 to 670         0 to 510
   output reader, beat j                         2j + 1 + R       2j + 1 + R
   output reader, last beat                      670 + R          510 + R
   Doppler reader, window ending at bin L - 1    503 to 874       383 to 674
   extractor on snapshot n, latest start         914              694
   extractor, last pass start allowed            1,320            1,000
   snapshot n + 2 written into the same half     from 1,342       from 1,022
   ============================================  ===============  ===============

8.1 Writer and output reader
----------------------------

The writer puts one bin a cycle into the half n mod 2, in bank rotation. The
output reader reads bins 2j and 2j + 1 together, from the two banks that the
writer has just left, and has a beat ready every two cycles. Because snapshot
beats have priority, the stream takes each beat at once, and the reader keeps
up with the writer. Once the writer has left the half, a reader that has
fallen behind catches up at one beat a cycle.

8.2 Doppler reader
------------------

In an accumulating set the Doppler reader reads each window bin of snapshot
n once it has been written, one bin every two cycles, because each Doppler
bank needs a read and a write for every bin. A 4-entry buffer lets it fetch
up to four bins ahead on any bank slot that the writer and the output reader
leave free. A window that wraps past bin L - 1 is read head first, from bin
0, and its tail follows behind the writer.

The worst case is a window that ends at bin L - 1. Its W reads run at the
two-cycle pace from cycle L - W and end at cycle L + W - 2. The last Doppler
write of snapshot n must come at most W + 35 cycles after the period end
(203 cycles into period n + 1 at L = 671, and 163 at L = 511). That leaves
37 cycles after the last read, 10 of them for the pipeline (snapshot read
through the SRAM input register, twiddle, Doppler read, add, write) and the
rest for bank slots lost to an output reader that is catching up. With no
slot lost the last write comes W + 8 cycles after the period end at every L.
Section 9.1 tightens the bound for short codes and for the extraction
window.

A wrapped window is no worse. With w0 = 650 at L = 671 the 147 head bins
are read by about cycle 300 and the 21 tail bins from cycle 650, so the
reader finishes about 30 cycles after the period end.

In an unloading set the Doppler reader is idle. In the period with q = 8 + k,
bank k sends its W words as the stream takes them. The banks are never
cleared, because the first snapshot of the next set is written into them
rather than added (section 3.8). Bank 0 starts in the cycle after the eighth
snapshot's last accumulation write, and window bins 0 to 3 of bank 0 are
taken from that snapshot's writes, so they need no read. Its first beat is
therefore sent two cycles after that write, at most 205 cycles into the
period at L = 671, which leaves 466 cycles for its 168 beats.

8.3 Extractor
-------------

The extractor works on snapshot n during period n + 1 in half n mod 2, which
the writer no longer uses. It starts once the output reader and the Doppler
reader have finished with snapshot n and the path list is free, and at the
latest at bin L - 8 - T x P of period n + 1 (section 7.1). The path list is
free in a cycle in which it sends no record or cut beat and holds no
waiting record. A replaced record is owed its beat only while a newer one
waits (section 3.10), so the rule covers those beats as well. An extraction
that starts before its latest start therefore never starts in the cycle in
which a waiting record is promoted, when ``path_valid`` is low for one
cycle. The Doppler reader is always waited for. For a snapshot of an
unloading set the Doppler reader has nothing to read, and the extractor
starts once the last snapshot beat has gone, about R + 3 cycles into the
next period.

8.4 Records in each period
--------------------------

Each period carries the snapshot being written, the path list of the
snapshot before it, and in an unloading set one Doppler bank.

.. table:: Records sent in period n

   =========  ==========  ==========  ===========  =========  =======
   Phase q    Snapshot    Path list   Doppler      L = 671    L = 511
   =========  ==========  ==========  ===========  =========  =======
   0 to 7     n           n - 1       none         357        272
   8 to 15    n           n - 1       bank q - 8   525        400
   =========  ==========  ==========  ===========  =========  =======

The path list of snapshot n - 1 is ready when its extraction ends in period
n. It must go out before the extraction of snapshot n overwrites its
entries (section 3.10). That extraction waits for it up to the latest
start, so it can finish early in period n + 1 after a stall.

9 Output beat budget
====================

An unloading period at L = 671 carries S + P + W = 336 + 21 + 168 = 525
beats in 671 cycles, which is 800.4 beats per 1,023 cycles against the
required 800. Snapshot beats go first and are ready one every two cycles, so
the snapshot takes 336 cycles spread over the period. The other 335 cycles
carry the 189 path and Doppler beats, with 146 cycles to spare. At L = 511
the period carries 256 + 16 + 128 = 400 beats, and 111 of the 255 cycles
between snapshot beats are spare.

The rate at the longest code holds whenever ``TAPS`` is a multiple of 8.
Then L + 1 = 4 x ``TAPS`` is a multiple of 32, none of the floors of
section 1 loses a beat, and an unloading period carries (L + 1) / 2 +
(L + 1) / 32 + (L + 1) / 4 = (L + 1) x 25/32 beats in L cycles. That is at
least 800 beats per 1,023 cycles for any L up to 1,023. At other values the
floors of P and W lose beats. At ``TAPS`` = 167 (L = 667) the period carries
334 + 20 + 167 = 521 beats in 667 cycles, about 799 per 1,023 cycles, and
every value from 163 to 167 falls short in the same way.

9.1 Recorder stall
------------------

The period with q = 8 has the least room. Bank 0 starts only after the
eighth snapshot's last accumulation write (section 3.8), and its first beat
is sent two cycles after that write (section 8.2). The path list of the
eighth snapshot is completed in the same period and goes ahead of the
Doppler beats. A stall of
S cycles within the period takes only S / 2 cycles from the path and Doppler
beats, because the other half would have carried snapshot beats. Those wait
and go out at one beat a cycle once the writer has left the half, early in
the next period and before their deadline at the extractor start. Path beats
that a stall pushes past the period end go out in the next period too,
because the extractor of the next snapshot waits for them (section 7.1).

The table derives the stall that cuts no record, with the Doppler window at
the end of the range.

.. table:: Room in the first unloading period

   ==============================================  =========  =======
   Quantity                                        L = 671    L = 511
   ==============================================  =========  =======
   last accumulation write, W + 35                 203        163
   first Doppler beat                              205        165
   cycles left in the period                       466        346
   of which snapshot beats                         233        173
   cycles for path and Doppler beats               233        173
   path and Doppler beats                          189        144
   spare cycles                                    44         29
   recorder stall that cuts no record, 2 x spare   88         58
   the same, less R + 1 = 6 cycles                 82         52
   ==============================================  =========  =======

At L = 671 the recorder can therefore hold ``rec_ready`` low for up to 80
cycles in any period of a constant code length, counted from the cycle in
which bin 0 is written (12 cycles after chip 0 at the port), without losing
a path or any other beat. The figure is rounded down from 82. At L = 511
the allowance is 50 cycles on the same terms, rounded down from 52. A
longer stall first cuts the Doppler record of bank 0 at the end of the
period. The path list is never the first record cut, because the
extraction that overwrites it waits for it up to the latest start of the
next period.

With the last accumulation write W + d cycles after the period end, the
spare cycles in that period are floor((L - W - d - 2) / 2) - P - W, which
stays at or above zero for d up to L - 3W - 2P - 2. In the extraction
window of section 7.1 the reader's last grant at W + d - 9 and the first
pass 3 cycles later must leave room for P passes of T cycles, the last of
them starting by bin L - T - 2, which holds for d up to L - W - T x P + 4.
The bound of section 8.2 is therefore W + d with d the least of 35,
L - 3W - 2P - 2 and L - W - T x P + 4. That is 9 at L = 63 and 65, 19 at
L = 127 and 35 at 255, 511, 657 and 671, and it is at least 9 at every
length from 63 to 671.
With no slot lost d is 8 (section 8.2), so every length has room for at
least one cycle of lost slots. At 63 chips the first unloading period then
has no spare cycle when the window ends at bin L - 1.

The first period after a fall of the code length has less room, because the
snapshot record of q = 15 is still long while its deadline and that of the
next snapshot record fall in short periods (sections 3.11 and 7.1). The
allowance is derived here for the fall from 671 to 63 chips with the stall
starting at chip 620 of period 15, the last long period, as in the testbench
case ``dropstall``. Positions are the writer's count of bins, which reaches
L in the last cycle of a period and 1 in the next. The derivation takes the
cycle-level terms below from the RTL, beside R = 5 and the bin latency of 13
(section 6).

1. In the cycle in which chip c is at the port, the writer's count is
   c - 12, so the stall begins at bin 608.
2. The snapshot reader requests a beat 4 cycles before the output stage
   takes it, and the beat leaves the port in the cycle after the take.
3. Only the writer can refuse the snapshot reader a read. In the cycle in
   which the count is b, the writer uses bank (b + 1) mod 4 of its half up
   to b = L - 2, and the other half after that. Beat k, which reads the
   banks of bins 2k and 2k + 1, is refused while the writer is on one of
   them, so in a half that is being written an even beat is read only at
   b mod 4 = 1 or 2 and an odd beat only at 3 or 0.
4. The extraction of snapshot n starts one bin after the bin at which it is
   due, and a last beat that the output stage takes in that cycle still
   ends the record whole.

Snapshot record 16 sets the limit. Its deadline is the start of extraction
of snapshot 16 at bin 16 of period 17, one bin after the latest start at
L = 63, so its last beat must be requested by bin 12. From bin 1 of period
17 the writer is in the other half and one beat is read every cycle, so at
most 12 beats fall into period 17 and at least 20 must be read in period
16. There the reads alternate with the writer up to bin 61, and bins 62 and
63 take one each, so beat 17 must be read by bin 60 and beat 0 by bin 26.
The reader turns to record 16 one cycle after it has requested the last beat
of record 15, which then leaves the port 4 cycles later, so record 15 must
have left by bin 30 of period 16.

Record 15 (336 beats) has sent beat j before the stall when its first offer,
2j + 1 + 13 + R cycles after chip 0, comes before chip 620. That holds for
beats 0 to 300. The other 35 beats leave at one a cycle from the cycle in
which ``rec_ready`` rises, provided that the stall ends at bin 667 or later.
The 7 beats held in the output stage and the reader's queue then cover the
last bins that the writer puts into their half. The last beat leaves at bin
608 + N + 34 - 671 = N - 29 of period 16 for a stall of N cycles, and
record 16 therefore stays whole for N up to 59. Record 15 has a later
deadline, the start of extraction of snapshot 15 at
bin 43 of period 16, where fewer than T + 2 = 22 bins are left, and it
stays whole for N up to 73. The table follows the allowance and the first
stall beyond it.

.. table:: Stall after the fall from 671 to 63 chips, from chip 620 of period 15

   ================================================  ================  ================
   Quantity                                          N = 59            N = 60
   ================================================  ================  ================
   ``rec_ready`` low, bins of period 15              608 to 666        608 to 667
   record 15, beats sent before the stall            301               301
   record 15, last beat at the port, bin of 16       30                31
   record 16, first request, bin of 16               26                27
   record 16, first read, bin of 16                  26                29
   record 16, beats read in period 16                21                19
   record 16, last read, bin of 17                   11                13
   record 16, last beat at the output stage, bin 17  15                17
   extraction of snapshot 16 starts, bin of 17       16                16
   outcome                                           every record      record 16 cut
                                                     whole             after 31 of 32
                                                                       beats
   ================================================  ================  ================

The recorder can therefore hold ``rec_ready`` low for 59 cycles from chip
620 of the last 671-chip period, 21 cycles less than at a constant length.
One cycle more cuts snapshot record 16 after 31 beats and leaves every other
record whole (section 3.10). Longer stalls cut record 16 after 29 beats at
64 to 67 cycles, 27 at 68 to 71 and 25 at 72 and 73, and from 74 cycles
record 15 is cut as well. All of these outcomes were seen in simulation of
the case on the RTL at every stall length from 36 to 80 cycles.

The allowance depends on where the stall starts. For a stall from chip c
that ends at bin 667 of period 15 or later, the same steps give
378 - c + floor((c - 18) / 2) cycles, which is 49 from chip 640 and 39 from
chip 660, as simulated. A stall that ends earlier meets the writer in the
half of record 15, whose remaining beats then go at one every two cycles,
and the expression overstates the allowance. From chip 600 it gives 69,
while in simulation stalls of 56 to 60 cycles kept every record whole and
stalls of 61 to 71 cycles cut record 16.

The steps hold for a fall from L1 to an odd L2 in which the extraction of
q = 15 stops for the short period before its own latest start, that is
L2 - T1 - 1 below L1 - 8 - T1 x P1 (L2 up to 263 chips at L1 = 671), and
in which the first snapshot record of L2 is still behind at its latest
start. Their figures then follow from S, T and P of both lengths and the
bank phase of the new period. Only the pair 671 and 63 was simulated.

10 SRAM read and hold budgets
=============================

The figures in this section are estimates from the kit's Liberty files at
the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C for the
standard cells and -55 C for the SRAMs). Sign-off on the routed layout
replaces them.

10.1 Read path
--------------

The SRAM clock-to-output is up to 5.41 ns at the slow corner (256x48 at the
largest characterized load), against a period of 6.45 ns. The read data are
therefore taken into the first flop after the macro pins with no logic
between, and the SRAM clock pin arrives 0.3 to 0.5 ns before the registers
(section 13).

.. table:: Read path at the slow corner

   ===================================================  ==========
   Item                                                 ns
   ===================================================  ==========
   clock period                                         6.45
   SRAM clock early, least                              +0.30
   setup uncertainty                                    -0.20
   clock-to-output, 256x48                              -5.41
   route from the pins to the first flop                -0.05
   first-flop setup, sg13g2_sdfrbpq_1                   -0.32
   OCV, 5% of about 2 ns of clock path below the tap    -0.10
   margin                                               0.67
   ===================================================  ==========

10.2 Input hold
---------------

Address and data hold at the macros is 0.85 to 1.09 ns at the slow corner
and 0.34 to 0.42 ns at the fast corner. The early SRAM clock helps hold by
its own offset, but the least offset of 0.3 ns is not enough. Every pin of
a snapshot SRAM is launched by its own input register beside the macro, and
every pin of a Doppler SRAM by its lane's registers, so the route is short.
One sg13g2_dlygate4sd3_1 is placed at each driven address and data pin. The
worst pin, ``A_DIN`` of the 256x48, is shown.

.. table:: Hold at 256x48 A_DIN

   ===================================================  ======  ======
   Item                                                 Slow    Fast
   ===================================================  ======  ======
   launch clock-to-output, sg13g2_sdfrbpq_1             0.39    0.17
   route                                                0.05    0.02
   SRAM clock early, least (scaled at fast)             0.30    0.13
   hold requirement                                     -1.09   -0.42
   hold uncertainty                                     -0.05   -0.05
   OCV                                                  -0.10   -0.05
   slack without a delay cell                           -0.50   -0.20
   sg13g2_dlygate4sd3_1                                 +0.66   +0.29
   slack with it                                        +0.16   +0.09
   ===================================================  ======  ======

The delay cell costs about 0.7 ns of setup, against more than 4 ns of margin
at the SRAM inputs. The controls (``A_MEN``, ``A_WEN``, ``A_REN``) need
0.37 to 0.41 ns at slow and 0.18 to 0.19 ns at fast, which the path meets
without a delay cell (+0.18 ns at slow, +0.03 ns at fast). They are left to
the hold repair if sign-off shows otherwise. ``A_BM`` and ``A_DLY`` are tied
high and the BIST pins are tied off, so they have no hold check.

The driven address and data pins are counted below.

.. table:: Delay cells at the SRAM inputs

   ==========  =====  =======  =======  ===========
   Memory      Count  Address  Data in  Delay cells
   ==========  =====  =======  =======  ===========
   code        4      8        16       96
   snapshot    8      8        32       320
   Doppler     8      8        48       448
   total       20                       864
   ==========  =====  =======  =======  ===========

At 16.33 um2 each, the 864 cells take 14,109 um2.

10.3 Hold-buffer area
---------------------

Hold buffers, these delay cells included, must stay under 2% of the cell
area of the whole design, with each partition counted four times. Trial
synthesis gives a partition 427,900 um2 of standard cells at ``TAPS`` = 168
(456,043 um2 less the code SRAM, section 12.1). With the top's estimate of
0.84 mm2 (section 12.3) the whole design has about 4 x 0.43 + 0.84 =
2.55 mm2 of cells, so the limit is about 51,000 um2. The SRAM delay cells
take 14,100 um2 of it (28%), which leaves about 37,000 um2 for the rest of
the hold repair, the delay-line hops included. A hold buffer inside
``csr_corr`` counts four times.

These are planning figures. Scan insertion adds about 63,000 um2 to each
partition (4,355 flops at 14.5 um2 more each), and the top's estimate
assumes 28 um2 a cell against the 16 um2 that the partition came to, so the
two changes roughly cancel. The project's own script measures the area and
the limit on the final netlists of both levels.

11 Partition port budgets
=========================

All four partitions are instances of one layout, so one set of port budgets
must hold for every instance. A budget is counted from the mean clock
arrival at the partition's registers. The clock tree delivers that arrival
to every partition within the tap-to-tap spread of 0.1 ns, which each
budget below carries as a loss. The period is 6.45 ns with 0.2 ns setup and
0.05 ns hold uncertainty. A scan flop (``sg13g2_sdfrbpq_1``) at light load
has a clock-to-output of about 0.45 ns at the slow corner and 0.17 ns at
the fast corner. Buffered wire on Metal4 and Metal5 is taken at about
0.4 ns per mm at the slow corner, which is an estimate until the top is
routed.

The budgets of the functional mode are these. The minimum is the earliest
that the input may change, or the time for which the output must be held,
after the clock.

.. table:: csr_corr port budgets, func mode

   ======================  ========  ========  ===========================================
   Port                    Min (ns)  Max (ns)  Far end
   ======================  ========  ========  ===========================================
   ``dl_in``               0.05      1.6       ``dl_out`` of the western neighbour, or the
                                               derotator register for ``u_corr0``
   ``dl_out``              -0.10     4.8       ``dl_in`` of the eastern neighbour
   ``dl_en``               0.1       1.2       register in channel A under the partition
   ``cfg_*``               0.1       2.0       configuration registers in channel A
   ``rst_n``               0.1       3.0       reset synchronizer in the west column
   ``psum_i``, ``psum_q``  0.0       3.5       transport registers in channel A
   ``scan_*``              0         40%       scan ports on the west edge of the top
   ======================  ========  ========  ===========================================

In the ``shift`` mode every port has a maximum of 40% of the 40 ns period
(16 ns) and a minimum of 0.

The delay line hops from partition to partition flop to flop, across a
20 um channel with no logic. The output delay of 4.8 ns leaves the source
1.45 ns from its clock to the ``dl_out`` pin (6.45 - 4.8 - 0.2). The channel
adds about 0.05 ns and the spread 0.1 ns, so ``dl_in`` arrives at most
1.6 ns after the receiving clock, and the receiving partition keeps 4.65 ns
for its path to tap 0. For hold, the minimum output delay of -0.10 ns makes
the source hold ``dl_out`` for 0.15 ns after its clock, which a flop's fast
clock-to-output meets with little or no added delay. Less the spread, the
new value reaches ``dl_in`` no earlier than 0.05 ns after the receiving
clock, which is the minimum input delay. Any hold margin beyond that must
come from the receiving partition's own path to tap 0.

``dl_en`` comes from one of four registers in channel A, each under its
partition, about 0.5 ns of wire from the pin: 0.45 + 0.5 + 0.1 ns gives the
maximum of 1.2 ns. It is the enable of the delay-line clock gate, whose
clock pin lies ahead of the leaf registers in the tree, so it has the
shortest budget of the controls.

The configuration registers sit in channel A and can lie up to about
2.5 mm from the pins of the farthest partition. With 0.45 ns of
clock-to-output, about 1.2 ns of wire and the spread, ``cfg_*`` arrive by
2.0 ns. The partition keeps 4.25 ns to fan them out to the taps and the
code SRAM. The minimum of 0.1 ns leaves the SRAM's input hold to the
partition's own delay cells.

``rst_n`` is the synchronized reset from the west column, timed for
recovery and removal. The farthest pin is about 5.3 mm away. With 0.45 ns
of clock-to-output, about 2.1 ns of wire and the spread it arrives by
3.0 ns, and the partition keeps 3.25 ns for its own reset tree.

The partial sums are registered in the partition and taken by transport
registers in channel A, 200 to 400 um from the pins. The output delay of
3.5 ns gives the partition 2.75 ns from its clock to the pin, and the top
3.5 ns for about 0.2 ns of wire, the transport register's setup and the
spread.

The scan ports have 40% of the period outside the partition, as the top's
scan ports have.

The top's paths to and from the partition pins are timed at the top by the
partition's timing view, so each side is held to its share. Flat timing
across both levels checks the sum.

12 Size and outline
===================

12.1 Size and TAPS
------------------

``TAPS`` is set from the partition's cell count. The plan is 26,000 cells a
partition at ``TAPS`` = 256, and ``TAPS`` may go from 128 to 256 with the
limits that follow from section 1. The first synthesis of ``csr_corr`` gave
39,927 cells at ``TAPS`` = 256, 54% over the plan, because the kit has no
full-adder cell (design review of the plan, finding 13). Trial syntheses at
the same settings gave the counts below.

.. table:: Partition size against TAPS

   ======  ======  ==============
   TAPS    Cells   Longest code
   ======  ======  ==============
   160     24,883  639
   168     26,327  671
   176     27,336  703
   256     39,927  1,023
   ======  ======  ==============

A multiple of 8 keeps the output rate at the longest code, and the values
from 163 to 167 do not (section 9). Of the multiples of 8, 168 comes nearest
the plan, 1.3% over it, and the build therefore uses ``TAPS`` = 168.

Codes are then 63 to 671 chips long, with up to 21 paths a snapshot, a
168-bin Doppler window and 336 snapshot beats, and the bins 0 to 671 form
42 blocks. At L = 671 the extractor starts at bin 243 at the latest
(section 7.1), and an unloading period carries 525 beats in 671 cycles,
800.4 per 1,023 cycles (section 9).

The partition's cell area from trial synthesis is 456,043 um2, including
the 28,127 um2 of the code SRAM, before scan insertion and layout.

The plan's estimate of 30,000 cells at the top level does not hold, and the
synthesized counts below replace it. The first table gives the share of
each top-level unit. It is generated by ``scripts/unit_cells.py`` from the
flat synthesized netlist of the top. A cell that carries a name from the RTL
is counted in the unit whose instance name it begins with. A cell named by
synthesis is counted in the unit whose registers, SRAMs or clock gates it
feeds, and where it feeds several units, in the one of them that also
drives it. The few cells that neither rule settles are counted as shared.
The command ``python3 scripts/unit_cells.py --spec doc/spec.rst`` writes
both tables again from the netlists and final layouts in ``build/``.

.. Generated by scripts/unit_cells.py, not to be edited by hand

The tables below come from the synthesized netlists of the top (sources of
commit b2c7973) and of the partition (sources of commit 3018f2a), and from
the final layouts built from them.

.. table:: Synthesized cells of the top level by unit

   =====================  ======  ========  =========  ===========  =====
   Instance               Cells   Share, %  Registers  Clock gates  SRAMs
   =====================  ======  ========  =========  ===========  =====
   ``u_extractor``        25,700      50.9      4,797          632
   ``u_doppler``           7,817      15.5      1,706          111      8
   ``u_front``             5,258      10.4        593           26
   ``u_combiner``          4,257       8.4      2,032          272
   ``u_snap_reader``       2,177       4.3        557           75
   ``u_outstage``          1,859       3.7        136           18
   ``u_snap_buf``          1,701       3.4        661           72      8
   ``u_config``            1,579       3.1        441            1
   ``u_rst_clk``              15       0.0         14            0
   ``u_rst_clk_in_ring``       3       0.0          2            0
   ``u_rst_ring``              3       0.0          2            0
   top level                   4       0.0          4            0
   shared                    112       0.2          0            2
   total                  50,485     100.0     10,945        1,209     16
   =====================  ======  ========  =========  ===========  =====

.. table:: Cells of the whole design

   ====================================  ===========  ============
   Level                                 Synthesized  Final layout
   ====================================  ===========  ============
   ``csr_corr``, one instance                 25,778        28,529
   ``csr_corr``, 4 instances                 103,112       114,116
   ``csr_top``, own cells                     50,485        69,197
   whole design                              153,597       183,313
   over the 134,000 of the requirements       +14.6%        +36.8%
   ====================================  ===========  ============

.. End of the generated tables

The extractor alone takes about half of the top, because the pass budget of
section 7 needs its arithmetic in parallel. Four lanes, one for each bank, square the I and Q of
every value read, so that the block maxima are rebuilt within the pass
(eight 16 x 16 squarers). Two 16 x 10 multipliers form the response terms.
It also holds a working copy of the 42 block maxima (1,512 registers), the
registers of the 42-way maximum tree (538) and the path list of 21 entries
(1,155). The combiner keeps its own 42 block maxima (1,512 registers) beside
the two squarers of the bin power. Each of the eight Doppler lanes adds a
rotated term into 24-bit I and Q sums and registers its SRAM address, data
and read data. The front end holds the derotator's four 8 x 8 multipliers,
the NCO and the tracking loop's cross products. As in the partition, the kit
has no full-adder cell, so every adder and multiplier bit costs several
cells.

The requirements give about 134,000 cells for the whole design as placed,
that is 4 x 26,000 + 30,000. The second table sets the synthesized and
final counts against it, each partition counted four times. Cells are the
kit's standard cells without fill, and the 20 SRAMs and the partition boxes
are not counted. Most of the growth from synthesis to the final layout is
at the top. In run 08 it was 32,428 cells: 24,124 buffers and inverters of
the clock tree and of the repair of long wires, 2,144 tie cells on the
SRAMs' tied inputs, 1,340 delay cells for hold, the SRAM delay cells among
them, and 418 antenna diodes.

The top is the largest level, and its synthesized count is far below the
150,000 cells a level that sign-off takes at 130 nm. It therefore gives no
reason to set ``TAPS`` below the partition's rule above, and ``TAPS`` stays
at 168.

12.2 Partition outline
----------------------

The first floorplan rests on the estimate of 26,000 cells at the planned
``TAPS`` = 256. About 6,600 of them are scan flops (sg13g2_sdfrbpq_1,
63.5 um2), and the other 19,400 average about 16 um2, which gives about
730,000 um2 of cells. At 62% utilization that needs 1,177,000 um2, and the
code SRAM (236.8 by 118.8 um) with a 10 um halo adds about 33,000 um2. The
partition is set at 1,400 by 860 um (1,204,000 um2), which gives 62% over
the area outside the macro halo.

12.3 Die
--------

The die is a 4:1 strip of 5,900 by 1,475 um (8.70 mm2). Its width holds the
west column, the four partitions with plain channels between them, and an
east margin.

.. table:: Columns, west to east

   =========================  ==========
   Column                     Width, um
   =========================  ==========
   west column                200
   channel                    20
   ``u_corr0``                1,400
   channel                    20
   ``u_corr1``                1,400
   channel                    20
   ``u_corr2``                1,400
   channel                    20
   ``u_corr3``                1,400
   east margin                20
   total                      5,900
   =========================  ==========

The channels are 20 um wide against the limit of 40 um. Each carries one
delay-line hop, and the one between ``u_corr1`` and ``u_corr2`` also carries
the clock trunk.

The regions, north to south, are these. The SRAM rows are 118.78 um high.

.. table:: Regions, north to south

   ===============  ==========  ================================================
   Region           Height, um  Contents
   ===============  ==========  ================================================
   north margin     20          clock pin at the middle, sample pins over the
                                west column
   partition band   860         west column (input stage, NCO, ring, resets,
                                west-edge pins), ``u_corr0`` to ``u_corr3``
   channel A        170         H-tree taps, transport registers, combiner,
                                block maxima, maximum tree, extractor
   snapshot row     119         8 snapshot SRAMs, four each side of an 800 um
                                gap at the centre, pins facing north
   channel B        170         Doppler lanes, output reader, path list,
                                output stage
   Doppler row      119         4 Doppler SRAMs each side of a 200 um gap at
                                the centre, pins facing north
   south margin     17          clearance between the Doppler row and the edge
   total            1,475
   ===============  ==========  ================================================

The Doppler row is 2 x 4 x 596.48 + 200 = 4,972 um wide, and the snapshot
row 8 x 416.64 + 800 = 4,133 um (section 12.4 gives the reason for its
gap). The recorder pins
(69) sit in the 200 um gap at a pitch of about 2.9 um, the sample pins (18)
in the western third of the north edge, and the ring, reset and scan pins
(51) on the west edge.

The top's 30,000 cells are estimated at about 0.84 mm2, taking the
partitions' mean cell area of 28 um2. The top's own regions (the west
column, channels A and B, and the space beside the SRAM rows) hold about
2.6 mm2, so the top is placed at about 32%, which leaves room for the routes
that the SRAMs block on Metal1 to Metal4.

12.4 Outline at RTL freeze
--------------------------

At RTL freeze the partition was synthesized again with the production
settings: 25,779 cells, 454,093 um2 including the code SRAM. After the scan
swap the cells take 489,200 um2 and the SRAM 28,127 um2. At 62% of the core
this sets the partition at 998.88 by 860 um (859,037 um2), with the height
of the partition band kept at 860 um.

The die keeps the region heights of section 12.3 and takes its width from
them, 4 x 1,477.98 um, so that it stays a 4:1 strip of 5,912.16 by
1,477.98 um (8.738 mm2, aspect 4.000). The four narrower partitions sit in
the band centred under the clock pin, with 20 um channels between them,
and the width that they leave goes to the west column and an east margin
for the top's own logic. Channels A and B come out at 171.5 um. The
synthesized top has 49,112 cells (section 16), so the room beside the
partitions is used.

The columns at RTL freeze are these.

.. table:: Columns at RTL freeze, west to east

   =========================  ==========
   Column                     Width, um
   =========================  ==========
   west column                928.32
   ``u_corr0``                998.88
   channel                    20
   ``u_corr1``                998.88
   channel                    20
   ``u_corr2``                998.88
   channel                    20
   ``u_corr3``                998.88
   east margin                928.32
   total                      5,912.16
   =========================  ==========

The channel between ``u_corr1`` and ``u_corr2`` lies at the centre of the
die, under the clock pin.

The regions at RTL freeze, north to south, are these.

.. table:: Regions at RTL freeze, north to south

   ===============  ==========  ================================================
   Region           Height, um  Contents
   ===============  ==========  ================================================
   north margin     20          clock pin at the middle, sample pins over the
                                west column
   partition band   860         west end (input stage, NCO, tracking loop,
                                ring, resets, west-edge pins), ``u_corr0`` to
                                ``u_corr3``, east end (free, see below)
   channel A        171.5       H-tree buffers in its top row, bank strips,
                                transport registers, combiner, extractor
   snapshot row     119         8 snapshot SRAMs, four each side of an 800 um
                                gap at the centre, pins facing north
   channel B        171.5       Doppler lanes, snapshot and Doppler readers,
                                path list, output stage in the Doppler row's
                                gap
   Doppler row      119         4 Doppler SRAMs each side of a 200 um gap at
                                the centre, pins facing north
   south margin     17          clearance between the Doppler row and the edge
   total            1,478
   ===============  ==========  ================================================

The snapshot row was first placed as one abutted row of 3,333 um. Its SRAMs
block Metal1 to Metal4, so TopMetal1 is the only vertical layer over them,
and 1,442 nets of the top cross the row, most of them near the centre where
the combiner, the extractor and the output stage meet. Global routing then
overflowed 4,763 gcell edges, with 388% of the capacity used in the tightest
place. The row is therefore parted at its centre by an 800 um gap, with
four banks each side, and the crossing wires use Metal2 and Metal4 in the
gap. The gap lies above the 200 um gap of the Doppler row. The wires from
the banks to the output stage in channel B are longer for it (design review
of the plan, section 3).

Neighbouring SRAMs of a row stand 4.8 um apart, so the snapshot row is
4,162 um and the Doppler row 5,001 um wide. Where the kit's macros abut,
their edge shapes break the Metal1 spacing rule (M1.b) and the NWell
spacing rule (NW.b1), which the top's first sign-off run found on every
shared edge. The input and read registers of each snapshot bank and the
registers of each Doppler lane are held in a 30 um strip along their macro's
pin edge, because the placer otherwise drew some of them up to 2 mm away
from it. The output stage, whose registers drive the recorder pins, is held
in the gap of the Doppler row above those pins.

The two ends of the partition band are 928 um wide each, because the die
keeps the 4:1 outline while the partitions shrank at RTL freeze. The west
end holds the input stage, the NCO and tracking loop, the configuration ring
and settings, and the reset synchronizers. Their pins lie on the west edge
and over the west end, and the delay line enters ``u_corr0`` beside it.

The east end is not held for any unit. A trial that fenced the block
maxima and the first stage of the maximum tree (3,024 registers, about
0.31 mm2 with their logic) into it placed better but overflowed 7,253
global-route edges, most of them inside that fence, so the combiner, the
maxima, the maximum tree and the extractor are left to the placer. Since
every snapshot SRAM input now has its own register in the bank's strip
(section 16), the path from that logic to any bank is a full cycle of wire
from register to register.

The west end and the output stage's region hold their unit's logic as well
as its registers, because the placer keeps other cells out of a region. Synthesis leaves the
logic unnamed, and each gate is given to the registers nearest to it along
the nets. The readers and the path list are not held. Their logic shares
gates with the extractor and the Doppler units, and the path list has 544
nets to the extractor against 67 to the output stage.

The die never grows beyond this outline.

13 Clocking
===========

13.1 H-tree
-----------

The tree of ``clk`` is a scripted H-tree on Metal5, TopMetal1 and TopMetal2.
Its buffers are ``sg13g2_buf_16`` cells in the top row of channel A. The
positions below are their placed origins, in um from the south-west corner
of the die.

.. table:: H-tree nodes

   ==========================  ==============  ===================================
   Node                        Position        Drives
   ==========================  ==============  ===================================
   trunk                       x = 2,956       the clock port's own net, from the
                                               pin down the channel between
                                               ``u_corr1`` and ``u_corr2``
   root buffer                 (2,950, 582)    west and east branches, 1,019 um
   splits                      (1,931, 582),   two taps each, 509 um
                               (3,969, 582)
   taps                        (1,422, 582),   the partition ``clk`` pin directly
                               (2,441, 582),   north, the top's subtree in its
                               (3,460, 582),   quarter, and the SRAM branches
                               (4,479, 582)
   ==========================  ==============  ===================================

The root buffer stands at the foot of the trunk and not under the clock pin,
because the north margin has no rows or supply strap over the partition
band. The trunk lies before the splits and adds nothing to the tap spread.
From the root every path to a tap has the same length, layers and buffers,
and each tap buffer drives the same load.

The top's subtree in each quarter is built from the tap net with its
insertion matched to the partition's internal insertion. The SRAM clock pins
hang on short branches from the same taps and arrive 0.3 to 0.5 ns before
the registers, which gives the read path its margin (section 10.1). The
registers' own spread must then stay within 0.3 ns, so that the skew between
any two sinks stays within 0.5 + 0.3 = 0.8 ns.

The tree builder keeps its buffers out of every placement region, and
legalization keeps out any cell that is not in the region's group. The
regions are therefore lifted while the subtrees are built, and each new
buffer whose loads all lie in one group joins it, so that the leaf buffers
of registers held in the west column and the bank strips stay beside them.
A clock gate that ends up more than 60 um from the root of its gated tree
moves beside it.

Routing adds delay unevenly, so a clock ECO stage on the routed layout
measures the arrivals on the extracted wires and corrects them in up to
three rounds. A quarter whose registers arrive more than 0.06 ns after the
registers' mean as a whole loses the delay-chain stage next to its tap. A
gate or leaf buffer whose registers arrive more than 0.14 ns after the mean
has the nets below it that span more than 300 um routed again on TopMetal1
and TopMetal2, in the first round. A branch still that far off, or as far
early, takes its clock from another net of its subtree within 300 um, but
only while no more than 20 branches are off. An SRAM whose lead falls
outside 0.32 to 0.48 ns moves one stage along its quarter's chain.

The routed timing repair reroutes clock nets as well, so the same
correction runs again after it. The paths that the second correction
shortens then get a data path ECO of their own. It times the slow corner
at sign-off's extraction scale, repairs setup and hold without touching
the clock tree and routes only the nets of the changed cells.

13.2 Targets
------------

The clock targets are these. The project's own script measures them on the
final layout.

.. table:: Clock targets

   ============================================  ==================
   Figure                                        Limit
   ============================================  ==================
   tap-to-tap spread, slow corner                100 ps
   insertion delay to any flop or SRAM           5.1 ns
   skew between any two sinks                    0.8 ns
   SRAM clock pin ahead of the registers         0.3 to 0.5 ns
   registers' spread                             0.3 ns
   ============================================  ==================

The plan spends about 1.5 ns from the clock pin to a tap and about 1.5 ns
from a tap to a partition register, which leaves about 2 ns of the insertion
limit unused.

13.3 Ring clock
---------------

``ring_clk`` has an ordinary tree in the west column, where all of its flops
sit. In ``shift`` mode both clocks run at 25 MHz on their own trees.

14 Power
========

The static IR-drop limit of 3% per rail is shared as 1% in a partition and 2%
at the top, because the drops of the two levels add. At the nominal 1.2 V
that is 12 mV and 24 mV.

.. table:: Power grid by level

   ==========  ========================================================
   Level       Grid
   ==========  ========================================================
   partition   Metal1 rails, Metal5 straps east to west, TopMetal1
               straps north to south, supply pins on TopMetal1
   top         TopMetal2 straps east to west across the die, joined to
               the partitions' TopMetal1 pins. TopMetal1 and Metal5
               straps in its own regions. Metal5 grids over the SRAMs,
               joined to their Metal4 supply pins.
   ==========  ========================================================

Electromigration is checked by a project script against the DC
current-density limits of the technology LEF (1 mA per um of width on
Metal1, 2 on Metal2 to Metal5, 15 on TopMetal1 and 16 on TopMetal2, and the
via limits of the same file), with the currents of the static IR analysis at
the workload's activity.

15 Resets
=========

15.1 Reset of one domain
------------------------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
through two-flop synchronizers, each in its own clock. A reset of one domain
alone does the following.

.. table:: Effect of each reset alone

   ================  =========================================================
   Reset             Effect
   ================  =========================================================
   ``rst_n``         every ``clk`` register, the partitions included, returns
                     to its reset value. The block is unaligned, the NCO
                     phase and ``adj`` are 0, the delay line holds zeros, the
                     Doppler banks are not valid, the weights in use and the
                     shadow weights are cleared (bit value 0, weight +1),
                     and no record is in progress. The ``clk`` side of the configuration clears
                     its request synchronizer and acknowledge flop, and the
                     settings return to the reset values of section 5.1. The
                     SRAMs keep their contents. ``clk_rst_seen`` is set on
                     the ring side.
   ``ring_rst_n``    every ``ring_clk`` register returns to its reset value.
                     The selector is 0 (CTRL), the shift register is 0, and
                     the ring side clears its request flop and acknowledge
                     synchronizer. The held registers keep their data, and
                     the ``clk`` side keeps its settings and goes on working.
                     ``ring_rst_seen`` is set on the ``clk`` side.
   ================  =========================================================

A transfer in flight is never applied with cleared data. It either completes
with its own held data or is dropped.

The second stage of the ``clk`` synchronizer resets only the input register.
A single flop cannot drive the reset of about 12,600 flops across the die
within one period, so every other unit has its own copy of a third stage,
set by the second stage. The twelve copies have equal depth and release
their units together, one ``clk`` edge after the input register.

.. table:: Third-stage copies of the clk reset

   ====  ========================================================
   Copy  Unit
   ====  ========================================================
   1     front end (sequencer, NCO, derotator, load control and
         tracking loop)
   2     ``clk`` side of the configuration
   3     ``u_corr0`` and its ``dl_en`` register
   4     ``u_corr1`` and its ``dl_en`` register
   5     ``u_corr2`` and its ``dl_en`` register
   6     ``u_corr3`` and its ``dl_en`` register
   7     combiner
   8     snapshot buffer
   9     output reader
   10    extractor
   11    Doppler accumulator
   12    output stage
   ====  ========================================================

The input register takes the first sample at the third ``clk`` edge after
``rst_n`` rises, and that sample reaches no unit that is still in reset. The second and third stages are kit scan flops (``sg13g2_sdfbbp_1``)
that hold the reset state inverted. The pin, directly or through the second
stage, drives their asynchronous set, and ``scan_mode`` drives their clear.
The set has priority, so in ``scan_mode`` the reset nets follow the pin
without a clock and scan still bypasses the synchronizer. No gate lies
between the pin and the reset nets, which lets synthesis form clock gates
behind the reset.

15.2 Ports during and after a reset
-----------------------------------

No port accepts a transfer while the logic behind it is in reset. While
``rst_n`` is low, samples are ignored, ``rec_valid`` is low and updates from
the ring are refused from the third ``ring_clk`` edge after its fall
(section 5.3). While ``ring_rst_n`` is low, ``ring_out`` is low and
shifts and updates are ignored. The interface specification, section 9,
gives the first cycle in which each port accepts a transfer again.

15.3 Minimum length
-------------------

Each reset must be held low for at least 200 ns. The length is set by the
handshake between the clocks, counted in ``ring_clk`` periods, the slower
clock, because it must bound every flop of the handshake. The worst case is
``rst_n`` arriving just after the ring side has seen the acknowledge of a
transfer: the ``clk`` side must not leave reset while the request is still
high, or it would apply the same data twice.

.. table:: Minimum reset length

   =========================================================  =======  ======
   Step                                                       Periods  ns
   =========================================================  =======  ======
   reset asserted between two edges of the far-side clock     1        40
   two-flop synchronizer on the far side                      2        80
   request or acknowledge flop on the far side changes        1        40
   margin before the reset side's synchronizer is released    1        40
   total                                                      5        200
   =========================================================  =======  ======

The same 200 ns is 31 ``clk`` periods. It also covers the two-flop
synchronizer that brings ``rst_n`` into the ring domain, so the ring side
always sees a reset of the ``clk`` side and refuses updates during it from
the third ``ring_clk`` edge after the fall. A ``ring_rst_n`` alone needs
less (its far side is ``clk``), and the same length is required for both to
keep one rule. Every flop that a reset clears is cleared at the asserting
edge, so no pipeline needs clock cycles to clear.
The third stage of the ``clk`` reset releases the units one ``clk`` cycle
(6.45 ns) later. They still leave reset before the ring side accepts an
update, which it does only after its own two-flop synchronizer of 40 ns
periods, and a later release shortens no step of the table. The 200 ns
minimum therefore holds.

15.4 Reset tests
----------------

The reset rules call for the tests below. The resets run of the top-level
testbench makes all of them (csr_top testbench, sections 5 and 6). It is
also run from random start states, with every flop and SRAM word of
``csr_top`` set at random before the first reset, once with both resets
together and once with ``ring_rst_n`` alone followed by ``rst_n`` alone
(csr_top testbench, section 7).

.. table:: Reset tests

   ======================================================  ==========================================
   Test                                                    Checks
   ======================================================  ==========================================
   ``rst_n`` alone in mid-traffic                          records stop without a beat after the
                                                           reset, the first Doppler records after it
                                                           are tagged not valid, ``clk_rst_seen``
   ``ring_rst_n`` alone in mid-traffic                     the stream is not disturbed,
                                                           ``ring_rst_seen``, settings kept
   an access in the first cycle after each reset ends      sample, ``rec_ready``, shift and update
                                                           at the first edge allowed, and one
                                                           edge earlier
   each reset at 200 ns, alone and together                every transfer completes once or is
                                                           dropped
   reset from a random start state                         flops and SRAMs loaded at random first
   reset in each cycle of a ring-to-``clk`` transfer       as for 200 ns, once for every cycle of
                                                           the handshake, for a write and for a
                                                           STATUS capture
   ======================================================  ==========================================

16 RTL freeze
=============

RTL freeze is declared at the commit that adds this section. From here on
an RTL change needs a reason from a report, a review or a failing test.
The counts at freeze, from the production synthesis settings, are these.

.. table:: Cell counts at RTL freeze

   ==========  ========  ==========  ==================================
   Level       Cells     Registers   Note
   ==========  ========  ==========  ==================================
   csr_corr    25,779    4,355       one instance, TAPS = 168
   csr_top     49,112    10,238      partitions and SRAMs as boxes
   all         152,228               four partitions counted
   ==========  ========  ==========  ==================================

The top is 64% over its estimate of 30,000 cells. Most of it is the
extractor (about 24,900 cells: eight 16 x 16 squarers for the block
rebuild, two 16 x 10 multipliers, the working copy of the 42 block maxima
and the path list), and the combiner's own block maxima. The outlines of
section 12.4 follow from these figures.

The changes after freeze are listed below with their reasons.

.. table:: RTL changes after freeze

   ==============================  =============================================  ===============
   Change                          Reason                                         csr_top cells
   ==============================  =============================================  ===============
   Doppler window length taken     A bench probe with a code length change in     49,042
   once per set, at q = 0          mid-set differed from the model from Doppler
                                   bin 19 on (section 3.11)
   SRAM input registers beside     Sign-off of the routed top: setup -1.242 ns    --
   every snapshot bank, second     at the slow corner, 442 of 22,616 endpoints,
   register of the read data at    on paths from the extractor to the snapshot
   each reader, port buffer of     SRAMs' pins, from the banks' first flops into
   the record stream (sections     the extractor's terms and from the output
   6, 6.1, 7, 9.1)                 stage to the recorder pins
   ``code_len``, and a code swap   The budgets of sections 7 to 9 cannot carry a
   that falls due with it, take    length that drops within a set (255 to 94
   effect at q = 0 (section 3.11)  cuts extraction, and bank 0's unload does      50,505
                                   not fit)
   ==============================  =============================================  ===============

The last two changes were synthesized together, with the production
settings, and give 50,505 cells and 10,945 registers. Most of the 707
registers added are the 344 SRAM input registers, the extractor's 128-bit read
register, two more entries of the output reader's queue, the port buffer's
spare entry and the extra read tags.
