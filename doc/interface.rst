.. ==========================================================================
.. interface.rst: ports, ring registers and their timing
.. ==========================================================================

=========================================
Schwerinka-CSR, interface specification
=========================================

1 Design
========

Schwerinka-CSR takes complex baseband samples from the down-converter on one
input port, one sample a ``clk`` cycle at most, and sends snapshot, path and
Doppler records to the recorder framer on one 64-bit valid/ready stream. It
is configured and read through a serial register ring on its own clock,
``ring_clk``. The four correlator partitions ``csr_corr`` are internal, but
they are hardened and verified on their own, so their ports are given here
too. The function behind the ports is that of the specification,
sections 3 and 5, and this document uses its symbols (L, P, W, S and q).
The build has 168 taps a partition (``TAPS`` = 168), so codes are 63 to 671
chips long.

2 Clocks and resets
===================

Every input is sampled and every output changes on the rising edge of its
clock.

.. table:: Clocks and resets

   ==============  ==============================================================
   Name            Use
   ==============  ==============================================================
   ``clk``         6.45 ns (155 MHz) in ``func``, 40 ns in ``shift``
   ``ring_clk``    40 ns in both modes, asynchronous to ``clk``
   ``rst_n``       active low, asserted asynchronously, released through a
                   two-flop synchronizer in ``clk``, at least 200 ns low
   ``ring_rst_n``  active low, asserted asynchronously, released through a
                   two-flop synchronizer in ``ring_clk``, at least 200 ns low
   ==============  ==============================================================

3 Ports of ``csr_top``
======================

The top-level ports are these. Input delays are the time after the clock
edge at which the outside has the input stable, and output delays are the
time that the outside needs before the next edge.

.. table:: csr_top ports

   ==================  ===  ====  ========  ==============  ==========  ===========================================
   Port                Dir  Bits  Clock     Edge            Budget, ns  Function
   ==================  ===  ====  ========  ==============  ==========  ===========================================
   ``clk``             in   1               north, middle               main clock
   ``rst_n``           in   1     async     west                        main reset, active low
   ``ring_clk``        in   1               west                        ring clock
   ``ring_rst_n``      in   1     async     west                        ring reset, active low
   ``smp_data``        in   16    clk       north, west     0.1 to 2.9  I in [15:8], Q in [7:0], signed
   ``smp_valid``       in   1     clk       north, west     0.1 to 2.9  the cycle carries a sample
   ``smp_mark``        in   1     clk       north, west     0.1 to 2.9  chip 0 of a code period
   ``rec_data``        out  64    clk       south, centre   2.6         beat data
   ``rec_valid``       out  1     clk       south, centre   2.6         a beat is offered
   ``rec_kind``        out  2     clk       south, centre   2.6         record kind of the beat
   ``rec_last``        out  1     clk       south, centre   2.6         last beat of a record
   ``rec_ready``       in   1     clk       south, centre   0.1 to 2.6  the recorder takes the beat
   ``ring_in``         in   1     ring_clk  west            0.1 to 16   ring serial input
   ``ring_shift``      in   1     ring_clk  west            0.1 to 16   shift the ring
   ``ring_update``     in   1     ring_clk  west            0.1 to 16   update strobe
   ``ring_out``        out  1     ring_clk  west            16          ring serial output
   ``scan_en``         in   1               west            40%         scan shift enable
   ``scan_mode``       in   1               west            40%         scan test mode
   ``scan_in``         in   21              west            40%         chain inputs
   ``scan_out``        out  21              west            40%         chain outputs
   ==================  ===  ====  ========  ==============  ==========  ===========================================

Scan budgets are a percentage of the period of the chain's clock. Chains 0 to
15 are the partitions' (chain c of partition p is chain 4p + c), 16 to 19
are the top's ``clk`` chains and 20 is the ``ring_clk`` chain.

4 Ports of ``csr_corr``
=======================

All partition ports are on ``clk``. The partition ports are these.

.. table:: csr_corr ports

   ======================  ===  ====  ===========  ==============================================
   Port                    Dir  Bits  Edge         Function
   ======================  ===  ====  ===========  ==============================================
   ``clk``                 in   1     south        main clock, at the centre of the edge
   ``rst_n``               in   1     south        synchronized reset from the top
   ``dl_in``               in   16    west         delay-line input, registered at the source
   ``dl_out``              out  16    east         last tap, a register, same height as dl_in
   ``dl_en``               in   1     south        delay-line enable, registered at the top
   ``psum_i``              out  16    south        partial sum I, registered
   ``psum_q``              out  16    south        partial sum Q, registered
   ``cfg_code_we``         in   1     south        code SRAM write
   ``cfg_code_addr``       in   8     south        code SRAM write address
   ``cfg_code_data``       in   16    south        code SRAM write data
   ``cfg_code_sel``        in   4     south        code k for the next load
   ``cfg_load``            in   1     south        one-cycle strobe, start a weight load
   ``cfg_swap``            in   1     south        one-cycle strobe, shadow weights into use
   ``cfg_active_taps``     in   9     south        taps in use, 0 to TAPS
   ``scan_en``             in   1     south        scan shift enable
   ``scan_mode``           in   1     south        scan test mode
   ``scan_in``             in   4     south        chain inputs
   ``scan_out``            out  4     south        chain outputs
   ======================  ===  ====  ===========  ==============================================

Edges are counted from the edge that registers ``dl_in`` at the source, which
is edge 3 of the bin pipeline. The timing at the partition ports is this.

.. table:: csr_corr port timing

   ======  ==================================================================
   Edge    Event
   ======  ==================================================================
   4       tap 0 takes ``dl_in`` if ``dl_en`` is 1, and every tap shifts
           under one gated clock enabled by ``dl_en``. ``cfg_swap`` and
           ``cfg_active_taps`` sampled at this edge apply to the tap
           contents after it.
   5 to 8  adder tree. ``psum_i`` and ``psum_q`` after edge 8 hold the sums
           over the taps as they were after edge 4.
   ======  ==================================================================

``dl_out`` is the last tap, so it changes at the same edges as the taps.
``cfg_load`` starts 256 reads of the code SRAM, words 0 to 255 in order, one
a cycle, and bit ``cfg_code_sel`` of word t goes to shadow weight t. The top
never asserts ``cfg_code_we`` during a load. A code SRAM write takes effect
for a load that starts at least one cycle after it.

5 Sample input
==============

A cycle with ``smp_valid`` high carries one sample, taken at the rising edge
of ``clk`` that ends the cycle. ``smp_data`` and ``smp_mark`` are ignored in
a cycle with ``smp_valid`` low. Any number of cycles with ``smp_valid`` low
may come between samples. They hold the delay line in every partition and
the bin counter, so no bin, path or Doppler value changes. They only give
the extractor and the stream more cycles.

After ``rst_n`` the block is unaligned. The first sample with ``smp_mark``
high starts code period 0, and every L samples after it start the next
period. A mark on a sample that is not chip 0, or a chip 0 without a mark,
sets the sticky ``mark_err`` bit and changes nothing else. The block never
realigns, so the samples are counted on from the first mark.

Counting the edge that takes chip b of period n as edge 1, bin b of snapshot
n is written at edge 13. At the stream, beat j of snapshot n is driven by
edge 13 + R counted from chip 2j + 1, and later while the output reader is
still behind the writer after a recorder stall (the specification,
section 6.1).

6 Record stream
===============

6.1 Handshake
-------------

A beat moves at a rising edge of ``clk`` at which ``rec_valid`` and
``rec_ready`` are both 1. The rules are these:

* Once ``rec_valid`` is 1, it stays 1, and ``rec_data``, ``rec_kind`` and
  ``rec_last`` stay unchanged, until the beat is taken.
* ``rec_valid`` never waits for ``rec_ready``, and no output depends on
  ``rec_ready`` within the cycle.
* ``rec_ready`` may fall in any cycle and stay low for any time. A beat that
  is offered while it is low stays offered.
* ``rec_ready`` is ignored while ``rec_valid`` is 0.

6.2 Records
-----------

Every beat carries its record kind in ``rec_kind``, and ``rec_last`` is 1 on
the last beat of each record. Records of different kinds are interleaved
beat by beat. Records of one kind are sent in order, one after the other,
and whole unless they are cut (section 6.3). The stream carries one path
list for every snapshot, unless more than three lists are replaced during
one recorder stall, and one Doppler record for every unloading period,
unless one stall spans more than four Doppler deadlines (section 6.3).
The record formats are those of the specification, section 3.9.

.. table:: Record kinds

   ========  ==========  ===========  =============================================
   rec_kind  Record      Beats        Content
   ========  ==========  ===========  =============================================
   0         snapshot    S            bins 2j and 2j + 1 in beat j, status word last
   1         path list   P            one path entry a beat, unused entries flagged
   2         Doppler     W            one window bin of one bank a beat
   3         not used
   ========  ==========  ===========  =============================================

The output stage chooses a ready snapshot beat first, then a path beat, then
a Doppler beat. It holds one spare beat behind the port, so while a beat
waits for ``rec_ready`` one more may already be chosen, and a beat of higher
priority that becomes ready after it follows it. The order of the beats of
one kind never changes.

6.3 Cut records
---------------

A record that is not fully sent by its deadline is cut. The beat that would
have come next is sent as the last beat, with ``rec_last`` = 1 and ``cut`` =
1, and the rest of the record is dropped. A record none of whose beats was
sent by its deadline is therefore sent as one beat. The ``cut`` bit of
STATUS is set as well.

The cut beat of a Doppler record waits in the unload, and the next bank's
record starts on time behind it. Up to four Doppler cut beats can wait. A
Doppler record whose deadline passes while four wait is lost without a beat
and sets the ``cut`` bit of STATUS. This takes a recorder stall that spans
five Doppler deadlines.

The deadlines are listed below. A path list has no fixed deadline, because
the block keeps only one list. It is cut when a later extraction overwrites
one of its paths before that path has been sent.

.. table:: Deadlines and cut beats

   ================  ==============================================  ==============================================
   Record            Deadline                                        Cut beat
   ================  ==============================================  ==============================================
   snapshot n        start of extraction of snapshot n               0 in [63:32], status word with ``cut`` = 1
                                                                     in [31:0]
   path list of n    the first write, by the extraction of           the next path number, with ``valid`` = 0,
                     snapshot n + 1 or a later one, of an entry      ``cut`` = 1, ``ext_cut`` as on the list's
                     that holds a path of n not yet sent             other beats, and bits [63:22] and [12:0]
                                                                     at 0
   Doppler           end of its unloading period                     the next window bin, with ``cut`` = 1
   ================  ==============================================  ==============================================

Path k of a list is overwritten when a later extraction finds its own path
k. Entries that have already passed to the output stage, and unused entries
(``valid`` = 0), may be overwritten without effect, so the start of
extraction of snapshot n + 1 alone cuts nothing. A path list that has not
yet started, because the list before it is still being sent, is cut before
its first entry once any of its paths is overwritten. It still goes out
before any list that becomes ready after it.

Only one list can wait. A list that becomes ready while another waits
replaces it, also in the cycle in which the last beat of the list being
sent is taken. This takes a recorder stall of more than a period. The
replaced list is still sent, as one cut beat that holds none of its
entries, so that the recorder can count the lists against the snapshots.
Up to three replaced lists are kept as a count. Their beats go out, oldest
first, as soon as no list is being sent, ahead of the waiting list and of
any later one, and each sets the ``cut`` bit of STATUS. A fourth list
replaced while three beats are still owed is lost without a beat, and
nothing at the port shows which list is missing. The beat of a replaced list is given below.

.. table:: Beat of a replaced path list

   ============  ====================================
   Field         Value
   ============  ====================================
   ``rec_kind``  1
   ``rec_last``  1
   [63:22]       0
   [21:16]       path number 0
   [15]          ``valid`` = 0
   [14]          ``ext_cut`` = 0
   [13]          ``cut`` = 1
   [12:0]        0
   ============  ====================================

At L = 671, the longest code of the build, the recorder may hold
``rec_ready`` low for up to 80 cycles in any period without a cut, and at
L = 511 for up to 50. The periods are counted from the write of bin 0, as
the block specification, section 9.1, states.

7 Configuration ring
====================

7.1 Shift and update
--------------------

The ring consists of a 4-bit selector stage next to ``ring_in``, followed by
the shift register of the selected segment, whose bit 0 drives ``ring_out``.
At a rising edge of ``ring_clk`` with ``ring_shift`` = 1, every bit moves one
place toward ``ring_out`` and ``ring_in`` enters the selector stage.
``ring_out`` changes after the edge. ``ring_update`` is a one-cycle pulse
given with ``ring_shift`` = 0. The controller must never raise both in one
cycle.

At the edge that takes ``ring_update``, three things happen together:

* the segment that was in the ring is written (CTRL, RESP or CODE),
* the value in the selector stage becomes the selector,
* the shift register of the newly selected segment is loaded with its read
  value. CTRL, RESP and CODE read as 0. STATUS is loaded when its capture
  completes (section 7.3). BYPASS reads 0.

7.2 Writing a segment
---------------------

To write segment N (N data bits), the controller shifts the N data bits,
bit 0 first, then the 4 bits of the next selector value, bit 0 first, and
then pulses ``ring_update``. While these bits go in, the bits of the segment
that was loaded at the last update come out of ``ring_out``, bit 0 first,
followed by the selector that was in force.

A write of CTRL, RESP or CODE, and a STATUS capture, are carried to the
``clk`` side by one request and acknowledge handshake. An update and a
STATUS capture given together travel as one transfer. The ``clk`` side
captures STATUS in the cycle in which it applies the write, so the captured
status does not yet show the effect of that write.

A transfer occupies the handshake for at most 7 ``ring_clk`` cycles after the
update edge. Updates 8 or more cycles apart are therefore never refused,
unless the ``clk`` side is in reset or a code write waits on a load
(section 10). A segment write takes at least N + 5 cycles, so only writes
of a BYPASS segment can come closer than that.

7.3 Reading STATUS
------------------

Every update writes the segment that was in the ring, so STATUS is selected
from BYPASS to avoid a write. The sequence is:

#. Write any segment with next selector 4 (BYPASS).
#. Shift 1 bit, then the selector value 3, bit 0 first, and pulse
   ``ring_update``. BYPASS takes no write.
#. Keep ``ring_shift`` low for 4 cycles after the update edge u. The
   capture request crosses into ``clk``, the status is copied and
   acknowledged, and the acknowledge returns through two ``ring_clk`` flops,
   all within 4 cycles because ``clk`` is more than 6 times faster. The shift
   register is loaded by edge u + 4.
#. From edge u + 5 on, shift 64 bits out of ``ring_out`` (bit 0 is on
   ``ring_out`` before the first shift), followed by the next selector.

A capture clears the sticky bits that it reports.

7.4 Segments and fields
-----------------------

The selector values are these.

.. table:: Segments

   ========  ======  ====  ===========================================
   Selector  Name    Bits  Access
   ========  ======  ====  ===========================================
   0         CTRL    64    write, reads 0
   1         RESP    90    write, reads 0
   2         CODE    26    write, reads 0
   3         STATUS  64    read, captured from the ``clk`` side
   4 to 15   BYPASS  1     no write, reads 0
   ========  ======  ====  ===========================================

The selector is 0 after ``ring_rst_n``.

The fields of CTRL are these.

.. table:: CTRL fields

   ========  ==============  ==========  ================================================
   Bits      Field           Reset       Function
   ========  ==============  ==========  ================================================
   [9:0]     ``code_len``    4*TAPS-1    L, 63 to 4*TAPS-1. Values outside are
                                         clamped to the nearer limit
   [13:10]   ``code_sel``    0           code k for a load
   [14]      ``load``        0           1 starts a weight load
   [15]      ``track_en``    0           Doppler tracking loop on
   [19:16]   ``loop_shift``  0           tracking loop gain
   [39:20]   ``nco_freq``    0           NCO base frequency, signed
   [47:40]   ``lead``        0           Doppler window lead, bins
   [63:48]   ``threshold``   16'hFFFF    path threshold on Pp[31:16]
   ========  ==============  ==========  ================================================

``nco_freq`` and the code swap take effect at the start of the next period.
``code_len`` takes effect at the start of the next period whose phase q
(the period number modulo 16) is 0. Only a length that differs from the L
in force waits, and a code swap that falls due meanwhile is held back with
it (the specification, section 3.11). All of them take effect at once
while unaligned. ``threshold``, RESP, ``lead``,
``loop_shift`` and ``track_en`` are read by each unit when it uses it.

RESP holds h(k) for k = -4 to 4, each 10 bits signed (256 is 1.0), at bits
10(k + 4) + 9 to 10(k + 4). It resets to h(0) = 256 and the other taps 0.

The fields of CODE are these.

.. table:: CODE fields

   =========  ==========  ==================================================
   Bits       Field       Function
   =========  ==========  ==================================================
   [15:0]     data        code word, bit k for code k
   [23:16]    address     word t, the tap. Words from TAPS (168) up are
                          stored but never used as weights.
   [25:24]    partition   p, 0 to 3
   =========  ==========  ==================================================

The fields of STATUS are these.

.. table:: STATUS fields

   ========  =================  =========================================================
   Bits      Field              Function
   ========  =================  =========================================================
   [0]       ``clk_rst_seen``   ``rst_n`` was low since the last read (ring side)
   [1]       ``ring_rst_seen``  ``ring_rst_n`` was low since the last read (``clk`` side)
   [2]       ``update_lost``    an update was refused since the last read
   [3]       ``mark_err``       a time mark error since the last read
   [4]       ``cut``            a record or an extraction was cut since the last read
   [5]       ``aligned``        a code period has started
   [6]       ``load_busy``      1 during the 256 reads of a load and while a load
                                request waits, 0 while an ended load only waits for
                                its swap
   [11:7]    0
   [17:12]   ``pass_max``       longest extraction pass since the last read, cycles,
                                0 if no pass ran
   [37:18]   ``adj``            tracking adjustment, signed
   [53:38]   ``period``         number n of the current period, modulo 2^16
   [59:54]   ``paths``          paths found in the last snapshot whose extraction
                                ended, 0 where no pass could start
   [63:60]   0
   ========  =================  =========================================================

After ``rst_n`` and ``ring_rst_n`` low together, the first read shows both
``clk_rst_seen`` and ``ring_rst_seen`` at 1.

8 Scan
======

In ``func`` both ``scan_en`` and ``scan_mode`` are 0. Scan patterns are
applied with ``scan_mode`` = 1 throughout and ``scan_en`` = 1 while
shifting, with both clocks at 25 MHz. In ``scan_mode`` the reset
synchronizers are bypassed, so ``rst_n`` and ``ring_rst_n`` act directly, and
every clock gate is enabled through its test pin. Each chain holds flops of
one clock and one edge only. The chain lengths are set when the chains are
stitched after synthesis.

9 Resets at the ports
=====================

No port accepts a transfer while the logic behind it is in reset. A reset
releases two edges of its clock after its pin rises, or three where the rise
falls too close to the first edge for the synchronizer. A testbench that
changes the resets away from the clock edges sees the two-edge case.

.. table:: Ports during and after each reset

   ==============================================  =================================  ==============================================
   Port                                            While the reset is low             After it rises
   ==============================================  =================================  ==============================================
   ``smp_*``                                       ignored (``rst_n``)                the first sample is taken at the third
                                                                                      ``clk`` edge after ``rst_n`` rises
   ``rec_valid``                                   0 (``rst_n``)                      0 until the first snapshot beat of period 0
   ``rec_ready``                                   ignored (``rst_n``)                ignored while ``rec_valid`` is 0
   ``ring_in``, ``ring_shift``, ``ring_update``    ignored (``ring_rst_n``)           the first shift or update is taken at the
                                                                                      third ``ring_clk`` edge after ``ring_rst_n``
                                                                                      rises
   ``ring_out``                                    0 (``ring_rst_n``)                 bit 0 of the read value of CTRL, which is 0
   ``ring_update`` during ``rst_n``                refused, ``update_lost`` set       refused until the ring side has seen the
                                                                                      release, at most 3 ``ring_clk`` edges after
                                                                                      ``rst_n`` rises
   ==============================================  =================================  ==============================================

An update in the first 3 ``ring_clk`` edges after ``rst_n`` falls may be
refused or may be applied once after the ``clk`` side leaves reset. Either
outcome is allowed. A reset of one domain alone leaves the other domain
running: after ``ring_rst_n`` alone the stream goes on unchanged, and after
``rst_n`` alone the ring keeps its selector and shift register.

After ``rst_n`` the settings return to their reset values, so CTRL and RESP
must be written again. The code SRAMs keep their contents, but the weights
in use and the shadow weights are cleared (bit value 0, weight +1 on every
tap in use), so a load is needed before the snapshots mean anything.
Snapshot 0 after a reset is not clean, and the Doppler set that holds it is
not valid. A record that is in progress when ``rst_n`` falls is abandoned
without its last beat.

10 Requests that meet
=====================

Where two requests can meet on one address or resource, the outcome is as
follows.

.. table:: Outcomes where requests meet

   ====================================================  ========================================================
   Case                                                  Outcome
   ====================================================  ========================================================
   CODE write during a weight load                       the write waits until the 256 reads of the load end, so
                                                         the load reads the old word. The handshake stays busy
                                                         meanwhile, up to 256 ``clk`` cycles (42 ``ring_clk``
                                                         cycles) longer, and an update in that time is refused.
                                                         A CODE write while a load request waits for the swap
                                                         of an ended load is applied at once, and that load
                                                         then reads the new word. No load starts in the cycle
                                                         in which a code write is applied.
   CTRL write with ``load`` = 1 before a load's swap     the other fields are applied and the load request
                                                         waits, also when the load's 256 reads have ended. It
                                                         starts once that load's weights are swapped in, with
                                                         the ``code_sel`` of the latest waiting request.
                                                         ``load_busy`` stays 1 while a request waits.
   ``ring_update`` during a transfer                     refused. No register changes and ``update_lost`` is
                                                         set, so the same update can be repeated.
   ``ring_update`` while the ``clk`` side is in reset    refused in the same way (section 9)
   ``ring_update`` and ``ring_shift`` together           not allowed
   setting changed while a unit uses it                  ``threshold``, RESP, ``lead``, ``loop_shift`` and
                                                         ``track_en`` apply from the unit's next use. Which pass
                                                         or set sees the change first is free.
   readers and extractor on one snapshot half            each bank serves the writer first, then the output
                                                         reader, the Doppler reader and the extractor. The
                                                         extractor starts once both readers have finished and
                                                         the path list before has been sent, or at the latest
                                                         start, bin L - 8 - T x P of the next period (T = 22
                                                         when L mod 16 is 1 to 7, else 20). A snapshot record
                                                         still behind then is cut.
                                                         The Doppler reader is never cut and keeps priority.
   beats of different kinds ready together               snapshot, then path, then Doppler. A beat already
                                                         offered stays until taken.
   recorder stall                                        up to 80 cycles a period at L = 671 costs nothing,
                                                         and longer stalls cut records at their deadlines
                                                         (section 6.3).
   path list still being sent while the next             the list is cut at its next entry once the extraction
   extraction runs                                       overwrites one of its paths that has not yet passed to
                                                         the output stage (section 6.3). Paths already passed
                                                         and unused entries are overwritten without effect.
   path list ready while another list waits              the waiting list is replaced and later sent as one cut
                                                         beat, ahead of the new list (section 6.3). Up to three
                                                         replaced lists are counted, and a fourth is lost
                                                         without a beat.
   window start and a moving direct path                 w0 is fixed for a set at its period with q = 0, so the
                                                         window does not follow the path within a set.
   time mark early, late or missing                      ``mark_err`` is set, and the periods stay where they
                                                         were. There is no realignment.
   gaps in ``smp_valid``                                 the delay line and the bin counter hold. No value
                                                         changes.
   ``code_len`` changed while running                    the new L applies from the next period with q = 0, so
                                                         every set keeps one L and stays valid. A code swap
                                                         that falls due meanwhile waits for the same period.
                                                         In the first period of a shorter L the extraction of
                                                         the last snapshot of the old length may end early,
                                                         with ``ext_cut`` on its path list.
   code load ends during a set                           the new weights apply from the next period. Whether
                                                         the set stays valid is given in the specification,
                                                         section 3.8.
   first path of snapshot n found early or late          the new NCO frequency applies from chip 0 of period
                                                         n + 2, whether the first pass ended in period n (in a
                                                         gap before chip 0 of period n + 1) or in period n + 1,
                                                         so no result depends on ``rec_ready`` or on gaps.
                                                         After a fall of L, a recorder stall beyond the
                                                         allowance can delay the update of the last snapshot
                                                         of the old L to period n + 3 (specification, section
                                                         3.7). STATUS ``adj`` shows the new value at once.
   bank 0 unload and the eighth accumulation             the unload starts only after the last accumulation
                                                         write.
   extraction near the period end                        no pass starts with fewer than T + 2 bins of the
                                                         period left to write (24 when L mod 16 is 1 to 7, else
                                                         22). The path list then carries ``ext_cut``.
   ``rst_n`` or ``ring_rst_n`` alone                     section 9, and the specification, section 15
   ====================================================  ========================================================
