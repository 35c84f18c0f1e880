"""Bit-exact reference model of the Pontoon-LVD list Viterbi decoder."""

import math
from dataclasses import dataclass

STATES = 64
LIST_DEPTH = 3
METRIC_BITS = 9
START_PENALTY = 128
TAIL_BITS = 6
CRC_BITS = 16
FORWARD_POLY = 0x1021
RECIPROCAL_POLY = 0x0811
CRC_PRESET = 0xFFFF
MIN_STEPS = 32
MAX_STEPS = 256

RATE_NAMES = ("1/2", "2/3", "3/4", "5/6", "7/8")

# kept symbols per step as (c1, c2)
PATTERNS = (
    ((1, 1),),
    ((1, 1), (0, 1)),
    ((1, 1), (0, 1), (1, 0)),
    ((1, 1), (0, 1), (1, 0), (0, 1), (1, 0)),
    ((1, 1), (0, 1), (0, 1), (0, 1), (1, 0), (0, 1), (1, 0)),
)


def inverted_c2(rate):
    return 1 if rate == 0 else 0


def bit(value, index):
    return (value >> index) & 1


# Encoder and trellis

def encode(bits):
    state = 0
    pairs = []
    for u in bits:
        c1 = u ^ bit(state, 5) ^ bit(state, 4) ^ bit(state, 3) ^ bit(state, 0)
        c2 = u ^ bit(state, 4) ^ bit(state, 3) ^ bit(state, 1) ^ bit(state, 0)
        pairs.append((c1, c2))
        state = (u << 5) | (state >> 1)
    return pairs


def branch_label(state, predecessor_bit):
    c1 = bit(state, 5) ^ bit(state, 4) ^ bit(state, 3) ^ bit(state, 2) ^ predecessor_bit
    c2 = bit(state, 5) ^ bit(state, 3) ^ bit(state, 2) ^ bit(state, 0) ^ predecessor_bit
    return (c1 << 1) | c2


BRANCH_LABELS = tuple((branch_label(state, 0), branch_label(state, 1)) for state in range(STATES))


# Puncturing

def puncture(pairs, rate):
    pattern = PATTERNS[rate]
    invert = inverted_c2(rate)
    symbols = []
    for step, (c1, c2) in enumerate(pairs):
        keep_first, keep_second = pattern[step % len(pattern)]
        if keep_first:
            symbols.append(c1)
        if keep_second:
            symbols.append(c2 ^ invert)
    return symbols


def symbol_count(steps, rate):
    pattern = PATTERNS[rate]
    return sum(sum(pattern[step % len(pattern)]) for step in range(steps))


def beat_count(steps, rate):
    return (symbol_count(steps, rate) + 1) // 2


def depuncture(symbols, steps, rate):
    pattern = PATTERNS[rate]
    position = 0
    slots = []
    for step in range(steps):
        keep_first, keep_second = pattern[step % len(pattern)]
        pair = []
        for keep in (keep_first, keep_second):
            if keep and position < len(symbols):
                pair.append(symbols[position])
            else:
                pair.append(None)
            position += keep
        slots.append(tuple(pair))
    return slots


# CRC

def crc_register(bits, poly, register):
    for value in bits:
        feedback = (register >> 15) ^ value
        register = (register << 1) & 0xFFFF
        if feedback:
            register ^= poly
    return register


def crc16(bits):
    return crc_register(bits, FORWARD_POLY, CRC_PRESET)


def crc_bits(bits):
    value = crc16(bits)
    return [bit(value, 15 - index) for index in range(CRC_BITS)]


def forward_crc_passes(data):
    return crc_bits(data[:-CRC_BITS]) == list(data[-CRC_BITS:])


def reverse_crc_step(register, value):
    return crc_register((value,), RECIPROCAL_POLY, register)


def reverse_crc_passes(data):
    register = 0
    for index in range(len(data) - 1, -1, -1):
        register = reverse_crc_step(register, data[index] ^ (index < CRC_BITS))
    return register == 0


# Frames

def frame_inputs(payload):
    return list(payload) + crc_bits(payload) + [0] * TAIL_BITS


def data_length(steps):
    return steps - TAIL_BITS


def payload_length(steps):
    return steps - TAIL_BITS - CRC_BITS


def transmit(payload, rate):
    return puncture(encode(frame_inputs(payload)), rate)


# Channel

def quantize(level):
    # The scale of 7.5 maps the noiseless levels -1 and +1 to 0 and 15.
    return min(15, max(0, math.floor(7.5 * level + 8.0)))


def channel(bits, sigma, rng):
    symbols = []
    for value in bits:
        level = 1.0 if value else -1.0
        if sigma > 0:
            level += rng.gauss(0.0, sigma)
        symbols.append(quantize(level))
    return symbols


# Beats

def to_beats(symbols):
    beats = []
    for index in range(0, len(symbols), 2):
        second = symbols[index + 1] if index + 1 < len(symbols) else 0
        beats.append(symbols[index] | (second << 4))
    return beats


def from_beats(beats, count):
    symbols = []
    for beat in beats:
        symbols.append(beat & 15)
        symbols.append(beat >> 4)
    return symbols[:count]


# Branch metrics

def confidence(symbol):
    return abs(2 * symbol - 15) >> 1


def symbol_metric(symbol, hypothesis):
    if symbol is None or hypothesis == symbol >> 3:
        return 0
    return confidence(symbol)


def step_metrics(first, second, rate):
    invert = inverted_c2(rate)
    return tuple(
        symbol_metric(first, label >> 1) + symbol_metric(second, (label & 1) ^ invert)
        for label in range(4)
    )


def branch_metrics(symbols, steps, rate):
    return [step_metrics(first, second, rate) for first, second in depuncture(symbols, steps, rate)]


# List ACS

class ListAcs:
    """Metric registers of all 64 states. A metric width of 0 gives plain integers."""

    def __init__(self, metric_bits=None, penalty=None, depth=None):
        self.metric_bits = METRIC_BITS if metric_bits is None else metric_bits
        self.penalty = START_PENALTY if penalty is None else penalty
        self.depth = LIST_DEPTH if depth is None else depth
        self.mask = (1 << self.metric_bits) - 1 if self.metric_bits else -1
        self.lists = self.start_lists()

    def start_lists(self):
        lists = [[self.penalty & self.mask] * self.depth for _ in range(STATES)]
        lists[0][0] = 0
        return lists

    def better(self, first, second):
        if self.metric_bits:
            return bit((first - second) & self.mask, self.metric_bits - 1) == 1
        return first < second

    def candidates(self, state, metrics):
        base = 2 * (state & 31)
        label_zero, label_one = BRANCH_LABELS[state]
        zero = [(value + metrics[label_zero]) & self.mask for value in self.lists[base]]
        one = [(value + metrics[label_one]) & self.mask for value in self.lists[base + 1]]
        return zero, one

    def merge(self, zero, one):
        merged = []
        word = 0
        next_zero = next_one = 0
        for rank in range(self.depth):
            if self.better(one[next_one], zero[next_zero]):
                merged.append(one[next_one])
                word |= 1 << rank
                next_one += 1
            else:
                merged.append(zero[next_zero])
                next_zero += 1
        return merged, word

    def step(self, metrics, last=False):
        merged_lists = []
        words = []
        for state in range(STATES):
            merged, word = self.merge(*self.candidates(state, metrics))
            merged_lists.append(merged)
            words.append(word)
        self.lists = self.start_lists() if last else merged_lists
        return words


def source_rank(word, rank):
    predecessor_bit = bit(word, rank)
    lower = word & ((1 << rank) - 1)
    ones = bin(lower).count("1")
    return predecessor_bit, ones if predecessor_bit else rank - ones


# Traceback

def trace(rows, start_rank):
    """Walks the decision rows from the last step down and returns the inputs and the CRC register."""
    steps = len(rows)
    state = 0
    rank = start_rank
    inputs = [0] * steps
    register = 0
    for row in range(steps - 1, -1, -1):
        inputs[row] = bit(state, 5)
        if row < data_length(steps):
            register = reverse_crc_step(register, inputs[row] ^ (row < CRC_BITS))
        predecessor_bit, rank = source_rank(rows[row][state], rank)
        state = ((state & 31) << 1) | predecessor_bit
    return inputs, register


def pack_bytes(bits):
    packed = []
    for index in range(0, len(bits), 8):
        chunk = list(bits[index:index + 8]) + [0] * (8 - len(bits[index:index + 8]))
        packed.append(sum(value << (7 - position) for position, value in enumerate(chunk)))
    return packed


def output_length(steps):
    return (data_length(steps) + 7) // 8


WINNER_NONE = 4
WINNER_CUT = 5


@dataclass
class FrameResult:
    candidates: list
    passes: list
    winner: int
    failed: bool
    output: list


def decode(symbols, steps, rate, depth=None):
    """Decodes one frame from its received symbols. Fewer symbols than the frame needs mean a cut frame."""
    acs = ListAcs(depth=depth)
    cut = len(symbols) < symbol_count(steps, rate)
    rows = []
    for index, metrics in enumerate(branch_metrics(symbols, steps, rate)):
        rows.append(acs.step(metrics, last=index == steps - 1))

    candidates = []
    passes = []
    for rank in range(acs.depth):
        inputs, register = trace(rows, rank)
        candidates.append(inputs[:data_length(steps)])
        passes.append(register == 0)

    if cut:
        winner = WINNER_CUT
    else:
        winner = next((rank for rank in range(acs.depth) if passes[rank]), WINNER_NONE)
    chosen = candidates[winner] if winner < acs.depth else candidates[0]
    return FrameResult(candidates, passes, winner, winner >= acs.depth, pack_bytes(chosen))
