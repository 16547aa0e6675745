# Moretonbay-DPD reference model

from collections import deque
from dataclasses import dataclass, field
from fractions import Fraction

# array and block
ANTENNAS = 8
ROWS = 4
SLOTS = 4
FEATURES = 12
HIDDEN_ENTRIES = 4
TAPS = 6
WINDOW_ENTRIES = 16
BLOCK_WORDS = 32
SETS = 8
LAYERS = 4
MAX_DELAY = 200
MAX_TERMS = 32
LAST_HIDDEN_WORD = 26

# timing in clk cycles
GROUP_SPACING = 8
RAW_DISTANCE = 5
LATENCY = 94
RESET_RELEASE = 6
GATHER_TIMEOUT = 27
CLOSE_AHEAD = 4

# The start of a block of fewer than four groups is held for a waiting weight
# word only while the block's oldest group has waited at most this long.
HOLD_AGE = 38

# arithmetic
BIAS_OPERAND = 16384
SAMPLE_MIN = -32768
SAMPLE_MAX = 32767
ACC_BITS = 40

# registers
DEVICE_ID = 0x44504401
HISTORY_LIMIT = 256
COUNTER_LIMIT = 65535
STATUS_OK = 0
STATUS_BUSY = 1
STATUS_ERROR = 2

ID = 0x0000
CONTROL = 0x0001
STATUS = 0x0002
FRAMING_ERRORS = 0x0003
OVERRUNS = 0x0004
MISSING_RESULTS = 0x0005
HISTORY = 0x0006
WEIGHT_ADDR = 0x0008
WEIGHT_LOW = 0x0009
WEIGHT_HIGH = 0x000A
CAPTURE_FIRST = 0x0010
CAPTURE_LAST = 0x001F
LAYER_BASE = 0x0100

# A set switch is only predictable while no block can be gathering, which is
# the case once the last taken group is this many cycles old.
SWITCH_QUIET = 32

# A set stays in use for about 80 cycles after it is deselected; writes to it
# inside this window have no defined outcome, so the model refuses them.
DESELECT_GUARD = 128


class InvalidTable(ValueError):
    pass


class ModelScopeError(RuntimeError):
    pass


def layer_address(set_index, layer_index):
    return LAYER_BASE + 8 * set_index + layer_index


def taps_own_address(set_index):
    return LAYER_BASE + 8 * set_index + 4


def taps_neighbour_address(set_index):
    return LAYER_BASE + 8 * set_index + 5


# E4M3 decode

def e4m3_fields(code):
    sign = (code >> 7) & 1
    exponent = (code >> 3) & 15
    mantissa = code & 7
    significand = 8 * (exponent != 0) + mantissa
    scale = max(exponent, 1)
    return sign, significand, scale


def e4m3_value(code):
    sign, significand, scale = e4m3_fields(code)
    value = significand * Fraction(2) ** (scale - 10)
    return -value if sign else value


def e4m3_multiplier(code):
    sign, significand, scale = e4m3_fields(code)
    multiplier = significand << (scale - 1)
    return -multiplier if sign else multiplier


# Term multiplier of every code in accumulator units of 2^-9.
E4M3_MULTIPLIER = tuple(e4m3_multiplier(code) for code in range(256))


# rounding and saturation

def round_half_even(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# layer table

@dataclass(frozen=True)
class Layer:
    terms: int
    rounds: int
    base: int = 0
    shift: int = 0
    relu: bool = False
    output: bool = False

    def encode(self):
        return (self.terms
                | self.rounds << 6
                | self.base << 10
                | self.shift << 14
                | int(self.relu) << 19
                | int(self.output) << 20)

    @classmethod
    def decode(cls, word):
        return cls(terms=word & 0x3F,
                   rounds=(word >> 6) & 0xF,
                   base=(word >> 10) & 0xF,
                   shift=(word >> 14) & 0x1F,
                   relu=bool((word >> 19) & 1),
                   output=bool((word >> 20) & 1))


def table_layers(layer_words):
    layers = []
    for word in layer_words:
        layer = Layer.decode(word)
        if layer.terms == 0 or layer.rounds == 0:
            break
        layers.append(layer)
    return layers


def check_table(layers):
    total = sum(layer.terms * layer.rounds for layer in layers)
    if total > MAX_TERMS:
        raise InvalidTable(f"{total} words, more than {MAX_TERMS}")
    word = 0
    for index, layer in enumerate(layers):
        if layer.output and index != len(layers) - 1:
            raise InvalidTable(f"layer {index} has the output flag but is not last")
        if layer.output and layer.rounds != 1:
            raise InvalidTable(f"output layer {index} has {layer.rounds} rounds")
        for _ in range(layer.rounds):
            word += layer.terms
            if not layer.output and word - 1 > LAST_HIDDEN_WORD:
                raise InvalidTable(f"hidden round of layer {index} ends at word {word - 1}")


# weight words

def split_entry(entry):
    return entry >> 8, (entry >> 4) & 0xF, entry & 1


def pack_word(entries):
    word = 0
    for slot, entry in enumerate(entries):
        word |= (entry & 0xFFFF) << (16 * slot)
    return word


def unpack_word(word):
    return [(word >> (16 * slot)) & 0xFFFF for slot in range(SLOTS)]


# sample groups

def pack_group(samples):
    data = 0
    for antenna, (i_value, q_value) in enumerate(samples):
        data |= ((i_value & 0xFFFF) << 16 | (q_value & 0xFFFF)) << (32 * antenna)
    return data


def unpack_group(data):
    samples = []
    for antenna in range(ANTENNAS):
        lane = (data >> (32 * antenna)) & 0xFFFFFFFF
        samples.append((to_signed16(lane >> 16), to_signed16(lane)))
    return samples


# configuration registers

@dataclass
class WeightSet:
    layer_words: list = field(default_factory=lambda: [0] * LAYERS)
    taps_own: int = 0
    taps_neighbour: int = 0

    def delays(self):
        own = [(self.taps_own >> (8 * k)) & 0xFF for k in range(4)]
        return own + [self.taps_neighbour & 0xFF, (self.taps_neighbour >> 8) & 0xFF]


class RegisterFile:
    def __init__(self):
        self.banks = [[0] * (SETS * BLOCK_WORDS) for _ in range(ANTENNAS)]
        self.reset()

    def reset(self):
        self.sets = [WeightSet() for _ in range(SETS)]
        self.control = 0
        self.weight_addr = 0
        self.weight_low = 0
        self.framing_errors = 0
        self.overruns = 0
        self.missing_results = 0
        self.history = 0
        self.deselected = {}

    def set_in_use(self, set_index, cycle):
        if set_index == self.control:
            return True
        since = self.deselected.get(set_index)
        if since is not None and cycle is not None and cycle - since < DESELECT_GUARD:
            raise ModelScopeError(f"write to set {set_index} {cycle - since} cycles after it was deselected")
        return False

    def write(self, address, data, cycle=None):
        data &= 0xFFFFFFFF

        # selection
        if address == CONTROL:
            new_set = data & 7
            try:
                check_table(table_layers(self.sets[new_set].layer_words))
            except InvalidTable:
                return STATUS_ERROR
            if new_set != self.control:
                self.deselected[self.control] = cycle
            self.control = new_set
            return STATUS_OK

        # counters
        if address == FRAMING_ERRORS:
            self.framing_errors = 0
            return STATUS_OK
        if address == OVERRUNS:
            self.overruns = 0
            return STATUS_OK
        if address == MISSING_RESULTS:
            self.missing_results = 0
            return STATUS_OK

        # weight window
        if address == WEIGHT_ADDR:
            self.weight_addr = data & 0x7FF
            return STATUS_OK
        if address == WEIGHT_LOW:
            self.weight_low = data
            return STATUS_OK
        if address == WEIGHT_HIGH:
            word_index = self.weight_addr & 0x1F
            set_index = (self.weight_addr >> 5) & 7
            tile = (self.weight_addr >> 8) & 7
            if self.set_in_use(set_index, cycle):
                return STATUS_ERROR
            self.banks[tile][BLOCK_WORDS * set_index + word_index] = data << 32 | self.weight_low
            self.weight_addr = (self.weight_addr & ~0x1F) | ((word_index + 1) & 0x1F)
            return STATUS_OK

        # layer tables and taps
        if LAYER_BASE <= address < LAYER_BASE + 8 * SETS:
            set_index = (address - LAYER_BASE) >> 3
            offset = (address - LAYER_BASE) & 7
            weight_set = self.sets[set_index]
            if offset < LAYERS:
                if (data & 0x3F) > MAX_TERMS or self.set_in_use(set_index, cycle):
                    return STATUS_ERROR
                weight_set.layer_words[offset] = data & 0x1FFFFF
                return STATUS_OK
            if offset in (4, 5):
                delays = [(data >> (8 * k)) & 0xFF for k in range(4 if offset == 4 else 2)]
                if max(delays) > MAX_DELAY or self.set_in_use(set_index, cycle):
                    return STATUS_ERROR
                if offset == 4:
                    weight_set.taps_own = data
                else:
                    weight_set.taps_neighbour = data & 0xFFFF
                return STATUS_OK
            return STATUS_ERROR

        if CAPTURE_FIRST <= address <= CAPTURE_LAST:
            raise ModelScopeError("the capture unit is not modelled")
        return STATUS_ERROR

    def read(self, address):
        if CAPTURE_FIRST <= address <= CAPTURE_LAST:
            raise ModelScopeError("the capture unit is not modelled")
        values = {
            ID: DEVICE_ID,
            CONTROL: self.control,
            STATUS: 0,
            FRAMING_ERRORS: self.framing_errors,
            OVERRUNS: self.overruns,
            MISSING_RESULTS: self.missing_results,
            HISTORY: self.history,
            WEIGHT_ADDR: self.weight_addr,
            WEIGHT_LOW: self.weight_low,
        }
        if address in values:
            return STATUS_OK, values[address]
        if LAYER_BASE <= address < LAYER_BASE + 8 * SETS:
            weight_set = self.sets[(address - LAYER_BASE) >> 3]
            offset = (address - LAYER_BASE) & 7
            if offset < LAYERS:
                return STATUS_OK, weight_set.layer_words[offset]
            if offset == 4:
                return STATUS_OK, weight_set.taps_own
            if offset == 5:
                return STATUS_OK, weight_set.taps_neighbour
        return STATUS_ERROR, 0


# block formation

@dataclass
class BlockSchedule:
    blocks: list = field(default_factory=list)
    starts: list = field(default_factory=list)
    holds: list = field(default_factory=list)
    landed: list = field(default_factory=list)


@dataclass(frozen=True)
class FeederState:
    """State of the feeder and the sequencer at the start of a cycle. ages holds, oldest
    first, how many cycles ago each group that has not yet started was taken."""
    ages: tuple = ()
    feed_rows: int = 0
    feed_closed: bool = False
    read_row: int = 0
    read_tap: int = 0
    read_previous: bool = False
    running: bool = False
    word: int = 0
    held: bool = False

    def idle(self):
        return not self.ages and not self.running and not self.read_previous


@dataclass(frozen=True)
class FeederCycle:
    started: int
    held: bool
    bank_read: bool


def feeder_step(state, take, word_waits):
    """One cycle of block formation: the state of the next cycle, and the number of groups
    of the block that starts in this cycle (0 if none), whether a start was held and
    whether the banks are read.

    The feeder closes the block that it gathers at four groups, or once its oldest group
    has waited GATHER_TIMEOUT cycles while the running block is at most CLOSE_AHEAD
    cycles from its end. It reads the six tap lines of each row in row order, one a
    cycle from the cycle after the group joined, and a cycle with a line write has no
    read. A closed block starts two cycles after its last read once the running block
    has issued its 32 words. Groups that come while a block is closed wait for the next.

    word_waits says that a posted weight word waits in the write buffer in this cycle.
    The start of a block of fewer than ROWS groups is then held for one cycle, which
    leaves the banks free for the word, when the block's oldest group has waited at most
    HOLD_AGE cycles. A group taken in the held cycle waits and joins the next block. A
    start is not held twice in a row, since the word is written in the held cycle.
    """
    ages = state.ages
    feed_rows = state.feed_rows
    running = state.running
    word = state.word
    pending = len(ages) - feed_rows
    free_in = BLOCK_WORDS - word if running else 0
    age = ages[0] if ages else 0
    close_now = (feed_rows != 0 and not state.feed_closed
                 and (feed_rows == ROWS or (age >= GATHER_TIMEOUT and free_in <= CLOSE_AHEAD)))
    start_ready = (state.feed_closed and state.read_row == feed_rows and not state.read_previous
                   and not running)
    held = (start_ready and word_waits and not state.held and feed_rows != ROWS
            and age <= HOLD_AGE)
    block_start = start_ready and not held
    join_feed = (take and feed_rows not in (0, ROWS) and not state.feed_closed and not close_now
                 and not block_start)
    read_now = state.read_row < feed_rows and not take
    next_row = read_now and state.read_tap == TAPS - 1
    bank_read = block_start or running

    # record queue and feeding block
    started = feed_rows if block_start else 0
    ages = ages[started:] + ((0,) if take else ())
    feed_closed = state.feed_closed
    if block_start:
        rows_after = pending + int(take)
        feed_rows = min(rows_after, ROWS)
        feed_closed = rows_after >= ROWS
    elif feed_rows == 0:
        feed_rows = int(take)
        feed_closed = False
    else:
        feed_rows += int(join_feed)
        feed_closed = feed_closed or close_now

    # tap line reads
    read_row = state.read_row
    read_tap = state.read_tap
    if block_start:
        read_row = 0
        read_tap = 0
    elif read_now:
        read_row += int(next_row)
        read_tap = 0 if next_row else read_tap + 1

    # sequencer
    if block_start:
        running = True
        word = 1
    elif running:
        running = word != BLOCK_WORDS - 1
        word += 1
    else:
        word = 0

    following = FeederState(tuple(a + 1 for a in ages), feed_rows, feed_closed, read_row, read_tap,
                            read_now, running, word, held)
    return following, FeederCycle(started, held, bank_read)


def schedule_blocks(cycles, waiting=None, posts=None):
    """Groups and start cycle of each block, by index into the rising take cycles of one
    reset period, the cycles in which a start was held (feeder_step), and the cycle in
    which each posted word lands.

    waiting holds the cycles in which a posted weight word waits in the write buffer,
    whatever the blocks do. posts holds the rising cycles in which weight words are
    posted instead: each waits from the cycle of its post to the first cycle from then on
    in which the banks are not read, and is written in that cycle. The cycle of a post is
    the first cycle in which its word waits, two cycles after the cycle in which the
    register file answers the ring's request. The design answers busy a post whose cycle
    falls while an earlier word waits or within three cycles after it lands, and the
    model raises ModelScopeError for such a post.
    """
    waiting = waiting if waiting is not None else ()
    posts = list(posts) if posts is not None else []
    if posts != sorted(posts):
        raise ValueError("posts must be in rising cycles")
    schedule = BlockSchedule()
    state = FeederState()
    queue = []
    position = 0
    post_index = 0
    word_posted = None
    cycle = min(cycles[:1] + posts[:1], default=0)
    while position < len(cycles) or queue or state.running or post_index < len(posts) or word_posted is not None:

        # nothing to do until the next group or post
        if state.idle() and word_posted is None:
            following = [c for c in (cycles[position] if position < len(cycles) else None,
                                     posts[post_index] if post_index < len(posts) else None)
                         if c is not None]
            cycle = max(cycle, min(following))
        take = position < len(cycles) and cycles[position] == cycle
        if post_index < len(posts) and posts[post_index] <= cycle:
            if word_posted is not None or (schedule.landed and posts[post_index] <= schedule.landed[-1] + 3):
                raise ModelScopeError(f"weight post in cycle {posts[post_index]} while an earlier word "
                                      f"waits or is written; the design answers it busy")
            word_posted = posts[post_index]
            post_index += 1
        word_waits = word_posted is not None or cycle in waiting

        state, step = feeder_step(state, take, word_waits)
        if step.held:
            schedule.holds.append(cycle)
        if step.started:
            schedule.blocks.append(queue[:step.started])
            schedule.starts.append(cycle)
            queue = queue[step.started:]
        if take:
            queue.append(position)
            position += 1
        if word_posted is not None and not step.bank_read:
            schedule.landed.append(cycle)
            word_posted = None
        cycle += 1
    return schedule


def form_blocks(cycles, waiting=None, posts=None):
    """Groups of each block, by index into the rising take cycles of one reset period,
    with starts held for the weight words that wait in the cycles of waiting or from the
    cycles of posts."""
    return schedule_blocks(cycles, waiting, posts).blocks


# block model

@dataclass
class Output:
    cycle: int
    group: int
    data: int


@dataclass
class RunResult:
    outputs: list = field(default_factory=list)
    taken: list = field(default_factory=list)
    lost: list = field(default_factory=list)
    write_status: list = field(default_factory=list)


class DpdModel:
    raw_distance = RAW_DISTANCE
    latency = LATENCY
    bias_operand = BIAS_OPERAND

    def __init__(self, registers=None):
        self.registers = registers or RegisterFile()
        self.samples = []
        self.stats = {}
        self.images = {}
        self.counting = True
        self.clear_rows()

    def clear_rows(self):
        """Window state that a compute reset clears: entries 12 to 15 and the staging of each row."""
        self.hidden = [[[0] * HIDDEN_ENTRIES for _ in range(ROWS)] for _ in range(ANTENNAS)]
        self.held = [[[0] * FEATURES for _ in range(ROWS)] for _ in range(ANTENNAS)]

    # arithmetic steps, kept as methods so that a check can swap one out

    def multiplier(self, code):
        return E4M3_MULTIPLIER[code]

    def round_shift(self, acc, shift):
        return round_half_even(acc, shift)

    def clip(self, value):
        return saturate(value)

    def relu(self, value):
        return max(value, 0)

    def neighbour(self, antenna):
        return antenna if 0 <= antenna < ANTENNAS else None

    def count(self, layer_index, event):
        if not self.counting:
            return
        key = (layer_index, event)
        self.stats[key] = self.stats.get(key, 0) + 1

    def finish(self, acc, layer, layer_index):
        assert -(1 << (ACC_BITS - 1)) <= acc < (1 << (ACC_BITS - 1))
        shift = layer.shift
        value = self.round_shift(acc, shift)
        if shift and (acc & ((1 << shift) - 1)) == 1 << (shift - 1):
            self.count(layer_index, "tie")
        clipped = self.clip(value)
        if clipped != value:
            self.count(layer_index, "saturate_high" if value > 0 else "saturate_low")
        if layer.relu:
            if clipped < 0:
                self.count(layer_index, "relu")
            clipped = self.relu(clipped)
        return clipped

    # program of one tile

    def decode_program(self, words):
        program = []
        for word in words:
            entries = []
            for entry in unpack_word(word):
                code, source, bias = split_entry(entry)
                entries.append((source, bias, self.multiplier(code)))
            program.append(entries)
        return program

    def evaluate(self, program, layers, features, hidden=(0,) * HIDDEN_ENTRIES):
        return self.evaluate_row(program, layers, features, hidden)[0]

    def evaluate_row(self, program, layers, features, hidden):
        """Output of one row, and its entries 12 to 15 after the block."""
        window = list(features) + list(hidden)
        bias_operand = self.bias_operand
        pending = deque()
        word = 0
        result = (0, 0)
        for layer_index, layer in enumerate(layers):
            for round_index in range(layer.rounds):
                acc = [0] * SLOTS
                for _ in range(layer.terms):
                    while pending and pending[0][0] <= word:
                        _, entry, value = pending.popleft()
                        window[entry] = value
                    for slot, (source, bias, multiplier) in enumerate(program[word]):
                        if multiplier == 0:
                            continue
                        operand = bias_operand if bias else window[source]
                        acc[slot] += operand * multiplier
                    word += 1
                if layer.output:
                    result = (self.finish(acc[0], layer, layer_index),
                              self.finish(acc[1], layer, layer_index))
                    continue
                visible = word - 1 + self.raw_distance
                for slot in range(SLOTS):
                    value = self.finish(acc[slot], layer, layer_index)
                    entry = (layer.base + SLOTS * round_index + slot) % WINDOW_ENTRIES
                    pending.append((visible, entry, value))
        for _, entry, value in pending:
            window[entry] = value
        return result, window[FEATURES:]

    # taps

    def tap(self, group, delay, antenna):
        if antenna is None or group - delay < 0:
            return (0, 0)
        return self.samples[group - delay][antenna]

    def features(self, group, antenna, delays):
        sources = [antenna] * 4 + [self.neighbour(antenna - 1), self.neighbour(antenna + 1)]
        values = []
        for delay, source in zip(delays, sources):
            values.extend(self.tap(group, delay, source))
        return values

    # one block through the set of its first group

    def set_image(self, set_index):
        """Layers, delays and decoded program of every tile, as the set holds them now."""
        if set_index not in self.images:
            weight_set = self.registers.sets[set_index]
            layers = table_layers(weight_set.layer_words)
            check_table(layers)
            programs = []
            for antenna in range(ANTENNAS):
                words = self.registers.banks[antenna][BLOCK_WORDS * set_index:BLOCK_WORDS * (set_index + 1)]
                programs.append(self.decode_program(words))
            self.images[set_index] = (layers, weight_set.delays(), programs)
        return self.images[set_index]

    def compute_block(self, groups, image):
        """Outputs of a block's groups, one list of eight (I, Q) pairs per row that holds a group."""
        layers, delays, programs = image
        outputs = [[(0, 0)] * ANTENNAS for _ in groups]
        for antenna in range(ANTENNAS):
            for row in range(ROWS):
                if row < len(groups):
                    self.held[antenna][row] = self.features(groups[row], antenna, delays)
                if not layers:
                    continue
                self.counting = row < len(groups)
                result, self.hidden[antenna][row] = self.evaluate_row(
                    programs[antenna], layers, self.held[antenna][row], self.hidden[antenna][row])
                self.counting = True
                if row < len(groups):
                    outputs[row][antenna] = result
        return outputs

    def finish_period(self, takes, posts, in_flight):
        """Form the blocks of one reset period, with the starts held for its posted weight
        words, and compute its outputs in block order."""
        blocks = form_blocks([cycle for cycle, _, _ in takes], posts=posts)
        self.clear_rows()
        for block in blocks:
            groups = [takes[index][1] for index in block]
            values = self.compute_block(groups, takes[block[0]][2])
            for index, row_values in zip(block, values):
                cycle, group, _ = takes[index]
                in_flight.append(Output(cycle + self.latency, group, pack_group(row_values)))

    # cycle-level stream

    def run(self, stream, resets=(), writes=()):
        """stream: (cycle, valid_mask, data) with rising cycles; resets: (assert_cycle,
        release_edge); writes: (cycle, address, data) configuration writes. A WEIGHT_HIGH
        write that is answered ok posts its word in its cycle (schedule_blocks)."""
        events = []
        for cycle, valid, data in stream:
            events.append((cycle, 2, (valid, data)))
        for assert_cycle, release_edge in resets:
            events.append((assert_cycle, 0, release_edge))
        for cycle, address, data in writes:
            events.append((cycle, 1, (address, data)))
        events.sort(key=lambda event: (event[0], event[1]))

        result = RunResult()
        in_flight = []
        takes = []
        posts = []
        blocked_until = None
        last_taken = None
        for cycle, kind, payload in events:

            # reset: lose groups still in the pipeline
            if kind == 0:
                self.finish_period(takes, posts, in_flight)
                takes = []
                posts = []
                kept = []
                for output in in_flight:
                    if output.cycle > cycle:
                        result.lost.append(output)
                    else:
                        kept.append(output)
                result.outputs.extend(kept)
                in_flight = []
                self.registers.reset()
                self.images = {}
                self.samples = []
                last_taken = None
                blocked_until = payload + RESET_RELEASE
                continue

            # configuration write
            if kind == 1:
                address, data = payload
                if address == CONTROL and last_taken is not None and cycle - last_taken < SWITCH_QUIET:
                    raise ModelScopeError(f"set switch at cycle {cycle}, {cycle - last_taken} cycles after a group")
                status = self.registers.write(address, data, cycle)
                result.write_status.append((cycle, address, status))
                if address == WEIGHT_HIGH and status == STATUS_OK:
                    posts.append(cycle)
                self.images = {}
                continue

            # input cycle
            valid, data = payload
            if blocked_until is not None and cycle < blocked_until:
                continue
            if valid == 0:
                continue
            registers = self.registers
            if valid != (1 << ANTENNAS) - 1:
                registers.framing_errors = min(registers.framing_errors + 1, COUNTER_LIMIT)
                continue
            if last_taken is not None and cycle - last_taken < GROUP_SPACING:
                registers.overruns = min(registers.overruns + 1, COUNTER_LIMIT)
                continue
            last_taken = cycle
            group = len(self.samples)
            self.samples.append(unpack_group(data))
            registers.history = min(registers.history + 1, HISTORY_LIMIT)
            result.taken.append((cycle, group))
            takes.append((cycle, group, self.set_image(registers.control)))

        self.finish_period(takes, posts, in_flight)
        result.outputs.extend(in_flight)
        result.outputs.sort(key=lambda output: output.cycle)
        return result


def stream_from_gaps(groups, start=0):
    """Cycle stream of (gap, data) pairs: gap idle cycles, then one cycle with all valids high."""
    stream = []
    cycle = start - 1
    for gap, data in groups:
        cycle += gap + 1
        stream.append((cycle, (1 << ANTENNAS) - 1, data))
    return stream
