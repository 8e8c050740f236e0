#!/usr/bin/env python3

import argparse
import collections
import dataclasses
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import dunstable_model as model  # noqa: E402

# PIPELINE
# A word read in cycle r is on the bank output in r + 1 and in its operand register, captured
# whole behind the side multiplexer, in r + 2. The lane selection sits in front of the add
# stage, so a butterfly can issue in r + 2. The add and the two multiply stages put the
# results in the last stage register three cycles later, and the write takes them from
# there or from the result holds.
OPERAND_DELAY = 2
DATAPATH_STAGES = 3
LATENCY_TARGET = 9

# BUFFER
BANK_WORDS = 256
WORD_SAMPLES = 8
LANE_BITS = 3

# THROUGHPUT
# Both 4,096-point transforms must end within 12,400 cycles, which leaves 112 cycles over the
# 12,288 of the passes. Every size is held to the same margin.
CYCLE_MARGIN = 112
FIRST_ISSUE = 3

# FILL
FILL_READ_TO_WRITE = 3


class ScheduleError(Exception):
    pass


@dataclasses.dataclass
class Stage:
    lane_bits: tuple
    placement: dict

    def key(self, position):
        mask = sum(1 << bit for bit in self.lane_bits)
        return position & ~mask

    def lane(self, position):
        return sum(((position >> bit) & 1) << (LANE_BITS - 1 - j) for j, bit in enumerate(self.lane_bits))

    def positions(self, key):
        positions = [key] * WORD_SAMPLES
        for lane in range(WORD_SAMPLES):
            for j, bit in enumerate(self.lane_bits):
                positions[lane] |= ((lane >> (LANE_BITS - 1 - j)) & 1) << bit
        return positions


@dataclasses.dataclass
class Read:
    cycle: int
    port: int
    bank: int
    address: int
    stage: int
    key: int


@dataclasses.dataclass
class Butterfly:
    base: int
    stride: int
    radix: int
    operands: list


@dataclasses.dataclass
class Issue:
    cycle: int
    port: int
    pass_index: int
    butterflies: list


@dataclasses.dataclass
class Write:
    cycle: int
    port: int
    bank: int
    address: int
    stage: int
    key: int
    sources: list


@dataclasses.dataclass
class Schedule:
    fft_size: int
    stages: list
    passes: list
    reads: list
    issues: list
    writes: list
    fill_start: int = 0


# DIGITS
def log2_points(fft_size):
    return 9 + fft_size


def digit_bits(fft_size, pass_index):
    high = log2_points(fft_size) - 1 - 2 * pass_index
    return high, high - 1


def pass_plan(fft_size):
    """Radix and stride of every pass, in pass order."""
    radices = model.Carrier({0x04: fft_size}).pass_radices()
    stride = 1 << log2_points(fft_size)
    plan = []
    for radix in radices:
        stride //= radix
        plan.append((radix, stride))
    return plan


# A radix-4 pass works in blocks of eight butterflies. The block axis is the next pass's
# digit, so that every written word holds two whole butterflies of the next pass. The last
# radix-4 pass has no next digit. Before the radix-2 pass it takes the top bit and bit 0, so
# that each word holds whole radix-2 butterflies, and otherwise the first digit, so that each
# word holds four consecutive time samples.
def block_axis(fft_size, pass_index):
    radix4_passes = log2_points(fft_size) // 2
    if pass_index + 1 < radix4_passes:
        return digit_bits(fft_size, pass_index + 1)
    if log2_points(fft_size) % 2:
        return log2_points(fft_size) - 1, 0
    return digit_bits(fft_size, 0)


# LAYOUT
def fill_stage(fft_size):
    """Buffer layout of the precoder's fill: bit 0 and the first digit in the lanes."""
    bits = log2_points(fft_size)
    first_high, first_low = digit_bits(fft_size, 0)
    bank_bit = digit_bits(fft_size, 1)[1]
    lane_bits = (0, first_high, first_low)
    address_bits = [bit for bit in range(bits) if bit not in lane_bits and bit != bank_bit]
    placement = {}
    for key in range(1 << bits):
        if any((key >> bit) & 1 for bit in lane_bits):
            continue
        address = sum(((key >> bit) & 1) << j for j, bit in enumerate(address_bits))
        placement[key] = ((key >> bank_bit) & 1, address)
    return Stage(lane_bits, placement)


# RADIX-4 PASS
# Block of eight butterflies (a, c): a is the lane bit beside the digit, c the block axis.
# Input word X(c) holds butterflies (0, c) and (1, c) whole. The two words of bank 0 take
# the roles c0 and c1 and those of bank 1 the roles c2 and c3, in ascending c. Offsets are
# from the block's first issue.
BLOCK_ORDER = (("c1", 0), ("c2", 0), ("c3", 0), ("c0", 0), ("c0", 1), ("c1", 1), ("c2", 1), ("c3", 1))
BLOCK_READS = (("c1", -3, (0,)), ("c2", -3, (1,)), ("c3", -1, (2,)), ("c0", 1, (3, 4)),
               ("c2", 1, (6,)), ("c1", 3, (5,)), ("c3", 3, (7,)))
# Only c0's two butterflies issue back to back, so c0 is read once and the other words once
# for each butterfly. A read serving both sides of c1, c2 or c3 would be held past the
# nine cycles. Each side's two output words are written as its last butterfly leaves the
# datapath, when all four input addresses are free.
BLOCK_WRITES = {0: 6, 1: 10}


def radix4_pass(fft_size, pass_index, stage, start, port, schedule):
    bits = log2_points(fft_size)
    high, low = digit_bits(fft_size, pass_index)
    side_bit = stage.lane_bits[0]
    if stage.lane_bits[1:] != (high, low) or side_bit in (high, low):
        raise ScheduleError(f"pass {pass_index}: lanes {stage.lane_bits} do not hold the digit")
    axis_high, axis_low = block_axis(fft_size, pass_index)
    stride = 1 << low
    next_bank_bit = None
    if pass_index + 1 < bits // 2:
        next_bank_bit = block_axis(fft_size, pass_index + 1)[1]
    fixed = {side_bit, high, low, axis_high, axis_low}
    rest_bits = [bit for bit in range(bits) if bit not in fixed]
    next_stage = Stage((low, axis_high, axis_low), {})

    for block in range(1 << len(rest_bits)):
        rest = sum(((block >> j) & 1) << bit for j, bit in enumerate(rest_bits))
        origin = start + 8 * block
        words = {c: rest | ((c >> 1) << axis_high) | ((c & 1) << axis_low) for c in range(4)}
        by_bank = {0: [], 1: []}
        for c in range(4):
            by_bank[stage.placement[words[c]][0]].append(c)
        if len(by_bank[0]) != 2:
            raise ScheduleError(f"pass {pass_index} block {block}: input words are not two per bank")
        roles = dict(zip(("c0", "c1", "c2", "c3"), by_bank[0] + by_bank[1]))

        # reads
        read_index = {}
        for role, offset, slots in BLOCK_READS:
            key = words[roles[role]]
            bank, address = stage.placement[key]
            schedule.reads.append(Read(origin + offset, port, bank, address, pass_index, key))
            for slot in slots:
                read_index[slot] = len(schedule.reads) - 1

        # butterflies
        issue_index = {}
        for slot, (role, side) in enumerate(BLOCK_ORDER):
            c = roles[role]
            base = words[c] | (side << side_bit)
            operands = [(read_index[slot], stage.lane(base + k * stride)) for k in range(4)]
            schedule.issues.append(Issue(origin + slot, port, pass_index, [Butterfly(base, stride, 4, operands)]))
            issue_index[(side, c)] = len(schedule.issues) - 1

        # writes
        for side in (0, 1):
            for half in (0, 1):
                key = rest | (side << side_bit) | (half << high)
                spread = (rest >> next_bank_bit) & 1 if next_bank_bit is not None else 0
                bank = half ^ side ^ spread
                address = stage.placement[words[by_bank[bank][side]]][1]
                sources = [None] * WORD_SAMPLES
                for c in range(4):
                    for lane_low in (0, 1):
                        position = words[c] | (side << side_bit) | (half << high) | (lane_low << low)
                        sources[next_stage.lane(position)] = (issue_index[(side, c)], 0, 2 * half + lane_low)
                schedule.writes.append(Write(origin + BLOCK_WRITES[side], port, bank, address, pass_index + 1, key, sources))
                next_stage.placement[key] = (bank, address)
    return next_stage


# RADIX-2 PASS
# Bit 0 is a lane bit here, so each word holds four radix-2 butterflies and goes back to its
# own address. Reads fall on odd offsets and writes on even ones.
def radix2_pass(fft_size, pass_index, stage, start, port, schedule):
    if 0 not in stage.lane_bits:
        raise ScheduleError(f"pass {pass_index}: bit 0 is not a lane bit")
    next_stage = Stage(stage.lane_bits, dict(stage.placement))
    for number, key in enumerate(sorted(stage.placement)):
        bank, address = stage.placement[key]
        origin = start + 2 * number
        schedule.reads.append(Read(origin - 3, port, bank, address, pass_index, key))
        read = len(schedule.reads) - 1
        pairs = sorted(position for position in stage.positions(key) if position % 2 == 0)
        sources = [None] * WORD_SAMPLES
        for step in (0, 1):
            butterflies = []
            for j, base in enumerate(pairs[2 * step:2 * step + 2]):
                operands = [(read, stage.lane(base)), (read, stage.lane(base + 1))]
                butterflies.append(Butterfly(base, 1, 2, operands))
                sources[stage.lane(base)] = (len(schedule.issues), j, 0)
                sources[stage.lane(base + 1)] = (len(schedule.issues), j, 1)
            schedule.issues.append(Issue(origin + step, port, pass_index, butterflies))
        schedule.writes.append(Write(origin + 4, port, bank, address, pass_index + 1, key, sources))
    return next_stage


def build_schedule(fft_size):
    n_points = 512 << fft_size
    schedule = Schedule(fft_size, [fill_stage(fft_size)], pass_plan(fft_size), [], [], [])
    for pass_index, (radix, _) in enumerate(schedule.passes):
        stage = schedule.stages[-1]
        for port in (0, 1):
            start = FIRST_ISSUE + (2 * pass_index + port) * n_points // 4
            if radix == 4:
                next_stage = radix4_pass(fft_size, pass_index, stage, start, port, schedule)
            else:
                next_stage = radix2_pass(fft_size, pass_index, stage, start, port, schedule)
        schedule.stages.append(next_stage)
    return schedule


# FILL ORDER
def fill_events(schedule, start_bin=0):
    """Read-modify-write of each bin pair, read on odd and write on even cycles, per port."""
    stage = schedule.stages[0]
    n_points = 512 << schedule.fft_size
    events = []
    for pair in range(n_points // 2):
        first = (start_bin + 2 * pair) % n_points
        second = (first + 1) % n_points
        key = stage.key(first)
        bank, address = stage.placement[key]
        read_cycle = 2 * pair + 1
        events.append((read_cycle, "read", bank, address, key, ()))
        lanes = ((stage.lane(first), first), (stage.lane(second), second))
        events.append((read_cycle + FILL_READ_TO_WRITE, "write", bank, address, key, lanes))
    return events


def final_position_map(schedule):
    """Bank, address and lane of every position after the last pass, one row per position."""
    stage = schedule.stages[-1]
    n_points = 512 << schedule.fft_size
    table = np.zeros((n_points, 3), dtype=np.int64)
    for position in range(n_points):
        bank, address = stage.placement[stage.key(position)]
        table[position] = (bank, address, stage.lane(position))
    return table


# CHECKER
@dataclasses.dataclass
class Report:
    fft_size: int
    latency: int
    latency_by_pass: dict
    total_cycles: int
    reads: int
    writes: int
    operand_words: int
    held_results: int
    fill_cycles: int


def check_static(schedule, latency_limit):
    n_points = 512 << schedule.fft_size
    bank_words = n_points // 16

    # layouts
    for number, stage in enumerate(schedule.stages):
        if len(set(stage.lane_bits)) != LANE_BITS:
            raise ScheduleError(f"stage {number}: lane bits {stage.lane_bits} repeat")
        if len(stage.placement) != n_points // WORD_SAMPLES:
            raise ScheduleError(f"stage {number}: {len(stage.placement)} words placed")
        slots = set(stage.placement.values())
        if len(slots) != len(stage.placement):
            raise ScheduleError(f"stage {number}: two words share a bank address")
        for bank, address in slots:
            if bank not in (0, 1) or not 0 <= address < min(bank_words, BANK_WORDS):
                raise ScheduleError(f"stage {number}: bank {bank} address {address} out of range")

    # bank accesses
    accesses = collections.Counter()
    for event in schedule.reads + schedule.writes:
        accesses[(event.cycle, event.port, event.bank)] += 1
    for (cycle, port, bank), count in accesses.items():
        if count > 1:
            raise ScheduleError(f"bank conflict: port {port} bank {bank} has {count} accesses in cycle {cycle}")

    # datapath
    cycles = collections.Counter(issue.cycle for issue in schedule.issues)
    for cycle, count in cycles.items():
        if count > 1:
            raise ScheduleError(f"datapath: {count} butterflies issued in cycle {cycle}")
    windows = collections.defaultdict(list)
    for issue in schedule.issues:
        windows[(issue.port, issue.pass_index)].append(issue.cycle)
    for (port, pass_index), issued in windows.items():
        issued.sort()
        if len(issued) != n_points // 4 or issued[-1] - issued[0] != n_points // 4 - 1:
            raise ScheduleError(f"port {port} pass {pass_index} does not issue one butterfly a cycle")
    if len(windows) != 2 * len(schedule.passes):
        raise ScheduleError("a port's pass has no butterflies")

    # timing
    for issue in schedule.issues:
        for butterfly in issue.butterflies:
            for read, _ in butterfly.operands:
                if schedule.reads[read].port != issue.port:
                    raise ScheduleError(f"issue in cycle {issue.cycle} takes data of the other port")
                if schedule.reads[read].cycle + OPERAND_DELAY > issue.cycle:
                    raise ScheduleError(f"issue in cycle {issue.cycle} uses the read of cycle {schedule.reads[read].cycle}")
    for write in schedule.writes:
        if any(source is None for source in write.sources):
            raise ScheduleError(f"write in cycle {write.cycle} has an empty lane")
        for issue, _, _ in write.sources:
            if schedule.issues[issue].port != write.port:
                raise ScheduleError(f"write in cycle {write.cycle} takes results of the other port")
            if schedule.issues[issue].cycle + DATAPATH_STAGES > write.cycle:
                raise ScheduleError(f"write in cycle {write.cycle} takes a result issued in cycle {schedule.issues[issue].cycle}")

    # latency
    last_write = {}
    for write in schedule.writes:
        for issue, _, _ in write.sources:
            for butterfly in schedule.issues[issue].butterflies:
                for read, _ in butterfly.operands:
                    last_write[read] = max(last_write.get(read, write.cycle), write.cycle)
    latency_by_pass = {}
    for number, read in enumerate(schedule.reads):
        if number not in last_write:
            raise ScheduleError(f"read in cycle {read.cycle} feeds no write")
        latency = last_write[number] - read.cycle
        latency_by_pass[read.stage] = max(latency_by_pass.get(read.stage, 0), latency)
    latency = max(latency_by_pass.values())
    if latency > latency_limit:
        raise ScheduleError(f"read-to-write latency {latency} exceeds {latency_limit}")

    # throughput
    first = min(event.cycle for event in schedule.reads)
    total = max(event.cycle for event in schedule.writes) - first + 1
    if total > 2 * len(schedule.passes) * n_points // 4 + CYCLE_MARGIN:
        raise ScheduleError(f"the transforms take {total} cycles")
    return latency, latency_by_pass, total


def register_peaks(schedule):
    """Peak count of read words held for the butterflies and of results held for the writes."""
    last_use = {}
    for issue in schedule.issues:
        for butterfly in issue.butterflies:
            for read, _ in butterfly.operands:
                last_use[read] = max(last_use.get(read, issue.cycle), issue.cycle)
    operand = collections.Counter()
    for read, cycle in last_use.items():
        for held in range(schedule.reads[read].cycle + OPERAND_DELAY, cycle + 1):
            operand[held] += 1
    results = collections.Counter()
    for write in schedule.writes:
        for issue, _, _ in write.sources:
            for held in range(schedule.issues[issue].cycle + DATAPATH_STAGES, write.cycle):
                results[held] += 1
    return max(operand.values()), max(results.values(), default=0)


class Buffer:
    def __init__(self, n_points, rng):
        # Stale words carry random samples and no tag.
        self.words = {}
        for port in (0, 1):
            for bank in (0, 1):
                for address in range(n_points // 16):
                    samples = rng.integers(-32768, 32768, (WORD_SAMPLES, 2))
                    self.words[(port, bank, address)] = [(None, int(i), int(q)) for i, q in samples]


def simulate_fill(schedule, buffer, bins_i, bins_q):
    stage = schedule.stages[0]
    accesses = collections.Counter()
    events = fill_events(schedule, schedule.fill_start)
    for cycle, kind, bank, address, _, _ in events:
        accesses[(cycle, bank)] += 1
        if accesses[(cycle, bank)] > 1:
            raise ScheduleError(f"fill: bank {bank} has two accesses in cycle {cycle}")
    captured = {}
    for cycle, kind, bank, address, key, lanes in sorted(events, key=lambda event: event[0]):
        for port in (0, 1):
            if kind == "read":
                captured[(port, key)] = list(buffer.words[(port, bank, address)])
                continue
            word = captured.pop((port, key))
            for lane, position in lanes:
                word[lane] = ((0, position), int(bins_i[port][position]), int(bins_q[port][position]))
            buffer.words[(port, bank, address)] = word
    for key, (bank, address) in stage.placement.items():
        for port in (0, 1):
            tags = [sample[0] for sample in buffer.words[(port, bank, address)]]
            if tags != [(0, position) for position in stage.positions(key)]:
                raise ScheduleError(f"fill: word {key:#x} of port {port} is not whole")
    return max(event[0] for event in events) + 1


class Datapath:
    """Butterfly results, worked out in batches when a read first needs them.

    Within a pass no butterfly depends on another, so deferring the arithmetic changes no value.
    """

    def __init__(self, schedule, carrier):
        self.schedule = schedule
        self.shifts = carrier.pass_shifts()
        self.n_points = carrier.n_points
        self.pending = []
        self.results = {}

    def issue(self, number, inputs):
        self.pending.append((number, inputs))

    def value(self, sample):
        tag, i_value, q_value = sample
        if i_value is not None:
            return sample
        if q_value not in self.results:
            self.flush()
        return (tag,) + self.results[q_value]

    def flush(self):
        groups = collections.defaultdict(list)
        for number, inputs in self.pending:
            issue = self.schedule.issues[number]
            for index, butterfly in enumerate(issue.butterflies):
                groups[(issue.pass_index, butterfly.radix, butterfly.stride)].append(
                    (number, index, butterfly.base % butterfly.stride, inputs[index])
                )
        for (pass_index, radix, stride), members in groups.items():
            out_i, out_q, _ = model.butterfly(
                [np.array([member[3][k][1] for member in members]) for k in range(radix)],
                [np.array([member[3][k][2] for member in members]) for k in range(radix)],
                np.array([member[2] for member in members]),
                stride,
                radix,
                self.shifts[pass_index],
                self.n_points,
                model.BFLY_WIDTH,
            )
            for j, (number, index, _, _) in enumerate(members):
                for output in range(radix):
                    self.results[(number, index, output)] = (int(out_i[output][j]), int(out_q[output][j]))
        self.pending = []


def simulate(schedule, carrier, buffer):
    n_points = carrier.n_points
    datapath = Datapath(schedule, carrier)
    reads_due = collections.Counter((read.port, read.stage, read.key) for read in schedule.reads)
    timeline = collections.defaultdict(lambda: ([], [], []))
    for number, read in enumerate(schedule.reads):
        timeline[read.cycle][0].append(number)
    for number, issue in enumerate(schedule.issues):
        timeline[issue.cycle][1].append(number)
    for number, write in enumerate(schedule.writes):
        timeline[write.cycle][2].append(number)

    captured = {}
    for cycle in sorted(timeline):
        reads, issues, writes = timeline[cycle]

        # reads
        for number in reads:
            read = schedule.reads[number]
            word = buffer.words[(read.port, read.bank, read.address)]
            expected = [(read.stage, position) for position in schedule.stages[read.stage].positions(read.key)]
            if [sample[0] for sample in word] != expected:
                raise ScheduleError(
                    f"read in cycle {cycle}: port {read.port} bank {read.bank} address {read.address} "
                    f"does not hold word {read.key:#x} of stage {read.stage}"
                )
            captured[number] = [datapath.value(sample) for sample in word]
            reads_due[(read.port, read.stage, read.key)] -= 1

        # butterflies
        for number in issues:
            issue = schedule.issues[number]
            inputs = []
            for butterfly in issue.butterflies:
                samples = [captured[read][lane] for read, lane in butterfly.operands]
                expected = [(issue.pass_index, butterfly.base + k * butterfly.stride) for k in range(butterfly.radix)]
                if [sample[0] for sample in samples] != expected:
                    raise ScheduleError(f"butterfly in cycle {cycle} at {butterfly.base:#x} gets wrong inputs")
                inputs.append(samples)
            datapath.issue(number, inputs)

        # writes
        for number in writes:
            write = schedule.writes[number]
            slot = (write.port, write.bank, write.address)
            tag = buffer.words[slot][0][0]
            if tag is not None:
                held = schedule.stages[tag[0]].key(tag[1])
                if reads_due[(write.port, tag[0], held)] > 0:
                    raise ScheduleError(
                        f"write in cycle {cycle}: port {write.port} bank {write.bank} address {write.address} "
                        f"overwrites word {held:#x} of stage {tag[0]} before its last read"
                    )
            word = []
            for issue, index, output in write.sources:
                butterfly = schedule.issues[issue].butterflies[index]
                position = butterfly.base + output * butterfly.stride
                word.append(((schedule.issues[issue].pass_index + 1, position), None, (issue, index, output)))
            expected = [(write.stage, position) for position in schedule.stages[write.stage].positions(write.key)]
            if [sample[0] for sample in word] != expected:
                raise ScheduleError(f"write in cycle {cycle} does not build word {write.key:#x} of stage {write.stage}")
            buffer.words[slot] = word

    # final contents
    final = len(schedule.passes)
    table = final_position_map(schedule)
    values = np.zeros((2, n_points, 2), dtype=np.int64)
    for port in (0, 1):
        for position, (bank, address, lane) in enumerate(table):
            tag, i_value, q_value = datapath.value(buffer.words[(port, int(bank), int(address))][lane])
            if tag != (final, position):
                raise ScheduleError(f"port {port}: position {position} is not where the final map puts it")
            values[port, position] = (i_value, q_value)
    return values


def compare_with_model(values, carrier, bins_i, bins_q):
    for port in (0, 1):
        expected_i, expected_q, _, _ = model.ifft(carrier, bins_i[port], bins_q[port])
        if not (np.array_equal(values[port, :, 0], expected_i) and np.array_equal(values[port, :, 1], expected_q)):
            raise ScheduleError(f"port {port}: transform differs from the model")


def check(schedule, carrier=None, bins_i=None, bins_q=None, latency_limit=LATENCY_TARGET, seed=1):
    """Prove the schedule on one data set. Raises ScheduleError on the first fault found."""
    n_points = 512 << schedule.fft_size
    rng = np.random.default_rng(seed)
    if carrier is None:
        carrier = model.Carrier({0x04: 0x10 | schedule.fft_size})
    if bins_i is None:
        bins_i = rng.integers(-12000, 12000, (2, n_points))
        bins_q = rng.integers(-12000, 12000, (2, n_points))
    if carrier.n_points != n_points:
        raise ScheduleError("carrier and schedule differ in size")
    latency, latency_by_pass, total = check_static(schedule, latency_limit)

    buffer = Buffer(n_points, rng)
    fill_cycles = simulate_fill(schedule, buffer, bins_i, bins_q)
    values = simulate(schedule, carrier, buffer)

    compare_with_model(values, carrier, bins_i, bins_q)
    operand_words, held_results = register_peaks(schedule)
    return Report(
        schedule.fft_size, latency, latency_by_pass, total, len(schedule.reads), len(schedule.writes),
        operand_words, held_results, fill_cycles,
    )


# XOR FORMS
def xor_form(stage, bits, field):
    """Bank (field 0) or address (field 1) as a constant and one XOR mask per position bit, or None."""
    keys = sorted(stage.placement)
    constant = stage.placement[0][field]
    masks = []
    for bit in range(bits):
        if (1 << bit) in stage.placement:
            masks.append(stage.placement[1 << bit][field] ^ constant)
        else:
            masks.append(0)
    for key in keys:
        value = constant
        for bit in range(bits):
            if (key >> bit) & 1:
                value ^= masks[bit]
        if value != stage.placement[key][field]:
            return None
    return constant, masks


def describe_form(form, bits, width):
    constant, masks = form
    terms = []
    for j in range(width):
        sources = [f"p{bit}" for bit in range(bits) if (masks[bit] >> j) & 1]
        if (constant >> j) & 1:
            sources.append("1")
        terms.append(" ^ ".join(sources) or "0")
    return ", ".join(f"[{j}] {term}" for j, term in reversed(list(enumerate(terms))))


# COMMAND LINE
def main(argv=None):
    parser = argparse.ArgumentParser(description="Build and prove the IFFT buffer schedule of every transform size.")
    parser.add_argument("--size", type=int, choices=[512, 1024, 2048, 4096], action="append", help="transform size")
    parser.add_argument("--forms", action="store_true", help="print bank and address of every stage as XOR forms")
    parser.add_argument("--map", metavar="FOLDER", help="write the final position map of each size into FOLDER")
    arguments = parser.parse_args(argv)
    sizes = arguments.size or [512, 1024, 2048, 4096]
    for n_points in sizes:
        fft_size = (n_points // 512).bit_length() - 1
        schedule = build_schedule(fft_size)
        report = check(schedule)
        by_pass = " ".join(str(report.latency_by_pass[p]) for p in sorted(report.latency_by_pass))
        print(
            f"{n_points} points: latency {report.latency} (passes {by_pass}), {report.total_cycles} cycles, "
            f"{report.reads} reads and {report.writes} writes, {report.operand_words} operand words, "
            f"{report.held_results} held results, fill {report.fill_cycles} cycles"
        )
        bits = log2_points(fft_size)
        if arguments.forms:
            for number, stage in enumerate(schedule.stages):
                bank = xor_form(stage, bits, 0)
                address = xor_form(stage, bits, 1)
                lanes = " ".join(f"p{bit}" for bit in stage.lane_bits)
                if bank is None or address is None:
                    print(f"  stage {number}: lanes {lanes}, placement is not an XOR form")
                    continue
                print(f"  stage {number}: lanes {lanes}, bank {describe_form(bank, bits, 1)}")
                print(f"    address {describe_form(address, bits, bits - 4)}")
        if arguments.map:
            folder = pathlib.Path(arguments.map)
            folder.mkdir(parents=True, exist_ok=True)
            table = final_position_map(schedule)
            lines = ["// position: bank address lane"]
            lines += [f"{position} {bank} {address} {lane}" for position, (bank, address, lane) in enumerate(table)]
            (folder / f"final_map_{n_points}.txt").write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
