#!/usr/bin/env python3
# ==========================================================================
# gen_cases.py: testbench cases from the reference model
# ==========================================================================

import argparse
import functools
import math
import os
import shutil
import sys
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import csr_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# --------------------------------------------------------------------------
# Ring and bench constants
# --------------------------------------------------------------------------

SELECT_CTRL = 0
SELECT_RESP = 1
SELECT_CODE = 2
CTRL_BITS = 64
RESP_BITS = 90
CODE_BITS = 26
SELECT_BITS = 4

SETTLE_CYCLES = 320
CLK_NS = 6.45
EVENT_RING_NS = 40.0
EVENT_HANDSHAKE_CYCLES = 6
EVENT_SPACING = 20

# A weight load reads every word of the 256-word code SRAM, whatever TAPS is.
LOAD_CYCLES = 256

# Longest uncontended extraction pass: three blocks when L mod 16 is 1 to 7
PASS_CYCLES = 20
PASS_CYCLES_THREE_BLOCKS = 22

# Recorder stall of the pathstall case, as the allowance at L = 671. The
# Doppler reader ends snapshot 23 about W cycles into period 24, so its 21
# passes end near bin 591, and chip 603 reaches the writer then, after the
# bin latency. The chip counts the valid samples of the period.
STALL_CYCLES = 80
STALL_CHIP = 603

# Recorder stall of the dropstall case, as long as the pathstall one, in the
# last 671-chip period before L falls to 63. From chip 605 on, the RTL is
# still sending the snapshot record when the writer reaches bin 42 of the
# 63-chip period, where fewer than T + 2 bins are left. Chip 620 keeps a
# margin of about 7 bins on that.
DROP_STALL_CHIP = 620

# Recorder stall of the pathdrop case, at L = 63 from chip 50 of period 5.
# The path lists of snapshots 4 and 5 are then held, and the path list of
# snapshot 6 becomes ready in the cycle in which the cut beat of snapshot 4
# leaves the path list, with that of snapshot 5 waiting. A stall one cycle
# shorter lets that beat leave a cycle earlier, and one cycle longer makes
# the list of snapshot 6 ready while the beat still waits. Both figures
# follow from the RTL's timing and not from the model.
WAIT_STALL_PERIOD = 5
WAIT_STALL_CHIP = 50
WAIT_STALL_CYCLES = 141

# Recorder stall of the pathreplace case, on the stimulus of pathdrop. The
# path list of snapshot 6 then becomes ready while the cut beat of snapshot 4
# still waits, and takes the place of the waiting list of snapshot 5. Stalls
# of 142 to 175 cycles do so, and 150 lies well inside that range. The range
# follows from the RTL's timing and not from the model.
REPLACE_STALL_CYCLES = 150

# Recorder stall, gap and hold of the pathpromote case, on the stimulus of
# pathdrop. The stall holds the path lists of snapshots 4 to 7 past the last
# bin of period 8, and ends in a gap of smp_valid before period 9, so that
# the snapshot record of 8 ends before the writer reaches its latest start.
# The port is then held from its third path beat after the stall, the beat
# of the second replaced list, while the list of snapshot 7 is promoted.
# Stalls of 212 to 228 cycles, gaps of 80 to 200 cycles and holds of 10 to
# 60 cycles did so on release 1.2. The figures follow from the RTL's timing
# and not from the model.
PROMOTE_STALL_CYCLES = 220
PROMOTE_GAP_CYCLES = 120
PROMOTE_HOLD_BEAT = 3
PROMOTE_HOLD_CYCLES = 40

# Recorder stall of the longstall case, on the stimulus of pathdrop. The cut
# beat of the snapshot record of 5 leaves after the writer has started
# snapshot 9, which the RTL does from a stall of 215 cycles on.
LONG_STALL_CYCLES = 240

# Recorder stall of the dopstall case, on the stimulus of pathdrop, from chip
# 30 of period 8, the unloading period of bank 0. It holds the cut beat of
# bank 0 until period 10 has started, so the unloading period of bank 1
# passes without a beat.
DOP_STALL_PERIOD = 8
DOP_STALL_CHIP = 30
DOP_STALL_CYCLES = 110

# Recorder stalls of the doplost case, at L = 63 in set 1. The first lasts
# from the unloading period of bank 2 past the end of that of bank 3, the
# second from that of bank 5 past the end of those of banks 6 and 7. The
# unloading periods of banks 3, 6 and 7 then pass without a ready cycle.
DOP_LOST_STALL = (26, 26, 141)
DOP_ZERO_STALL = (29, 50, 157)

# Recorder stalls of the dopstatus case, at L = 95 (W = 24), one in every
# period with q = 15. On release 1.2 the first two cut bank 7 after 23 of
# its 24 beats and the third after 20. The last holds rec_ready low for
# 50 of the 95 cycles of the period, which leaves too few ready cycles for
# the snapshot beats and all 24 beats of bank 7. STATUS is read every 20 to
# 220 ring_clk cycles in the run.
DOP_STATUS_STALLS = [(15, 66, 33), (31, 60, 33), (47, 60, 38), (63, 40, 50)]
DOP_STATUS_POLLS = (20, 220)

# RESP writes of the respwrite case. A write lands within RESP_LAND_MARGIN
# cycles of its flight. The passes on snapshot n run after the writer has
# ended it and before it starts snapshot n + 2, which the span from chip 0
# of period n + 1, less RESP_SPAN_AHEAD, to chip 0 of period n + 2, plus
# RESP_SPAN_BEHIND, covers with a margin. Writes are two to three periods
# apart, so that no snapshot can meet two of them.
RESP_LAND_MARGIN = 40
RESP_SPAN_AHEAD = 20
RESP_SPAN_BEHIND = 40
RESP_LIMIT = 512

# Gaps of the trackgap case. The gap before chip 0 of period 3 is the
# longest allowed, 3 L + 100 cycles, so that the passes on snapshot 2 and
# its loop update end inside it.
TRACK_LENGTH = 81
TRACK_LONG_GAP_PERIOD = 3

# Measured response, k = -4 to 4. It is asymmetric on purpose, so that a
# reversed tap order in the subtraction shows up in the path records.
RESPONSE = (-3, 6, -14, 52, 256, 40, -9, 4, -1)


# --------------------------------------------------------------------------
# Codes
# --------------------------------------------------------------------------

FEEDBACK = {6: (6, 5), 7: (7, 6), 8: (8, 6, 5, 4), 9: (9, 5), 10: (10, 7)}


def m_sequence(degree):
    state = [1] * degree
    chips = []
    for _ in range((1 << degree) - 1):
        chips.append(state[-1])
        feedback = 0
        for tap in FEEDBACK[degree]:
            feedback ^= state[tap - 1]
        state = [feedback] + state[:-1]
    assert state == [1] * degree, "LFSR period is not maximal"
    assert sum(chips) == 1 << (degree - 1), "m-sequence is not balanced"
    return np.array(chips, dtype=np.int64)


def periodic_sidelobes(chips):
    """Largest periodic autocorrelation sidelobe of each row of +-1 chips."""
    spectrum = np.fft.rfft(chips, axis=-1)
    correlation = np.fft.irfft(spectrum * np.conj(spectrum), chips.shape[-1], axis=-1)
    return np.abs(np.rint(correlation[..., 1:])).max(axis=-1).astype(np.int64)


@functools.lru_cache(maxsize=None)
def code_shift(length):
    """Start chip of a probe cut from the next longer m-sequence."""
    sequence = 1 - 2 * m_sequence(length.bit_length())
    rows = np.array([np.roll(sequence, -shift)[:length] for shift in range(len(sequence))])
    return int(np.argmin(periodic_sidelobes(rows)))


def code_for(length):
    """Chip bits (0 or 1) of the probe of a given length."""
    if not model.MIN_LENGTH <= length <= model.MAX_LENGTH:
        raise ValueError(f"no code of length {length}")
    degree = length.bit_length()
    sequence = m_sequence(degree)
    if length == len(sequence):
        return sequence
    chips = np.roll(sequence, -code_shift(length))[:length]
    sidelobe = periodic_sidelobes(1 - 2 * chips)
    assert sidelobe <= 3 * np.sqrt(length), f"probe of {length} chips has a sidelobe of {sidelobe}"
    return chips


def code_words(codes):
    """SRAM words for {code_sel: chip bits}; tap g holds chip (-g) mod L."""
    words = {}
    for select, chips in codes.items():
        length = len(chips)
        for tap in range(length):
            key = (tap // model.TAPS, tap % model.TAPS)
            bit = int(chips[(-tap) % length])
            words[key] = words.get(key, 0) | (bit << select)
    return words


# --------------------------------------------------------------------------
# Ring operations
# --------------------------------------------------------------------------

def ring_op(bits, data, next_select):
    return bits + SELECT_BITS, data | (next_select << bits)


def code_op(part, address, word, next_select):
    return ring_op(CODE_BITS, word | (address << 16) | (part << 24), next_select)


def write_flight(width, ring_ns):
    """Cycles from the first shift of a ring write to its arrival on clk.

    About one ring clock per shifted bit, plus the update strobe and the
    two-flop request.
    """
    return round((width + 1) * ring_ns / CLK_NS) + EVENT_HANDSHAKE_CYCLES


def write_cycles(width, ring_ns):
    """Cycles that the bench spends on one ring write, its wait included."""
    wait = math.ceil((10 * CLK_NS + 10 * ring_ns) / ring_ns)
    return math.ceil((width + 3 + wait) * ring_ns / CLK_NS)


def ctrl_word(settings, load, code_len=None, code_sel=None):
    code_len = settings.code_len if code_len is None else code_len
    code_sel = settings.code_sel if code_sel is None else code_sel
    word = code_len & 0x3FF
    word |= (code_sel & 0xF) << 10
    word |= load << 14
    word |= settings.track_en << 15
    word |= (settings.loop_shift & 0xF) << 16
    word |= (settings.nco_freq & 0xFFFFF) << 20
    word |= (settings.lead & 0xFF) << 40
    word |= (settings.threshold & 0xFFFF) << 48
    return word


def resp_word(response):
    word = 0
    for index, value in enumerate(response):
        word |= (value & 0x3FF) << (10 * index)
    return word


def track_gaps(length, periods, seed):
    """A gap of 0 to 3 L + 100 cycles before chip 0 of every period from 1 on."""
    rng = np.random.default_rng(seed)
    longest = 3 * length + 100
    gaps = [(period, 0, int(rng.integers(0, longest + 1))) for period in range(1, periods)]
    gaps[TRACK_LONG_GAP_PERIOD - 1] = (TRACK_LONG_GAP_PERIOD, 0, longest)
    return gaps


def configuration(settings, words, late_words=None):
    ops = [ring_op(CTRL_BITS, ctrl_word(settings, 0), SELECT_CODE)]
    keys = sorted(words)
    for index, (part, address) in enumerate(keys):
        following = SELECT_CODE if index < len(keys) - 1 else SELECT_RESP
        ops.append(code_op(part, address, words[(part, address)], following))
    ops.append(ring_op(RESP_BITS, resp_word(settings.resp), SELECT_CTRL))
    ops.append(ring_op(CTRL_BITS, ctrl_word(settings, 1), SELECT_CODE if late_words else SELECT_CTRL))

    # code writes that follow the load at once, so they wait for it
    late = sorted((late_words or {}).items())
    for index, ((part, address), word) in enumerate(late):
        following = SELECT_CODE if index < len(late) - 1 else SELECT_CTRL
        ops.append(code_op(part, address, word, following))
    return ops


# --------------------------------------------------------------------------
# Case description
# --------------------------------------------------------------------------

@dataclass
class Path:
    delay: int
    amplitude: float
    phase: float = 0.0
    doppler: float = 0.0
    start: int = 0


@dataclass
class Case:
    name: str
    seed: int
    length: int
    periods: int
    prealign: int
    paths: list
    noise: float = 8.0
    impulses: float = 0.002
    carrier: float = 0.0
    track_en: int = 0
    loop_shift: int = 0
    nco_freq: int = 0
    lead: int = 0
    threshold: int = 2
    fullscale: bool = False
    gaps: bool = False
    flip: int = None
    change: dict = field(default_factory=dict)
    late_word: tuple = None
    stall: tuple = None
    stall_pushes_path_list: bool = False
    stall_cuts: bool = False
    waiting_path_list: int = -1
    hold: tuple = None
    whole_path_list: int = -1
    stall_list: list = None
    status_polls: tuple = None
    resp_writes: bool = False
    ring_ns: float = EVENT_RING_NS
    check: str = ""
    note: str = ""


# --------------------------------------------------------------------------
# Channel
# --------------------------------------------------------------------------

def change_list(case):
    """The mid-run write as the model takes it, by the periods it falls due in.

    The new L falls due in the period after the one in which the write
    lands, and the swap in the first period after the load ends
    (code_due).
    """
    change = case.change
    if "code_len" not in change:
        return []
    return [model.PeriodChange(change["land_period"] + 1, code_len=change["code_len"]),
            model.PeriodChange(change["code_due"], code_sel=change["code_sel"])]


def after_load_write(case, words):
    """Word written after the load, with the bit of the new code inverted."""
    key = case.change.get("after_load")
    if key is None:
        return None
    assert key not in case.change.get("rewrites", [])
    return key, words[key] ^ (1 << case.change["code_sel"])


def settle_case(case):
    """Periods in which the new L and the new code take effect."""
    if "code_len" in case.change:
        lengths, codes, _ = model.settle(change_list(case))
        case.change["length_period"] = min(lengths)
        case.change["code_period"] = min(codes)


def pass_cycles_for(length):
    return PASS_CYCLES_THREE_BLOCKS if 1 <= length % model.BLOCK <= 7 else PASS_CYCLES


def extraction_may_end_early(case):
    """Snapshot whose path record may be cut at a shorter L, else -1.

    The last snapshot of the old L is extracted in the first period of the
    new one, which may hold fewer passes than its paths need.
    """
    change = case.change
    if "code_len" not in change or change["length_period"] > case.periods:
        return -1
    old = case.length
    if change["code_len"] >= 10 + model.paths_for(old) * pass_cycles_for(old):
        return -1
    return change["length_period"] - 1


def period_starts(case):
    starts = [case.prealign]
    for number in range(case.periods):
        length = case.length
        if "code_len" in case.change and number >= case.change["length_period"]:
            length = case.change["code_len"]
        starts.append(starts[-1] + length)
    return starts


def transmitted(case, index, starts):
    """Chip values (+1 or -1) sent at sample times `index`."""
    chips = 1 - 2 * code_for(case.length)
    values = chips[(index - case.prealign) % case.length]
    if "code_len" in case.change and case.change["length_period"] < len(starts):
        switch = starts[case.change["length_period"]]
        second = 1 - 2 * code_for(case.change["code_len"])
        later = index >= switch
        values = np.where(later, second[(index - switch) % len(second)], values)
    if case.flip is not None:
        values = np.where(index >= starts[case.flip], -values, values)
    return values


def received(case, rng, starts):
    total = starts[-1]
    index = np.arange(total)
    if case.fullscale:
        level = np.where(transmitted(case, index, starts) > 0, 127, -128)
        head = rng.choice([127, -128], size=(2, case.prealign))
        x_i = level.copy()
        x_q = level.copy()
        x_i[:case.prealign] = head[0]
        x_q[:case.prealign] = head[1]
        return x_i, x_q

    pulse = np.array(RESPONSE, dtype=float) / 256.0
    signal = np.zeros(total, dtype=complex)
    for path in case.paths:
        shaped = np.zeros(total)
        for offset, weight in zip(model.SPAN, pulse):
            shaped += weight * transmitted(case, index - path.delay - offset, starts)
        rotation = np.exp(1j * (path.phase + 2 * np.pi * (case.carrier + path.doppler)
                                * index / model.PHASE_MOD))
        signal += np.where(index >= path.start, path.amplitude * rotation * shaped, 0)
    signal += case.noise * (rng.standard_normal(total) + 1j * rng.standard_normal(total))
    x_i = np.clip(np.floor(signal.real + 0.5), -128, 127).astype(np.int64)
    x_q = np.clip(np.floor(signal.imag + 0.5), -128, 127).astype(np.int64)

    # impulse interference drives the converter to full scale
    for component in (x_i, x_q):
        hits = rng.random(total) < case.impulses
        component[hits] = rng.choice([127, -128], size=int(hits.sum()))
    return x_i, x_q


# --------------------------------------------------------------------------
# RESP writes
# --------------------------------------------------------------------------

def resp_plan(case, settings, starts):
    """Ring writes of random responses at random lines, and the snapshots
    whose passes each of them may meet.

    The first write selects RESP from CTRL, where the configuration leaves
    the ring. The case has no smp_valid gap, so line k carries sample k.
    """
    assert not case.gaps and not case.change, "RESP writes are timed for a case without gaps"
    rng = np.random.default_rng([case.seed, 2])
    length = case.length
    timed = [(0, *ring_op(CTRL_BITS, ctrl_word(settings, 0), SELECT_RESP))]
    flight = write_flight(RESP_BITS + SELECT_BITS, case.ring_ns)

    def span(number):
        end = starts[number + 2] if number + 2 < len(starts) else starts[number + 1] + length
        return starts[number + 1] - RESP_SPAN_AHEAD, end + RESP_SPAN_BEHIND

    line = starts[1] - flight + int(rng.integers(0, length))
    assert line >= write_cycles(CTRL_BITS + SELECT_BITS, case.ring_ns) + EVENT_SPACING

    writes = []
    while line + flight + RESP_LAND_MARGIN < starts[-2]:
        response = tuple(int(value) for value in rng.integers(-RESP_LIMIT, RESP_LIMIT, size=len(model.SPAN)))
        timed.append((line, *ring_op(RESP_BITS, resp_word(response), SELECT_RESP)))
        earliest = line + flight - RESP_LAND_MARGIN
        latest = line + flight + RESP_LAND_MARGIN
        met = [n for n in range(case.periods) if span(n)[0] <= latest and earliest <= span(n)[1]]
        writes.append(model.RespWrite(min(met), max(met), response))
        spacing = int(rng.integers(2 * length + 150, 3 * length + 150))
        assert spacing > write_cycles(RESP_BITS + SELECT_BITS, case.ring_ns) + EVENT_SPACING
        line += spacing
    return timed, writes


# --------------------------------------------------------------------------
# smp_valid gaps
# --------------------------------------------------------------------------

def gap_plan(case, rng, starts):
    """Idle cycles before each valid sample, and marks on idle cycles."""
    total = starts[-1]
    before = np.zeros(total + 1, dtype=np.int64)
    idle_marks = set()
    for period, chip, cycles in case.change.get("gaps", []):
        before[starts[period] + chip] = cycles
    if not case.gaps:
        return before, idle_marks

    length = case.length
    singles = rng.random(total) < 0.05
    before[:total][singles] += 1
    for _ in range(10):
        before[rng.integers(1, total)] += int(rng.integers(2, 10))

    # idle cycles around the period boundaries
    before[starts[3]] += 25
    before[starts[5] + 1] += 1
    before[starts[8] + length - 1] += 40
    before[starts[11] + 60] += 150
    before[case.prealign // 2] += 7
    idle_marks.add(case.prealign // 2)
    for sample in np.flatnonzero(before[:total]):
        if rng.random() < 0.3:
            idle_marks.add(int(sample))
    return before, idle_marks


# --------------------------------------------------------------------------
# Cases
# --------------------------------------------------------------------------

def cases():
    # sizes that follow TAPS
    longest = model.MAX_LENGTH
    window_start = longest - model.window_for(longest)
    direct = window_start + 8
    short_block = model.MAX_BINS - model.BLOCK + 1
    even = model.MAX_BINS - 2

    return [
        Case("workload", seed=1101, length=longest, periods=26, prealign=150,
             paths=[Path(direct, 40.0, 0.4, 0.0),
                    Path(direct + 15, 20.0, 2.1, 40.0),
                    Path(direct + 37, 14.0, -1.3, -90.0),
                    Path(direct + 85, 10.0, 0.9, 128.0),
                    Path(longest - 11, 12.0, -2.6, -200.0),
                    Path(62, 12.0, 1.7, 60.0),
                    Path(direct + 109, 16.0, -0.5, 25.0, start=150 + 19 * longest + 200)],
             noise=14.0, carrier=37.0, nco_freq=20, track_en=1, loop_shift=1,
             lead=8, threshold=0, check="workload",
             note=f"longest code, all {model.paths_for(longest)} paths, tracking loop, "
                  "window ending at bin L - 1"),
        Case("gaps", seed=1202, length=127, periods=20, prealign=60,
             paths=[Path(5, 45.0, 0.3), Path(9, 20.0, 1.9, 30.0),
                    Path(60, 16.0, -2.2, -50.0), Path(100, 12.0, 2.8)],
             noise=8.0, carrier=-700.0, nco_freq=0, track_en=1, loop_shift=0,
             lead=2, threshold=1, gaps=True, check="gaps",
             note="single and burst smp_valid gaps, stray marks, tracking loop"),
        Case("len511", seed=1303, length=511, periods=10, prealign=200,
             paths=[Path(300, 45.0, 1.0), Path(305, 25.0, -0.7, 80.0),
                    Path(340, 18.0, 2.5, -120.0), Path(450, 12.0, 0.2),
                    Path(20, 15.0, -1.8, 200.0)],
             noise=16.0, carrier=300.0, nco_freq=290, lead=10, threshold=2,
             note="511-chip code on the full-size build"),
        Case("len63", seed=1404, length=63, periods=25, prealign=20,
             paths=[Path(50, 50.0, 0.6), Path(55, 22.0, -1.1, 100.0),
                    Path(10, 16.0, 2.0, -300.0)],
             noise=6.0, carrier=500.0, nco_freq=0, lead=3, threshold=0, check="window_end",
             note="shortest code, Doppler window ending at bin L - 1"),
        # At 200 chips the time that the passes leave sets the Doppler
        # reader's bound (specification, section 8.2). The window ends at bin
        # L - 1, so the reader and the passes both run at their limits.
        Case("len200", seed=1455, length=200, periods=20, prealign=30,
             paths=[Path(153, 45.0, 0.9), Path(160, 20.0, -1.4, 80.0),
                    Path(30, 16.0, 2.3, -150.0), Path(90, 12.0, -0.2)],
             noise=8.0, carrier=-250.0, nco_freq=-250, lead=3, threshold=0, check="window_end",
             note="200-chip code, Doppler window ending at bin L - 1, reader bound set by the passes"),
        Case(f"len{short_block}", seed=1505, length=short_block, periods=4, prealign=100,
             paths=[Path(short_block - 2, 40.0, -0.9), Path(3, 25.0, 1.4, 50.0),
                    Path(200, 15.0, 0.1), Path(410, 12.0, 2.9)],
             noise=12.0, carrier=-60.0, nco_freq=-60, threshold=1, check="short_block",
             note="span across the short last block, three blocks read"),
        Case("twopaths", seed=1606, length=255, periods=4, prealign=80,
             paths=[Path(100, 50.0, 0.5), Path(110, 40.0, -2.0, 60.0),
                    Path(200, 15.0, 1.2)],
             noise=10.0, carrier=100.0, nco_freq=100, threshold=2, check="twopaths",
             note="two strong paths in block 6"),
        Case("fullscale", seed=1707, length=even, periods=5, prealign=300,
             paths=[], noise=0.0, nco_freq=16, threshold=40, fullscale=True, flip=2,
             check="fullscale",
             note="full-scale samples, every partial sum at both extremes, even L"),
        # Words 40 and 90 of code 1 are written wrong at configuration and
        # right in periods 2 to 4. The load of code 1 then starts in period
        # 6 and ends in period 7, and L and the code wait together for q = 0
        # of set 1. Word 100 is written with the bit of code 1 inverted in
        # period 8, after the load, so the swap must bring in the word as the
        # load read it.
        # Snapshot 15 needs eight passes during period 16, which is only 127
        # chips long. A 300-cycle gap early in period 16 lets them finish,
        # so that the record is not cut.
        Case("lchange", seed=1808, length=255, periods=20, prealign=40,
             paths=[Path(120, 21.0, 0.2), Path(12, 16.0, 1.5), Path(30, 14.0, -0.8),
                    Path(45, 12.0, 2.4), Path(70, 10.5, -2.9), Path(150, 9.5, 0.7),
                    Path(180, 9.0, -1.6), Path(225, 8.0, 1.1), Path(127, 6.5, -0.3)],
             noise=6.0, carrier=0.0, threshold=1,
             change={"code_len": 127, "code_sel": 1, "code_due": 8,
                     "land_period": 6, "land_chip": 60, "gaps": [(16, 10, 300)],
                     "rewrites": [(0, 40), (0, 90)], "after_load": (0, 100)},
             check="lchange",
             note="code length 255 to 127 written in set 0 and applied with the code at set 1, "
                  "code words written before and after the load, stale bins at or above L"),
        # A write of L = 232 lands at q = 3 of set 1. L and the code wait for
        # q = 0 of set 2, after the end of the run, so set 1 keeps one L and
        # stays valid.
        Case("wrap", seed=1909, length=255, periods=26, prealign=90,
             paths=[Path(230, 50.0, 0.8), Path(240, 25.0, -1.0, 70.0),
                    Path(250, 18.0, 2.2, -90.0), Path(10, 20.0, -2.5, 30.0),
                    Path(20, 12.0, 0.4)],
             noise=10.0, carrier=150.0, nco_freq=0, track_en=1, loop_shift=0,
             lead=8, threshold=2,
             change={"code_len": 232, "code_sel": 1, "code_due": 21,
                     "land_period": 19, "land_chip": 60},
             ring_ns=7.0, check="wrap",
             note="Doppler window wrapping past bin L - 1, code length written within a set"),
        # The first code leaves a path in block 7, at or above the new L of
        # 94 chips, which is stronger than any bin of the new code. L mod 4
        # = 2 gives W = L / 4 rounded down. The new L starts with set 1, so
        # that no set mixes two window lengths, and a code word written right
        # after the first load must wait for it.
        Case("shorten", seed=2010, length=255, periods=26, prealign=50,
             paths=[Path(5, 30.0, 0.3), Path(120, 16.0, 1.2, 40.0),
                    Path(40, 14.0, -2.0, -60.0), Path(150, 12.0, 2.6)],
             noise=6.0, carrier=80.0, nco_freq=80, lead=15, threshold=0,
             change={"code_len": 94, "code_sel": 1, "code_due": 17,
                     "land_period": 15, "land_chip": 60, "gaps": [(16, 10, 300)]},
             late_word=(0, 77), ring_ns=7.0, check="shorten",
             note="code length 255 to 94, stale maxima above L, window wrapping "
                  "below bin 0, code write during a load"),
        # A write of L = 94 and its code lands at q = 3 of set 1. Both wait
        # for q = 0 of set 2, so sets 1 and 2 each keep one L and stay valid.
        # Snapshot 31 of 255 chips is extracted in period 32 of 94 chips,
        # where its eight passes cannot all start. The window of set 1 wraps
        # past bin L - 1. The strongest path lies at bin 230, and at bin 42 of
        # the shorter code.
        Case("midset", seed=2111, length=255, periods=42, prealign=70,
             paths=[Path(230, 50.0, 0.8), Path(240, 22.0, -1.0, 70.0),
                    Path(250, 16.0, 2.2, -90.0), Path(10, 18.0, -2.5, 30.0),
                    Path(20, 12.0, 0.4), Path(60, 10.0, 1.1), Path(120, 9.0, -0.6),
                    Path(180, 8.0, 2.9)],
             noise=10.0, carrier=120.0, nco_freq=0, lead=8, threshold=0,
             change={"code_len": 94, "code_sel": 1, "code_due": 21,
                     "land_period": 19, "land_chip": 60},
             ring_ns=7.0, check="midset",
             note="code length 255 to 94 written at q = 3, applied with the code at the next q = 0, "
                  "extraction ending early"),
        # The window of set 1 ends at bin L - 1, so the Doppler reader ends
        # late and the 21 passes on snapshot 23 run to the end of period 24.
        # rec_ready is then low for the 80 cycles of the stall allowance, from
        # the chip at which those passes end, so that the path list of
        # snapshot 23 is pushed into period 25 (specification, section 9.1).
        Case("pathstall", seed=2212, length=longest, periods=26, prealign=120,
             paths=[Path(direct, 40.0, -0.7), Path(direct + 22, 18.0, 1.6, 50.0),
                    Path(direct + 61, 12.0, -2.4, -80.0), Path(140, 12.0, 0.5, 110.0),
                    Path(longest - 5, 10.0, 2.9, -30.0)],
             noise=12.0, carrier=-45.0, nco_freq=-45, lead=8, threshold=0,
             stall=(model.SET_LENGTH + model.BANKS, STALL_CHIP, STALL_CYCLES),
             stall_pushes_path_list=True, ring_ns=7.0, check="pathstall",
             note="80-cycle recorder stall as the passes on snapshot 23 end, window ending at bin L - 1"),
        # L falls from 671 to 63 at q = 0 of set 1, and the stall holds the
        # snapshot record of 15 until no pass on it can start in period 16.
        # The extractor's latest start then comes from the short period, not
        # from bin L - 8 - T x P of the old L (specification, section 7.1).
        Case("dropstall", seed=2313, length=longest, periods=32, prealign=60,
             paths=[Path(30, 40.0, 0.6), Path(41, 18.0, -1.3, 60.0),
                    Path(12, 14.0, 2.2, -90.0), Path(52, 10.0, -0.4)],
             noise=10.0, carrier=70.0, nco_freq=70, lead=4, threshold=0,
             change={"code_len": 63, "code_sel": 1, "code_due": 6,
                     "land_period": 5, "land_chip": 60},
             stall=(model.SET_LENGTH - 1, DROP_STALL_CHIP, STALL_CYCLES),
             ring_ns=7.0, check="drop",
             note="code length 671 to 63 at set 1, 80-cycle recorder stall from chip 620 of period 15"),
        # The same drop with rec_ready high throughout. Snapshot 15 is then
        # extracted early in period 16, and its path record of 21 beats has
        # only until the latest start of snapshot 16 at L = 63.
        Case("drop63", seed=2313, length=longest, periods=32, prealign=60,
             paths=[Path(30, 40.0, 0.6), Path(41, 18.0, -1.3, 60.0),
                    Path(12, 14.0, 2.2, -90.0), Path(52, 10.0, -0.4)],
             noise=10.0, carrier=70.0, nco_freq=70, lead=4, threshold=0,
             change={"code_len": 63, "code_sel": 1, "code_due": 6,
                     "land_period": 5, "land_chip": 60},
             ring_ns=7.0, check="drop",
             note="code length 671 to 63 at set 1, rec_ready high"),
        # The stimulus of len63 with a stall of more than two periods, which
        # cuts records at their deadlines. The path list of snapshot 5 waits
        # behind the cut one of snapshot 4 and passes its own deadline, and
        # that of snapshot 6 becomes ready as the cut beat of 4 leaves, so
        # the list of 5 must still come as one cut beat (specification,
        # section 3.10).
        Case("pathdrop", seed=1404, length=63, periods=25, prealign=20,
             paths=[Path(50, 50.0, 0.6), Path(55, 22.0, -1.1, 100.0),
                    Path(10, 16.0, 2.0, -300.0)],
             noise=6.0, carrier=500.0, nco_freq=0, lead=3, threshold=0,
             stall=(WAIT_STALL_PERIOD, WAIT_STALL_CHIP, WAIT_STALL_CYCLES), stall_cuts=True,
             waiting_path_list=WAIT_STALL_PERIOD, ring_ns=7.0, check="pathdrop",
             note="141-cycle recorder stall at L = 63, a path list waiting behind a cut one as the next "
                  "becomes ready"),
        # The same with a longer stall. The waiting list of snapshot 5 is
        # replaced by that of 6, and must come as one cut beat before it.
        Case("pathreplace", seed=1404, length=63, periods=25, prealign=20,
             paths=[Path(50, 50.0, 0.6), Path(55, 22.0, -1.1, 100.0),
                    Path(10, 16.0, 2.0, -300.0)],
             noise=6.0, carrier=500.0, nco_freq=0, lead=3, threshold=0,
             stall=(WAIT_STALL_PERIOD, WAIT_STALL_CHIP, REPLACE_STALL_CYCLES), stall_cuts=True,
             waiting_path_list=WAIT_STALL_PERIOD, ring_ns=7.0, check="pathdrop",
             note="150-cycle recorder stall at L = 63, a waiting path list replaced by the next"),
        # The same stimulus with a longer stall that ends in a gap before
        # period 9, and a hold of the port while the waiting list of
        # snapshot 7 is promoted. The extraction of snapshot 8 must wait for
        # that list, since the writer stays short of the latest start.
        Case("pathpromote", seed=1404, length=63, periods=25, prealign=20,
             paths=[Path(50, 50.0, 0.6), Path(55, 22.0, -1.1, 100.0),
                    Path(10, 16.0, 2.0, -300.0)],
             noise=6.0, carrier=500.0, nco_freq=0, lead=3, threshold=0,
             change={"gaps": [(WAIT_STALL_PERIOD + 4, 0, PROMOTE_GAP_CYCLES)]},
             stall=(WAIT_STALL_PERIOD, WAIT_STALL_CHIP, PROMOTE_STALL_CYCLES), stall_cuts=True,
             waiting_path_list=WAIT_STALL_PERIOD, hold=(PROMOTE_HOLD_BEAT, PROMOTE_HOLD_CYCLES),
             whole_path_list=WAIT_STALL_PERIOD + 2, ring_ns=7.0, check="pathpromote",
             note="220-cycle recorder stall at L = 63 into a 120-cycle smp_valid gap, port held as a waiting "
                  "path list is promoted"),
        # The same stimulus with a stall that holds the cut beat of the
        # snapshot record of 5 until snapshot 9 has started.
        Case("longstall", seed=1404, length=63, periods=25, prealign=20,
             paths=[Path(50, 50.0, 0.6), Path(55, 22.0, -1.1, 100.0),
                    Path(10, 16.0, 2.0, -300.0)],
             noise=6.0, carrier=500.0, nco_freq=0, lead=3, threshold=0,
             stall=(WAIT_STALL_PERIOD, WAIT_STALL_CHIP, LONG_STALL_CYCLES), stall_cuts=True,
             waiting_path_list=WAIT_STALL_PERIOD, ring_ns=7.0, check="longstall",
             note="240-cycle recorder stall at L = 63, a cut snapshot record sent after snapshot n + 4 has started"),
        # The same stimulus with a stall in the first unloading period that
        # lasts past the end of the second, so that the record of bank 1
        # must come as one cut beat behind that of bank 0.
        Case("dopstall", seed=1404, length=63, periods=25, prealign=20,
             paths=[Path(50, 50.0, 0.6), Path(55, 22.0, -1.1, 100.0),
                    Path(10, 16.0, 2.0, -300.0)],
             noise=6.0, carrier=500.0, nco_freq=0, lead=3, threshold=0,
             stall=(DOP_STALL_PERIOD, DOP_STALL_CHIP, DOP_STALL_CYCLES), stall_cuts=True,
             ring_ns=7.0, check="dopstall",
             note="110-cycle recorder stall at L = 63 from the first unloading period past the end of the second"),
        # One strong path at L = 63 and the window of set 1 from bin 0. The
        # stall of the case, or that of +stall_period=29 +stall_chip=50
        # +stall_cycles=157, lets whole unloading periods pass without a ready
        # cycle, so those records must come as one cut beat with window bin 0.
        Case("doplost", seed=2515, length=63, periods=36, prealign=20,
             paths=[Path(50, 50.0, 0.6)],
             noise=6.0, carrier=300.0, nco_freq=0, lead=50, threshold=0,
             stall=DOP_LOST_STALL, stall_cuts=True, ring_ns=7.0, check="doplost",
             note="141-cycle recorder stall at L = 63 over the unloading period of bank 3 of set 1"),
        # A stall at the end of every period with q = 15, and STATUS reads
        Case("dopstatus", seed=2616, length=95, periods=66, prealign=30,
             paths=[Path(40, 50.0, -0.4)],
             noise=6.0, carrier=-200.0, nco_freq=0, lead=40, threshold=0,
             stall=DOP_STATUS_STALLS[0], stall_list=DOP_STATUS_STALLS[1:], stall_cuts=True,
             status_polls=DOP_STATUS_POLLS, ring_ns=7.0, check="dopstatus",
             note="recorder stall at the end of every period with q = 15 at L = 95, STATUS read in the run"),
        # Short codes with the window ending at bin L - 1, where the first
        # unloading period has the least room (specification, section 9.1)
        Case("windowend63", seed=2763, length=63, periods=42, prealign=20,
             paths=[Path(50, 50.0, 0.9)],
             noise=6.0, carrier=200.0, nco_freq=0, lead=3, threshold=0,
             ring_ns=7.0, check="window_end_sets",
             note="window ending at bin L - 1 in sets 1 and 2, rec_ready high"),
        Case("windowend64", seed=2764, length=64, periods=42, prealign=20,
             paths=[Path(51, 50.0, 0.9)],
             noise=6.0, carrier=200.0, nco_freq=0, lead=3, threshold=0,
             ring_ns=7.0, check="window_end_sets",
             note="window ending at bin L - 1 in sets 1 and 2, rec_ready high"),
        Case("windowend65", seed=2765, length=65, periods=42, prealign=20,
             paths=[Path(52, 50.0, 0.9)],
             noise=6.0, carrier=200.0, nco_freq=0, lead=3, threshold=0,
             ring_ns=7.0, check="window_end_sets",
             note="window ending at bin L - 1 in sets 1 and 2, rec_ready high"),
        Case("windowend71", seed=2771, length=71, periods=42, prealign=20,
             paths=[Path(56, 50.0, 0.9)],
             noise=6.0, carrier=200.0, nco_freq=0, lead=3, threshold=0,
             ring_ns=7.0, check="window_end_sets",
             note="window ending at bin L - 1 in sets 1 and 2, rec_ready high"),
        # RESP is written with random taps every two to three periods, so
        # that some writes land while the passes on a snapshot run. Every
        # snapshot holds P paths above the threshold.
        Case("respwrite", seed=2414, length=160, periods=40, prealign=150,
             paths=[Path(20, 30.0, 0.4), Path(52, 22.0, -1.7), Path(85, 18.0, 2.6),
                    Path(113, 15.0, -0.3), Path(141, 12.0, 1.2)],
             noise=6.0, threshold=0, resp_writes=True, ring_ns=7.0, check="respwrite",
             note="RESP written with random taps at random lines, P paths in every snapshot"),
        # One strong path with a carrier offset of 0.019 rad a sample, which
        # turns the peak by about 90 degrees a period, so that adj moves at
        # every snapshot. Gaps of smp_valid before chip 0 of every period.
        Case("trackgap", seed=2919, length=TRACK_LENGTH, periods=24, prealign=40,
             paths=[Path(30, 100.0, 0.7)],
             noise=4.0, carrier=0.019 * model.PHASE_MOD / (2 * math.pi), track_en=1, loop_shift=0,
             threshold=0, change={"gaps": track_gaps(TRACK_LENGTH, 24, 2919)}, check="trackgap",
             note="tracking loop with gaps of 0 to 3 L + 100 cycles before chip 0 of every period"),
    ]


# --------------------------------------------------------------------------
# Self-checks
# --------------------------------------------------------------------------

def reference_bins(case, settings, words, data, marks, run, numbers, rng, changes=()):
    """Direct sums for a few bins, with scalar derotation."""
    start = int(np.flatnonzero(marks)[0])
    derotated = []
    phase = 0
    frequency = settings.nco_freq
    starts = [start]
    for snapshot in run.snapshots:
        starts.append(starts[-1] + snapshot.length)
    for index, sample in enumerate(data):
        if index >= start:
            number = np.searchsorted(starts, index, side="right") - 1
            adj = run.snapshots[number - 2].adj if number >= 2 else 0
            frequency = settings.nco_freq + adj
        x_i = model.signed(int(sample) >> 8, 8)
        x_q = model.signed(int(sample), 8)
        table = (phase >> 12) & 0xFF
        cos = int(model.COS_TABLE[table])
        sin = int(model.SIN_TABLE[table])
        y_i = max(-127, min(127, (x_i * cos + x_q * sin + 64) >> 7))
        y_q = max(-127, min(127, (x_q * cos - x_i * sin + 64) >> 7))
        derotated.append((y_i, y_q))
        phase = (phase + frequency) % model.PHASE_MOD

    for number in numbers:
        snapshot = run.snapshots[number]
        length = snapshot.length
        in_force = dict(words)
        for change in changes:
            if change.code_words and number >= change.period:
                in_force.update(change.code_words)
        for chip in list(rng.integers(0, length, 6)) + [0, length - 1]:
            now = starts[number] + int(chip)
            sums = np.zeros((2, model.PARTITIONS), dtype=np.int64)
            for tap in range(length):
                bit = (in_force[(tap // model.TAPS, tap % model.TAPS)] >> snapshot.code) & 1
                sample = derotated[now - tap] if now - tap >= 0 else (0, 0)
                sign = -1 if bit else 1
                sums[0, tap // model.TAPS] += sign * sample[0]
                sums[1, tap // model.TAPS] += sign * sample[1]
            assert (sums[0] == snapshot.psum_i[:, chip]).all(), f"{case.name}: psum I at {chip}"
            assert (sums[1] == snapshot.psum_q[:, chip]).all(), f"{case.name}: psum Q at {chip}"
            assert sums[0].sum() >> 2 == snapshot.bins_i[chip]
            assert sums[1].sum() >> 2 == snapshot.bins_q[chip]


class UnmaskedModel(model.CsrModel):
    """Rebuilds block maxima from stale bins at or above L as well."""

    def block_maximum(self, half, block, length):
        return super().block_maximum(half, block, model.MAX_BINS)


def strongest_delay(case, number):
    active = [p for p in case.paths if p.start <= case.prealign]
    length = case.length
    if "code_len" in case.change and number >= case.change["length_period"]:
        length = case.change["code_len"]
    return max(active, key=lambda p: p.amplitude).delay % length


def self_check(case, settings, words, data, marks, changes, run, records, rng, resp_writes=()):
    numbers = sorted({0, 1, len(run.snapshots) - 1})
    reference_bins(case, settings, words, data, marks, run, numbers, rng, changes)

    # no partial sum goes past a full partition of clamped samples
    for snapshot in run.snapshots:
        assert np.abs(snapshot.psum_i).max() <= 127 * model.TAPS
        assert np.abs(snapshot.psum_q).max() <= 127 * model.TAPS

    # The records must not depend on the snapshot buffer's start contents. These
    # come from a generator of their own, so that the stimulus is the same for
    # every TAPS.
    noise = np.random.default_rng([case.seed, 1]).integers(-32768, 32768,
                                                           size=(2, 2, model.MAX_BINS))
    again = model.CsrModel(settings, words, snapshot_init=noise).run(data, marks, changes, resp_writes)
    assert again.snapshot == records.snapshot
    assert again.path == records.path
    assert again.path_choices == records.path_choices
    assert again.doppler == records.doppler

    # Doppler banks against a floating-point DFT of the same windows
    offset = 0
    record = 0
    while offset < len(records.doppler):
        first = model.SET_LENGTH * (record // model.BANKS)
        window = model.window_for(run.snapshots[first].length)
        beats = records.doppler[offset:offset + window]
        offset += window
        bank = (beats[0][1] >> 59) & 7
        start = (beats[0][1] >> 48) & 0x3FF
        assert bank == record % model.BANKS
        expected = np.zeros(window, dtype=complex)
        for step in range(model.BANKS):
            snapshot = run.snapshots[first + step]
            index = (start + np.arange(window)) % snapshot.length
            values = snapshot.bins_i[index] + 1j * snapshot.bins_q[index]
            expected += values * np.exp(-2j * np.pi * bank * step / model.BANKS)
        got = np.array([model.signed(d >> 24, 24) + 1j * model.signed(d, 24) for _, d in beats])
        assert np.abs(got - expected).max() <= 4 + 1e-3 * np.abs(expected).max(), \
            f"{case.name}: Doppler record {record}"
        record += 1

    # Peaks at the channel delays. After a change of L the strongest path
    # is skipped until its delay no longer reaches back to the old code.
    if not case.fullscale:
        starts = period_starts(case)
        switch = case.change.get("length_period", len(starts))
        reach = max(p.delay for p in case.paths if p.start <= case.prealign) + 4
        for snapshot in run.snapshots[1:]:
            if switch <= snapshot.number and starts[snapshot.number] - reach < starts[switch]:
                continue
            power = snapshot.bins_i ** 2 + snapshot.bins_q ** 2
            expected = strongest_delay(case, snapshot.number)
            assert int(np.argmax(power)) == expected, \
                f"{case.name}: snapshot {snapshot.number} peaks at {np.argmax(power)}"
            assert snapshot.paths and snapshot.paths[0][0] == expected

    if case.check == "workload":
        assert case.length == model.MAX_LENGTH
        full = [len(s.paths) for s in run.snapshots[1:]]
        assert min(full) == model.paths_for(case.length), f"workload paths {full}"
        adj = [s.adj for s in run.snapshots]
        assert any(adj), "tracking loop never moved"
        start = (run.snapshots[14].paths[0][0] - case.lead) % case.length
        assert start + model.window_for(case.length) == case.length
        late = [p.delay for p in case.paths if p.start > case.prealign]
        found = {p[0] for s in run.snapshots[20:] for p in s.paths}
        assert set(late) <= found, "path that starts in the second set is not found"

    if case.check == "pathstall":
        assert case.length == model.MAX_LENGTH == 671 and case.stall[2] == STALL_CYCLES
        start = (run.snapshots[14].paths[0][0] - case.lead) % case.length
        assert start + model.window_for(case.length) == case.length
        period = case.stall[0]
        assert period % model.SET_LENGTH == model.BANKS and period + 2 == case.periods
        assert len(run.snapshots[period - 1].paths) == model.paths_for(case.length)

    if case.check == "drop":
        change = case.change
        old = case.length
        short = change["code_len"]
        assert old == model.MAX_LENGTH == 671 and short == model.MIN_LENGTH
        assert change["length_period"] == change["code_period"] == model.SET_LENGTH
        assert run.snapshots[model.SET_LENGTH - 1].length == old
        assert all(s.length == short for s in run.snapshots[model.SET_LENGTH:])

        # the old latest start lies beyond the short period
        latest = old - 8 - pass_cycles_for(old) * model.paths_for(old)
        assert latest >= short and extraction_may_end_early(case) == model.SET_LENGTH - 1
        assert len(run.snapshots[model.SET_LENGTH - 1].paths) == model.paths_for(old)

        # a stall starts in the last period of the old L and ends in the next
        if case.stall:
            period, chip, cycles = case.stall
            assert period == model.SET_LENGTH - 1 and cycles == STALL_CYCLES
            assert chip < old < chip + cycles

        # set 1 has the short W and stays valid
        window = model.window_for(short)
        unloads = records.doppler[model.BANKS * model.window_for(old):]
        assert len(unloads) == model.BANKS * window, "no Doppler record of set 1"
        assert all(beat >> 63 for _, beat in unloads), "set 1 is not valid"

    if case.check in ("pathdrop", "pathpromote", "longstall"):
        period, _, cycles = case.stall
        length = case.length
        assert case.stall_cuts and case.waiting_path_list == period
        assert length == model.MIN_LENGTH and cycles > 2 * length, "the stall does not hold three path lists"

    # The stall must hold the lists of snapshots 4 to 7 and end in the gap,
    # and the extraction of 8 must find a path to write.
    if case.check == "pathpromote":
        period, chip, cycles = case.stall
        gap_period, gap_chip, gap = case.change["gaps"][0]
        to_gap = (gap_period - period) * case.length - chip
        assert gap_chip == 0 and gap_period == period + 4 == case.whole_path_list + 2
        assert to_gap < cycles < to_gap + gap, "the stall does not end in the gap"
        assert run.snapshots[gap_period - 2].paths and run.snapshots[gap_period - 1].paths
        assert case.hold and case.hold[0] == 3, "the hold is not at the beat of the second replaced list"

    # The stall must last until snapshot n + 4 has started.
    if case.check == "longstall":
        period, chip, cycles = case.stall
        assert cycles > 4 * case.length - chip, "the stall ends before snapshot n + 4 starts"

    # The stall must start in the first unloading period and last past the
    # end of the second.
    if case.check == "dopstall":
        period, chip, cycles = case.stall
        assert period == model.BANKS, "the stall does not start in the first unloading period"
        assert chip + cycles > 2 * case.length, "the stall ends before the second unloading period does"

    # Both stalls let whole unloading periods of set 1 pass.
    if case.check == "doplost":
        for period, chip, cycles in (case.stall, DOP_ZERO_STALL):
            assert period // model.SET_LENGTH == 1 and period % model.SET_LENGTH >= model.BANKS
            assert chip + cycles > 2 * case.length, "no unloading period passes within the stall"
        assert records.doppler[model.BANKS * model.window_for(case.length)][1] >> 63, "set 1 is not valid"

    # One stall at the end of every period with q = 15, each followed by
    # another period, so that bank 7 has a deadline.
    if case.check == "dopstatus":
        stalls = [case.stall] + case.stall_list
        assert all(p % model.SET_LENGTH == model.SET_LENGTH - 1 for p, _, _ in stalls), \
            "a stall lies in a period with q other than 15"
        assert stalls[-1][0] + 1 < case.periods, "no period follows the last stall"
        assert all(chip + cycles < case.length + 10 for _, chip, cycles in stalls), \
            "a stall reaches into the extraction window of the next period"

    # The window of every set from set 1 on ends at bin L - 1, and the
    # unloading period of its bank 0 is followed by another period.
    if case.check == "window_end_sets":
        sets = range(1, (case.periods - model.BANKS - 2) // model.SET_LENGTH + 1)
        assert len(sets) >= 2, "fewer than two sets end their bank 0 period"
        for number in sets:
            first = run.snapshots[number * model.SET_LENGTH - 2].paths[0][0]
            start = (first - case.lead) % case.length
            assert start + model.window_for(case.length) == case.length, f"set {number} window at {start}"

    if case.check == "gaps":
        assert any(s.adj for s in run.snapshots), "tracking loop never moved"
        assert run.snapshots[-1].mark_err == 1 and run.snapshots[11].mark_err == 0

    # Every pass finds a path, and enough writes can change the outcome of
    # a pass that is not the last one.
    if case.check == "respwrite":
        count = model.paths_for(case.length)
        assert all(len(s.paths) == count for s in run.snapshots), "a snapshot has fewer than P paths"
        split = [n for n, outcomes in records.path_choices.items() if len(set(map(tuple, outcomes))) > 2]
        assert len(split) >= len(resp_writes) // 2, f"respwrite: only snapshots {split} tell the passes apart"

    # adj moves after every snapshot, and the passes on snapshot 2 fall in
    # the longest gap.
    if case.check == "trackgap":
        adj = [s.adj for s in run.snapshots]
        assert all(after != before for before, after in zip(adj[1:], adj[2:])), f"trackgap: adj {adj}"
        assert case.change["gaps"][TRACK_LONG_GAP_PERIOD - 1] == (TRACK_LONG_GAP_PERIOD, 0, 3 * case.length + 100)

    if case.check == "window_end":
        start = (run.snapshots[14].paths[0][0] - case.lead) % case.length
        assert start + model.window_for(case.length) == case.length

    if case.check == "short_block":
        assert 1 <= case.length % model.BLOCK <= 7
        for snapshot in run.snapshots[1:]:
            peak = snapshot.paths[0][0]
            assert peak == case.paths[0].delay
            blocks = {((peak + offset) % case.length) // model.BLOCK for offset in model.SPAN}
            assert len(blocks) == 3, f"{case.name}: span of bin {peak} reads {sorted(blocks)}"

    if case.check == "twopaths":
        for snapshot in run.snapshots[1:]:
            bins = [p[0] for p in snapshot.paths]
            assert 100 in bins and 110 in bins, f"twopaths: {bins}"

    if case.check == "fullscale":
        assert case.length % 2 == 0
        active = [min(model.TAPS, max(0, case.length - part * model.TAPS))
                  for part in range(model.PARTITIONS)]
        for part, taps in enumerate(active):
            high = max(s.psum_i[part].max() for s in run.snapshots)
            low = min(s.psum_i[part].min() for s in run.snapshots)
            assert (high, low) == (127 * taps, -127 * taps), \
                f"fullscale: partition {part} reaches {high} and {low}"
        extreme = 127 * sum(active)
        assert max(s.bins_i.max() for s in run.snapshots) == extreme >> 2
        assert min(s.bins_i.min() for s in run.snapshots) == -extreme >> 2
        phase = (case.nco_freq * np.arange(len(data))) % model.PHASE_MOD
        table = phase >> 12
        x_i = np.array([model.signed(int(d) >> 8, 8) for d in data])
        x_q = np.array([model.signed(int(d), 8) for d in data])
        raw_i = (x_i * model.COS_TABLE[table] + x_q * model.SIN_TABLE[table] + 64) >> 7
        raw_q = (x_q * model.COS_TABLE[table] - x_i * model.SIN_TABLE[table] + 64) >> 7
        assert (np.abs(raw_i) > 127).any() and (np.abs(raw_q) > 127).any(), "clamp unused"

    if case.check == "lchange":
        stale = UnmaskedModel(settings, words).run(data, marks, changes)
        assert stale.path != records.path, "lchange does not reach a stale bin"
        change = case.change
        assert change["land_period"] + 1 < change["code_due"] < change["length_period"] == model.SET_LENGTH
        assert change["code_period"] == change["length_period"], "the swap is not held with L"
        assert run.snapshots[model.SET_LENGTH - 1].length == case.length
        assert run.snapshots[model.SET_LENGTH].length == change["code_len"]
        assert len(run.snapshots[model.SET_LENGTH - 1].paths) == 8

        # The load reads the words rewritten ahead of it, and the swap
        # leaves out the word written after it.
        kept = [model.PeriodChange(c.period, c.code_len, c.code_sel) for c in changes]
        assert model.CsrModel(settings, words).run(data, marks, kept).snapshot != records.snapshot, \
            "the records do not need the rewritten words"
        key, word = after_load_write(case, words)
        taken = [model.PeriodChange(c.period, c.code_len, c.code_sel, dict(c.code_words or {}))
                 for c in changes]
        taken[1].code_words[key] = word
        assert model.CsrModel(settings, words).run(data, marks, taken).snapshot != records.snapshot, \
            "the word written after the load would change nothing"

        # A write that ran on past its word would reach words of code 1
        # above the last rewrite, which the load reads.
        last = max(change["rewrites"])
        assert last[0] == 0 and last[1] + 1 < change["code_len"], "no word of code 1 above the last rewrite"

    if case.check == "wrap":
        start = (run.snapshots[14].paths[0][0] - case.lead) % case.length
        assert start + model.window_for(case.length) > case.length
        set_written_in(case, run, records, valid=True)

    if case.check == "midset":
        start = (run.snapshots[14].paths[0][0] - case.lead) % case.length
        assert start + model.window_for(case.length) > case.length
        first = set_written_in(case, run, records, valid=True)

        # the next set has the new L, W and P from its q = 0, and is valid
        change = case.change
        short = change["code_len"]
        following = first + model.SET_LENGTH
        assert change["length_period"] == change["code_period"] == following
        assert all(s.length == short for s in run.snapshots[following:])
        assert model.snapshot_beats_for(short) == 48 and model.paths_for(short) == 2
        window = model.window_for(short)
        unloads = records.doppler[model.BANKS * model.window_for(case.length) * (following // model.SET_LENGTH):]
        assert len(unloads) >= window and len(unloads) % window == 0, "no Doppler record of the set with the new L"
        assert all(beat >> 63 for _, beat in unloads), "the set with the new L is not valid"

        # The last snapshot of the old L has all its paths in the model, and
        # the first period of the new L cannot start every pass for it.
        assert len(run.snapshots[following - 1].paths) == model.paths_for(case.length)
        assert extraction_may_end_early(case) == following - 1

    if case.check == "shorten":
        change = case.change
        short = change["code_len"]
        assert short % 4 == 2 and short & 32 == 0 and short > 63
        assert run.snapshots[-1].length == short

        # stale bins of the old code in blocks wholly at or above the new L
        # stronger than every bin of the first snapshot of the new L
        old = run.snapshots[change["length_period"] - 1]
        new = run.snapshots[change["length_period"]]
        low = -(-short // model.BLOCK) * model.BLOCK
        stale = (old.bins_i[low:] ** 2 + old.bins_q[low:] ** 2).max()
        assert stale > (new.bins_i ** 2 + new.bins_q ** 2).max() and stale >> 16 > case.threshold

        # set 1 has the short L, and its window starts below bin 0 and wraps
        first = run.snapshots[14].paths[0][0]
        assert first < case.lead and (first - case.lead) % short + model.window_for(short) > short
        window = model.window_for(short)
        assert len(records.doppler) > 8 * model.window_for(case.length) + window

        # The first load reads the old word and the second load the new one.
        late = {key: word for c in changes if c.code_words for key, word in c.code_words.items()}
        early = dict(words)
        early.update(late)
        assert model.CsrModel(settings, early).run(data, marks, changes).snapshot != records.snapshot
        kept = [model.PeriodChange(c.period, c.code_len, c.code_sel) for c in changes]
        assert model.CsrModel(settings, words).run(data, marks, kept).snapshot != records.snapshot


def set_written_in(case, run, records, valid):
    """Checks of the set in whose accumulating periods L was written.

    Every snapshot of the set keeps the first L, and its Doppler records
    are compared with the expected validity. Returns the set's first period.
    """
    change = case.change
    requested = change["land_period"] + 1
    first = requested - requested % model.SET_LENGTH
    assert 0 < requested - first < change["code_due"] - first < model.BANKS
    members = run.snapshots[first:first + model.SET_LENGTH]
    assert all(s.length == case.length for s in members), "L changed within the set it was written in"
    assert change["length_period"] == change["code_period"] == first + model.SET_LENGTH

    window = model.window_for(case.length)
    offset = model.BANKS * window * (first // model.SET_LENGTH)
    mixed = records.doppler[offset:offset + model.BANKS * window]
    count = len(mixed) // window
    assert count >= 1 and len(mixed) == count * window, "no Doppler record of the set"
    assert [last for last, _ in mixed] == ([0] * (window - 1) + [1]) * count
    assert all((beat >> 63) == valid for _, beat in mixed), "validity of the set"
    return first


def check_taps():
    """The model must use the TAPS of the RTL build."""
    path = os.path.join(ROOT, "rtl", "csr_params.vh")
    values = []
    with open(path) as handle:
        for line in handle:
            words = line.split("//")[0].split()
            if words[:2] == ["`define", "CSR_TAPS"]:
                values.append(int(words[2]))
    assert values == [model.TAPS], f"model TAPS {model.TAPS}, {path} gives {values}"
    assert model.BLOCKS * model.BLOCK == model.MAX_BINS == 4 * model.TAPS


# --------------------------------------------------------------------------
# Writer
# --------------------------------------------------------------------------

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def beat_lines(beats):
    return [f"{last} {data:016x}" for last, data in beats]


def build(case, out_dir):
    settle_case(case)
    rng = np.random.default_rng(case.seed)
    settings = model.Settings(code_len=case.length, code_sel=0, track_en=case.track_en,
                              loop_shift=case.loop_shift, nco_freq=case.nco_freq,
                              lead=case.lead, threshold=case.threshold, resp=RESPONSE)
    codes = {0: code_for(case.length)}
    changes = change_list(case)
    if "code_len" in case.change:
        codes[case.change["code_sel"]] = code_for(case.change["code_len"])
    words = code_words(codes)
    late = {}
    if case.late_word is not None:
        # The configuration writes the word with the bits of both codes
        # inverted, and writes it again right after the load.
        key = case.late_word
        late[key] = words[key]
        words[key] ^= (1 << settings.code_sel) | (1 << case.change["code_sel"])
        changes[1].code_words = dict(late)

    # The configuration writes the rewritten words with the bit of the new
    # code inverted, and the run writes them right before the load.
    rewrites = {}
    for key in case.change.get("rewrites", []):
        rewrites[key] = words[key]
        words[key] ^= 1 << case.change["code_sel"]
    if rewrites:
        changes[1].code_words = dict(rewrites)
    ops = configuration(settings, words, late)

    # samples
    starts = period_starts(case)
    x_i, x_q = received(case, rng, starts)
    data = ((x_i & 0xFF) << 8) | (x_q & 0xFF)
    marks = np.zeros(len(data), dtype=bool)
    marks[starts[:-1]] = True
    if case.gaps:
        marks[starts[12] + 40] = True

    # model
    resp_events, resp_writes = [], []
    if case.resp_writes:
        resp_events, resp_writes = resp_plan(case, settings, starts)
    run = model.CsrModel(settings, words)
    records = run.run(data, marks, changes, resp_writes)
    self_check(case, settings, words, data, marks, changes, run, records, rng, resp_writes)

    # cycles
    before, idle_marks = gap_plan(case, rng, starts)
    lines = []
    line_of_sample = np.zeros(len(data), dtype=np.int64)
    for index in range(len(data)):
        for idle in range(int(before[index])):
            mark = int(index in idle_marks and idle == 0)
            junk = int(rng.integers(0, 1 << 16))
            lines.append(f"0 {mark} {junk:04x}")
        line_of_sample[index] = len(lines)
        lines.append(f"1 {int(marks[index])} {int(data[index]):04x}")
    longest = max(case.length, case.change.get("code_len", 0))
    tail = 2 * longest + 1000
    lines += ["0 0 0000"] * tail

    # mid-run ring writes
    events = []
    if "code_len" in case.change:
        change = case.change
        ring_ns = case.ring_ns
        after = after_load_write(case, words)
        width, value = ring_op(CTRL_BITS, ctrl_word(settings, 1, change["code_len"], change["code_sel"]),
                               SELECT_CODE if after else SELECT_CTRL)
        flight = write_flight(width, ring_ns)
        land_start = int(line_of_sample[starts[change["land_period"]]])
        line = land_start + change["land_chip"] - flight
        timed = []

        # rewrites back to back ahead of the load
        if rewrites:
            keys = sorted(rewrites)
            ahead = [ring_op(CTRL_BITS, ctrl_word(settings, 0), SELECT_CODE)]
            for index, (part, address) in enumerate(keys):
                following = SELECT_CODE if index < len(keys) - 1 else SELECT_CTRL
                ahead.append(code_op(part, address, rewrites[(part, address)], following))
            start = line
            for op_width, op_value in reversed(ahead):
                start -= write_cycles(op_width, ring_ns) + EVENT_SPACING
                timed.insert(0, (start, op_width, op_value))
            assert timed[0][0] >= 0, "the rewrites do not fit ahead of the load"
        rewrite_ops = list(timed)
        timed.append((line, width, value))

        # The word after the load lands half way through the kept words of
        # the third pass of a load that does not stop at word 255, so that
        # such a load is still reading them when the write ends it.
        if after:
            (part, address), word = after
            after_width, after_value = code_op(part, address, word, SELECT_CTRL)
            after_flight = write_flight(after_width, ring_ns)
            after_line = line + flight + 2 * LOAD_CYCLES + model.TAPS // 2 - after_flight
            assert after_line >= line + write_cycles(width, ring_ns) + EVENT_SPACING
            timed.append((after_line, after_width, after_value))
        events = [f"{at} {op_width} {op_value:x}" for at, op_width, op_value in timed]

        # landing window of +-30 cycles, and the end of the load, against
        # the period boundaries
        earliest = line + flight - 30
        latest = line + flight + 30
        due_start = int(line_of_sample[starts[change["land_period"] + 1]])
        assert land_start < earliest and latest < due_start
        load_start = int(line_of_sample[starts[change["code_due"] - 1]])
        swap_start = int(line_of_sample[starts[change["code_due"]]])
        assert load_start < earliest + LOAD_CYCLES and latest + LOAD_CYCLES + 30 < swap_start
        for at, op_width, _ in rewrite_ops:
            assert at + write_flight(op_width, ring_ns) + 30 < earliest, "a rewrite lands late"
        if after:
            after_land = after_line + after_flight
            assert latest + LOAD_CYCLES + 30 < after_land - 30, "the word after the load meets the load"
            assert after_land + 30 < int(line_of_sample[starts[change["code_period"]]])
            assert 30 <= (after_land - line - flight) % LOAD_CYCLES <= model.TAPS - 30, \
                "the word after the load lands outside the kept words of a pass"

    if resp_events:
        assert not events
        events = [f"{at} {op_width} {op_value:x}" for at, op_width, op_value in resp_events]

    # files
    folder = os.path.join(out_dir, case.name)
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "ring.txt"), [f"{w} {v:x}" for w, v in ops])
    write_lines(os.path.join(folder, "stim.txt"), lines)
    write_lines(os.path.join(folder, "snap.txt"), beat_lines(records.snapshot))
    write_lines(os.path.join(folder, "path.txt"), beat_lines(records.path))
    write_lines(os.path.join(folder, "dop.txt"), beat_lines(records.doppler))
    if events:
        write_lines(os.path.join(folder, "events.txt"), events)
    if records.path_choices:
        write_lines(os.path.join(folder, "path_alt.txt"),
                    [f"{number} {old_passes} {last} {data:016x}"
                     for number, outcomes in sorted(records.path_choices.items())
                     for old_passes, beats in enumerate(outcomes) for last, data in beats])

    meta = [
        ("seed", case.seed),
        ("taps", model.TAPS),
        ("code_len", case.length),
        ("periods", case.periods),
        ("paths", model.paths_for(case.length)),
        ("window", model.window_for(case.length)),
        ("snapshot_beats", model.snapshot_beats_for(case.length)),
        ("ring_ops", len(ops)),
        ("settle_cycles", SETTLE_CYCLES),
        ("samples", len(data)),
        ("prealign_samples", case.prealign),
        ("align_line", int(line_of_sample[case.prealign])),
        ("cycles", len(lines)),
        ("tail_cycles", tail),
        ("snap_beats", len(records.snapshot)),
        ("path_beats", len(records.path)),
        ("dop_beats", len(records.doppler)),
        ("track_en", case.track_en),
        ("events", len(events)),
        ("ext_cut_snapshot", extraction_may_end_early(case)),
    ]
    if case.stall:
        meta += [("stall_period", case.stall[0]),
                 ("stall_chip", case.stall[1]),
                 ("stall_cycles", case.stall[2])]
    if case.stall_pushes_path_list:
        meta.append(("stall_pushes_path_list", 1))
    if case.stall_cuts:
        meta.append(("stall_cuts", 1))
    if case.waiting_path_list >= 0:
        meta.append(("waiting_path_list", case.waiting_path_list))
    if case.hold:
        meta += [("hold_path_beat", case.hold[0]),
                 ("hold_cycles", case.hold[1])]
    if case.whole_path_list >= 0:
        meta.append(("whole_path_list", case.whole_path_list))
    if case.stall_list:
        write_lines(os.path.join(folder, "stalls.txt"),
                    [f"{period} {chip} {cycles}" for period, chip, cycles in case.stall_list])
        meta.append(("stall_list", len(case.stall_list)))
    if case.status_polls:
        meta += [("status_poll_min", case.status_polls[0]),
                 ("status_poll_max", case.status_polls[1])]
    if records.path_choices:
        meta.append(("path_choices", len(records.path_choices)))
    if events:
        meta.append(("event_ring_ns", int(case.ring_ns)))
    if events and "code_len" in case.change:
        meta += [("event_land_period", case.change["land_period"]),
                 ("event_len_period", case.change["length_period"]),
                 ("event_code_period", case.change["code_period"]),
                 ("code_len_after", case.change["code_len"])]
    write_lines(os.path.join(folder, "meta.txt"), [f"{k} {v}" for k, v in meta])

    size = sum(os.path.getsize(os.path.join(folder, f)) for f in os.listdir(folder))
    return {"name": case.name, "length": case.length, "periods": case.periods,
            "ring_ops": len(ops), "cycles": len(lines), "size": size,
            "beats": (len(records.snapshot), len(records.path), len(records.doppler)),
            "note": case.note}


# --------------------------------------------------------------------------
# Case index
# --------------------------------------------------------------------------

def write_index(out_dir, rows):
    title = "Testbench cases"
    lines = [
        ".. " + "=" * 74,
        ".. README.rst: testbench cases from the reference model",
        ".. " + "=" * 74,
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        "Every file in this folder is generated by ``model/gen_cases.py`` and",
        "must not be edited by hand. Run ``python3 model/gen_cases.py`` from the",
        "repository root to write them again. The formats are described in the",
        "reference model's README.",
        "",
        f"The cases are written for ``TAPS`` = {model.TAPS}, the value of ``CSR_TAPS`` in",
        "``rtl/csr_params.vh``, and must be written again whenever it changes.",
        "",
        "The cases are listed below. Cycles count the lines of ``stim.txt``.",
        "",
    ]
    header = ("Case", "L", "Periods", "Ring ops", "Cycles", "Beats", "Purpose")
    cells = [header] + [(r["name"], str(r["length"]), str(r["periods"]), str(r["ring_ops"]),
                         str(r["cycles"]), "/".join(str(b) for b in r["beats"]), r["note"])
                        for r in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines += [".. table:: Cases", ""]
    lines.append("   " + rule)
    lines.append("   " + "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    lines.append("   " + rule)
    for row in cells[1:]:
        lines.append("   " + "  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    lines += ["", "Beats are given as snapshot, path and Doppler beats."]
    write_lines(os.path.join(out_dir, "README.rst"), lines)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    args = parser.parse_args()

    check_taps()
    every = cases()
    selected = [c for c in every if not args.names or c.name in args.names]
    unknown = set(args.names) - {c.name for c in selected}
    if unknown:
        parser.error(f"unknown case {', '.join(sorted(unknown))}")

    # folders of cases that no longer exist
    if not args.names and os.path.isdir(args.out):
        names = {c.name for c in every}
        for entry in sorted(os.listdir(args.out)):
            folder = os.path.join(args.out, entry)
            if entry not in names and os.path.isfile(os.path.join(folder, "meta.txt")):
                shutil.rmtree(folder)

    rows = []
    for case in selected:
        folder = os.path.join(args.out, case.name)
        if os.path.isdir(folder):
            shutil.rmtree(folder)
        row = build(case, args.out)
        rows.append(row)
        print(f"{row['name']:10s} L={row['length']:4d} periods={row['periods']:2d} "
              f"ring_ops={row['ring_ops']:4d} cycles={row['cycles']:6d} "
              f"beats={row['beats']} size={row['size'] // 1024} KiB")
    if not args.names:
        write_index(args.out, rows)


if __name__ == "__main__":
    main()
