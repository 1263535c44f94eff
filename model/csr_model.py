# ==========================================================================
# csr_model.py: record-exact reference model of csr_top
# ==========================================================================

import math
import os
import re
from dataclasses import dataclass, field

import numpy as np

# --------------------------------------------------------------------------
# Constants
# --------------------------------------------------------------------------

PARAMS_FILE = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                           "rtl", "csr_params.vh")


def read_taps(path=PARAMS_FILE):
    """TAPS as the RTL build defines it in `CSR_TAPS."""
    with open(path) as handle:
        found = re.findall(r"^\s*`define\s+CSR_TAPS\s+(\d+)\s*(?://.*)?$",
                           handle.read(), re.MULTILINE)
    if len(found) != 1:
        raise ValueError(f"{path} must define CSR_TAPS exactly once")
    return int(found[0])


TAPS = read_taps()
if not 128 <= TAPS <= 256:
    raise ValueError(f"CSR_TAPS {TAPS} is outside 128 to 256")
PARTITIONS = 4
MAX_BINS = PARTITIONS * TAPS
MIN_LENGTH = 63
MAX_LENGTH = MAX_BINS - 1
BLOCK = 16
BLOCKS = MAX_BINS // BLOCK
PHASE_MOD = 1 << 20
SPAN = range(-4, 5)
SET_LENGTH = 16
BANKS = 8

KIND_SNAPSHOT = 0
KIND_PATH = 1
KIND_DOPPLER = 2


def paths_for(length):
    return (length + 1) // 32


def window_for(length):
    return (length + 1) // 4


def snapshot_beats_for(length):
    return length // 2 + 1


# --------------------------------------------------------------------------
# NCO table
# --------------------------------------------------------------------------

def _round_half_up(value):
    return math.floor(value + 0.5)


COS_TABLE = np.array([_round_half_up(127 * math.cos(2 * math.pi * k / 256))
                      for k in range(256)], dtype=np.int64)
SIN_TABLE = np.array([_round_half_up(127 * math.sin(2 * math.pi * k / 256))
                      for k in range(256)], dtype=np.int64)


# --------------------------------------------------------------------------
# Arithmetic helpers
# --------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def derotate(data, phase):
    """Derotate 16-bit samples {xI, xQ} at 20-bit phases, both arrays."""
    data = np.asarray(data, dtype=np.int64)
    x_i = ((data >> 8) & 0xFF) ^ 0x80
    x_i -= 0x80
    x_q = (data & 0xFF) ^ 0x80
    x_q -= 0x80
    index = (np.asarray(phase, dtype=np.int64) >> 12) & 0xFF
    cos = COS_TABLE[index]
    sin = SIN_TABLE[index]
    y_i = np.clip((x_i * cos + x_q * sin + 64) >> 7, -127, 127)
    y_q = np.clip((x_q * cos - x_i * sin + 64) >> 7, -127, 127)
    return y_i, y_q


def rotate(step, value_i, value_q):
    """rot(m, I, Q) of the Doppler accumulator, on arrays."""
    if step % 2:
        value_i, value_q = (((value_i + value_q) * 181 + 128) >> 8,
                            ((value_q - value_i) * 181 + 128) >> 8)
        step -= 1
    if step == 0:
        return value_i, value_q
    if step == 2:
        return value_q, -value_i
    if step == 4:
        return -value_i, -value_q
    return -value_q, value_i


# --------------------------------------------------------------------------
# Configuration
# --------------------------------------------------------------------------

@dataclass
class Settings:
    code_len: int
    code_sel: int = 0
    track_en: int = 0
    loop_shift: int = 0
    nco_freq: int = 0
    lead: int = 0
    threshold: int = 0xFFFF
    resp: tuple = (0, 0, 0, 0, 256, 0, 0, 0, 0)


@dataclass
class PeriodChange:
    """A setting written while running, by the period in which it falls due.

    A code_len falls due in the first period after its write has reached
    the clk side, and a code swap in the first period after its load has
    ended. settle() gives the periods in which they take effect. code_words
    are code SRAM words written after the previous load, which the load of
    this swap reads.
    """
    period: int
    code_len: int = None
    code_sel: int = None
    code_words: dict = None


def length_start(period):
    """First period with q = 0 at or after `period`."""
    return -(-period // SET_LENGTH) * SET_LENGTH


def settle(changes):
    """Periods from which each change applies, as three dicts by period.

    A code_len takes effect at the first period with q = 0 from the period
    in which it falls due, and a later write for the same period replaces
    it. A code swap that falls due while a code_len waits is held with it,
    so that L and the code change together and the set stays valid.
    """
    lengths = {}
    waits = []
    for change in sorted((c for c in changes if c.code_len is not None), key=lambda c: c.period):
        start = length_start(change.period)
        lengths[start] = change.code_len
        waits.append((change.period, start))

    codes = {}
    words = {}
    for change in (c for c in changes if c.code_sel is not None):
        period = change.period
        for due, start in waits:
            if due <= period < start:
                period = start
        codes[period] = change.code_sel
        if change.code_words:
            words[period] = change.code_words
    return lengths, codes, words


@dataclass
class RespWrite:
    """A RESP write that may land during the passes on snapshots first to last.

    Earlier snapshots use the response before it, later ones its own.
    """
    first: int
    last: int
    resp: tuple


@dataclass
class Records:
    snapshot: list = field(default_factory=list)
    path: list = field(default_factory=list)
    doppler: list = field(default_factory=list)
    # path records by snapshot, one for each count of passes that used the
    # response before a RESP write (0 to P)
    path_choices: dict = field(default_factory=dict)


@dataclass
class SnapshotInfo:
    number: int
    length: int
    code: int
    bins_i: np.ndarray
    bins_q: np.ndarray
    psum_i: np.ndarray
    psum_q: np.ndarray
    paths: list
    adj: int
    mark_err: int


# --------------------------------------------------------------------------
# Model
# --------------------------------------------------------------------------

class CsrModel:
    """Records of csr_top for one run from reset.

    code_words maps (partition, address) to the 16-bit code SRAM word. The
    load that precedes the samples selects settings.code_sel; a code word
    that a tap below L needs and that was never written is an error.
    """

    def __init__(self, settings, code_words, snapshot_init=None):
        self.settings = settings
        self.code_words = dict(code_words)
        if snapshot_init is None:
            snapshot_init = np.zeros((2, 2, MAX_BINS), dtype=np.int64)
        self.half = np.array(snapshot_init, dtype=np.int64)
        self.snapshots = []

    # ----------------------------------------------------------------------
    # Matched filter
    # ----------------------------------------------------------------------

    def weights(self, code_sel, length):
        weight = np.zeros(MAX_BINS, dtype=np.int64)
        for tap in range(length):
            key = (tap // TAPS, tap % TAPS)
            if key not in self.code_words:
                raise ValueError(f"code word {key} is needed but never written")
            bit = (self.code_words[key] >> code_sel) & 1
            weight[tap] = -1 if bit else 1
        return weight

    @staticmethod
    def correlate(delay_line, start, length, weight):
        """Partial sums of every partition for bins 0 to length - 1."""
        segment = delay_line[start + MAX_BINS - length + 1:start + MAX_BINS + length]
        sums = np.zeros((PARTITIONS, length), dtype=np.int64)
        for part in range(PARTITIONS):
            part_weight = np.zeros(length, dtype=np.int64)
            low = part * TAPS
            high = min(length, low + TAPS)
            if low >= high:
                continue
            part_weight[low:high] = weight[low:high]
            sums[part] = np.convolve(segment, part_weight, mode="valid")
        return sums

    # ----------------------------------------------------------------------
    # Block maxima
    # ----------------------------------------------------------------------

    def block_maximum(self, half, block, length):
        low = block * BLOCK
        bins = np.arange(low, low + BLOCK)
        value_i = self.half[half, 0, low:low + BLOCK]
        value_q = self.half[half, 1, low:low + BLOCK]
        power = np.where(bins < length, value_i * value_i + value_q * value_q, 0)
        position = int(np.argmax(power))
        return int(power[position]), position

    # ----------------------------------------------------------------------
    # Path extraction
    # ----------------------------------------------------------------------

    def extract(self, half, length, maxima, positions, responses=None):
        """Passes on one snapshot; responses gives h(k) for each pass."""
        settings = self.settings
        if responses is None:
            responses = [settings.resp] * paths_for(length)
        found = []
        for response_set in responses:
            block = int(np.argmax(maxima))
            peak_power = int(maxima[block])
            peak = block * BLOCK + int(positions[block])
            if (peak_power >> 16) <= settings.threshold:
                break
            peak_i = int(self.half[half, 0, peak])
            peak_q = int(self.half[half, 1, peak])
            found.append((peak, peak_i, peak_q, peak_power))

            span = [((peak + offset) % length, response_set[offset + 4]) for offset in SPAN]
            for position, response in span:
                old_i = int(self.half[half, 0, position])
                old_q = int(self.half[half, 1, position])
                self.half[half, 0, position] = sat(old_i - ((peak_i * response + 128) >> 8), 16)
                self.half[half, 1, position] = sat(old_q - ((peak_q * response + 128) >> 8), 16)

            for touched in sorted({position // BLOCK for position, _ in span}):
                maxima[touched], positions[touched] = self.block_maximum(half, touched, length)
        return found

    # ----------------------------------------------------------------------
    # Records
    # ----------------------------------------------------------------------

    @staticmethod
    def snapshot_record(number, length, bins_i, bins_q, mark_err):
        words = ((bins_i & 0xFFFF) << 16) | (bins_q & 0xFFFF)
        status = ((number & 0xFFFF) << 16) | (mark_err << 14) | (int(number != 0) << 13) \
            | (number % SET_LENGTH)
        beats = []
        count = snapshot_beats_for(length)
        for beat in range(count - 1):
            beats.append((0, (int(words[2 * beat]) << 32) | int(words[2 * beat + 1])))
        upper = int(words[length - 1]) << 32 if length % 2 else 0
        beats.append((1, upper | status))
        return beats

    @staticmethod
    def path_record(length, found):
        count = paths_for(length)
        beats = []
        for number in range(count):
            data = number << 16
            if number < len(found):
                peak, peak_i, peak_q, peak_power = found[number]
                data |= (peak_i & 0xFFFF) << 48
                data |= (peak_q & 0xFFFF) << 32
                data |= peak << 22
                data |= 1 << 15
                data |= (peak_power >> 19) & 0x1FFF
            beats.append((int(number == count - 1), data))
        return beats

    @staticmethod
    def doppler_record(bank, valid, start, bank_i, bank_q):
        beats = []
        head = (valid << 63) | (bank << 59) | (start << 48)
        for index in range(len(bank_i)):
            data = head | ((int(bank_i[index]) & 0xFFFFFF) << 24) | (int(bank_q[index]) & 0xFFFFFF)
            beats.append((int(index == len(bank_i) - 1), data))
        return beats

    # ----------------------------------------------------------------------
    # Run
    # ----------------------------------------------------------------------

    def run(self, data, marks, changes=(), resp_writes=()):
        """Records for the valid samples `data` with their `marks`.

        The samples must end at a period boundary. Every record of every
        complete period is returned, in order per kind. The path record of
        a snapshot that a RESP write may meet is the one whose passes all
        used the response before it, and the others are in path_choices.
        """
        settings = self.settings
        data = np.asarray(data, dtype=np.int64)
        marks = np.asarray(marks, dtype=bool)
        total = len(data)
        records = Records()

        length_changes, code_changes, word_changes = settle(changes)

        delay_i = np.zeros(MAX_BINS + total, dtype=np.int64)
        delay_q = np.zeros(MAX_BINS + total, dtype=np.int64)

        # before alignment
        aligned = np.flatnonzero(marks)
        start = int(aligned[0]) if len(aligned) else total
        phase = 0
        frequency = settings.nco_freq % PHASE_MOD
        phases = (phase + frequency * np.arange(start)) % PHASE_MOD
        delay_i[MAX_BINS:MAX_BINS + start], delay_q[MAX_BINS:MAX_BINS + start] = \
            derotate(data[:start], phases)
        phase = (phase + frequency * start) % PHASE_MOD

        writes = sorted(resp_writes, key=lambda write: write.first)
        for before, after in zip(writes, writes[1:]):
            if not before.first <= before.last < after.first <= after.last:
                raise ValueError("RESP writes must meet separate snapshots")
        response = settings.resp

        length = settings.code_len
        code = settings.code_sel
        code_generation = 0
        adj = 0
        adj_after = []
        first_path = []
        mark_err = 0
        window_start = 0
        window = 0
        bank_i = np.zeros((BANKS, 0), dtype=np.int64)
        bank_q = np.zeros((BANKS, 0), dtype=np.int64)
        set_members = []
        weight = self.weights(code, length)

        number = 0
        while start < total:
            # settings of this period
            if number in length_changes:
                length = length_changes[number]
            if number in code_changes:
                code = code_changes[number]
                code_generation += 1
                self.code_words.update(word_changes.get(number, {}))
            if number in length_changes or number in code_changes:
                weight = self.weights(code, length)
            if not MIN_LENGTH <= length <= MAX_LENGTH:
                raise ValueError(f"code length {length} is outside {MIN_LENGTH} to {MAX_LENGTH}")
            if start + length > total:
                raise ValueError(f"samples end inside period {number}")

            # derotation
            adj_now = adj_after[number - 2] if number >= 2 else 0
            frequency = (settings.nco_freq + adj_now) % PHASE_MOD
            phases = (phase + frequency * np.arange(length)) % PHASE_MOD
            stop = start + length
            delay_i[MAX_BINS + start:MAX_BINS + stop], delay_q[MAX_BINS + start:MAX_BINS + stop] = \
                derotate(data[start:stop], phases)
            phase = (phase + frequency * length) % PHASE_MOD

            # alignment check
            chip_marks = marks[start:stop]
            if not chip_marks[0] or chip_marks[1:].any():
                mark_err = 1

            # matched filter and combiner
            psum_i = self.correlate(delay_i, start, length, weight)
            psum_q = self.correlate(delay_q, start, length, weight)
            bins_i = psum_i.sum(axis=0) >> 2
            bins_q = psum_q.sum(axis=0) >> 2
            half = number % 2
            self.half[half, 0, :length] = bins_i
            self.half[half, 1, :length] = bins_q
            maxima = np.zeros(BLOCKS, dtype=np.int64)
            positions = np.zeros(BLOCKS, dtype=np.int64)
            for block in range((length + BLOCK - 1) // BLOCK):
                maxima[block], positions[block] = self.block_maximum(half, block, length)

            records.snapshot += self.snapshot_record(number, length, bins_i, bins_q, mark_err)

            # Doppler accumulator
            phase_in_set = number % SET_LENGTH
            if phase_in_set == 0:
                if number >= 2 and first_path[number - 2] is not None:
                    window_start = (first_path[number - 2] - settings.lead) % length
                window = window_for(length)
                set_members = []
            if phase_in_set < BANKS:
                index = (window_start + np.arange(window)) % length
                value_i = bins_i[index]
                value_q = bins_q[index]
                if phase_in_set == 0:
                    bank_i = np.zeros((BANKS, window), dtype=np.int64)
                    bank_q = np.zeros((BANKS, window), dtype=np.int64)
                for bank in range(BANKS):
                    term_i, term_q = rotate((bank * phase_in_set) % BANKS, value_i, value_q)
                    bank_i[bank] += term_i
                    bank_q[bank] += term_q
                set_members.append((number != 0, length, code_generation))
            else:
                bank = phase_in_set - BANKS
                valid = int(len(set_members) == BANKS
                            and all(clean for clean, _, _ in set_members)
                            and len({member[1:] for member in set_members}) == 1)
                records.doppler += self.doppler_record(bank, valid, window_start,
                                                       bank_i[bank], bank_q[bank])

            # path extraction, done in the next period
            while writes and number > writes[0].last:
                response = writes.pop(0).resp
            count = paths_for(length)
            if writes and writes[0].first <= number:
                saved = self.half[half].copy()
                outcomes = []
                for old_passes in range(count + 1):
                    self.half[half] = saved
                    found = self.extract(half, length, maxima.copy(), positions.copy(),
                                         [response] * old_passes + [writes[0].resp] * (count - old_passes))
                    outcomes.append(self.path_record(length, found))
                records.path_choices[number] = outcomes
            else:
                found = self.extract(half, length, maxima, positions, [response] * count)
            records.path += self.path_record(length, found)
            first_path.append(found[0][0] if found else None)

            # tracking loop
            if settings.track_en and number >= 1 and found and self.snapshots[-1].paths:
                previous = self.snapshots[-1].paths[0]
                cross = previous[1] * found[0][2] - previous[2] * found[0][1]
                adj = sat(adj + (cross >> (20 + settings.loop_shift)), 20)
            adj_after.append(adj)

            self.snapshots.append(SnapshotInfo(number, length, code, bins_i, bins_q,
                                               psum_i, psum_q, found, adj, mark_err))
            start = stop
            number += 1
        return records
