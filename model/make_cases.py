#!/usr/bin/env python3
# Moretonbay-DPD test vector generator

import argparse
import random
import sys
import textwrap
from dataclasses import dataclass
from pathlib import Path

import dpd_model as dm
import program as pg

REPOSITORY = Path(__file__).resolve().parent.parent
CASES_DIRECTORY = REPOSITORY / "tests" / "cases"
END_OF_WRITES = "FFFF00000000"
END_OF_GROUPS = 0xFFFF
SMALLEST_GAP = 7


@dataclass
class Case:
    name: str
    set_index: int
    words: list
    layer_words: list
    delays: list
    groups: list
    summary: str
    observable: set = None


# ring writes

def config_writes(case):
    writes = []
    for tile in range(dm.ANTENNAS):
        writes.append((dm.WEIGHT_ADDR, tile << 8 | case.set_index << 5))
        for word in case.words[tile]:
            writes.append((dm.WEIGHT_LOW, word & 0xFFFFFFFF))
            writes.append((dm.WEIGHT_HIGH, word >> 32))
    for layer_index, layer_word in enumerate(case.layer_words):
        writes.append((dm.layer_address(case.set_index, layer_index), layer_word))
    own = sum(delay << (8 * k) for k, delay in enumerate(case.delays[:4]))
    neighbour = case.delays[4] | case.delays[5] << 8
    writes.append((dm.taps_own_address(case.set_index), own))
    writes.append((dm.taps_neighbour_address(case.set_index), neighbour))
    writes.append((dm.CONTROL, case.set_index))
    return writes


def expected_outputs(case, model_class=dm.DpdModel):
    registers = dm.RegisterFile()
    for address, data in config_writes(case):
        status = registers.write(address, data)
        if status != dm.STATUS_OK:
            raise RuntimeError(f"{case.name}: write {address:04X} answered {status}")
    model = model_class(registers)
    result = model.run(dm.stream_from_gaps(case.groups))
    if len(result.taken) != len(case.groups) or result.lost:
        raise RuntimeError(f"{case.name}: {len(result.taken)} of {len(case.groups)} groups taken")
    return [output.data for output in result.outputs], model


def case_files(case, outputs):
    writes = [f"{address:04X}{data:08X}" for address, data in config_writes(case)]
    writes.append(END_OF_WRITES)

    # The gap is written as 8 digits (a 32-bit number below 0x10000), so that a
    # line has the 72 digits that the testbench reads.
    inputs = [f"{gap:08X}{data:064X}" for gap, data in case.groups]
    inputs.append(f"{END_OF_GROUPS:08X}" + "0" * 64)

    expected = [f"{data:064X}" for data in outputs]
    return {
        f"{case.name}.cfg.hex": "\n".join(writes) + "\n",
        f"{case.name}.in.hex": "\n".join(inputs) + "\n",
        f"{case.name}.out.hex": "\n".join(expected) + "\n",
    }


# signals

def clamp16(value):
    return max(dm.SAMPLE_MIN, min(dm.SAMPLE_MAX, int(round(value))))


def band_limited(rng, count, rms, peak):
    """Smoothed uniform noise, scaled to an rms level and clipped at a peak, like a signal after crest-factor reduction."""
    kernel = [1, 8, 28, 56, 70, 56, 28, 8, 1]
    noise = [rng.random() * 2 - 1 for _ in range(count + len(kernel))]
    gain = sum(k * k for k in kernel) ** 0.5 / 3 ** 0.5
    values = []
    for n in range(count):
        value = sum(k * noise[n + j] for j, k in enumerate(kernel)) / gain
        values.append(clamp16(max(-peak, min(peak, value * rms))))
    return values


def line_rate_gaps(rng, count):
    """Gaps of 7 and 8 cycles averaging the 122.88 MSps line rate, with a few pauses and one full-rate burst."""
    clock_per_sample = 1062.5 / 122.88
    gaps = []
    position = 0.0
    burst = range(count // 2, count // 2 + 64)
    for n in range(count):
        if n in burst:
            gaps.append(SMALLEST_GAP)
            continue
        if n and n % 97 == 0:
            gaps.append(rng.choice([30, 45, 120, 300]))
            continue
        position += clock_per_sample
        spacing = int(position)
        position -= spacing
        gaps.append(max(SMALLEST_GAP, spacing - 1))
    return gaps


# cases

def biased_networks(rng):
    """12-4-4-2 networks near identity, each tile with its own gain, dead zones and memory terms."""
    networks = []
    for _ in range(dm.ANTENNAS):
        def small(size):
            return rng.uniform(-size, size)

        gain = rng.uniform(1.02, 1.2)
        first = [[small(0.08) for _ in range(dm.FEATURES)] for _ in range(4)]
        for neuron, (feature, sign) in enumerate([(0, 1), (0, -1), (1, 1), (1, -1)]):
            first[neuron][feature] = sign * gain
        first_biases = [small(0.03) for _ in range(4)]
        second = [[(1.0 if row == column else 0.0) + small(0.12) for column in range(4)] for row in range(4)]
        second_biases = [small(0.02) for _ in range(4)]
        third = [[1.0 + small(0.05), -1.0 + small(0.05), small(0.1), small(0.1)],
                 [small(0.1), small(0.1), 1.0 + small(0.05), -1.0 + small(0.05)]]
        third_biases = [small(0.01) for _ in range(2)]
        networks.append([pg.DenseLayer(first, first_biases, True),
                         pg.DenseLayer(second, second_biases, True),
                         pg.DenseLayer(third, third_biases, False)])
    return networks


def biased_case():
    rng = random.Random(0xB1A5)
    count = 512
    program = pg.compile_network(biased_networks(rng))
    streams = [(band_limited(rng, count, 6500, 23000), band_limited(rng, count, 6500, 23000))
               for _ in range(dm.ANTENNAS)]
    gaps = line_rate_gaps(rng, count)
    groups = []
    for n in range(count):
        samples = [(streams[a][0][n], streams[a][1][n]) for a in range(dm.ANTENNAS)]
        groups.append((gaps[n], dm.pack_group(samples)))
    return Case("biased", 1, program.words, program.layer_words(), [0, 1, 2, 4, 0, 0], groups,
                f"12-4-4-2 with biases and ReLU on the hidden layers, {program.length} words, "
                "band-limited I/Q at the line rate with pauses and a full-rate burst")


def history_case():
    rng = random.Random(0x4157)
    count = 560
    delays = [3, 64, 137, 200, 200, 171]
    networks = []
    for _ in range(dm.ANTENNAS):
        weights = [[rng.choice([-1, 1]) * rng.uniform(0.05, 0.3) for _ in range(dm.FEATURES)] for _ in range(2)]
        networks.append([pg.DenseLayer(weights, [rng.uniform(-0.1, 0.1) for _ in range(2)], False)])
    program = pg.compile_network(networks)
    groups = []
    for n in range(count):
        samples = [(rng.choice([-1, 1]) * rng.randrange(500, 14000), rng.choice([-1, 1]) * rng.randrange(500, 14000))
                   for _ in range(dm.ANTENNAS)]
        gap = rng.choice([20, 60, 250]) if n and n % 50 == 0 else SMALLEST_GAP
        groups.append((gap, dm.pack_group(samples)))
    return Case("history", 3, program.words, program.layer_words(), delays, groups,
                f"12-2 linear with biases, delays {', '.join(map(str, delays))}, traffic from group 0, "
                "so that every tap reads zero before its delay has passed and the history wraps twice")


# corners

def codes_with_exponents(exponents):
    return [sign | exponent << 3 | mantissa
            for sign in (0, 0x80) for exponent in exponents for mantissa in range(8)]


def magnitude(code):
    return abs(dm.E4M3_MULTIPLIER[code])


CORNER_LAYERS = [
    dm.Layer(terms=8, rounds=1, base=12, shift=31, relu=False, output=False),
    dm.Layer(terms=8, rounds=1, base=0, shift=0, relu=False, output=False),
    dm.Layer(terms=8, rounds=1, base=4, shift=9, relu=True, output=False),
    dm.Layer(terms=8, rounds=1, base=0, shift=2, relu=False, output=True),
]
CORNER_POOLS = [codes_with_exponents(range(13, 16)),
                codes_with_exponents(range(0, 5)),
                codes_with_exponents(range(5, 13))]
CORNER_BIAS_CODES = [codes_with_exponents(range(13, 16)),
                     [0x00, 0x80, 0x00, 0x80, 0x01, 0x81],
                     codes_with_exponents(range(2, 6))]
SMALL_WEIGHTS = dm.E4M3_MULTIPLIER[0x3F]
LARGE_WEIGHTS = dm.E4M3_MULTIPLIER[0x58]
CORNER_LEVELS = [4, 40, 300, 2500, 12000, 32767]


def corner_chunks(rng, pool, count):
    """Pool codes, each at least once, in groups of seven of similar magnitude and mixed sign."""
    codes = pool * (count * 7 // len(pool)) + rng.sample(pool, count * 7 % len(pool))
    codes.sort(key=lambda code: (magnitude(code), rng.random()))
    chunks = [codes[7 * k:7 * k + 7] for k in range(count)]
    rng.shuffle(chunks)
    return chunks


def hidden_sources(rng, layer_index, tile, chunk):
    """Entries read by words 1 to 7 of a hidden layer."""
    missing = {0: [8, 9], dm.ANTENNAS - 1: [10, 11]}.get(tile, [])
    if layer_index == 0:
        features = rng.sample(range(dm.FEATURES), 7)
        if missing and not set(features) & set(missing):
            features[0] = rng.choice(missing)
        return features

    # Later layers read no missing neighbour, whose zero would hide the weight.
    present = [entry for entry in range(dm.FEATURES) if entry not in missing]
    if layer_index == 1:
        return rng.sample(present, 3) + rng.sample(range(12, 16), 4)

    # Words 17 to 19 read entries 0 to 3 while they still hold the features.
    # Small weights also read the previous layer's results there at words 20
    # and 21. Only the largest weights read the shift-31 layer's results,
    # which stay within a few units.
    old = rng.sample(range(4), 3)
    largest = max(magnitude(code) for code in chunk)
    later = present[4:]
    if largest <= SMALL_WEIGHTS:
        return old + rng.sample(range(4), 2) + rng.sample(later, 2)
    if largest >= LARGE_WEIGHTS:
        return old + rng.sample(later, 2) + rng.sample(range(12, 16), 2)
    return old + rng.sample(later, 4)


def corners_case():
    rng = random.Random(0xC0DE)
    count = 560
    words = [[[0] * dm.SLOTS for _ in range(dm.BLOCK_WORDS)] for _ in range(dm.ANTENNAS)]

    # hidden layers: every slot takes seven codes of similar size from the layer's pool
    for layer_index, pool in enumerate(CORNER_POOLS):
        start = 8 * layer_index
        chunks = corner_chunks(rng, pool, dm.ANTENNAS * dm.SLOTS)
        for tile in range(dm.ANTENNAS):
            for slot in range(dm.SLOTS):
                chunk = chunks[tile * dm.SLOTS + slot]
                sources = hidden_sources(rng, layer_index, tile, chunk)

                # A bias entry carries a source index too, which the lane must ignore.
                code = rng.choice(CORNER_BIAS_CODES[layer_index])
                words[tile][start][slot] = code << 8 | rng.randrange(16) << 4 | 1

                # put the largest weights on the results of the shift-31 layer, the smallest operands
                terms = sorted(range(7), key=lambda term: (sources[term] < 12, rng.random()))
                for term, code in zip(terms, sorted(chunk, key=magnitude, reverse=True)):
                    words[tile][start + 1 + term][slot] = code << 8 | sources[term] << 4

    # output layer: each of I and Q adds two slots of every hidden layer, a quarter each
    for tile in range(dm.ANTENNAS):
        for slot in range(dm.SLOTS):
            first, second = (slot, slot + 2) if slot < 2 else rng.sample(range(4), 2)

            # A large weight on one feature drives Q of two tiles into saturation at high levels.
            if slot == 1 and tile in (3, 6):
                old_feature = rng.choice(codes_with_exponents([2]))
            else:
                old_feature = rng.choice([0x01, 0x81])
            entries = [
                rng.choice(codes_with_exponents([1, 2])) << 8 | (12 + first) << 4,
                0x01 << 8 | first << 4,
                0x01 << 8 | second << 4,
                old_feature << 8 | rng.randrange(4, 8) << 4,
                0x01 << 8 | (4 + first) << 4,
                0x01 << 8 | (4 + second) << 4,
                rng.choice([0x00, 0x80, 0x01, 0x81]) << 8 | 1,
                rng.choice(codes_with_exponents([1, 2])) << 8 | (12 + second) << 4,
            ]
            for term, entry in enumerate(entries):
                words[tile][24 + term][slot] = entry

    # inputs: runs of ten groups at one amplitude, from a few units to full scale
    groups = []
    level = CORNER_LEVELS[0]
    for n in range(count):
        if n % 10 == 0:
            level = rng.choice(CORNER_LEVELS)
        samples = []
        for _ in range(dm.ANTENNAS):
            pair = []
            for _ in range(2):
                if level == dm.SAMPLE_MAX and rng.random() < 0.3:
                    pair.append(rng.choice([dm.SAMPLE_MIN, dm.SAMPLE_MAX]))
                else:
                    pair.append(rng.randint(-level, level))
            samples.append(tuple(pair))
        gap = rng.choice([SMALLEST_GAP] * 6 + [8, 12, 26, 27, 28, 40, 95]) if n else SMALLEST_GAP
        groups.append((gap, dm.pack_group(samples)))

    tiles = [[dm.pack_word(entries) for entries in tile_words] for tile_words in words]
    layer_words = [layer.encode() for layer in CORNER_LAYERS]
    return Case("corners", 2, tiles, layer_words, [0, 1, 2, 3, 0, 0], groups,
                "four layers with shifts 31, 0, 9 and 2, every E4M3 code, bias entries with "
                "a source index, reads one word before and at the read-after-write distance, "
                "inputs in runs from a few units to full scale")


# carried entries

def carried_gaps(rng, count):
    """Lone groups, pairs and bursts at several rates, so that blocks of one to four groups alternate."""
    gaps = []
    while len(gaps) < count:
        pick = rng.random()
        if pick < 0.3:
            gaps.append(rng.choice([60, 95, 150]))
        elif pick < 0.5:
            gaps += [rng.choice([60, 95])] + [rng.choice([20, 24, 26, 27, 28, 30])]
        elif pick < 0.8:
            gaps += [rng.choice([40, 60])] + [rng.choice([SMALLEST_GAP, 8, 9])] * rng.randrange(2, 9)
        else:
            gaps += [SMALLEST_GAP, 9] * rng.randrange(2, 12)
    return gaps[:count]


def carried_case():
    rng = random.Random(0xCA77)
    count = 400
    layers = [
        dm.Layer(terms=3, rounds=1, base=12, shift=9, relu=False, output=False),
        dm.Layer(terms=9, rounds=1, base=0, shift=9, relu=False, output=True),
    ]
    words = []
    for tile in range(dm.ANTENNAS):
        entries = [[0] * dm.SLOTS for _ in range(dm.BLOCK_WORDS)]

        # Each slot of layer 0 keeps a share of its own entry from the block before,
        # then adds a feature and a bias.
        for slot in range(dm.SLOTS):
            keep = rng.choice(codes_with_exponents([5, 6]))
            entries[0][slot] = keep << 8 | (12 + slot) << 4
            entries[1][slot] = rng.choice(codes_with_exponents([4, 5, 6])) << 8 | rng.randrange(dm.FEATURES) << 4
            entries[2][slot] = rng.choice(codes_with_exponents([3, 4, 5])) << 8 | 1

        # The output layer reads entries 12 to 15 in words 3 to 6, before the
        # results of layer 0 are visible at word 7, and again in words 7 to 10.
        for slot in range(2):
            for term in range(8):
                code = rng.choice(codes_with_exponents([1, 2, 3]))
                entries[3 + term][slot] = code << 8 | (12 + (term + slot) % 4) << 4
            entries[11][slot] = rng.choice(codes_with_exponents([2, 3])) << 8 | 1
        words.append([dm.pack_word(word) for word in entries])

    groups = []
    for gap in carried_gaps(rng, count):
        level = rng.choice([300, 3000, 12000, 32767])
        samples = [(rng.randint(-level, level), rng.randint(-level, level)) for _ in range(dm.ANTENNAS)]
        groups.append((gap, dm.pack_group(samples)))
    return Case("carried", 4, words, [layer.encode() for layer in layers] + [0, 0], [0, 1, 5, 9, 0, 0], groups,
                "a hidden layer that reads entries 12 to 15 before it writes them, and an output "
                "layer that reads them before and after, with lone groups, pairs and bursts, so "
                "that every row carries its entries from block to block and idle rows update theirs")


CASES = [biased_case, corners_case, history_case, carried_case]


# coverage: model variants that a case must tell apart from the model

class Variant(dm.DpdModel):
    pass


class EarlyResult(Variant):
    raw_distance = dm.RAW_DISTANCE - 1


class LateResult(Variant):
    raw_distance = dm.RAW_DISTANCE + 1


class TiesUp(Variant):
    def round_shift(self, acc, shift):
        return (acc + (1 << shift >> 1)) >> shift


class Truncation(Variant):
    def round_shift(self, acc, shift):
        return acc >> shift


class ShortShift(Variant):
    def round_shift(self, acc, shift):
        return dm.round_half_even(acc, shift & 15)


class Wrapping(Variant):
    def clip(self, value):
        return dm.to_signed16(value)


class NoRelu(Variant):
    def relu(self, value):
        return value


class WrappedNeighbour(Variant):
    def neighbour(self, antenna):
        return antenna % dm.ANTENNAS


class BiasFullScale(Variant):
    bias_operand = dm.SAMPLE_MAX


class StaleHistory(Variant):
    def tap(self, group, delay, antenna):
        if antenna is not None and group - delay < 0:
            return (0x1234, -0x1234)
        return super().tap(group, delay, antenna)


class DelayPlusOne(Variant):
    def tap(self, group, delay, antenna):
        return super().tap(group, delay + 1, antenna)


class FreshHidden(Variant):
    def evaluate_row(self, program, layers, features, hidden):
        return super().evaluate_row(program, layers, features, (0,) * dm.HIDDEN_ENTRIES)


class IdleRowsKept(Variant):
    def compute_block(self, groups, image):
        saved = [[list(self.hidden[antenna][row]) for row in range(dm.ROWS)] for antenna in range(dm.ANTENNAS)]
        outputs = super().compute_block(groups, image)
        for antenna in range(dm.ANTENNAS):
            for row in range(len(groups), dm.ROWS):
                self.hidden[antenna][row] = saved[antenna][row]
        return outputs


class IdleRowsOnZero(Variant):
    def compute_block(self, groups, image):
        for antenna in range(dm.ANTENNAS):
            for row in range(len(groups), dm.ROWS):
                self.held[antenna][row] = [0] * dm.FEATURES
        return super().compute_block(groups, image)


VARIANTS = [
    (EarlyResult, "result visible at D = 4"),
    (LateResult, "result visible at D = 6"),
    (TiesUp, "ties rounded up"),
    (Truncation, "rounding by truncation"),
    (ShortShift, "shift taken modulo 16"),
    (Wrapping, "16-bit wrap instead of saturation"),
    (NoRelu, "ReLU ignored"),
    (WrappedNeighbour, "neighbours of antennas 0 and 7 wrap around"),
    (BiasFullScale, "bias operand 32767"),
    (StaleHistory, "taps before group 0 read a stale line"),
    (DelayPlusOne, "every delay one sample longer"),
    (FreshHidden, "entries 12 to 15 cleared at each block"),
    (IdleRowsKept, "rows without a group leave entries 12 to 15"),
    (IdleRowsOnZero, "rows without a group compute on zeros"),
]


REQUIRED_DETECTIONS = {
    "biased": [LateResult, TiesUp, NoRelu, WrappedNeighbour, BiasFullScale],
    "corners": [variant for variant, _ in VARIANTS
                if variant not in (FreshHidden, IdleRowsKept, IdleRowsOnZero)],
    "history": [StaleHistory, DelayPlusOne, WrappedNeighbour],
    "carried": [FreshHidden, IdleRowsKept, IdleRowsOnZero, EarlyResult, LateResult, WrappedNeighbour],
}


class CodeSwap(Variant):
    """Decodes one code as its neighbour with the other mantissa LSB."""
    code = None

    def multiplier(self, code):
        return dm.E4M3_MULTIPLIER[code ^ 1 if code == self.code else code]


def tile_outputs(model, set_index, tile, count):
    weight_set = model.registers.sets[set_index]
    layers = dm.table_layers(weight_set.layer_words)
    bank = model.registers.banks[tile][dm.BLOCK_WORDS * set_index:dm.BLOCK_WORDS * (set_index + 1)]
    program = model.decode_program(bank)
    delays = weight_set.delays()
    return [model.evaluate(program, layers, model.features(n, tile, delays)) for n in range(count)]


def observable_codes(case, model):
    """Codes whose one-LSB decode error changes at least one expected output."""
    codes_by_tile = [set() for _ in range(dm.ANTENNAS)]
    for tile, words in enumerate(case.words):
        for word in words:
            for entry in dm.unpack_word(word):
                codes_by_tile[tile].add(entry >> 8)
    count = len(case.groups)
    reference = [tile_outputs(model, case.set_index, tile, count) for tile in range(dm.ANTENNAS)]
    observable = set()
    for code in range(256):
        variant = CodeSwap(model.registers)
        variant.code = code
        variant.samples = model.samples
        for tile in range(dm.ANTENNAS):
            if code in codes_by_tile[tile] and tile_outputs(variant, case.set_index, tile, count) != reference[tile]:
                observable.add(code)
                break
    return observable


def coverage(case, outputs):
    detected = {}
    for variant, _ in VARIANTS:
        variant_outputs, _ = expected_outputs(case, variant)
        detected[variant] = sum(a != b for a, b in zip(outputs, variant_outputs))
    return detected


def event_counts(model):
    totals = {}
    for (_, event), number in model.stats.items():
        totals[event] = totals.get(event, 0) + number
    return totals


# files

def generate(case_builders=CASES):
    cases = []
    for builder in case_builders:
        case = builder()
        outputs, model = expected_outputs(case)
        cases.append((case, outputs, model))
    return cases


def readme(results):
    lines = [
        "Test vectors",
        "============",
        "",
        "The files in this folder are generated by ``model/make_cases.py`` from the reference",
        "model in ``model/dpd_model.py``. Do not edit them. To regenerate them after a change of",
        "the model or of a case, run ``python3 model/make_cases.py``, and commit the files with",
        "the change. ``python3 model/make_cases.py --check`` compares the files with what the",
        "generator gives, and ``python3 model/test_model.py`` runs them through the model.",
        "",
        "Each case has three files of hexadecimal lines, in the form that ``$readmemh`` reads:",
        "",
        "=================  ================================================================",
        "File               Lines",
        "=================  ================================================================",
        "``NAME.cfg.hex``   one ring write a line, 12 digits ``{address[15:0], data[31:0]}``,",
        "                   in order, ending with ``FFFF00000000``",
        "``NAME.in.hex``    one sample group a line, 72 digits: the gap as a 32-bit number",
        "                   (below ``0x10000``), then ``in_data[255:0]``, ending with gap",
        "                   ``FFFF`` and zero data",
        "``NAME.out.hex``   one line a group, 64 digits: the expected ``out_data[255:0]``",
        "=================  ================================================================",
        "",
        "The writes load the weights of every tile into an inactive set (``WEIGHT_ADDR`` once",
        "per tile, then ``WEIGHT_LOW`` and ``WEIGHT_HIGH`` for each of the 32 words), then the",
        "set's four ``LAYER`` words, ``TAPS_OWN`` and ``TAPS_NEIGHBOUR``, and last ``CONTROL``.",
        "Repeat a write that is answered busy until it is answered ok. Any other answer is a",
        "failure.",
        "",
        "Start the traffic as soon as the ``CONTROL`` write is answered ok. Before each group",
        "the inputs are idle (all ``in_valid`` low) for ``gap`` cycles, then the group is",
        "presented for one cycle with all eight valids high. Every gap is at least 7, so every",
        "group is taken, and line n is group n counted from the compute reset. Its output must",
        "appear exactly 94 cycles after the cycle in which it was presented.",
        "",
        "Cases",
        "-----",
        "",
        "=========  ===  ======  ============================================================",
        "Case       Set  Groups  Contents",
        "=========  ===  ======  ============================================================",
    ]
    for case, _, _, _ in results:
        rows = textwrap.wrap(case.summary, 60)
        lines.append(f"{case.name:<9}  {case.set_index:>3}  {len(case.groups):>6}  {rows[0]}")
        lines.extend(" " * 26 + row for row in rows[1:])
    lines += ["=========  ===  ======  ============================================================", ""]

    lines += [
        "Coverage",
        "--------",
        "",
        "The generator checks each case against variants of the model that carry one plausible",
        "design fault. The table gives the number of expected output groups that each variant",
        "changes. A zero means that the case cannot see that fault.",
        "",
    ]
    header = f"{'Variant':<46}" + "".join(f"  {case.name:>8}" for case, _, _, _ in results)
    rule = "=" * 46 + "".join("  " + "=" * 8 for _ in results)
    lines += [rule, header, rule]
    for variant, description in VARIANTS:
        row = f"{description:<46}"
        for _, _, _, detected in results:
            row += f"  {detected[variant]:>8}"
        lines.append(row)
    lines += [rule, ""]

    for case, _, events, _ in results:
        text = (f"In ``{case.name}`` the rounds of all tiles and groups give {events.get('tie', 0)} "
                f"rounding ties, {events.get('saturate_high', 0)} saturations at 32767, "
                f"{events.get('saturate_low', 0)} at -32768 and {events.get('relu', 0)} negative "
                "results cleared by ReLU.")
        if case.observable is not None:
            text += (" Decoding any one E4M3 code as its neighbour (mantissa LSB flipped) changes at "
                     f"least one expected output for {len(case.observable)} of the 256 codes.")
        lines += textwrap.wrap(text, 88) + [""]
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the test vectors into tests/cases.")
    parser.add_argument("--check", action="store_true", help="compare with the files instead of writing them")
    parser.add_argument("--directory", type=Path, default=CASES_DIRECTORY)
    arguments = parser.parse_args()

    stale = []
    results = []
    failed = False
    for case, outputs, model in generate():
        print(f"{case.name}: {len(case.groups)} groups, set {case.set_index}")
        for name, text in case_files(case, outputs).items():
            path = arguments.directory / name
            if arguments.check:
                if not path.exists() or path.read_text() != text:
                    stale.append(name)
            else:
                path.parent.mkdir(parents=True, exist_ok=True)
                path.write_text(text)
                print(f"  wrote {path}")
        if arguments.check:
            continue
        events = event_counts(model)
        print(f"  checking {len(VARIANTS)} model variants")
        detected = coverage(case, outputs)
        if case.name == "corners":
            print("  checking the decode of every E4M3 code")
            case.observable = observable_codes(case, model)
            missing = sorted(set(range(256)) - case.observable)
            print(f"  {len(case.observable)} of 256 codes observable" + (f", not {missing}" if missing else ""))
        results.append((case, outputs, events, detected))

        # hold each case to the faults it is there to show
        required = REQUIRED_DETECTIONS.get(case.name, [])
        missed = [description for variant, description in VARIANTS
                  if variant in required and not detected[variant]]
        if case.observable is not None and len(case.observable) < 256:
            missed.append("decode of every E4M3 code")
        for description in missed:
            print(f"  MISSED: {description}")
        failed = failed or bool(missed)

    if arguments.check:
        for name in stale:
            print(f"stale: {name}")
        print("vectors match the generator" if not stale else f"{len(stale)} files differ from the generator")
        return 1 if stale else 0

    path = arguments.directory / "README.rst"
    path.write_text(readme(results))
    print(f"wrote {path}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
