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
instance. The build uses ``TAPS`` = 256.

The quantities below follow from ``TAPS`` and the code length L.

.. table:: Derived sizes

   ==================  ===========================  ==================
   Quantity            Rule                         L = 1,023
   ==================  ===========================  ==================
   L                   63 to 4 x TAPS - 1           1,023
   Paths P             floor((L + 1) / 32)          32
   Doppler window W    floor((L + 1) / 4) bins      256
   Snapshot beats S    floor(L / 2) + 1             512
   ==================  ===========================  ==================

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
all 256 words once, one a cycle. The new weights are used from the first
period that starts after the load ends, or at once while unaligned. A code
write that arrives during a load waits until the load ends, so the load
reads the old word.

3.5 Snapshot buffer and block maxima
------------------------------------

Snapshot n is written into half n mod 2 of the snapshot buffer. Bin b lies
in bank b mod 4 at address b div 4, as the word {bI[15:0], bQ[15:0]}. Bins
at or above L are never written and keep older contents.

The combiner keeps, for each block j (bins 16j to 16j + 15), the largest
power of a bin written in this snapshot and its position (0 to 15). A bin
replaces the maximum only if its power is strictly greater, so ties go to the
lower bin. At the start of a snapshot all 64 maxima are 0 with position 0.

3.6 Path extraction
-------------------

The extractor works on snapshot n during period n + 1, in half n mod 2. It
makes passes until P paths are found, the peak falls to the threshold, or
the period ends. One pass:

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

   and the nine bins are written back.
6. The maximum of every block read is rebuilt from its 16 values, with the
   new values in place of the old, over bins below L only. Ties go to the
   lower bin.

A pass is started only while at least 24 bins of period n + 1 remain to be
written, so that no pass overlaps snapshot n + 2. If a pass could not start
for that reason, the path record of snapshot n carries the ``ext_cut`` flag.

The extractor starts when the output reader and the Doppler reader have
finished with snapshot n, and at the latest when the writer reaches bin
L - 8 - 22 x P of period n + 1.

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
the updates from snapshots up to m - 2.

3.8 Doppler accumulator
-----------------------

Periods are grouped in sets of 16 from period 0: q = n mod 16. In periods
with q = 0 to 7 snapshot n is accumulated with index s = q. In periods with
q = 8 to 15 bank q - 8 is unloaded.

The window start w0 is fixed for a set at its period with q = 0:
w0 = (p_first(n - 2) - ``lead``) mod L, where p_first is the bin of the first
path of that snapshot. If that snapshot has no path, w0 keeps its value
(0 after reset). Window bin i (0 to W - 1) is snapshot bin (w0 + i) mod L.

Bank k (0 to 7) holds a 24-bit I and Q per window bin at address i. With
m = (k x s) mod 8 and the window bin's value (I, Q), the term is
rot(m, I, Q):

.. code-block:: text

   rot(0, I, Q) = ( I,  Q)      rot(2, I, Q) = ( Q, -I)
   rot(4, I, Q) = (-I, -Q)      rot(6, I, Q) = (-Q,  I)
   rot(1, I, Q) = (((I + Q)*181 + 128) >>> 8, ((Q - I)*181 + 128) >>> 8)
   rot(m, I, Q) = rot(m - 1, rot(1, I, Q))     for m = 3, 5, 7

For s = 0 the term is written into the bank; for s = 1 to 7 it is added.

A set is valid when every snapshot in it is clean, and L and the code did
not change during it. Snapshot 0 after a reset is not clean; all later
snapshots are clean.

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

The output stage chooses a beat whenever none is waiting: a ready snapshot
beat first, then a path beat, then a Doppler beat. Once ``rec_valid`` is
high the beat and its kind stay until ``rec_ready`` takes it.

A record that is not fully sent by its deadline is cut short: its next beat
is its last, with ``cut`` = 1, and the rest is dropped. The deadlines are
the extractor's start for snapshot n (snapshot record), the start of
extraction of snapshot n + 1 (path record of n, which has a single buffer),
and the end of the unloading period (Doppler record).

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
   [9:0]     ``code_len``    4*TAPS-1    L, limited to 63 to 4*TAPS-1
   [13:10]   ``code_sel``    0           code k for a load
   [14]      ``load``        0           1 starts a weight load
   [15]      ``track_en``    0           Doppler tracking loop on
   [19:16]   ``loop_shift``  0           tracking loop gain
   [39:20]   ``nco_freq``    0           NCO base frequency, signed
   [47:40]   ``lead``        0           Doppler window lead, bins
   [63:48]   ``threshold``   16'hFFFF    path threshold on Pp[31:16]
   ========  ==============  ==========  ==========================================

``code_len``, ``nco_freq`` and the code swap take effect at the start of the
next period (at once while unaligned). ``threshold``, RESP, ``lead``,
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
   [6]       ``load_busy``      a weight load is under way
   [11:7]    0
   [17:12]   ``pass_max``       longest extraction pass since the last read, cycles
   [37:18]   ``adj``            tracking adjustment, signed
   [53:38]   ``period``         periods since alignment, modulo 2^16
   [59:54]   ``paths``          paths found in the last extracted snapshot
   [63:60]   0
   ========  =================  =====================================================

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
