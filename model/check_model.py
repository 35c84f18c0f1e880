"""Self-checks of the reference model. Exits non-zero when any check fails."""

import argparse
import random
import sys

import lvd_model as model

FAULTS = {
    "forward-poly": ("FORWARD_POLY", 0x8005),
    "reverse-poly": ("RECIPROCAL_POLY", model.FORWARD_POLY),
    "penalty-20": ("START_PENALTY", 20),
    "penalty-250": ("START_PENALTY", 250),
    "compare-8bit": ("METRIC_BITS", 8),
    "rank-kept": ("source_rank", lambda word, rank: (model.bit(word, rank), rank)),
}


def plant(name):
    constant, value = FAULTS[name]
    saved = getattr(model, constant)
    setattr(model, constant, value)
    return constant, saved


def random_bits(rng, count):
    return [rng.getrandbits(1) for _ in range(count)]


def string_bits(text):
    return [int(value) for character in text.encode() for value in format(character, "08b")]


# Examples given in the specification

def check_examples():
    problems = []
    if model.crc16(string_bits("123456789")) != 0x29B1:
        problems.append("CRC of '123456789' is not 0x29B1")
    if (model.symbol_count(256, 4), model.beat_count(256, 4)) != (293, 147):
        problems.append("256 steps at 7/8 do not give 293 symbols in 147 beats")
    if [model.source_rank(0b010, rank) for rank in range(3)] != [(0, 0), (1, 0), (0, 1)]:
        problems.append("decision word 0b010 does not map as in the example")
    data = [0] * 248 + [1, 1]
    packed = model.pack_bytes(data)
    if len(packed) != model.output_length(256) or len(packed) != 32 or packed[-1] != 0xC0:
        problems.append("256 steps do not pack into 32 bytes ending in b248 and b249")
    for state in range(model.STATES):
        for predecessor_bit in (0, 1):
            predecessor = 2 * (state & 31) + predecessor_bit
            inputs = [model.bit(predecessor, index) for index in range(6)]
            pair = model.encode(inputs + [model.bit(state, 5)])[-1]
            if ((pair[0] << 1) | pair[1]) != model.branch_label(state, predecessor_bit):
                problems.append("encoder and trellis labels disagree at state %d" % state)
    return not problems, "; ".join(problems) or "CRC known answer, 7/8 symbol count, decision word, packing, trellis labels"


# (a) reverse CRC against forward CRC

def corrupted_frames(rng, count):
    for _ in range(count):
        steps = rng.randint(model.MIN_STEPS, model.MAX_STEPS)
        payload = random_bits(rng, model.payload_length(steps))
        data = payload + model.crc_bits(payload)
        kind = rng.randrange(5)
        if kind == 1:
            for _ in range(rng.randint(1, 4)):
                data[rng.randrange(len(data))] ^= 1
        elif kind == 2:
            start = rng.randrange(len(data) - 20)
            for index in range(start, start + rng.randint(2, 20)):
                data[index] ^= rng.getrandbits(1)
        elif kind == 3:
            data = random_bits(rng, len(data))
        elif kind == 4:
            data[rng.randrange(model.CRC_BITS)] ^= 1
        yield steps, data


def check_crc(frames, traced):
    rng = random.Random(11)
    counts = {True: 0, False: 0}
    for steps, data in corrupted_frames(rng, frames):
        forward = model.forward_crc_passes(data)
        if model.reverse_crc_passes(data) != forward:
            return False, "reverse register disagrees on a frame of %d steps" % steps
        counts[forward] += 1
    for steps, data in corrupted_frames(rng, traced):
        symbols = model.puncture(model.encode(data + [0] * model.TAIL_BITS), 0)
        result = model.decode([15 * value for value in symbols], steps, 0)
        if result.candidates[0] != data:
            return False, "noiseless decoding of a frame of %d steps lost its data" % steps
        if result.passes[0] != model.forward_crc_passes(data):
            return False, "tracer CRC disagrees on a frame of %d steps" % steps
        counts[result.passes[0]] += 1
    if min(counts.values()) == 0:
        return False, "the frames did not exercise both verdicts"
    return True, "%d frames (%d traced by the decoder), %d pass, %d fail" % (
        frames + traced, traced, counts[True], counts[False])


# (b) modulo bound

STEP_METRIC_MAX = 14
GAP_STEPS = 6
FILL_STEPS = 8
BEST_GAP_LIMIT = GAP_STEPS * STEP_METRIC_MAX
LIST_WIDTH_LIMIT = FILL_STEPS * STEP_METRIC_MAX


class BoundReport:
    def __init__(self):
        self.frames = 0
        self.steps = 0
        self.spread = 0
        self.best_gap = 0
        self.list_width = 0
        self.problem = None


def check_bound_frame(metrics_sequence, report):
    modulo = model.ListAcs()
    exact = model.ListAcs(metric_bits=0)
    half = 1 << (modulo.metric_bits - 1)
    real = [[False] * model.LIST_DEPTH for _ in range(model.STATES)]
    real[0][0] = True
    steps = len(metrics_sequence)
    for index, metrics in enumerate(metrics_sequence):
        last = index == steps - 1

        # terms of the modulo bound, on the lists entering this step
        if index >= GAP_STEPS:
            gap = max(abs(exact.lists[state][0] - exact.lists[state + 1][0]) for state in range(0, model.STATES, 2))
            report.best_gap = max(report.best_gap, gap)
            if gap > BEST_GAP_LIMIT and report.problem is None:
                report.problem = "best metrics of two predecessors %d apart after %d steps" % (gap, index)
        if index >= FILL_STEPS:
            width = max(entries[-1] - entries[0] for entries in exact.lists)
            report.list_width = max(report.list_width, width)
            if width > LIST_WIDTH_LIMIT and report.problem is None:
                report.problem = "rank %d lies %d above rank 0 after %d steps" % (exact.depth - 1, width, index)

        for state in range(model.STATES):
            zero, one = exact.candidates(state, metrics)
            spread = max(zero + one) - min(zero + one)
            report.spread = max(report.spread, spread)
            if spread >= half and report.problem is None:
                report.problem = "merge spread %d at step %d" % (spread, index)
        modulo_words = modulo.step(metrics, last)
        exact_words = exact.step(metrics, last)
        masked = [[value & modulo.mask for value in entries] for entries in exact.lists]
        if (modulo_words != exact_words or modulo.lists != masked) and report.problem is None:
            report.problem = "modulo merge differs from integer merge at step %d" % index

        real = [
            [real[2 * (state & 31) + source][rank]
             for source, rank in (model.source_rank(exact_words[state], rank) for rank in range(model.LIST_DEPTH))]
            for state in range(model.STATES)
        ]
        for entries in real:
            if entries != sorted(entries, reverse=True) and report.problem is None:
                report.problem = "entry without real history ranked above a real one at step %d" % index
            if index >= 7 and not all(entries) and report.problem is None:
                report.problem = "entry without real history still listed after %d steps" % (index + 1)
        report.steps += 1
    report.frames += 1


def bound_inputs(rng, scale):
    for rate in range(len(model.RATE_NAMES)):
        for steps in (32, 77, 256)[:2 + scale]:
            sent = model.transmit(random_bits(rng, model.payload_length(steps)), rate)
            for sigma in (0.3, 0.7, 1.2, 3.0):
                yield steps, rate, model.channel(sent, sigma, rng)

            # full confidence against the sent path, then at random
            yield steps, rate, [0 if value else 15 for value in sent]
            yield steps, rate, [15 * rng.getrandbits(1) for _ in sent]

            # None is an erased symbol, weighed like a punctured one
            yield steps, rate, [None] * len(sent)
            runs = []
            while len(runs) < len(sent):
                length = rng.randint(1, 40)
                erased = rng.getrandbits(1)
                runs.extend(None if erased else (0 if value else 15) for value in sent[len(runs):len(runs) + length])
            yield steps, rate, runs

            # cut after a third of the symbols
            yield steps, rate, [0 if value else 15 for value in sent[:len(sent) // 3]]


def check_bound(scale):
    rng = random.Random(22)
    report = BoundReport()
    for steps, rate, symbols in bound_inputs(rng, scale):
        check_bound_frame(model.branch_metrics(symbols, steps, rate), report)
    limit = 1 << (model.METRIC_BITS - 1)
    summary = (
        "%d frames, %d steps at depth %d, largest predecessor gap %d (bound %d), rank %d width %d (bound %d), "
        "merge spread %d (limit %d)" % (
            report.frames, report.steps, model.LIST_DEPTH, report.best_gap, BEST_GAP_LIMIT, model.LIST_DEPTH - 1,
            report.list_width, LIST_WIDTH_LIMIT, report.spread, limit))
    if report.problem:
        return False, report.problem + "; " + summary
    return True, summary + ", modulo merge equals integer merge, penalised entries stay last"


# (c) noiseless decoding

def check_noiseless(lengths):
    rng = random.Random(33)
    frames = 0
    for rate in range(len(model.RATE_NAMES)):
        for steps in lengths:
            payload = random_bits(rng, model.payload_length(steps))
            data = model.frame_inputs(payload)[:model.data_length(steps)]
            symbols = [15 * value for value in model.transmit(payload, rate)]
            symbols = model.from_beats(model.to_beats(symbols), len(symbols))
            result = model.decode(symbols, steps, rate)
            if result.winner != 0 or result.candidates[0] != data or result.output != model.pack_bytes(data):
                return False, "rate %s, %d steps decodes to winner %d" % (
                    model.RATE_NAMES[rate], steps, result.winner)
            frames += 1
    return True, "%d frames at every rate, lengths %d to %d, rank 0 passes with the sent data" % (
        frames, lengths[0], lengths[-1])


# (e) traced candidates against list metrics

def path_metric(inputs, metrics_sequence):
    return sum(metrics[(c1 << 1) | c2] for (c1, c2), metrics in zip(model.encode(inputs), metrics_sequence))


def check_traceback(frames):
    rng = random.Random(44)
    ranks = [0] * model.LIST_DEPTH
    for _ in range(frames):
        steps = rng.randint(model.MIN_STEPS, 120)
        rate = rng.randrange(len(model.RATE_NAMES))
        payload = random_bits(rng, model.payload_length(steps))
        symbols = model.channel(model.transmit(payload, rate), rng.choice((0.5, 0.8, 1.2)), rng)
        metrics_sequence = model.branch_metrics(symbols, steps, rate)
        exact = model.ListAcs(metric_bits=0)
        for metrics in metrics_sequence:
            exact.step(metrics)
        result = model.decode(symbols, steps, rate)
        traced = [path_metric(candidate + [0] * model.TAIL_BITS, metrics_sequence) for candidate in result.candidates]
        if traced != exact.lists[0]:
            return False, "traced path metrics %s differ from list %s at %d steps, rate %s" % (
                traced, exact.lists[0], steps, model.RATE_NAMES[rate])
        if len({tuple(candidate) for candidate in result.candidates}) != model.LIST_DEPTH:
            return False, "two candidates trace the same path at %d steps" % steps
        if result.winner < model.LIST_DEPTH:
            ranks[result.winner] += 1
    return True, "%d noisy frames, each candidate's path metric equals its list entry, winners by rank %s" % (
        frames, ranks)


# (d) planted faults are caught

def check_faults():
    caught = []
    for name in ("penalty-20", "penalty-250", "compare-8bit"):
        constant, saved = plant(name)
        try:
            failing = []
            if not check_bound(scale=0)[0]:
                failing.append("b")
            if not check_noiseless(list(range(32, 257, 28)))[0]:
                failing.append("c")
            if not check_traceback(40)[0]:
                failing.append("e")
        finally:
            setattr(model, constant, saved)
        if not failing:
            return False, "%s is not caught" % name
        caught.append("%s by %s" % (name, "+".join(failing)))
    return True, "caught " + ", ".join(caught)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=sorted(FAULTS))
    parser.add_argument("--depth", type=int, choices=(2, 3, 4), default=model.LIST_DEPTH)
    arguments = parser.parse_args()
    model.LIST_DEPTH = arguments.depth
    if arguments.fault:
        plant(arguments.fault)
        print("planted fault %s" % arguments.fault)

    checks = (
        ("examples", check_examples),
        ("(a) reverse CRC", lambda: check_crc(4000, 200)),
        ("(b) modulo bound", lambda: check_bound(scale=1)),
        ("(c) noiseless", lambda: check_noiseless(list(range(model.MIN_STEPS, model.MAX_STEPS + 1)))),
        ("(d) faults", check_faults),
        ("(e) traceback", lambda: check_traceback(300)),
    )
    failures = 0
    for name, check in checks:
        passed, message = check()
        failures += not passed
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, message), flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
