#!/usr/bin/env python3
# Moretonbay-DPD program generator

import argparse
import itertools
import math
import sys
from collections import deque
from dataclasses import dataclass
from fractions import Fraction

import dpd_model as dm

BIAS = "bias"
E4M3_MAX = 448.0
FULL_SCALE = 32768

# Python floats hold every E4M3 value exactly.
CODE_OF_VALUE = {float(dm.e4m3_value(code)): code for code in range(0x7F)}


class DoesNotFit(ValueError):
    def __init__(self, message, words=None):
        super().__init__(message)
        self.words = words


@dataclass
class DenseLayer:
    weights: list
    biases: list = None
    relu: bool = False

    @property
    def inputs(self):
        return len(self.weights[0])

    @property
    def neurons(self):
        return len(self.weights)


@dataclass
class LayerPlan:
    inputs: int
    neurons: int
    bias: bool
    output: bool
    start: int
    terms: int
    rounds: int
    order: list
    sources: list
    base: int = 0

    def round_end(self, round_index):
        return self.start + (round_index + 1) * self.terms - 1

    def words(self):
        return self.terms * self.rounds


@dataclass
class Program:
    plans: list
    layers: list
    words: list

    def layer_words(self):
        encoded = [layer.encode() for layer in self.layers]
        return encoded + [0] * (dm.LAYERS - len(encoded))

    @property
    def length(self):
        return sum(plan.words() for plan in self.plans)


# E4M3 encode

def e4m3_encode(value):
    """Round to the nearest E4M3 value, ties to even, and saturate at 448."""
    magnitude = abs(float(value))
    sign = 0x80 if value < 0 else 0
    if magnitude >= E4M3_MAX:
        return sign | 0x7E
    if magnitude < 2.0 ** -6:
        step = 2.0 ** -9
    else:
        step = 2.0 ** (math.frexp(magnitude)[1] - 4)
    quantized = round(magnitude / step) * step
    code = CODE_OF_VALUE[min(quantized, E4M3_MAX)]
    return sign | code if code else 0


# term order

def round_order(ready, start, bias):
    """Earliest-ready-first order of one round's terms, with None for a padding word."""
    order = [BIAS] if bias else []
    word = start + len(order)
    for index in sorted(range(len(ready)), key=lambda k: (ready[k], k)):
        while word < ready[index]:
            order.append(None)
            word += 1
        order.append(index)
        word += 1
    return order


def layer_writes(plan):
    writes = []
    for round_index in range(plan.rounds):
        visible = plan.round_end(round_index) + dm.RAW_DISTANCE
        for slot in range(dm.SLOTS):
            entry = (plan.base + dm.SLOTS * round_index + slot) % dm.WINDOW_ENTRIES
            writes.append((visible, entry))
    return writes


def layer_reads(plan):
    reads = []
    for round_index, order in enumerate(plan.order):
        for term, item in enumerate(order):
            if item is not None and item != BIAS:
                reads.append((plan.start + round_index * plan.terms + term, plan.sources[item]))
    return reads


def overwrites_input(plan):
    writes = layer_writes(plan)
    return any(entry == source and visible <= word
               for word, source in layer_reads(plan)
               for visible, entry in writes)


def plan_layer(inputs, neurons, bias, output, start, ready, sources, preferred_base):
    rounds = -(-neurons // dm.SLOTS)
    if output and rounds != 1:
        raise DoesNotFit(f"output layer of {neurons} neurons needs {rounds} rounds")

    # widen the rounds until every round's order fits
    terms = inputs + int(bias)
    while True:
        orders = [round_order(ready, start + r * terms, bias) for r in range(rounds)]
        longest = max(len(order) for order in orders)
        if longest <= terms:
            break
        terms = longest
    orders = [order + [None] * (terms - len(order)) for order in orders]
    plan = LayerPlan(inputs, neurons, bias, output, start, terms, rounds, orders, sources)
    if output:
        return plan

    # take the first base whose writes land after every read of the old value
    for offset in range(dm.WINDOW_ENTRIES):
        plan.base = (preferred_base + offset) % dm.WINDOW_ENTRIES
        if not overwrites_input(plan):
            return plan
    raise DoesNotFit(f"no destination for a hidden layer of {neurons} neurons")


def plan_shape(shape, biases=True):
    """Term order, rounds and destinations of a network shape (inputs, ..., outputs)."""
    if shape[0] != dm.FEATURES:
        raise DoesNotFit(f"the first layer takes {dm.FEATURES} inputs, not {shape[0]}")
    layer_count = len(shape) - 1
    if not 1 <= layer_count <= dm.LAYERS:
        raise DoesNotFit(f"{layer_count} layers, at most {dm.LAYERS}")
    if isinstance(biases, bool):
        biases = [biases] * layer_count

    plans = []
    start = 0
    ready = [0] * dm.FEATURES
    sources = list(range(dm.FEATURES))
    preferred_base = dm.FEATURES
    for index in range(layer_count):
        output = index == layer_count - 1
        plan = plan_layer(shape[index], shape[index + 1], biases[index], output,
                          start, ready, sources, preferred_base)
        plans.append(plan)
        start += plan.words()
        if start > dm.BLOCK_WORDS:
            needs = f"{start} words" if output else f"at least {start} words"
            raise DoesNotFit(f"{'-'.join(map(str, shape))} needs {needs}, more than {dm.BLOCK_WORDS}", start)
        if not output and plan.round_end(plan.rounds - 1) > dm.LAST_HIDDEN_WORD:
            raise DoesNotFit(f"hidden layer {index} ends at word {plan.round_end(plan.rounds - 1)}", start)
        ready = [plan.round_end(k // dm.SLOTS) + dm.RAW_DISTANCE for k in range(plan.neurons)]
        sources = [(plan.base + k) % dm.WINDOW_ENTRIES for k in range(plan.neurons)]
        preferred_base = (plan.base + dm.SLOTS * plan.rounds) % dm.WINDOW_ENTRIES

    verify_plans(plans)
    return plans


def shape_words(shape, biases=True):
    """Words that a shape needs, counted even past 32, or None where it cannot be placed."""
    try:
        return sum(plan.words() for plan in plan_shape(shape, biases))
    except DoesNotFit as error:
        return error.words


def verify_plans(plans):
    """Walk the program word by word and check that every term reads the value it means."""
    window = [("input", k) for k in range(dm.FEATURES)] + [None] * (dm.WINDOW_ENTRIES - dm.FEATURES)
    pending = deque()
    for layer_index, plan in enumerate(plans):
        for round_index, order in enumerate(plan.order):
            for term, item in enumerate(order):
                word = plan.start + round_index * plan.terms + term
                while pending and pending[0][0] <= word:
                    _, entry, tag = pending.popleft()
                    window[entry] = tag
                if item is None or item == BIAS:
                    continue
                expected = ("input", item) if layer_index == 0 else (layer_index - 1, item)
                found = window[plan.sources[item]]
                if found != expected:
                    raise AssertionError(f"word {word} reads {found}, not {expected}")
            if plan.output:
                continue
            visible = plan.round_end(round_index) + dm.RAW_DISTANCE
            for slot in range(dm.SLOTS):
                entry = (plan.base + dm.SLOTS * round_index + slot) % dm.WINDOW_ENTRIES
                pending.append((visible, entry, (layer_index, dm.SLOTS * round_index + slot)))


# shifts and weights

def best_shift(layer):
    """Largest output shift at which no weight, or bias on the 16384 operand, passes 448."""
    largest = max(abs(w) for row in layer.weights for w in row)
    if layer.biases is not None:
        largest = max(largest, max(2 * abs(b) for b in layer.biases))
    if largest == 0:
        return 9
    for shift in range(31, -1, -1):
        if largest * 2.0 ** (shift - 9) <= E4M3_MAX:
            return shift
    return 0


def compile_network(networks):
    """Weight words per tile and layer table for one network, or one network per tile."""
    if isinstance(networks[0], DenseLayer):
        networks = [networks] * dm.ANTENNAS
    if len(networks) != dm.ANTENNAS:
        raise ValueError(f"{len(networks)} networks for {dm.ANTENNAS} tiles")
    shape = (networks[0][0].inputs,) + tuple(layer.neurons for layer in networks[0])
    for network in networks:
        if (network[0].inputs,) + tuple(layer.neurons for layer in network) != shape:
            raise ValueError("every tile's network must have the same shape")
    biases = [any(network[k].biases is not None for network in networks) for k in range(len(shape) - 1)]
    relus = [networks[0][k].relu for k in range(len(shape) - 1)]
    if any(network[k].relu != relus[k] for network in networks for k in range(len(relus))):
        raise ValueError("every tile's network must use ReLU on the same layers")
    if shape[-1] > 2:
        raise DoesNotFit(f"{shape[-1]} outputs, the block gives I and Q")

    plans = plan_shape(shape, biases)
    shifts = [min(best_shift(network[k]) for network in networks) for k in range(len(plans))]
    layers = [dm.Layer(terms=plan.terms, rounds=plan.rounds, base=plan.base, shift=shift,
                       relu=relu, output=plan.output)
              for plan, shift, relu in zip(plans, shifts, relus)]
    dm.check_table(layers)

    tiles = []
    for network in networks:
        words = [[0] * dm.SLOTS for _ in range(dm.BLOCK_WORDS)]
        for plan, layer, dense in zip(plans, layers, network):
            scale = 2.0 ** (layer.shift - 9)
            for round_index, order in enumerate(plan.order):
                for term, item in enumerate(order):
                    word = plan.start + round_index * plan.terms + term
                    for slot in range(dm.SLOTS):
                        neuron = dm.SLOTS * round_index + slot
                        if neuron >= plan.neurons or item is None:
                            continue
                        if item == BIAS:
                            bias = dense.biases[neuron] if dense.biases is not None else 0.0
                            words[word][slot] = e4m3_encode(2 * bias * scale) << 8 | 1
                        else:
                            code = e4m3_encode(dense.weights[neuron][item] * scale)
                            words[word][slot] = code << 8 | plan.sources[item] << 4
        tiles.append([dm.pack_word(entries) for entries in words])
    return Program(plans, layers, tiles)


# float references

def dequantize(program, tile):
    """The network that a tile's words compute, in full-scale units."""
    network = []
    words = program.words[tile]
    for plan, layer in zip(program.plans, program.layers):
        scale = Fraction(2) ** (9 - layer.shift)
        weights = [[Fraction(0)] * plan.inputs for _ in range(plan.neurons)]
        biases = [Fraction(0)] * plan.neurons
        for round_index, order in enumerate(plan.order):
            for term, item in enumerate(order):
                entries = dm.unpack_word(words[plan.start + round_index * plan.terms + term])
                for slot in range(dm.SLOTS):
                    neuron = dm.SLOTS * round_index + slot
                    if neuron >= plan.neurons or item is None:
                        continue
                    value = dm.e4m3_value(entries[slot] >> 8) * scale
                    if item == BIAS:
                        biases[neuron] = value / 2
                    else:
                        weights[neuron][item] = value
        network.append(DenseLayer(weights, biases, layer.relu))
    return network


def forward(network, features):
    """Float output of a network for integer features, in integer sample units."""
    values = [value / FULL_SCALE for value in features]
    for layer in network:
        biases = layer.biases or [0.0] * layer.neurons
        values = [sum(w * x for w, x in zip(row, values)) + b for row, b in zip(layer.weights, biases)]
        if layer.relu:
            values = [max(v, 0) for v in values]
    return [float(v) * FULL_SCALE for v in values]


# shapes that fit

def fitting_shapes(largest_hidden=16):
    """Shapes 12-...-2 with biases, up to four layers, that fit one block, with their word counts."""
    found = []
    for hidden_layers in range(dm.LAYERS):
        for hidden in itertools.product(range(1, largest_hidden + 1), repeat=hidden_layers):
            shape = (dm.FEATURES,) + hidden + (2,)
            try:
                plans = plan_shape(shape, True)
            except DoesNotFit:
                continue
            found.append((shape, sum(plan.words() for plan in plans)))
    return found


def main():
    parser = argparse.ArgumentParser(description="List the network shapes that fit one weight set.")
    parser.add_argument("--shape", help="plan one shape instead, such as 12-4-4-2")
    arguments = parser.parse_args()

    if arguments.shape:
        shape = tuple(int(size) for size in arguments.shape.split("-"))
        try:
            plans = plan_shape(shape, True)
        except DoesNotFit as error:
            print(f"{arguments.shape}: does not fit: {error}")
            return 1
        for index, plan in enumerate(plans):
            print(f"layer {index}: words {plan.start}-{plan.start + plan.words() - 1}, "
                  f"T {plan.terms}, R {plan.rounds}, B {plan.base}")
        print(f"{arguments.shape}: {sum(plan.words() for plan in plans)} words")
        return 0

    shapes = fitting_shapes()
    print(f"shapes with biases that fit {dm.BLOCK_WORDS} words at D = {dm.RAW_DISTANCE}:")
    for shape, words in shapes:
        print(f"  {'-'.join(map(str, shape)):<14} {words:2d} words")
    print(f"{len(shapes)} shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
