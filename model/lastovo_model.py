# Lastovo-LDPC reference model

import importlib
from dataclasses import dataclass, field

import numpy as np

BLOCK_COLUMNS = 128
CIRCULANT = 128
GROUPS = 4
ROWS_PER_GROUP = 4
BLOCK_ROWS = GROUPS * ROWS_PER_GROUP
ROW_WEIGHT = 32
PAYLOAD_COLUMNS = 112
VARIABLES = BLOCK_COLUMNS * CIRCULANT
CHECKS = BLOCK_ROWS * CIRCULANT
PAYLOAD_BITS = PAYLOAD_COLUMNS * CIRCULANT
MAX_RANK = CHECKS - (GROUPS - 1)

BEATS = 512
BEAT_CODES = 32
PAYLOAD_BEATS = 224
PAYLOAD_BEAT_BITS = 64

DRAIN = 12
REREAD = 8
WRITE_DELAY = 7
LOAD_BEAT_INTERVAL = 2

RESET_LLR_TABLE = 0x9BDF1357
RESET_OFFSET = 1
RESET_MAX_ITER = 16
RESET_GIVE_UP = 4

TOTAL_MIN = -64
TOTAL_MAX = 63
MAGNITUDE_MAX = 15

# Read-level spacing for a channel with symbols +1 and -1
READ_STEP = 0.0625


def residues(lanes):
    return CIRCULANT // lanes


# Gap rule

def gap_cycles(shift_a, first_a, shift_b, first_b, shared, lanes):
    res = residues(lanes)
    lowest = 0
    parities = set()
    for g in range(GROUPS):
        step = (first_b + shift_b[g] % res - first_a - shift_a[g] % res) % res
        parities.add(step % 2)

        # Apply the row rule
        if shared[g]:
            lowest = max(lowest, step + REREAD - res)

    # Apply the macro rule
    gap = lowest
    while gap < WRITE_DELAY and (len(parities) > 1 or gap % 2 not in parities):
        gap += 1
    return gap


def column_gap(code, column_a, first_a, column_b, first_b, lanes):
    shared = code.row[column_a] == code.row[column_b]
    return gap_cycles(code.shift[column_a], first_a, code.shift[column_b], first_b, shared, lanes)


def iteration_gaps(code, order, first, lanes):
    return [column_gap(code, order[p], first[p], order[p + 1], first[p + 1], lanes)
            for p in range(len(order) - 1)]


def iteration_cycles(code, order, first, lanes):
    return BLOCK_COLUMNS * residues(lanes) + sum(iteration_gaps(code, order, first, lanes)) + DRAIN


def load_gaps(code, lanes):
    order = list(range(BLOCK_COLUMNS))
    return iteration_gaps(code, order, [0] * BLOCK_COLUMNS, lanes)


def load_cycles(code, lanes):
    # Count from the first beat (cycle 0) through the judgement after load,
    # with a beat accepted every other cycle.
    res = residues(lanes)
    beats_per_column = BEATS // BLOCK_COLUMNS
    gaps = load_gaps(code, lanes)
    end = -1
    for b in range(BLOCK_COLUMNS):
        ready = LOAD_BEAT_INTERVAL * (beats_per_column * b + beats_per_column - 1) + 1
        start = ready if b == 0 else max(ready, end + 1 + gaps[b - 1])
        end = start + res - 1
    return end + DRAIN + 1


# GF(2) elimination

def pack_rows(dense):
    packed = np.packbits(np.asarray(dense, dtype=np.uint8), axis=1, bitorder="little")
    return packed.view("<u8").copy()


def gf2_rank(dense):
    rows = pack_rows(dense)
    height, words = rows.shape
    rank = 0
    for word in range(words):
        for bit in range(64):
            if rank == height:
                return rank
            column = (rows[rank:, word] >> np.uint64(bit)) & np.uint64(1)
            hits = np.flatnonzero(column) + rank
            if hits.size == 0:
                continue
            pivot = hits[0]
            if hits.size > 1:
                rows[hits[1:], word:] ^= rows[pivot, word:]
            if pivot != rank:
                rows[[rank, pivot]] = rows[[pivot, rank]]
            rank += 1
    return rank


# Code

class Code:
    def __init__(self, row, shift, ordinal):
        self.row = np.array(row, dtype=np.int64).reshape(BLOCK_COLUMNS, GROUPS)
        self.shift = np.array(shift, dtype=np.int64).reshape(BLOCK_COLUMNS, GROUPS)
        self.ordinal = np.array(ordinal, dtype=np.int64).reshape(BLOCK_COLUMNS, GROUPS)
        block_row = ROWS_PER_GROUP * np.arange(GROUPS)[None, :] + self.row
        j = np.arange(CIRCULANT)
        self.check = (block_row[:, :, None] * CIRCULANT
                      + (j[None, None, :] + self.shift[:, :, None]) % CIRCULANT)
        self._solver = None

    def parity_check(self, columns=None):
        columns = range(BLOCK_COLUMNS) if columns is None else list(columns)
        dense = np.zeros((CHECKS, len(columns) * CIRCULANT), dtype=np.uint8)
        j = np.arange(CIRCULANT)
        for position, b in enumerate(columns):
            for g in range(GROUPS):
                dense[self.check[b, g], position * CIRCULANT + j] = 1
        return dense

    def syndrome(self, bits):
        weights = np.broadcast_to(np.asarray(bits, dtype=np.int64).reshape(BLOCK_COLUMNS, 1, CIRCULANT),
                                  self.check.shape)
        counts = np.bincount(self.check.ravel(), weights=weights.ravel(), minlength=CHECKS)
        return counts.astype(np.int64) % 2

    def _build_solver(self):
        parity = self.parity_check(range(PAYLOAD_COLUMNS, BLOCK_COLUMNS))
        augmented = np.concatenate([parity, np.eye(CHECKS, dtype=np.uint8)], axis=1)
        rows = pack_rows(augmented)
        pivots = []
        for column in range(parity.shape[1]):
            word, bit = divmod(column, 64)
            column_bits = (rows[:, word] >> np.uint64(bit)) & np.uint64(1)
            candidates = np.flatnonzero(column_bits[len(pivots):]) + len(pivots)
            if candidates.size == 0:
                continue
            rank = len(pivots)
            pivot = candidates[0]
            if pivot != rank:
                rows[[rank, pivot]] = rows[[pivot, rank]]
            column_bits = (rows[:, word] >> np.uint64(bit)) & np.uint64(1)
            hits = np.flatnonzero(column_bits)
            hits = hits[hits != rank]
            rows[hits] ^= rows[rank]
            pivots.append(column)
        transform = np.unpackbits(rows.view(np.uint8), axis=1, bitorder="little")[:, parity.shape[1]:]
        self._solver = (np.array(pivots), transform[:len(pivots)], transform[len(pivots):])

    def encode(self, payload):
        if self._solver is None:
            self._build_solver()
        pivots, transform, null_rows = self._solver
        word = np.zeros(VARIABLES, dtype=np.uint8)
        word[:PAYLOAD_BITS] = payload
        target = self.syndrome(word).astype(bool)

        # Solve the parity part, leaving free parity bits at 0
        if (null_rows[:, target].sum(axis=1) % 2).any():
            raise ValueError("payload syndrome outside the span of the parity columns")
        parity = np.zeros(VARIABLES - PAYLOAD_BITS, dtype=np.uint8)
        parity[pivots] = transform[:, target].sum(axis=1) % 2
        word[PAYLOAD_BITS:] = parity
        return word


# Numbers

def llr_values(table):
    nibbles = np.array([(table >> (4 * i)) & 0xF for i in range(8)], dtype=np.int16)
    return np.where(nibbles >= 8, nibbles - 16, nibbles)


def status_word(iterations, unsat, converged, gave_up, frame_error):
    return ((iterations & 0xFF) | ((unsat & 0xFFF) << 8) | (int(converged) << 20)
            | (int(gave_up) << 21) | (int(frame_error) << 22))


@dataclass
class Result:
    hard: np.ndarray
    iterations: int
    unsat: int
    converged: bool
    gave_up: bool
    frame_error: bool
    counts: list = field(default_factory=list)

    @property
    def status(self):
        return status_word(self.iterations, self.unsat, self.converged, self.gave_up, self.frame_error)

    @property
    def payload(self):
        return self.hard[:PAYLOAD_BITS]


# Merge

def merge_pair(low, second, index, sec, own, magnitude):
    low, second, index, sec, magnitude = np.broadcast_arrays(low, second, index, sec, magnitude)
    named = index == own
    holds_min = named & ~sec
    holds_min2 = named & sec
    above_min2 = magnitude > second
    below_min = magnitude < low
    below_min2 = magnitude < second
    new_low = np.select([holds_min & ~above_min2, holds_min, holds_min2, below_min],
                        [magnitude, second, magnitude, magnitude], low)
    new_second = np.select([holds_min & ~above_min2, holds_min, holds_min2, below_min, below_min2],
                           [MAGNITUDE_MAX, magnitude, MAGNITUDE_MAX, low, magnitude], second)
    new_index = np.where(named | below_min | (below_min2 & sec), own, index)
    new_sec = np.select([holds_min, holds_min2, below_min], [above_min2, False, False], sec)
    return new_low, new_second, new_index, new_sec


# Decoder

class Decoder:
    def __init__(self, code, order):
        self.code = code
        self.order = [int(b) for b in order]
        if sorted(self.order) != list(range(BLOCK_COLUMNS)):
            raise ValueError("schedule order is not a permutation of the block columns")
        self.check = code.check
        self.own = code.ordinal[:, :, None].astype(np.int16)
        self.fresh = (code.ordinal == 0)[:, :, None]

    def _reset(self, codes, llr_table, offset):
        codes = np.asarray(codes, dtype=np.int64).reshape(BLOCK_COLUMNS, CIRCULANT)
        self.llr = llr_values(llr_table)[codes]
        self.offset = np.int16(offset & 0xF)
        self.summary_min = np.zeros(CHECKS, dtype=np.int16)
        self.summary_min2 = np.zeros(CHECKS, dtype=np.int16)
        self.summary_idx = np.zeros(CHECKS, dtype=np.int16)
        self.summary_sgn = np.zeros(CHECKS, dtype=bool)
        self.summary_par = np.zeros(CHECKS, dtype=bool)
        self.summary_sec = np.zeros(CHECKS, dtype=bool)
        self.edge_sign = np.zeros((BLOCK_COLUMNS, GROUPS, CIRCULANT), dtype=bool)
        self.hard = np.zeros((BLOCK_COLUMNS, CIRCULANT), dtype=bool)

    def _column(self, b, init):
        check = self.check[b]
        own = self.own[b]
        entry_min = self.summary_min[check]
        entry_min2 = self.summary_min2[check]
        entry_idx = self.summary_idx[check]
        entry_sgn = self.summary_sgn[check]
        entry_par = self.summary_par[check]
        entry_sec = self.summary_sec[check]

        # Rebuild check messages and the total
        if init:
            fresh = self.fresh[b]
            entry_min = np.where(fresh, np.int16(MAGNITUDE_MAX), entry_min)
            entry_min2 = np.where(fresh, np.int16(MAGNITUDE_MAX), entry_min2)
            entry_idx = np.where(fresh, np.int16(0), entry_idx)
            entry_sgn = entry_sgn & ~fresh
            entry_par = entry_par & ~fresh
            entry_sec = entry_sec & ~fresh
            old_sign = False
            old_hard = False
            total = self.llr[b]
            variable = np.broadcast_to(total, (GROUPS, CIRCULANT))
        else:
            old_sign = self.edge_sign[b]
            old_hard = self.hard[b]
            holds_min = (entry_idx == own) & ~entry_sec
            magnitude = np.maximum(np.where(holds_min, entry_min2, entry_min) - self.offset, 0)
            message = np.where(entry_sgn ^ old_sign, -magnitude, magnitude)
            total = np.maximum(np.minimum(self.llr[b] + message.sum(axis=0, dtype=np.int16), TOTAL_MAX),
                               TOTAL_MIN)
            variable = total - message
        new_hard = total < 0

        # Form variable messages
        new_sign = variable < 0
        new_magnitude = np.minimum(np.abs(variable), MAGNITUDE_MAX)

        # Merge into the summaries
        (self.summary_min[check], self.summary_min2[check], self.summary_idx[check],
         self.summary_sec[check]) = merge_pair(entry_min, entry_min2, entry_idx, entry_sec, own, new_magnitude)
        self.summary_sgn[check] = entry_sgn ^ old_sign ^ new_sign
        self.summary_par[check] = entry_par ^ old_hard ^ new_hard

        self.edge_sign[b] = new_sign
        self.hard[b] = new_hard

    def unsatisfied(self):
        return int(self.summary_par.sum())

    def decode(self, codes, llr_table=RESET_LLR_TABLE, offset=RESET_OFFSET,
               max_iter=RESET_MAX_ITER, give_up=RESET_GIVE_UP, frame_error=False):
        self._reset(codes, llr_table, offset)
        max_iter &= 0xFF
        give_up &= 0xFF

        # Load in natural order
        for b in range(BLOCK_COLUMNS):
            self._column(b, init=True)

        # Iterate and judge
        iteration = 0
        count = self.unsatisfied()
        counts = [count]
        best = count
        stale = 0
        converged = False
        gave_up = False
        while True:
            if count == 0:
                converged = True
                break
            if iteration == 0:
                best = count
            elif count < best:
                best = count
                stale = 0
            else:
                stale += 1
            if give_up != 0 and stale >= give_up:
                gave_up = True
                break
            if iteration >= max_iter:
                break
            for b in self.order:
                self._column(b, init=False)
            iteration += 1
            count = self.unsatisfied()
            counts.append(count)

        return Result(hard=self.hard.reshape(VARIABLES).astype(np.uint8), iterations=iteration,
                      unsat=count, converged=converged, gave_up=gave_up,
                      frame_error=bool(frame_error), counts=counts)


# Streams and framing

def frame_codes(codes, last_beat):
    codes = np.array(codes, dtype=np.uint8).reshape(VARIABLES)
    codes[(last_beat + 1) * BEAT_CODES:] = 0
    return codes


def input_beats(codes):
    codes = np.asarray(codes, dtype=np.uint8).reshape(BEATS, BEAT_CODES)
    bits = ((codes[:, :, None] >> np.arange(3, dtype=np.uint8)) & 1).reshape(BEATS, 3 * BEAT_CODES)
    packed = np.packbits(bits, axis=1, bitorder="little")
    return [int.from_bytes(row.tobytes(), "little") for row in packed]


def payload_beats(hard):
    bits = np.asarray(hard, dtype=np.uint8)[:PAYLOAD_BITS].reshape(PAYLOAD_BEATS, PAYLOAD_BEAT_BITS)
    packed = np.packbits(bits, axis=1, bitorder="little")
    return [int.from_bytes(row.tobytes(), "little") for row in packed]


# Channel

def transmit(bits, sigma, rng):
    symbols = 1.0 - 2.0 * np.asarray(bits, dtype=np.float64)
    return symbols + sigma * rng.standard_normal(symbols.shape)


def quantize(received, step=READ_STEP):
    return np.clip(3 - np.floor(np.asarray(received) / step), 0, 7).astype(np.uint8)


# Generated tables

def load_code():
    tables = importlib.import_module("lastovo_code")
    return Code(tables.ROW, tables.SHIFT, tables.ORDINAL)


def load_schedule():
    return importlib.import_module("lastovo_schedule")


def default_decoder():
    return Decoder(load_code(), load_schedule().ORDER)
