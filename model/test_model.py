#!/usr/bin/env python3
# Moretonbay-DPD model self-checks

import random
import re
import sys
import traceback
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dpd_model as dm
import program as pg

REPOSITORY = Path(__file__).resolve().parent.parent
CASES_DIRECTORY = REPOSITORY / "tests" / "cases"
CASE_NAMES = ["biased", "corners", "history", "carried"]
ALL_VALID = (1 << dm.ANTENNAS) - 1


# helpers

def entry(code, source=0, bias=False):
    return code << 8 | source << 4 | int(bias)


def program_words(entries_by_word):
    """32 words from {word: [entry of slot 0, slot 1, ...]}."""
    return [dm.pack_word(entries_by_word.get(word, [])) for word in range(dm.BLOCK_WORDS)]


def run_one_program(words, layers, features):
    model = dm.DpdModel()
    return model.evaluate(model.decode_program(words), layers, features)


def configured_registers(set_index, words_per_tile, layers, delays=(0, 0, 0, 0, 0, 0)):
    registers = dm.RegisterFile()
    for tile in range(dm.ANTENNAS):
        registers.write(dm.WEIGHT_ADDR, tile << 8 | set_index << 5)
        for word in words_per_tile[tile]:
            assert registers.write(dm.WEIGHT_LOW, word & 0xFFFFFFFF) == dm.STATUS_OK
            assert registers.write(dm.WEIGHT_HIGH, word >> 32) == dm.STATUS_OK
    for index, layer_word in enumerate(list(layers) + [0] * (dm.LAYERS - len(layers))):
        assert registers.write(dm.layer_address(set_index, index), layer_word) == dm.STATUS_OK
    own = sum(delay << (8 * k) for k, delay in enumerate(delays[:4]))
    assert registers.write(dm.taps_own_address(set_index), own) == dm.STATUS_OK
    assert registers.write(dm.taps_neighbour_address(set_index), delays[4] | delays[5] << 8) == dm.STATUS_OK
    assert registers.write(dm.CONTROL, set_index) == dm.STATUS_OK
    return registers


def random_groups(rng, count, level=12000):
    return [[(rng.randint(-level, level), rng.randint(-level, level)) for _ in range(dm.ANTENNAS)]
            for _ in range(count)]


def random_network(rng, shape, relu_hidden=True):
    network = []
    for index in range(len(shape) - 1):
        inputs, neurons = shape[index], shape[index + 1]
        weights = [[rng.uniform(-0.6, 0.6) for _ in range(inputs)] for _ in range(neurons)]
        biases = [rng.uniform(-0.1, 0.1) for _ in range(neurons)]
        hidden = index < len(shape) - 2
        network.append(pg.DenseLayer(weights, biases, relu_hidden and hidden))
    return network


# E4M3

def test_e4m3_spot_values():
    assert dm.e4m3_value(0x08) == Fraction(1, 64)
    assert dm.e4m3_value(0x01) == Fraction(1, 512)
    assert dm.e4m3_value(0x07) == Fraction(7, 512)
    assert dm.e4m3_value(0x38) == 1
    assert dm.e4m3_value(0x7E) == 448
    assert dm.e4m3_value(0x7F) == 480
    assert dm.e4m3_value(0xFF) == -480
    assert dm.e4m3_value(0x00) == 0 and dm.e4m3_value(0x80) == 0
    assert dm.e4m3_value(0xB8) == -1


def test_e4m3_multiplier_table():
    for code in range(256):
        assert dm.E4M3_MULTIPLIER[code] == dm.e4m3_value(code) * 512


def test_e4m3_encode_round_trip():
    for code in range(0x7F):
        value = float(dm.e4m3_value(code))
        assert pg.e4m3_encode(value) == code
        if code:
            assert pg.e4m3_encode(-value) == code | 0x80


def test_e4m3_encode_ties_and_saturation():
    assert pg.e4m3_encode(1.0625) == 0x38
    assert pg.e4m3_encode(1.1875) == 0x3A
    assert pg.e4m3_encode(2.0 ** -10) == 0x00
    assert pg.e4m3_encode(3 * 2.0 ** -10) == 0x02
    assert pg.e4m3_encode(5 * 2.0 ** -10) == 0x02
    assert pg.e4m3_encode(456.0) == 0x7E
    assert pg.e4m3_encode(470.0) == 0x7E
    assert pg.e4m3_encode(1e6) == 0x7E
    assert pg.e4m3_encode(-1e6) == 0xFE
    assert pg.e4m3_encode(-2.0 ** -12) == 0x00


# rounding, saturation, ReLU

def test_round_half_even():
    cases = [(3, 1, 2), (5, 1, 2), (-3, 1, -2), (-5, 1, -2), (1, 1, 0), (-1, 1, 0),
             (6, 2, 2), (10, 2, 2), (14, 2, 4), (7, 2, 2), (-7, 2, -2), (123, 0, 123),
             (1 << 30, 31, 0), (3 << 30, 31, 2), ((1 << 30) + 1, 31, 1), (-(1 << 30), 31, 0)]
    for acc, shift, expected in cases:
        assert dm.round_half_even(acc, shift) == expected, (acc, shift)


def test_saturation_and_relu():
    # I and Q of the output layer take feature 0 times 448 and -448
    words = program_words({0: [entry(0x7E, 0), entry(0xFE, 0)]})
    layers = [dm.Layer(terms=1, rounds=1, shift=9, output=True)]
    assert run_one_program(words, layers, [1] + [0] * 11) == (448, -448)
    assert run_one_program(words, layers, [100] + [0] * 11) == (32767, -32768)
    assert run_one_program(words, layers, [-100] + [0] * 11) == (-32768, 32767)
    relu_layers = [dm.Layer(terms=1, rounds=1, shift=9, relu=True, output=True)]
    shift_zero = [dm.Layer(terms=1, rounds=1, shift=0, output=True)]
    assert run_one_program(program_words({0: [entry(0x01, 0)]}), shift_zero, [-32768] + [0] * 11) == (-32768, 0)
    assert run_one_program(words, relu_layers, [-100] + [0] * 11) == (0, 32767)


def test_bias_operand():
    # 1.0 on the bias operand gives 16384 at shift 9, whatever the source field
    words = program_words({0: [entry(0x38, 5, bias=True), entry(0x30, 15, bias=True)]})
    layers = [dm.Layer(terms=1, rounds=1, shift=9, output=True)]
    assert run_one_program(words, layers, [7] * 12) == (16384, 8192)


def test_accumulation_is_exact():
    # 32 terms of -32768 x -480 at shift 31, the largest sum the lanes can build
    words = program_words({w: [entry(0xFF, 0)] for w in range(32)})
    layers = [dm.Layer(terms=32, rounds=1, shift=31, output=True)]
    acc = 32 * 32768 * 480 * 512
    assert acc < 1 << 39
    assert run_one_program(words, layers, [-32768] + [0] * 11) == (dm.round_half_even(acc, 31), 0)


# read-after-write distance

def test_raw_old_and_new_value():
    # layer 0 writes 8192 into entry 0 at word 0; word 4 still reads the feature, word 5 the result
    words = program_words({
        0: [entry(0x30, bias=True)],
        4: [entry(0x38, 0)],
        5: [0, entry(0x38, 0)],
    })
    layers = [dm.Layer(terms=1, rounds=1, base=0, shift=9),
              dm.Layer(terms=6, rounds=1, shift=9, output=True)]
    dm.check_table(layers)
    assert run_one_program(words, layers, [1234] + [0] * 11) == (1234, 8192)


def test_raw_with_other_distance():
    class Early(dm.DpdModel):
        raw_distance = 4
    words = program_words({0: [entry(0x30, bias=True)], 4: [entry(0x38, 0)]})
    layers = [dm.Layer(terms=1, rounds=1, base=0, shift=9),
              dm.Layer(terms=6, rounds=1, shift=9, output=True)]
    model = Early()
    assert model.evaluate(model.decode_program(words), layers, [1234] + [0] * 11) == (8192, 0)


def test_hidden_entries_read_zero_before_any_write():
    words = program_words({0: [entry(0x38, 12), entry(0x38, 15)]})
    layers = [dm.Layer(terms=1, rounds=1, shift=9, output=True)]
    assert run_one_program(words, layers, [5] * 12) == (0, 0)
    model = dm.DpdModel()
    assert model.evaluate(model.decode_program(words), layers, [5] * 12, (700, 0, 0, -900)) == (700, -900)


def test_hidden_slots_without_neuron_write_zero():
    # round 0 writes entries 0 to 3; only slot 0 has a weight, slots 1 to 3 clear their entries
    words = program_words({0: [entry(0x30, bias=True)], 5: [entry(0x38, 1), entry(0x38, 0)]})
    layers = [dm.Layer(terms=1, rounds=1, base=0, shift=9),
              dm.Layer(terms=5, rounds=1, shift=9, output=True)]
    assert run_one_program(words, layers, [10, 20] + [0] * 10) == (0, 8192)


# layer table

def test_table_rules():
    good = [dm.Layer(13, 2), dm.Layer(6, 1, output=True)]
    dm.check_table(good)
    dm.check_table([dm.Layer(27, 1), dm.Layer(5, 1, output=True)])
    bad = [
        [dm.Layer(17, 2)],
        [dm.Layer(4, 1, output=True), dm.Layer(4, 1)],
        [dm.Layer(4, 2, output=True)],
        [dm.Layer(28, 1), dm.Layer(4, 1, output=True)],
    ]
    for layers in bad:
        try:
            dm.check_table(layers)
        except dm.InvalidTable:
            continue
        raise AssertionError(f"table accepted: {layers}")


def test_table_ends_at_empty_layer():
    words = [dm.Layer(13, 1, base=12, shift=17).encode(), 0, dm.Layer(4, 1, output=True).encode(), 0]
    assert len(dm.table_layers(words)) == 1
    assert dm.Layer.decode(dm.Layer(32, 15, 15, 31, True, True).encode()) == dm.Layer(32, 15, 15, 31, True, True)


# program generator

def test_12_4_4_2_fits_in_29_words():
    plans = pg.plan_shape((12, 4, 4, 2), True)
    assert sum(plan.words() for plan in plans) == 29
    assert [plan.terms for plan in plans] == [13, 8, 8]


def test_12_8_2_refused():
    try:
        pg.plan_shape((12, 8, 2), True)
    except pg.DoesNotFit as error:
        assert error.words == 35, error.words
        return
    raise AssertionError("12-8-2 with biases was accepted")


def test_compile_refuses_12_8_2():
    rng = random.Random(1)
    try:
        pg.compile_network(random_network(rng, (12, 8, 2)))
    except pg.DoesNotFit:
        return
    raise AssertionError("12-8-2 with biases compiled")


def test_fitting_shapes():
    shapes = dict(pg.fitting_shapes())
    print(f"    {len(shapes)} shapes fit")
    assert shapes[(12, 4, 4, 2)] == 29
    assert shapes[(12, 2)] == 13
    assert shapes[(12, 5, 2)] == 32
    assert (12, 8, 2) not in shapes and (12, 6, 2) not in shapes
    assert (12, 4, 4, 4, 2) not in shapes
    for shape, words in shapes.items():
        assert words <= dm.BLOCK_WORDS
        plans = pg.plan_shape(shape, True)
        layers = [dm.Layer(p.terms, p.rounds, p.base, 0, False, p.output) for p in plans]
        dm.check_table(layers)


def test_every_read_keeps_distance():
    for shape in [(12, 4, 4, 2), (12, 5, 2), (12, 1, 8, 2), (12, 2, 2, 3, 2), (12, 4, 1, 2, 2)]:
        plans = pg.plan_shape(shape, True)
        pg.verify_plans(plans)
        for index, plan in enumerate(plans[1:], start=1):
            previous = plans[index - 1]
            for round_index, order in enumerate(plan.order):
                for term, item in enumerate(order):
                    if item is None or item == pg.BIAS:
                        continue
                    word = plan.start + round_index * plan.terms + term
                    assert word >= previous.round_end(item // dm.SLOTS) + dm.RAW_DISTANCE


def test_quantized_network_close_to_float():
    rng = random.Random(7)
    networks = [random_network(rng, (12, 4, 4, 2)) for _ in range(dm.ANTENNAS)]
    program = pg.compile_network(networks)
    assert program.length == 29
    registers = configured_registers(1, program.words, program.layer_words())
    model = dm.DpdModel(registers)
    groups = random_groups(rng, 200, level=9000)
    result = model.run([(8 * n, ALL_VALID, dm.pack_group(samples)) for n, samples in enumerate(groups)])
    assert len(result.outputs) == len(groups)

    worst_exact = 0
    error_energy = 0.0
    signal_energy = 0.0
    for output in result.outputs:
        values = dm.unpack_group(output.data)
        for antenna in range(dm.ANTENNAS):
            features = model.features(output.group, antenna, [0] * 6)
            exact = pg.forward(pg.dequantize(program, antenna), features)
            ideal = pg.forward(networks[antenna], features)
            for got, want_exact, want_ideal in zip(values[antenna], exact, ideal):
                worst_exact = max(worst_exact, abs(got - want_exact))
                error_energy += (got - want_ideal) ** 2
                signal_energy += want_ideal ** 2
    relative = (error_energy / signal_energy) ** 0.5
    print(f"    worst error against the quantized weights {worst_exact:.2f} LSB, "
          f"rms error against the float weights {100 * relative:.2f} %")
    assert worst_exact <= 4
    assert relative < 0.05


# block formation

def block_sizes(cycles):
    return [len(block) for block in dm.form_blocks(cycles)]


def test_blocks_close_at_four_groups():
    assert dm.form_blocks([0, 8, 16, 24]) == [[0, 1, 2, 3]]
    assert block_sizes([0, 8, 16, 24, 32]) == [4, 1]
    assert block_sizes([8 * n for n in range(12)]) == [4, 4, 4]


def test_blocks_close_on_timeout():
    assert block_sizes([0]) == [1]
    assert block_sizes([0, 24]) == [2]
    assert block_sizes([0, 26]) == [2]
    assert block_sizes([0, 27]) == [1, 1]
    assert block_sizes([0, 100, 124, 300]) == [1, 2, 1]


def test_blocks_wait_for_running_block():
    # Every 10 cycles each block stays open until the running one nears its end,
    # which closes the first four with three groups and then every fourth with four.
    sizes = block_sizes([10 * n for n in range(43)])
    print(f"    block sizes {sizes}")
    assert sizes == [3, 3, 3, 3, 4, 3, 3, 3, 4, 3, 3, 3, 4, 1]


# block starts held for a weight word

# worst wait from take to block start, without holds and with them
WORST_START_WAIT = 39
WORST_HELD_START_WAIT = 40

# blocks of 1, 2, 3 and 4 groups that each case forms without a waiting word
CASE_BLOCK_SIZES = {
    "biased": [3, 1, 1, 126],
    "corners": [86, 71, 60, 38],
    "history": [1, 10, 1, 134],
    "carried": [53, 9, 47, 47],
}


class EveryCycle:
    def __contains__(self, cycle):
        return True


class WaitingFrom:
    def __init__(self, first):
        self.first = first

    def __contains__(self, cycle):
        return cycle >= self.first


def spaced_cycles(spacings, count, first=0):
    cycles = []
    for index in range(count):
        cycles.append(first)
        first += spacings[index % len(spacings)]
    return cycles


def random_stream(rng):
    """Take cycles at least GROUP_SPACING apart: even spacings, bursts, fixed patterns or a mix."""
    kind = rng.randrange(4)
    count = rng.randint(10, 100)
    if kind == 0:
        return spaced_cycles([rng.randint(8, 40) for _ in range(count)], count, rng.randint(0, 50))
    if kind == 1:
        cycles = []
        cycle = rng.randint(0, 50)
        while len(cycles) < count:
            spacing = rng.randint(8, 12)
            for _ in range(rng.randint(1, 8)):
                cycles.append(cycle)
                cycle += spacing
            cycle += rng.randint(0, 60)
        return cycles
    if kind == 2:
        spacings = rng.choice([[16], [32], [11, 11, 10], [8], [9], [10], [12, 8], [8, 8, 8, 30]])
        return spaced_cycles(spacings, count, rng.randint(0, 50))
    choices = [8, 8, 9, 10, 16, 20, 27, 28, 29, 30, 31, 32, 33, 38, 39, 40, 60]
    return spaced_cycles([rng.choice(choices) for _ in range(count)], count, rng.randint(0, 50))


def case_take_cycles(name):
    gaps = []
    for line in read_lines(CASES_DIRECTORY / f"{name}.in.hex"):
        if int(line[:8], 16) == 0xFFFF:
            break
        gaps.append((int(line[:8], 16), 0))
    return [cycle for cycle, _, _ in dm.stream_from_gaps(gaps)]


def worst_wait(cycles, schedule):
    return max(start - cycles[group] for start, block in zip(schedule.starts, schedule.blocks) for group in block)


def free_cycles(schedule, first, last):
    """Cycles from first to last in which no block reads the banks."""
    busy = set()
    for start in schedule.starts:
        busy.update(range(start, start + dm.BLOCK_WORDS))
    return [cycle for cycle in range(first, last + 1) if cycle not in busy]


def test_blocks_without_waiting_word_unchanged():
    for name, sizes in CASE_BLOCK_SIZES.items():
        cycles = case_take_cycles(name)
        schedule = dm.schedule_blocks(cycles)
        assert schedule.holds == []
        assert dm.form_blocks(cycles) == dm.form_blocks(cycles, waiting=()) == schedule.blocks
        assert dm.form_blocks(cycles, posts=[]) == schedule.blocks
        assert [sum(len(block) == rows for block in schedule.blocks) for rows in (1, 2, 3, 4)] == sizes, name
        print(f"    {name}: {len(schedule.blocks)} blocks as before")


def feeder_search(step=None):
    """Every state of block formation that legal input reaches from reset, with a weight
    word waiting or not in each cycle, found breadth first through step (dm.feeder_step).
    Returns the worst wait from take to start without holds and with them, and for the
    runs of cycles in which a word waits and the banks are read in every cycle: whether
    such a run can go on for ever through the start of a block of fewer than four groups,
    and how many such starts one run can hold at most."""
    step = step or dm.feeder_step
    ready = dm.GROUP_SPACING
    start = (dm.FeederState(), ready)
    worst = {False: 0, True: 0}
    edges = {}
    for holds in (False, True):
        seen = {start}
        frontier = [start]
        while frontier:
            following_frontier = []
            for state, since in frontier:
                for take in (False, True):
                    if take and since < ready:
                        continue
                    for word_waits in ((False, True) if holds else (False,)):
                        following, cycle = step(state, take, word_waits)
                        if cycle.started:
                            worst[holds] = max(worst[holds], state.ages[0])
                        target = (following, 1 if take else min(since + 1, ready))
                        if holds and word_waits and cycle.bank_read:
                            small = 0 < cycle.started < dm.ROWS
                            edges.setdefault((state, since), []).append((target, small))
                        if target not in seen:
                            seen.add(target)
                            following_frontier.append(target)
            frontier = following_frontier
        states = len(seen)

    # Runs in which the banks stay busy while a word waits follow the recorded edges.
    # Strongly connected parts (iterative Tarjan) hold the runs that can go on for ever.
    index = {}
    low = {}
    part = {}
    stack = []
    on_stack = set()
    counter = 0
    parts = 0
    for root in edges:
        if root in index:
            continue
        work = [(root, iter(edges.get(root, ())))]
        index[root] = low[root] = counter
        counter += 1
        stack.append(root)
        on_stack.add(root)
        while work:
            node, children = work[-1]
            advanced = False
            for target, _ in children:
                if target not in index:
                    index[target] = low[target] = counter
                    counter += 1
                    stack.append(target)
                    on_stack.add(target)
                    work.append((target, iter(edges.get(target, ()))))
                    advanced = True
                    break
                if target in on_stack:
                    low[node] = min(low[node], index[target])
            if advanced:
                continue
            work.pop()
            if work:
                low[work[-1][0]] = min(low[work[-1][0]], low[node])
            if low[node] == index[node]:
                while True:
                    member = stack.pop()
                    on_stack.discard(member)
                    part[member] = parts
                    if member == node:
                        break
                parts += 1
    endless_small = any(small and part.get(target) == part[node]
                        for node, targets in edges.items() for target, small in targets)

    # Tarjan numbers the parts so that edges run from higher to lower numbers.
    most = [0] * parts
    by_part = {}
    for node, targets in edges.items():
        by_part.setdefault(part[node], []).append(targets)
    for number in range(parts):
        for targets in by_part.get(number, ()):
            for target, small in targets:
                if target in part and part[target] != number:
                    most[number] = max(most[number], most[part[target]] + int(small))
                elif small:
                    most[number] = max(most[number], 1)
    return worst[False], worst[True], endless_small, max(most, default=0), states


def test_worst_wait_over_every_legal_input():
    # Exhaustive over legal input: groups at least GROUP_SPACING cycles apart in any
    # pattern, and a word waiting or not in each cycle.
    plain, held, endless_small, most_small, states = feeder_search()
    endless = ("also through such starts" if endless_small
               else "only while blocks of four groups run back to back")
    print(f"    {states} states: worst wait {plain} cycles without holds and {held} with them; "
          f"while a word waits, the banks stay busy through at most {most_small} start(s) of a block "
          f"of fewer than four groups outside endless runs, and for ever {endless}")
    assert (plain, held) == (WORST_START_WAIT, WORST_HELD_START_WAIT)
    assert not endless_small and most_small == 1


def test_hold_keeps_worst_wait():
    rng = random.Random(29)
    worst_plain = worst_held = holds = 0
    streams = 2000
    for _ in range(streams):
        cycles = random_stream(rng)
        plain = dm.schedule_blocks(cycles)
        worst_plain = max(worst_plain, worst_wait(cycles, plain))
        density = rng.random()
        waiting = {cycle for cycle in range(cycles[0], cycles[-1] + 100) if rng.random() < density}
        for held in (dm.schedule_blocks(cycles, waiting), dm.schedule_blocks(cycles, EveryCycle())):
            assert sorted(sum(held.blocks, [])) == list(range(len(cycles)))
            assert all(hold + 1 in held.starts for hold in held.holds)
            assert all(len(block) < dm.ROWS for start, block in zip(held.starts, held.blocks)
                       if start - 1 in held.holds)
            assert worst_wait(cycles, held) <= WORST_HELD_START_WAIT, cycles
            worst_held = max(worst_held, worst_wait(cycles, held))
            holds += len(held.holds)
    print(f"    {streams} streams, {holds} holds, worst wait {worst_plain} cycles without holds "
          f"and {worst_held} with them")
    assert worst_plain == WORST_START_WAIT and worst_held == WORST_HELD_START_WAIT


# steady rates without a free bank cycle, each after first gaps that set its phase
STEADY_PHASES = {
    (16,): [[], [12], [27], [28, 14], [29, 28], [27, 13]],
    (32,): [[], [14, 14], [27], [27, 31], [18, 11, 28], [29, 27]],
    (11, 11, 10): [[], [17], [27], [28, 19], [30, 27], [28, 28]],
}


def phased_cycles(first_gaps, spacings, count):
    gaps = list(first_gaps) + [spacings[index % len(spacings)] for index in range(count)]
    cycles = [0]
    for gap in gaps[:count - 1]:
        cycles.append(cycles[-1] + gap)
    return cycles


def test_hold_frees_a_bank_cycle():
    # At these rates blocks run back to back. A lone word lands within a block at every
    # phase, and words posted back to back keep landing while the stream runs.
    for spacings, phases in STEADY_PHASES.items():
        worst = 0
        fewest = None
        for first_gaps in phases:
            cycles = phased_cycles(first_gaps, spacings, 120)
            plain = dm.schedule_blocks(cycles)
            assert free_cycles(plain, plain.starts[2], cycles[-1]) == []
            for first in range(cycles[20], cycles[20] + 64):
                schedule = dm.schedule_blocks(cycles, WaitingFrom(first))
                worst = max(worst, free_cycles(schedule, first, first + 400)[0] - first)
            schedule = dm.schedule_blocks(cycles, EveryCycle())
            free = free_cycles(schedule, cycles[10], cycles[-1])
            gaps = max(later - earlier for earlier, later in zip(free, free[1:]))
            fewest = len(free) if fewest is None else min(fewest, len(free))
            assert gaps <= 2 * dm.BLOCK_WORDS + 1, (spacings, first_gaps, gaps)
            assert worst_wait(cycles, schedule) <= WORST_HELD_START_WAIT
        print(f"    spacings {', '.join(map(str, spacings))}: at {len(phases)} phases a lone word waits "
              f"at most {worst} cycles, and of words back to back at least {fewest} land while "
              f"{len(cycles) - 10} groups come")
        assert worst < dm.BLOCK_WORDS

    # At the full rate every block holds four groups, so no start is held before the
    # stream ends.
    cycles = spaced_cycles([dm.GROUP_SPACING], 60)
    schedule = dm.schedule_blocks(cycles, EveryCycle())
    print(f"    full rate: {len(schedule.holds)} holds, the first free bank cycle "
          f"{free_cycles(schedule, schedule.starts[0], cycles[-1] + 100)[0] - cycles[-1]} cycles after the last group")
    assert schedule.holds == []


def test_posts_hold_starts_and_land():
    # A post waits from its cycle until the first cycle without bank reads.
    cycles = spaced_cycles([16], 40)
    schedule = dm.schedule_blocks(cycles, posts=[300])
    plain = dm.schedule_blocks(cycles)
    assert free_cycles(plain, plain.starts[0], cycles[-1]) == []
    assert len(schedule.holds) == 1 and schedule.landed == schedule.holds
    assert 300 <= schedule.landed[0] < 300 + dm.BLOCK_WORDS
    later = [start for start in plain.starts if start >= schedule.holds[0]][0]
    assert schedule.starts[:plain.starts.index(later) + 1] == [
        start + int(start == later) for start in plain.starts if start <= later]

    # a post in an idle stretch lands at once, one in the last block when it ends, and
    # one while a word waits is refused
    assert dm.schedule_blocks(cycles, posts=[1000]).landed == [1000]
    assert dm.schedule_blocks(cycles, posts=[plain.starts[-1] + 1]).landed == [plain.starts[-1] + dm.BLOCK_WORDS]
    for second in (301, schedule.landed[0] + 3):
        try:
            dm.schedule_blocks(cycles, posts=[300, second])
        except dm.ModelScopeError:
            continue
        raise AssertionError(f"a post in cycle {second} was accepted")
    assert len(dm.schedule_blocks(cycles, posts=[300, schedule.landed[0] + 4]).landed) == 2


# carried window entries

# Layer 0 adds 2048 to entries 12 and 13 after reading them, and the output
# layer gives the values that the block found there.
COUNTING_WORDS = program_words({
    0: [entry(0x38, 12), entry(0x38, 13)],
    1: [entry(0x20, bias=True), entry(0x20, bias=True)],
    2: [entry(0x38, 12), entry(0x38, 13)],
})
COUNTING_LAYERS = [dm.Layer(terms=2, rounds=1, base=12, shift=9).encode(),
                   dm.Layer(terms=5, rounds=1, shift=9, output=True).encode()]


def counting_outputs(cycles, resets=()):
    registers = configured_registers(1, [COUNTING_WORDS] * dm.ANTENNAS, COUNTING_LAYERS)
    groups = random_groups(random.Random(8), len(cycles))
    stream = [(cycle, ALL_VALID, dm.pack_group(samples)) for cycle, samples in zip(cycles, groups)]
    model = dm.DpdModel(registers)
    result = model.run(stream, resets=resets)
    return [dm.unpack_group(output.data)[3] for output in result.outputs], model


def test_hidden_entries_carry_from_block_to_block():
    outputs, _ = counting_outputs([200 * n for n in range(5)])
    assert outputs == [(2048 * n, 2048 * n) for n in range(5)]

    # every row counts its own blocks, rows without a group too
    outputs, _ = counting_outputs([0, 8, 16, 24, 300, 600, 608, 616, 624])
    assert outputs == [(0, 0)] * 4 + [(2048, 2048)] + [(4096, 4096)] * 4


def test_weight_post_moves_block_boundaries():
    # Each block adds 2048 to entries 12 and 13 of every row, so an output counts the
    # blocks before its own. A post to set 2 holds a start, and a later block gathers
    # three groups.
    cycles = phased_cycles([27, 13], [16], 30)
    registers = configured_registers(1, [COUNTING_WORDS] * dm.ANTENNAS, COUNTING_LAYERS)
    stream = [(cycle, ALL_VALID, 0) for cycle in cycles]
    writes = [(90, dm.WEIGHT_ADDR, 2 << 5), (95, dm.WEIGHT_LOW, 0), (100, dm.WEIGHT_HIGH, 0)]
    result = dm.DpdModel(registers).run(stream, writes=writes)
    assert [status for _, _, status in result.write_status] == [dm.STATUS_OK] * 3
    found = [dm.unpack_group(output.data)[0][0] for output in result.outputs]
    for posts in ([100], []):
        blocks = dm.form_blocks(cycles, posts=posts)
        counted = [2048 * index for index, block in enumerate(blocks) for _ in block]
        assert (found == counted) == bool(posts), posts
    print(f"    block sizes {[len(block) for block in blocks]} without the post and "
          f"{[len(block) for block in dm.form_blocks(cycles, posts=[100])]} with it")


def test_compute_reset_clears_hidden_entries():
    cycles = [0, 200, 400, 1000, 1200]
    registers = configured_registers(1, [COUNTING_WORDS] * dm.ANTENNAS, COUNTING_LAYERS)
    model = dm.DpdModel(registers)
    stream = [(cycle, ALL_VALID, 0) for cycle in cycles]
    writes = [(900, address, data) for address, data in
              [(dm.layer_address(1, 0), COUNTING_LAYERS[0]), (dm.layer_address(1, 1), COUNTING_LAYERS[1]),
               (dm.CONTROL, 1)]]
    result = model.run(stream, resets=[(600, 700)], writes=writes)
    assert [(o.group, dm.unpack_group(o.data)[0]) for o in result.outputs] == [
        (0, (0, 0)), (1, (2048, 2048)), (2, (4096, 4096)), (0, (0, 0)), (1, (2048, 2048))]


def test_row_without_group_runs_on_its_last_features():
    # Layer 0 adds feature 0 to entry 12, and the output layer gives the old entry.
    words = program_words({
        0: [entry(0x38, 12)],
        1: [entry(0x38, 0)],
        2: [entry(0x38, 12)],
    })
    layers = [dm.Layer(terms=2, rounds=1, base=12, shift=9).encode(),
              dm.Layer(terms=5, rounds=1, shift=9, output=True).encode()]
    registers = configured_registers(1, [words] * dm.ANTENNAS, layers)
    groups = [[(100 * (n + 1), 0)] * dm.ANTENNAS for n in range(9)]
    cycles = [0, 8, 16, 24, 300, 600, 608, 616, 624]
    stream = [(cycle, ALL_VALID, dm.pack_group(samples)) for cycle, samples in zip(cycles, groups)]
    result = dm.DpdModel(registers).run(stream)
    found = [dm.unpack_group(output.data)[5][0] for output in result.outputs]

    # rows 1 to 3 ran the lone block on the features of groups 1 to 3
    assert found == [0, 0, 0, 0, 100, 100 + 500, 2 * 200, 2 * 300, 2 * 400]


# sample stream

def test_empty_set_gives_zero_at_latency():
    model = dm.DpdModel()
    groups = random_groups(random.Random(3), 3)
    stream = [(100, ALL_VALID, dm.pack_group(groups[0])), (200, ALL_VALID, dm.pack_group(groups[1]))]
    result = model.run(stream)
    assert [(o.cycle, o.group, o.data) for o in result.outputs] == [(194, 0, 0), (294, 1, 0)]


def test_framing_and_overrun():
    model = dm.DpdModel()
    data = dm.pack_group([(1, 2)] * dm.ANTENNAS)
    stream = [(0, ALL_VALID, data), (3, 0x0F, data), (5, ALL_VALID, data), (8, ALL_VALID, data),
              (15, ALL_VALID, data), (16, ALL_VALID, data), (17, 0x01, data), (30, 0, data)]
    result = model.run(stream)
    assert result.taken == [(0, 0), (8, 1), (16, 2)]
    assert model.registers.framing_errors == 2
    assert model.registers.overruns == 2
    assert model.registers.read(dm.HISTORY) == (dm.STATUS_OK, 3)


def test_history_and_neighbours_read_zero():
    model = dm.DpdModel()
    groups = random_groups(random.Random(4), 5)
    model.samples = groups
    delays = [0, 2, 3, 5, 1, 4]
    features = model.features(3, 0, delays)
    assert features[0:2] == list(groups[3][0])
    assert features[2:4] == list(groups[1][0])
    assert features[4:6] == list(groups[0][0])
    assert features[6:8] == [0, 0]
    assert features[8:10] == [0, 0]
    assert features[10:12] == [0, 0]
    features = model.features(4, 7, delays)
    assert features[8:10] == list(groups[3][6])
    assert features[10:12] == [0, 0]
    assert model.features(4, 3, delays)[10:12] == list(groups[0][4])


def test_compute_reset_in_traffic():
    words = program_words({0: [entry(0x38, 0), entry(0x38, 1)]})
    registers = configured_registers(2, [words] * dm.ANTENNAS, [dm.Layer(1, 1, shift=9, output=True).encode()])
    model = dm.DpdModel(registers)
    groups = random_groups(random.Random(5), 7)
    cycles = [0, 10, 20, 165, 170, 176, 200]
    stream = [(cycle, ALL_VALID, dm.pack_group(groups[k])) for k, cycle in enumerate(cycles)]

    # reset from cycle 110, released at edge 160: group 2 is lost, cycle 165 ignored, 176 an overrun
    result = model.run(stream, resets=[(110, 160)])
    assert [o.group for o in result.lost] == [2]
    assert [(o.cycle, o.group) for o in result.outputs] == [(94, 0), (104, 1), (264, 0), (294, 1)]
    assert result.outputs[0].data == dm.pack_group(groups[0])
    assert result.outputs[2].data == 0 and result.outputs[3].data == 0
    assert model.registers.control == 0
    assert model.registers.overruns == 1 and model.registers.framing_errors == 0


def test_set_switch_while_quiet():
    identity = program_words({0: [entry(0x38, 0), entry(0x38, 1)]})
    negate = program_words({0: [entry(0xB8, 0), entry(0xB8, 1)]})
    registers = configured_registers(1, [identity] * dm.ANTENNAS, [dm.Layer(1, 1, shift=9, output=True).encode()])
    for tile in range(dm.ANTENNAS):
        registers.write(dm.WEIGHT_ADDR, tile << 8 | 2 << 5)
        for word in negate:
            registers.write(dm.WEIGHT_LOW, word & 0xFFFFFFFF)
            registers.write(dm.WEIGHT_HIGH, word >> 32)
    registers.write(dm.layer_address(2, 0), dm.Layer(1, 1, shift=9, output=True).encode())
    sample = [(100, -200)] * dm.ANTENNAS
    stream = [(0, ALL_VALID, dm.pack_group(sample)), (100, ALL_VALID, dm.pack_group(sample))]

    model = dm.DpdModel(registers)
    result = model.run(stream, writes=[(50, dm.CONTROL, 2)])
    assert [dm.unpack_group(o.data)[0] for o in result.outputs] == [(100, -200), (-100, 200)]

    try:
        dm.DpdModel(registers).run(stream, writes=[(20, dm.CONTROL, 1)])
    except dm.ModelScopeError:
        return
    raise AssertionError("a switch 20 cycles after a group was accepted")


# registers

def test_register_writes():
    registers = dm.RegisterFile()
    assert registers.read(dm.ID) == (dm.STATUS_OK, 0x44504401)
    assert registers.write(dm.ID, 1) == dm.STATUS_ERROR
    assert registers.write(0x0007, 1) == dm.STATUS_ERROR
    assert registers.write(dm.layer_address(0, 0), dm.Layer(4, 1, output=True).encode()) == dm.STATUS_ERROR
    assert registers.write(dm.layer_address(1, 0), 33) == dm.STATUS_ERROR
    assert registers.write(dm.taps_own_address(1), 201) == dm.STATUS_ERROR
    assert registers.write(dm.taps_neighbour_address(1), 200 << 8) == dm.STATUS_OK

    # weight posts advance the word and wrap from 31 to 0
    registers.write(dm.WEIGHT_ADDR, 3 << 8 | 1 << 5 | 31)
    registers.write(dm.WEIGHT_LOW, 0x11112222)
    assert registers.write(dm.WEIGHT_HIGH, 0x33334444) == dm.STATUS_OK
    assert registers.banks[3][32 + 31] == 0x3333444411112222
    assert registers.read(dm.WEIGHT_ADDR) == (dm.STATUS_OK, 3 << 8 | 1 << 5)
    registers.write(dm.WEIGHT_ADDR, 0)
    assert registers.write(dm.WEIGHT_HIGH, 0) == dm.STATUS_ERROR

    # selection checks the new table
    assert registers.write(dm.layer_address(1, 0), dm.Layer(4, 2, output=True).encode()) == dm.STATUS_OK
    assert registers.write(dm.CONTROL, 1) == dm.STATUS_ERROR
    assert registers.write(dm.layer_address(1, 0), dm.Layer(4, 1, output=True).encode()) == dm.STATUS_OK
    assert registers.write(dm.CONTROL, 1) == dm.STATUS_OK
    assert registers.write(dm.layer_address(1, 1), 0) == dm.STATUS_ERROR


# shared constants

def test_constants_match_package():
    text = (REPOSITORY / "rtl" / "dpd_pkg.sv").read_text()
    values = {}
    for name, value in re.findall(r"localparam\s+[^=]*?\b(\w+)\s*=\s*([^;]+);", text):
        value = value.strip().replace("_", "")
        number = re.search(r"'s?([dh])([0-9A-Fa-f]+)$", value)
        if number:
            values[name] = int(number.group(2), 16 if number.group(1) == "h" else 10)
        elif value.isdigit():
            values[name] = int(value)
    expected = {
        "ANTENNAS": dm.ANTENNAS, "SLOTS": dm.SLOTS, "WINDOW_ENTRIES": dm.WINDOW_ENTRIES,
        "BLOCK_WORDS": dm.BLOCK_WORDS, "SETS": dm.SETS, "LAYERS": dm.LAYERS, "MAX_DELAY": dm.MAX_DELAY,
        "GROUP_SPACING": dm.GROUP_SPACING, "RAW_DISTANCE": dm.RAW_DISTANCE, "LATENCY": dm.LATENCY,
        "RESET_RELEASE": dm.RESET_RELEASE, "ACC_BITS": dm.ACC_BITS, "BIAS_OPERAND": dm.BIAS_OPERAND,
        "DEVICE_ID": dm.DEVICE_ID,
    }
    for name, value in expected.items():
        assert values.get(name) == value, f"{name}: package {values.get(name)}, model {value}"


# committed vectors

def read_lines(path):
    return [line.strip() for line in path.read_text().splitlines() if line.strip()]


def check_case_files(name):
    writes = read_lines(CASES_DIRECTORY / f"{name}.cfg.hex")
    inputs = read_lines(CASES_DIRECTORY / f"{name}.in.hex")
    expected = read_lines(CASES_DIRECTORY / f"{name}.out.hex")
    assert writes[-1] == "FFFF00000000"
    assert all(len(line) == 12 for line in writes)
    assert all(len(line) == 72 for line in inputs)
    assert all(len(line) == 64 for line in expected)

    registers = dm.RegisterFile()
    for line in writes[:-1]:
        assert registers.write(int(line[:4], 16), int(line[4:], 16)) == dm.STATUS_OK, line

    groups = []
    for line in inputs:
        gap = int(line[:8], 16)
        if gap == 0xFFFF:
            break
        assert dm.GROUP_SPACING - 1 <= gap < 0xFFFF
        groups.append((gap, int(line[8:], 16)))
    assert len(groups) == len(inputs) - 1 == len(expected)
    assert len(groups) <= 600

    result = dm.DpdModel(registers).run(dm.stream_from_gaps(groups))
    assert len(result.outputs) == len(groups)
    for output, line in zip(result.outputs, expected):
        assert output.data == int(line, 16), f"group {output.group}"


def test_case_biased_matches_model():
    check_case_files("biased")


def test_case_corners_matches_model():
    check_case_files("corners")


def test_case_history_matches_model():
    check_case_files("history")


def test_case_carried_matches_model():
    check_case_files("carried")


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    passed = failed = 0
    for name, function in tests:
        print(f"{name} ...", flush=True)
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc(limit=3)
        else:
            passed += 1
            print(f"PASS {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
