#!/usr/bin/env python3
import argparse
import os
import random
import sys

SEQUENCE_MASK = (1 << 24) - 1
WINDOW = 104
ENTROPIES = 128
SLICES = 8
ALL_ENTROPIES = (1 << ENTROPIES) - 1

CONTROL = 0x000
PACER_RATE = 0x004
PACER_BURST = 0x008
LAG_THRESHOLD = 0x00C
LAG_WEIGHT = 0x010
READMIT_INTERVAL = 0x014
STATUS = 0x018
ENTROPY_ENABLE = (0x020, 0x024, 0x028, 0x02C)
DIAG_REQUEST = 0x040
DIAG_STATUS = 0x044
DIAG_A = 0x048
DIAG_B = 0x04C
SLICE_WORDS = 0x100

# field mask and reset value
READ_WRITE = {
    CONTROL: (0x00000001, 0x00000001),
    PACER_RATE: (0x000001FF, 0x00000100),
    PACER_BURST: (0x000000FF, 0x00000010),
    LAG_THRESHOLD: (0x000000FF, 0x00000040),
    LAG_WEIGHT: (0x00000007, 0x00000003),
    READMIT_INTERVAL: (0x0000FFFF, 0x00000400),
    ENTROPY_ENABLE[0]: (0xFFFFFFFF, 0xFFFFFFFF),
    ENTROPY_ENABLE[1]: (0xFFFFFFFF, 0xFFFFFFFF),
    ENTROPY_ENABLE[2]: (0xFFFFFFFF, 0xFFFFFFFF),
    ENTROPY_ENABLE[3]: (0xFFFFFFFF, 0xFFFFFFFF),
    DIAG_REQUEST: (0x00007F07, 0x00000000),
}

OKAY = 0
SLVERR = 2

DIAG_DONE = 0x2
DIAG_ERROR = 0x6

OLD = "old"
BEYOND = "beyond"
DUPLICATE = "duplicate"
NEW = "new"

# script operations, numbered as in the testbench
OP_END = 0x00
OP_RELEASE = 0x01
OP_WAIT_ACCEPTED = 0x02
OP_QUIET = 0x03
OP_IDLE = 0x04
OP_WRITE = 0x05
OP_READ = 0x06
OP_PULL_MODE = 0x07
OP_CORE_RESET = 0x08
OP_AXI_RESET = 0x09
OP_MEASURE = 0x0A
OP_RATE_CHECK = 0x0B
OP_STALL_CHECK = 0x0C
OP_DIAG = 0x0D
OP_DIAG_WINDOW = 0x0E
OP_CANDIDATE = 0x0F
OP_WAIT_READY = 0x10
OP_SAME_EDGE = 0x11
OP_READMIT_WATCH = 0x12
OP_LATENCY_FIGURE = 0x13
OP_AXI_WAIT = 0x14
OP_AXI_READY_MODE = 0x15
OP_WAIT_WRITE_ACCEPTED = 0x16
OP_AXI_PERIOD = 0x17
OP_POLL = 0x18
OP_READMIT_PHASE = 0x19
OP_DIAG_PINNED = 0x1A
OP_WAIT_STALLED = 0x1B
OP_OFFER_AT_READY = 0x1C
OP_STREAM_MARK = 0x1D
OP_STREAM_CHECK = 0x1E
OP_AXI_ACCEPTED = 0x1F
OP_CORE_PULSE = 0x20
OP_FILL = 0x21
OP_DRAIN = 0x22
OP_LINE_RATE = 0x23

PULL_HIGH = 0
PULL_RANDOM = 1
PULL_LOW = 2
PULL_STRETCHES = 3

NONBLOCKING = 1 << 4
SLICE_LATENCY = 1 << 5

PULL_EXPECTED = 1
PULL_CHECK_ENTROPY = 2
PULL_CHECK_LATENCY = 4

# cycles kept between an arrival that changes a lagging flag and any pull of its slice
FLAG_SPACING = 16

# arrivals that may still be on their way to a slice when a diagnostic request is accepted
DIAG_MARGIN = 32
DIAG_REACH = 200


class GeneratorError(Exception):
    pass


def slice_of(source):
    row = source >> 3
    fold = (row & 7) ^ ((row >> 3) & 7) ^ ((row >> 6) & 3)
    return (source & 7) ^ fold


# row 255 of every slice is kept for filler arrivals
def filler_source(slice_index):
    return 0xFF << 3 | (slice_index ^ 3)


def arrival_word(source, sequence, entropy, length, distance):
    return (
        (source & 0x7FF)
        | (sequence & SEQUENCE_MASK) << 11
        | (entropy & 0x7F) << 35
        | (length & 0x3FFF) << 42
        | (distance & 0x7F) << 56
    )


def pull_word(source, entropy, base, advance):
    return source | entropy << 11 | base << 18 | advance << 42


def signed24(value):
    value &= SEQUENCE_MASK
    return value - (1 << 24) if value & (1 << 23) else value


def slice_word_address(slice_index, word):
    return SLICE_WORDS + 32 * slice_index + 4 * word


class Slice:
    def __init__(self):
        self.clear()

    def clear(self):
        self.rows = {}
        self.score = [0] * ENTROPIES
        self.returned = [0] * ENTROPIES
        self.bytes = [0] * ENTROPIES
        self.issued = [0] * ENTROPIES
        self.lagging = [False] * ENTROPIES
        self.previous_pick = ENTROPIES - 1
        self.counters = [0, 0, 0, 0]

    def entry_a(self, entropy):
        return self.score[entropy] | self.returned[entropy] << 8 | self.bytes[entropy] << 16

    def entry_b(self, entropy):
        return self.issued[entropy]

    def lagging_mask(self):
        return sum(1 << e for e in range(ENTROPIES) if self.lagging[e])

    def word(self, index):
        if index < 4:
            return self.counters[index] & 0xFFFFFFFF
        return (self.lagging_mask() >> (32 * (index - 4))) & 0xFFFFFFFF


class Outcome:
    pass


class Block:
    def __init__(self):
        self.registers = {address: reset for address, (mask, reset) in READ_WRITE.items()}
        self.slices = [Slice() for _ in range(SLICES)]
        self.core_ready = False
        self.diag_status = 0
        self.diag_a = 0
        self.diag_b = 0

    # configuration

    def enabled(self):
        return sum(self.registers[ENTROPY_ENABLE[i]] << (32 * i) for i in range(4))

    def lag_enable(self):
        return self.registers[CONTROL] & 1

    def threshold(self):
        return self.registers[LAG_THRESHOLD]

    def weight(self):
        return self.registers[LAG_WEIGHT]

    def candidates(self, lagging_mask):
        enabled = self.enabled()
        if enabled == 0:
            return ALL_ENTROPIES
        if self.lag_enable():
            free = enabled & ~lagging_mask
            if free:
                return free
        return enabled

    def pick(self, slice_index, lagging_mask):
        candidates = self.candidates(lagging_mask)
        previous = self.slices[slice_index].previous_pick
        for step in range(1, ENTROPIES + 1):
            entropy = (previous + step) % ENTROPIES
            if candidates >> entropy & 1:
                return entropy
        raise GeneratorError("no candidate entropy")

    # arrivals

    def evaluate(self, word):
        out = Outcome()
        out.word = word
        out.source = word & 0x7FF
        out.sequence = (word >> 11) & SEQUENCE_MASK
        out.entropy = (word >> 35) & 0x7F
        out.length = (word >> 42) & 0x3FFF
        distance = (word >> 56) & 0x7F
        out.slice = slice_of(out.source)
        part = self.slices[out.slice]

        row = part.rows.get(out.source)
        out.resync = row is None
        if out.resync:
            base = (out.sequence - distance) & SEQUENCE_MASK
            bitmap = 0
        else:
            base, bitmap = row
        offset = (out.sequence - base) & SEQUENCE_MASK
        lead = (base + bitmap.bit_length() - 1) & SEQUENCE_MASK

        if offset >> 23:
            out.kind = OLD
        elif offset >= WINDOW:
            out.kind = BEYOND
        elif bitmap >> offset & 1:
            out.kind = DUPLICATE
        else:
            out.kind = NEW

        out.sample = None
        if out.kind != BEYOND:
            out.sample = min(max(signed24(lead - out.sequence), 0), 255)

        out.base = base
        out.bitmap = bitmap
        out.advance = 0
        if out.kind == NEW:
            out.bitmap = bitmap | 1 << offset
            if offset == 0:
                run = 0
                while out.bitmap >> run & 1:
                    run += 1
                out.base = (base + run) & SEQUENCE_MASK
                out.bitmap >>= run
                out.advance = min(run, 63)
        out.write_row = out.kind == NEW or out.resync

        score = part.score[out.entropy]
        flag = part.lagging[out.entropy]
        if out.sample is not None:
            score = score + ((out.sample - score) >> self.weight())
            flag = score > self.threshold()
        out.score = score
        out.flag = flag
        out.flag_changed = flag != part.lagging[out.entropy]

        out.pick_before = None
        out.pick_after = None
        if out.kind == NEW:
            mask = part.lagging_mask()
            out.pick_before = self.pick(out.slice, mask)
            if flag:
                mask |= 1 << out.entropy
            else:
                mask &= ~(1 << out.entropy)
            out.pick_after = self.pick(out.slice, mask)
        return out

    def commit(self, out):
        part = self.slices[out.slice]
        part.counters[0] += 1
        if out.kind in (OLD, DUPLICATE):
            part.counters[1] += 1
        elif out.kind == BEYOND:
            part.counters[2] += 1
        if out.write_row:
            part.rows[out.source] = (out.base, out.bitmap)
        e = out.entropy
        part.returned[e] = (part.returned[e] + 1) & 0xFF
        part.bytes[e] = (part.bytes[e] + out.length) & 0xFFFF
        part.score[e] = out.score
        part.lagging[e] = out.flag
        out.pull = None
        if out.kind == NEW:
            pick = out.pick_after
            part.issued[pick] = (part.issued[pick] + 1) & 0xFF
            part.previous_pick = pick
            part.counters[3] += 1
            out.pick = pick
            out.pull = pull_word(out.source, pick, out.base, out.advance)

    # resets

    def core_reset(self):
        for part in self.slices:
            part.clear()
        self.core_ready = False

    def axi_reset(self):
        self.registers = {address: reset for address, (mask, reset) in READ_WRITE.items()}
        self.diag_status = 0
        self.diag_a = 0
        self.diag_b = 0

    # register file

    def write(self, address, data, strobes=0xF):
        address &= 0xFFC
        if address in READ_WRITE:
            mask, _ = READ_WRITE[address]
            lanes = sum(0xFF << (8 * i) for i in range(4) if strobes >> i & 1)
            value = (self.registers[address] & ~lanes) | (data & lanes)
            self.registers[address] = value & mask
            if address == DIAG_REQUEST:
                self.start_diag()
            return OKAY
        return SLVERR

    def start_diag(self):
        if not self.core_ready:
            self.diag_status = DIAG_ERROR
            self.diag_a = 0
            self.diag_b = 0
            return
        request = self.registers[DIAG_REQUEST]
        part = self.slices[request & 7]
        entropy = (request >> 8) & 0x7F
        self.diag_status = DIAG_DONE
        self.diag_a = part.entry_a(entropy)
        self.diag_b = part.entry_b(entropy)

    def read(self, address):
        address &= 0xFFC
        if address in READ_WRITE:
            return self.registers[address], OKAY
        if address == STATUS:
            return (0xFF01 if self.core_ready else 0), OKAY
        if address == DIAG_STATUS:
            return self.diag_status, OKAY
        if address == DIAG_A:
            return self.diag_a, OKAY
        if address == DIAG_B:
            return self.diag_b, OKAY
        if SLICE_WORDS <= address < SLICE_WORDS + 0x100:
            if not self.core_ready:
                return 0, SLVERR
            offset = address - SLICE_WORDS
            return self.slices[offset // 32].word((offset % 32) // 4), OKAY
        return 0, SLVERR


class Sender:
    def __init__(self, source, start):
        self.source = source
        self.oldest = start
        self.sent = set()
        self.started = False

    def unsent(self, count):
        found = []
        sequence = self.oldest
        while len(found) < count:
            if sequence not in self.sent:
                found.append(sequence)
            sequence += 1
        return found

    def send(self, sequence):
        distance = min(max(sequence - self.oldest, 0), 127)
        self.started = True
        self.sent.add(sequence)
        while self.oldest in self.sent:
            self.sent.discard(self.oldest)
            self.oldest += 1
        return distance


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.block = Block()
        self.arrivals = []
        self.pull_count = 0
        self.script = []
        self.history = {}
        self.history_start = 0
        self.flag_guard = False
        self.cycle = 0
        self.last_pull_cycle = [None] * SLICES
        self.last_flag_cycle = [None] * SLICES
        self.filler_senders = {}

    # script

    def op(self, code, a=0, b=0, c=0, d=0):
        self.script.append((code, a & 0xFFFFFF, b & 0xFFFFFFFF, c & 0xFFFFFFFF, d & 0xFFFFFFFF))

    def release(self):
        self.op(OP_RELEASE, len(self.arrivals))

    def quiet(self):
        self.release()
        self.op(OP_QUIET)
        self.cycle += 1000

    def idle(self, cycles):
        self.op(OP_IDLE, cycles)
        self.cycle += cycles

    def wait_ready(self):
        self.op(OP_WAIT_READY)
        self.block.core_ready = True

    def pull_mode(self, mode, parameter=0):
        self.op(OP_PULL_MODE, mode, parameter)

    def write(self, address, data, strobes=0xF, w_delay=0, aw_delay=0, settle=True):
        response = self.block.write(address, data, strobes)
        flags = response | (w_delay & 0xFF) << 8 | (aw_delay & 0xFF) << 16
        self.op(OP_WRITE, address, data, strobes, flags)
        if settle:
            # configuration reaches the slices within 8 cycles
            self.idle(12)
        return response

    def expect_write(self, address, data, response, strobes=0xF):
        self.op(OP_WRITE, address, data, strobes, response)

    def read(self, address, mask=0xFFFFFFFF, nonblocking=False):
        data, response = self.block.read(address)
        if data is None:
            raise GeneratorError(f"{self.name}: read of 0x{address:03x} has no known value")
        flags = response | (NONBLOCKING if nonblocking else 0)
        if SLICE_WORDS <= (address & 0xFFC) < SLICE_WORDS + 0x100 and response == OKAY:
            flags |= SLICE_LATENCY
        self.op(OP_READ, address, data, mask, flags)

    def poll(self, address, expected, mask=0xFFFFFFFF, tries=64):
        self.op(OP_POLL, address, expected, mask, tries)

    def check_slice_words(self, slices=range(SLICES), words=range(8)):
        for k in slices:
            for w in words:
                self.read(slice_word_address(k, w))

    def check_registers(self):
        for address in sorted(READ_WRITE) + [STATUS, DIAG_STATUS, DIAG_A, DIAG_B]:
            data, _ = self.block.read(address)
            if data is not None:
                self.read(address)

    def diag(self, slice_index, entropy):
        self.block.write(DIAG_REQUEST, slice_index | entropy << 8)
        self.op(OP_DIAG, slice_index | entropy << 8, self.block.diag_a, self.block.diag_b)

    def diag_window(self, slice_index, entropy, position):
        low = max(position - DIAG_MARGIN, self.history_start)
        high = position + DIAG_REACH
        if high > len(self.arrivals):
            raise GeneratorError(f"{self.name}: diagnostic window runs past the arrivals")
        entries = self.history.get((slice_index, entropy), [])
        state = (0, 0)
        candidates = []
        for index, entry_a, entry_b in entries:
            if index <= low:
                state = (entry_a, entry_b)
            elif index <= high:
                candidates.append((index, entry_a, entry_b))
        candidates.insert(0, (low, state[0], state[1]))
        self.op(OP_DIAG_WINDOW, slice_index | entropy << 8, len(candidates), low, high)
        for index, entry_a, entry_b in candidates:
            self.op(OP_CANDIDATE, index, entry_a, entry_b)
        self.block.registers[DIAG_REQUEST] = slice_index | entropy << 8
        self.block.diag_status = DIAG_DONE
        self.block.diag_a = None
        self.block.diag_b = None

    def diag_pinned(self, slice_index, entropy, first, stop):
        entries = self.history.get((slice_index, entropy), [])
        state = (0, 0)
        candidates = []
        for index, entry_a, entry_b in entries:
            if index <= first:
                state = (entry_a, entry_b)
            elif index <= stop:
                candidates.append((index, entry_a, entry_b))
        candidates.insert(0, (first, state[0], state[1]))
        self.op(OP_DIAG_PINNED, slice_index | entropy << 8, len(candidates), first, stop)
        for index, entry_a, entry_b in candidates:
            self.op(OP_CANDIDATE, index, entry_a, entry_b)
        self.block.registers[DIAG_REQUEST] = slice_index | entropy << 8
        self.block.diag_status = DIAG_DONE
        self.block.diag_a = None
        self.block.diag_b = None

    def core_reset_assert(self):
        self.op(OP_CORE_RESET, 0, len(self.arrivals))
        self.block.core_reset()
        self.history = {}
        self.history_start = len(self.arrivals)
        self.cycle += 1000

    def core_reset_release(self):
        self.op(OP_CORE_RESET, 1)

    def core_reset_pulse(self, width_ps, write_edge=0):
        self.op(OP_CORE_PULSE, width_ps, write_edge, len(self.arrivals))
        self.block.core_reset()
        self.history = {}
        self.history_start = len(self.arrivals)
        self.cycle += 1000

    def axi_reset_assert(self):
        self.op(OP_AXI_RESET, 0)
        self.block.axi_reset()

    def axi_reset_release(self, phase=0, hold_master=False):
        self.op(OP_AXI_RESET, 1, phase | (2 if hold_master else 0))

    def end(self):
        self.op(OP_END)

    # arrivals

    def arrive(self, source, sequence, entropy, length=None, distance=0, gap=0, latency=False, expect=None):
        if length is None:
            length = self.rng.randrange(64, 9217)
        word = arrival_word(source, sequence, entropy, length, distance)
        out = self.block.evaluate(word)
        k = out.slice

        if out.kind == NEW and out.pick_before != out.pick_after:
            if not self.flag_guard:
                raise GeneratorError(f"{self.name}: pick depends on a lagging flag change")
            for _ in range(ENTROPIES + 2):
                self.filler(k)
                out = self.block.evaluate(word)
                if out.pick_before == out.pick_after:
                    break
            else:
                raise GeneratorError(f"{self.name}: fillers do not settle the pick")
        # picks ignore the flags while lag_enable is 0, so a flag change needs no guard then
        if out.flag_changed and not self.flag_guard and self.block.lag_enable():
            raise GeneratorError(f"{self.name}: arrival changes a lagging flag")
        if expect is not None and out.kind != expect:
            raise GeneratorError(f"{self.name}: arrival is {out.kind}, expected {expect}")

        if self.flag_guard:
            cycle = self.cycle + gap + 1
            need = 0
            if out.flag_changed and self.last_pull_cycle[k] is not None:
                need = max(need, self.last_pull_cycle[k] + FLAG_SPACING - cycle)
            if out.kind == NEW and self.last_flag_cycle[k] is not None:
                need = max(need, self.last_flag_cycle[k] + FLAG_SPACING - cycle)
            gap += need
        if gap > 255:
            raise GeneratorError(f"{self.name}: gap too long")
        self.cycle += gap + 1
        if out.flag_changed:
            self.last_flag_cycle[k] = self.cycle
        if out.kind == NEW:
            self.last_pull_cycle[k] = self.cycle

        self.block.commit(out)
        index = len(self.arrivals)
        flags = 0
        if out.pull is not None:
            flags = PULL_EXPECTED | PULL_CHECK_ENTROPY | (PULL_CHECK_LATENCY if latency else 0)
            self.pull_count += 1
        self.arrivals.append((gap, flags, out.pull or 0, word))
        self.record(k, out.entropy, index + 1)
        if out.pull is not None and out.pick != out.entropy:
            self.record(k, out.pick, index + 1)
        return out

    def record(self, slice_index, entropy, index):
        part = self.block.slices[slice_index]
        entries = self.history.setdefault((slice_index, entropy), [])
        state = (part.entry_a(entropy), part.entry_b(entropy))
        if not entries or entries[-1][1:] != state:
            entries.append((index,) + state)

    def filler(self, slice_index):
        source = filler_source(slice_index)
        sender = self.filler_senders.setdefault(source, Sender(source, 0x40000))
        sequence = sender.unsent(1)[0]
        part = self.block.slices[slice_index]
        for entropy in range(ENTROPIES):
            if part.lagging[entropy]:
                continue
            word = arrival_word(source, sequence, entropy, 64, 0)
            out = self.block.evaluate(word)
            if not out.flag_changed and out.pick_before == out.pick_after:
                break
        else:
            raise GeneratorError(f"{self.name}: no filler entropy")
        distance = sender.send(sequence)
        self.arrive(source, sequence, entropy, 64, distance, expect=NEW)

    def send(self, sender, entropy, gap=0, spread=(70, 12, 8, 5, 3, 2), latency=False, expect=NEW):
        choices = sender.unsent(len(spread))
        sequence = self.rng.choices(choices, weights=spread)[0]
        distance = sender.send(sequence)
        return self.arrive(sender.source, sequence, entropy, None, distance, gap, latency, expect)

    # output

    def save(self, directory):
        banner = "// generated by python3 model/rps_model.py --cases tests/cases"
        # each arrival line holds gap, pull flags, expected entropy, base and advance, then the descriptor
        with open(os.path.join(directory, f"{self.name}.arrivals.hex"), "w") as handle:
            handle.write(banner + "\n")
            handle.write(f"{len(self.arrivals):029x}\n")
            for gap, flags, pull, word in self.arrivals:
                entropy = (pull >> 11) & 0x7F
                base = (pull >> 18) & SEQUENCE_MASK
                advance = pull >> 42
                handle.write(f"{gap:02x}{flags:01x}{entropy:02x}{base:06x}{advance:02x}{word:016x}\n")
        with open(os.path.join(directory, f"{self.name}.script.hex"), "w") as handle:
            handle.write(banner + "\n")
            handle.write(f"{len(self.script):032x}\n")
            for code, a, b, c, d in self.script:
                handle.write(f"{code:02x}{a:06x}{b:08x}{c:08x}{d:08x}\n")


def sources_of(slice_index):
    return [s for s in range(2048) if slice_of(s) == slice_index and s >> 3 != 0xFF]


def usable_sources():
    return [s for s in range(2048) if s >> 3 != 0xFF]


def random_start(rng):
    if rng.randrange(8) == 0:
        return (1 << 24) - rng.randrange(1, 24)
    return rng.randrange(1 << 24)


def enable_words(entropies):
    mask = sum(1 << e for e in entropies)
    return [(mask >> (32 * i)) & 0xFFFFFFFF for i in range(4)]


def set_enables(case, entropies):
    for i, value in enumerate(enable_words(entropies)):
        case.write(ENTROPY_ENABLE[i], value, settle=False)
    case.idle(12)


def pacer_pulls(rate, burst, cycles, full, take_first):
    rate = min(rate, 256)
    limit = max(burst, 1) * 256
    bucket = limit if full else 0
    if not full:
        for _ in range(4096):
            bucket, _ = pacer_step(bucket, rate, limit, take_first)
    passed = 0
    for _ in range(cycles):
        bucket, passing = pacer_step(bucket, rate, limit, take_first)
        passed += passing
    return passed


def pacer_step(bucket, rate, limit, take_first):
    # the interface leaves open whether a full bucket's add is capped before the pull takes its share
    if take_first:
        passing = bucket >= 256
        bucket = min(bucket + rate, limit) - (256 if passing else 0)
        return bucket, passing
    bucket = min(bucket + rate, limit)
    passing = bucket >= 256
    return bucket - (256 if passing else 0), passing


def pacer_bounds(rate, burst, cycles, full):
    counts = [pacer_pulls(rate, burst, cycles, full, order) for order in (False, True)]
    return min(counts) - 2, min(max(counts) + 2, cycles)


# runs


def build_workload():
    case = Case("workload", 1001)
    rng = case.rng
    case.wait_ready()
    sources = rng.sample(usable_sources(), 96)
    senders = [Sender(s, random_start(rng)) for s in sources]
    for _ in range(1800):
        case.send(rng.choice(senders), rng.randrange(ENTROPIES))
    case.release()
    case.op(OP_WAIT_ACCEPTED, 400)
    case.op(OP_MEASURE, 1200)
    case.quiet()
    case.check_slice_words()
    case.end()
    return case


def build_latency():
    case = Case("latency", 1002)
    rng = case.rng
    case.wait_ready()
    senders = []
    for k in range(SLICES):
        pool = sources_of(k)
        senders.append(Sender(rng.choice([s for s in pool if s < 1024]), random_start(rng)))
        senders.append(Sender(rng.choice([s for s in pool if s >= 1024]), random_start(rng)))
    for i in range(64):
        sender = senders[i % len(senders)] if i < 32 else rng.choice(senders)
        case.send(sender, rng.randrange(ENTROPIES), gap=30, spread=(60, 25, 15), latency=True)
    case.quiet()
    case.op(OP_LATENCY_FIGURE)
    case.end()
    return case


def mixed_arrival(case, sender, entropy, gap=0):
    rng = case.rng
    roll = rng.randrange(100)
    if not sender.started or roll >= 18:
        return case.send(sender, entropy, gap=gap)
    if roll < 8:
        sequence = sender.oldest - rng.randrange(1, 40)
        return case.arrive(sender.source, sequence, entropy, gap=gap, expect=OLD)
    if roll < 14 and sender.sent:
        sequence = rng.choice(sorted(sender.sent))
        return case.arrive(sender.source, sequence, entropy, gap=gap, expect=DUPLICATE)
    sequence = sender.oldest + WINDOW + rng.randrange(0, 300)
    return case.arrive(sender.source, sequence, entropy, gap=gap, expect=BEYOND)


def build_one_slice():
    case = Case("one_slice", 1003)
    rng = case.rng
    case.wait_ready()
    case.write(LAG_THRESHOLD, 0xFF)
    k = 5
    senders = [Sender(s, random_start(rng)) for s in rng.sample(sources_of(k), 40)]
    for sender in senders:
        case.send(sender, rng.randrange(ENTROPIES), spread=(100,))
    for _ in range(450):
        mixed_arrival(case, rng.choice(senders[:12]), rng.randrange(ENTROPIES))
    case.quiet()
    case.check_slice_words(slices=[k])
    case.pull_mode(PULL_RANDOM, 96)
    for _ in range(450):
        mixed_arrival(case, rng.choice(senders), rng.randrange(ENTROPIES))
    case.release()
    case.op(OP_WAIT_ACCEPTED, len(case.arrivals))
    case.pull_mode(PULL_HIGH)
    case.quiet()
    case.check_slice_words()
    for entropy in rng.sample(range(ENTROPIES), 4):
        case.diag(k, entropy)

    # line rate on slice 0 and bank 0 (source[10] = 0): one in-order arrival per cycle with pull_ready high, so
    # that both path table macros and both macros of the bank read and write in every cycle. The window of the
    # slice's power and IR-drop analysis is 1000 cycles of it, after 200 arrivals have filled the pipeline and
    # with 300 more still to come
    line_rate = [Sender(s, random_start(rng)) for s in rng.sample([s for s in sources_of(0) if s < 1024], 16)]
    if any(slice_of(sender.source) != 0 or sender.source >> 10 != 0 for sender in line_rate):
        raise GeneratorError("one_slice: a line-rate source outside slice 0, bank 0")
    first = len(case.arrivals)
    for _ in range(1500):
        case.send(rng.choice(line_rate), rng.randrange(ENTROPIES), spread=(100,))
    case.release()
    case.op(OP_WAIT_ACCEPTED, first + 200)
    case.op(OP_LINE_RATE, 1000)
    case.quiet()
    case.check_slice_words(slices=[0], words=range(4))
    case.end()
    return case


def build_same_source():
    case = Case("same_source", 1004)
    rng = case.rng
    case.wait_ready()
    case.write(LAG_THRESHOLD, 0xFF)
    k = 2
    pool = sources_of(k)
    first, twin = next(
        (s, t) for s in pool for t in pool if s < 1024 <= t and (s >> 3) & 0x7F == (t >> 3) & 0x7F
    )
    neighbour = next(t for t in pool if t not in (first, twin))
    other = next(s for s in usable_sources() if slice_of(s) != k)
    a = Sender(first, (1 << 24) - 300)
    b = Sender(twin, 5000)
    c = Sender(neighbour, 77)
    d = Sender(other, 123456)

    # resynchronization, then the same row back to back
    sequence = a.oldest + 5
    case.arrive(first, sequence, 1, distance=a.send(sequence), expect=NEW)
    for _ in range(5):
        sequence = a.oldest
        case.arrive(first, sequence, 2, distance=a.send(sequence), expect=NEW)
    for _ in range(40):
        case.send(a, rng.randrange(ENTROPIES), spread=(50, 30, 20))

    # one source one to five cycles apart, idle or filled by the twin row, a neighbour and another slice
    for gap in range(0, 5):
        for _ in range(12):
            case.send(a, rng.randrange(ENTROPIES), gap=gap, spread=(50, 30, 20))
    for spacing in range(1, 5):
        for turn in range(12):
            case.send(a, rng.randrange(ENTROPIES), spread=(50, 30, 20))
            for step in range(spacing - 1):
                filler = (b, c, d)[(step + turn) % 3]
                case.send(filler, rng.randrange(ENTROPIES), spread=(60, 40))

    # duplicates, old and beyond mixed back to back into the same row
    for _ in range(80):
        mixed_arrival(case, a, rng.randrange(ENTROPIES))
        if rng.randrange(3) == 0:
            mixed_arrival(case, b, rng.randrange(ENTROPIES))

    # long runs with the hole at the base filled last
    for run in (104, 64, 63, 62, 2, 100):
        while a.sent:
            case.send(a, rng.randrange(ENTROPIES), spread=(100,))
        base = a.oldest
        order = list(range(base + 1, base + run))
        rng.shuffle(order)
        for sequence in order:
            case.arrive(first, sequence, rng.randrange(ENTROPIES), distance=a.send(sequence), expect=NEW)
        out = case.arrive(first, base, rng.randrange(ENTROPIES), distance=a.send(base), expect=NEW)
        if out.advance != min(run, 63):
            raise GeneratorError("same_source: run length")
        for gap in range(0, 4):
            case.send(a, rng.randrange(ENTROPIES), gap=gap)

    # first arrivals of fresh rows followed by the same row zero to four idle cycles later
    fresh = [s for s in pool if s not in (first, twin, neighbour)]
    for gap in range(0, 5):
        for _ in range(6):
            sender = Sender(fresh.pop(rng.randrange(len(fresh))), random_start(rng))
            distance = rng.choice((0, 1, 2, 3, 50, 103))
            sequence = sender.oldest + distance
            case.arrive(sender.source, sequence, rng.randrange(ENTROPIES), distance=sender.send(sequence), expect=NEW)
            sequence = sender.unsent(1)[0]
            case.arrive(sender.source, sequence, rng.randrange(ENTROPIES), distance=sender.send(sequence), gap=gap, expect=NEW)

    for _ in range(200):
        case.send(rng.choice((a, a, a, b, c)), rng.randrange(ENTROPIES), spread=(40, 30, 20, 10))
    case.quiet()
    window_forward_cases(case, d, b)
    run_sweep(case)
    case.check_slice_words(slices=[k, slice_of(other)])
    case.end()
    return case


def expect_pull(case, out, base, advance):
    if out.pull is None or (out.base, out.advance) != (base, advance):
        raise GeneratorError(
            f"{case.name}: sequence {out.sequence} of source {out.source} does not pull base {base}, advance {advance}"
        )


def window_forward_cases(case, same_slice, other_slice):
    # model checking counterexamples of the window forward, each on a fresh row of bank 0 in slice 0
    if slice_of(same_slice.source) != 0 or slice_of(other_slice.source) == 0:
        raise GeneratorError(f"{case.name}: forward fillers in the wrong slices")
    fresh = iter([s for s in sources_of(0) if s < 1024 and s not in case.block.slices[0].rows])

    # two deep, with cycles 1 and 2 idle and then taken by other sources
    for filled in (False, True):
        source = next(fresh)
        expect_pull(case, case.arrive(source, 100, 0, 1500, 0, expect=NEW), 101, 1)
        if filled:
            case.send(same_slice, 0, spread=(100,))
            case.send(other_slice, 0, spread=(100,))
        out = case.arrive(source, 101, 0, 1500, 0, gap=0 if filled else 2, expect=NEW)
        expect_pull(case, out, 102, 1)
        case.quiet()

    # three back to back, where the third must take the newest match
    source = next(fresh)
    for sequence in (100, 101, 102):
        expect_pull(case, case.arrive(source, sequence, 0, 1500, 0, expect=NEW), sequence + 1, 1)
    case.quiet()


def run_sweep(case):
    # every run length from 1 to 104 at the base of one synchronized row of slice 0, each found by
    # the base of its pull
    rng = case.rng
    source = rng.choice([s for s in sources_of(0) if s >= 1024 and s not in case.block.slices[0].rows])
    sender = Sender(source, random_start(rng))
    case.send(sender, rng.randrange(ENTROPIES), spread=(100,))
    for run in range(1, WINDOW + 1):
        base = sender.oldest
        order = list(range(base + 1, base + run))
        rng.shuffle(order)
        for sequence in order:
            case.arrive(source, sequence, rng.randrange(ENTROPIES), distance=sender.send(sequence), expect=NEW)
        out = case.arrive(source, base, rng.randrange(ENTROPIES), distance=sender.send(base), expect=NEW)
        expect_pull(case, out, (base + run) & SEQUENCE_MASK, min(run, 63))
    case.quiet()


def build_few_entropies():
    case = Case("few_entropies", 1005)
    rng = case.rng
    case.wait_ready()
    case.write(LAG_THRESHOLD, 0xFF)
    case.write(LAG_WEIGHT, 1)
    set_enables(case, [2, 3, 6, 7, 40, 41, 127])
    arriving = [2, 3, 6, 7, 40, 41, 126, 127, 10, 11]
    senders = [Sender(s, random_start(rng)) for s in rng.sample(usable_sources(), 96)]
    by_slice = [[s for s in senders if slice_of(s.source) == k] for k in range(SLICES)]

    # pairs 2n and 2n+1 in consecutive cycles within one slice
    for _ in range(400):
        sender = rng.choice(senders)
        entropy = rng.choice((2, 6, 40, 126, 10)) + rng.randrange(2)
        case.send(sender, entropy, spread=(55, 20, 15, 10))
        if rng.randrange(3):
            partner = rng.choice(by_slice[slice_of(sender.source)])
            case.send(partner, entropy ^ rng.randrange(2), spread=(55, 20, 15, 10))
    case.quiet()
    for k in range(SLICES):
        for entropy in (2, 3, 6, 7, 41, 127):
            case.diag(k, entropy)

    # one enabled entropy, picked on consecutive cycles
    set_enables(case, [9])
    for _ in range(160):
        case.send(rng.choice(senders), rng.choice(arriving), spread=(70, 30))
    case.quiet()
    for k in range(SLICES):
        case.diag(k, 9)

    # none enabled, so every entropy is a candidate
    set_enables(case, [])
    for _ in range(300):
        case.send(rng.choice(senders), rng.choice(arriving), spread=(70, 30))
    case.quiet()
    for k in (0, 3, 6):
        for entropy in (0, 9, 64, 127):
            case.diag(k, entropy)
    table_forward_cases(case, by_slice[0])
    picker_sweep(case, by_slice[0])
    set_enables(case, range(ENTROPIES))
    case.check_slice_words(words=range(4))
    case.end()
    return case


def table_forward_cases(case, senders):
    # model checking counterexamples of the table forwards in slice 0. With only entropies 0 and 1 enabled
    # every pick falls in row 0 of table B, so the picks repeat on table B what the arrivals do on table A.
    rng = case.rng
    part = case.block.slices[0]
    set_enables(case, [0, 1])

    # entropies sharing a row, then two deep on one entropy, each starting with a pick of entropy 0
    patterns = (
        (((0, 0), (1, 1), (0, 3)), [(2, 2), (1, 1)]),
        (((0, 0), (0, 3)), [(2, 1), (0, 1)]),
    )
    for arrivals, counts in patterns:
        if part.previous_pick == 0:
            case.send(rng.choice(senders), 5, spread=(100,))
            case.quiet()
        before = [(part.returned[e], part.issued[e]) for e in (0, 1)]
        cycle = -1
        for entropy, at in arrivals:
            case.send(rng.choice(senders), entropy, gap=at - cycle - 1, spread=(100,))
            cycle = at
        after = [(part.returned[e] - r, part.issued[e] - i) for e, (r, i) in zip((0, 1), before)]
        if after != counts:
            raise GeneratorError(f"{case.name}: table counts {after} after arrivals {arrivals}")
        case.quiet()
        case.diag(0, 0)
        case.diag(0, 1)

    # a diagnostic read of entropy 0 amid a stream of arrivals on it
    start = len(case.arrivals)
    for _ in range(48):
        case.send(rng.choice(senders), 0, spread=(100,))
    case.release()
    case.op(OP_WAIT_ACCEPTED, start + 8)
    case.diag_pinned(0, 0, start, len(case.arrivals))
    case.quiet()
    case.check_slice_words(slices=[0], words=range(4))


def picker_sweep(case, senders):
    # each entropy of slice 0 the only candidate in turn, picked once after the entropy below it, with
    # 127 below 0, and once more after itself, so that both priority encoders find every position alone
    rng = case.rng
    part = case.block.slices[0]
    words = [case.block.registers[address] for address in ENTROPY_ENABLE]
    order = [ENTROPIES - 1] + list(range(ENTROPIES - 1))
    for entropy in order:
        wanted = enable_words([entropy])
        for i in range(4):
            if wanted[i] != words[i]:
                case.write(ENTROPY_ENABLE[i], wanted[i], settle=False)
        words = wanted
        case.idle(12)
        after = part.previous_pick
        for _ in range(2):
            out = case.send(rng.choice(senders), rng.randrange(ENTROPIES), spread=(100,))
            if out.pick != entropy:
                raise GeneratorError(f"{case.name}: entropy {entropy} alone enabled but {out.pick} picked")
        if entropy != order[0] and after != (entropy - 1) % ENTROPIES:
            raise GeneratorError(f"{case.name}: pick of entropy {entropy} follows {after}")
        case.quiet()
    case.check_slice_words(slices=[0], words=range(4))


def build_window():
    case = Case("window", 1006)
    rng = case.rng
    case.wait_ready()
    case.write(LAG_THRESHOLD, 0xFF)
    case.write(LAG_WEIGHT, 0)
    pool = rng.sample(usable_sources(), 60)

    # resynchronization distances
    probes = {}
    for distance in (0, 1, 103, 104, 127):
        source = pool.pop()
        sequence = rng.randrange(1 << 24)
        kind = BEYOND if distance >= WINDOW else NEW
        case.arrive(source, sequence, 20, distance=distance, gap=2, expect=kind)
        probes[distance] = (source, sequence - distance)
    case.quiet()
    for distance, (source, base) in probes.items():
        case.arrive(source, base + 1, 21, expect=DUPLICATE if distance == 1 else NEW)
        case.arrive(source, base, 21, expect=OLD if distance == 0 else NEW)
    case.quiet()

    # classes and lag samples around the window edges of one row, each on its own entropy
    source = pool.pop()
    base = 0x345678
    case.arrive(source, base + 3, 30, distance=3, expect=NEW)
    for sequence in (base, base + 1, base + 2):
        case.arrive(source, sequence, 30, expect=NEW)
    base += 4
    probes = [
        (base - 1, OLD, 31),
        (base - (1 << 23), OLD, 32),
        (base + (1 << 23) - 1, BEYOND, 33),
        (base + WINDOW, BEYOND, 34),
        (base + WINDOW - 1, NEW, 35),
        (base + WINDOW - 1, DUPLICATE, 36),
        (base + 10, NEW, 37),
        (base + 10, DUPLICATE, 38),
        (base + (1 << 23), OLD, 39),
        (base + 5, NEW, 40),
        (base - 200, OLD, 41),
        (base, NEW, 42),
    ]
    for sequence, kind, entropy in probes:
        case.arrive(source, sequence, entropy, expect=kind)
        case.quiet()
        case.diag(slice_of(source), entropy)

    # sequence wrap at 2^24
    for offset in (1, 3, 40):
        sender = Sender(pool.pop(), (1 << 24) - offset)
        for _ in range(80):
            case.send(sender, rng.randrange(ENTROPIES), spread=(50, 20, 15, 15))
        for _ in range(6):
            mixed_arrival(case, sender, rng.randrange(ENTROPIES))
    case.quiet()

    # mixed classes over many rows, back to back
    senders = [Sender(s, random_start(rng)) for s in pool[:30]]
    for _ in range(500):
        mixed_arrival(case, rng.choice(senders), rng.randrange(ENTROPIES))
    case.quiet()
    case.check_slice_words(words=range(4))

    lead_sweep(case)
    case.check_slice_words()
    case.end()
    return case


def lead_sweep(case):
    # every slice gets a row for each lead offset from 1 to 103 and one with an empty bitmap, each on
    # the entropy of its offset. With weight 0 the score is the sample, and each pair of probes lands
    # one on each side of the threshold, so a lead that is off either way flips a flag.
    rng = case.rng
    case.write(READMIT_INTERVAL, 0, settle=False)
    case.write(CONTROL, 0)
    rows = []
    for k in range(SLICES):
        fresh = [s for s in sources_of(k) if s not in case.block.slices[k].rows]
        for lead, source in enumerate(rng.sample(fresh, WINDOW)):
            rows.append((lead, k, source, rng.randrange(1 << 24)))
    rows.sort()

    # duplicate and new arrivals on each offset in two slices
    def every_class(row):
        return row[1] % 4 == row[0] % 4

    def probe(row, offset, kind, sample):
        lead, _, source, base = row
        out = case.arrive(source, base + offset, lead, expect=kind)
        if out.sample != sample:
            raise GeneratorError(f"window: lead {lead} probe at offset {offset} samples {out.sample}, not {sample}")

    def highest(row):
        return row[0] if row[0] else -1

    # rows with bit lead set, the lead - 1 bit as well where duplicates follow, or none
    case.write(LAG_THRESHOLD, WINDOW)
    for lead, k, source, base in rows:
        distance = lead if lead else rng.randrange(WINDOW, 128)
        case.arrive(source, base + distance, lead, distance=distance, expect=NEW if lead else BEYOND)
    for row in rows:
        if every_class(row) and row[0] >= 2:
            probe(row, row[0] - 1, NEW, 1)

    def batch(threshold, probes):
        case.write(LAG_THRESHOLD, threshold)
        for row in rows:
            for offset, kind, sample in probes(row):
                probe(row, offset, kind, sample)
        case.quiet()
        case.check_slice_words(words=range(4, 8))

    # old arrivals behind the base, at samples one each side of the threshold
    for sample in (WINDOW + 1, WINDOW):
        batch(WINDOW, lambda row: [(highest(row) - sample, OLD, sample)])

    # duplicates of the two highest bits
    batch(0, lambda row: [(row[0] - 1, DUPLICATE, 1)] if every_class(row) and row[0] >= 2 else [])
    batch(0, lambda row: [(row[0], DUPLICATE, 0)] if every_class(row) and row[0] >= 1 else [])

    # new arrivals below the two highest bits, the lowest rows at the base
    batch(2, lambda row: [(max(row[0] - 3, 0), NEW, min(row[0], 3))] if every_class(row) else [])
    batch(2, lambda row: [(row[0] - 2, NEW, 2)] if every_class(row) and row[0] >= 3 else [])


def build_backpressure():
    case = Case("backpressure", 1007)
    rng = case.rng
    case.wait_ready()
    case.write(LAG_THRESHOLD, 0xFF)
    senders = [Sender(s, random_start(rng)) for s in rng.sample(usable_sources(), 80)]

    def traffic(count, mixed=True):
        for _ in range(count):
            if mixed and rng.randrange(10) == 0:
                mixed_arrival(case, rng.choice(senders), rng.randrange(ENTROPIES))
            else:
                case.send(rng.choice(senders), rng.randrange(ENTROPIES))

    case.pull_mode(PULL_STRETCHES, 160 | 60 << 16)
    traffic(400)
    case.release()
    case.op(OP_WAIT_ACCEPTED, len(case.arrivals))
    case.pull_mode(PULL_HIGH)
    case.quiet()

    case.pull_mode(PULL_RANDOM, 80)
    traffic(250)
    case.release()
    case.op(OP_WAIT_ACCEPTED, len(case.arrivals))
    case.pull_mode(PULL_HIGH)
    case.quiet()

    # pacer rates in steady state, with every arrival giving a pull
    for rate, burst in ((128, 16), (64, 4), (300, 2), (40, 0)):
        case.write(PACER_RATE, rate, settle=False)
        case.write(PACER_BURST, burst)
        start = len(case.arrivals)
        traffic(100 + 300 * min(rate, 256) // 256, mixed=False)
        case.release()
        case.op(OP_WAIT_ACCEPTED, start + 60)
        low, high = pacer_bounds(rate, burst, 300, full=False)
        case.op(OP_RATE_CHECK, 300, low, high)
        case.quiet()

    # burst after the bucket has filled
    for rate, burst in ((64, 24), (64, 0)):
        case.write(PACER_RATE, rate, settle=False)
        case.write(PACER_BURST, burst)
        case.idle(200)
        traffic(120, mixed=False)
        case.release()
        low, high = pacer_bounds(rate, burst, 100, full=True)
        case.op(OP_RATE_CHECK, 100, low, high, 1)
        case.quiet()

    # rate 0 stops pulls and fills the arrival path
    case.write(PACER_RATE, 256, settle=False)
    case.write(PACER_BURST, 16)
    start = len(case.arrivals)
    traffic(550)
    case.release()
    case.op(OP_WAIT_ACCEPTED, start + 100)
    case.write(PACER_RATE, 0, settle=False)
    case.op(OP_STALL_CHECK, 800)
    case.pull_mode(PULL_RANDOM, 128)
    case.idle(100)
    case.write(PACER_RATE, 256, settle=False)
    case.pull_mode(PULL_HIGH)
    case.quiet()

    # pull_ready low for a long stretch with the queues full
    case.pull_mode(PULL_LOW)
    traffic(250)
    case.release()
    case.idle(600)
    case.pull_mode(PULL_HIGH)
    case.quiet()

    # one slice at a time fills its pull queue until its input skid holds two arrivals, then drains
    # a few pulls at a time, so every admission takes the second entry
    for k in range(SLICES):
        fresh = [s for s in sources_of(k) if s not in case.block.slices[k].rows]
        own = [Sender(s, random_start(rng)) for s in rng.sample(fresh, 6)]
        start = len(case.arrivals)
        case.pull_mode(PULL_LOW)
        for _ in range(64):
            case.send(rng.choice(own), rng.randrange(ENTROPIES), spread=(100,))
        case.release()
        case.idle(150)
        case.pull_mode(PULL_RANDOM, 64)
        case.op(OP_WAIT_ACCEPTED, start + 64)
        case.pull_mode(PULL_HIGH)
        case.quiet()
    case.check_slice_words(words=range(4))
    case.end()
    return case


def build_lag():
    case = Case("lag", 1008)
    rng = case.rng
    case.wait_ready()
    case.write(READMIT_INTERVAL, 0)
    case.write(LAG_THRESHOLD, 30)
    case.write(LAG_WEIGHT, 1)
    case.flag_guard = True

    shared = [17, 18, 90]
    late = {}
    steady_senders = {}
    used = set()
    for k in range(SLICES):
        pool = rng.sample(sources_of(k), 4)
        used.update(pool)
        late[k] = Sender(pool[0], random_start(rng))
        steady_senders[k] = [Sender(s, random_start(rng)) for s in pool[1:]]

    def calm_entropy(k):
        part = case.block.slices[k]
        while True:
            entropy = rng.randrange(ENTROPIES)
            if not part.lagging[entropy] and part.score[entropy] == 0:
                return entropy

    def steady(k, count=1):
        for _ in range(count):
            case.send(rng.choice(steady_senders[k]), calm_entropy(k), spread=(100,))

    def steady_anywhere(count):
        for _ in range(count):
            steady(rng.randrange(SLICES))

    # late arrivals set flags among steady traffic
    for k in range(SLICES):
        steady(k, 6)
    for k in range(SLICES):
        own = rng.sample([e for e in range(ENTROPIES) if e not in shared + [5]], 4)
        sender = late[k]
        sequence = sender.oldest + 100
        case.arrive(sender.source, sequence, calm_entropy(k), distance=sender.send(sequence), expect=NEW)
        for entropy in shared + own:
            sequence = sender.unsent(1)[0]
            case.arrive(sender.source, sequence, entropy, distance=sender.send(sequence), expect=NEW)
            steady(k, 2)
        steady(k, 4)

    # scores at the threshold and one above it, of which only the second lags
    for k, lateness in ((3, 60), (3, 62), (6, 60), (6, 62)):
        sender = Sender(rng.choice([s for s in sources_of(k) if s not in used]), random_start(rng))
        used.add(sender.source)
        sequence = sender.oldest + lateness
        case.arrive(sender.source, sequence, calm_entropy(k), distance=sender.send(sequence), expect=NEW)
        sequence = sender.oldest
        entropy = calm_entropy(k)
        out = case.arrive(sender.source, sequence, entropy, distance=sender.send(sequence), expect=NEW)
        if out.score != lateness // 2 or out.flag != (lateness // 2 > 30):
            raise GeneratorError("lag: threshold probe")
        steady(k, 2)
    case.quiet()
    case.check_slice_words(words=range(4, 8))
    for k in (0, 5):
        for entropy in shared:
            case.diag(k, entropy)

    # picks skip the lagging entropies
    steady_anywhere(320)
    case.quiet()

    # all enabled entropies lagging, then one of them free
    set_enables(case, shared)
    steady_anywhere(96)
    case.quiet()
    set_enables(case, shared + [5])
    steady_anywhere(64)
    case.quiet()
    set_enables(case, range(ENTROPIES))

    # lagging flags ignored with lag_enable low
    case.write(CONTROL, 0)
    steady_anywhere(200)
    case.quiet()
    case.write(CONTROL, 1)

    # timely arrivals clear flags again
    for k in range(SLICES):
        for entropy in shared[:2]:
            case.send(steady_senders[k][0], entropy, spread=(100,))
            case.send(steady_senders[k][0], entropy, spread=(100,))
        steady(k, 8)
    case.quiet()
    case.check_slice_words(words=range(4, 8))
    for k in (2, 7):
        for entropy in shared:
            case.diag(k, entropy)

    # every entropy of slice 0 lagging through old arrivals, which give no pull
    sender = steady_senders[0][2]
    case.send(sender, calm_entropy(0), spread=(100,))
    for entropy in range(ENTROPIES):
        case.arrive(sender.source, sender.oldest - 300, entropy, expect=OLD)
    case.quiet()
    case.check_slice_words(slices=[0], words=range(4, 8))
    for _ in range(40):
        steady(rng.randrange(1, SLICES))
    for _ in range(24):
        case.send(late[0], rng.randrange(ENTROPIES), spread=(100,))
    case.quiet()
    case.check_slice_words(slices=[0], words=range(4, 8))

    # every entropy of every other slice lagging as well
    for k in range(1, SLICES):
        other = steady_senders[k][2]
        case.send(other, calm_entropy(k), spread=(100,))
        for entropy in range(ENTROPIES):
            case.arrive(other.source, other.oldest - 300, entropy, expect=OLD)
    case.quiet()
    case.check_slice_words(words=range(4, 8))

    # re-admission clears one flag per interval in each slice, after which the flags are unknown
    case.op(OP_READMIT_WATCH, 0xFF, 150, 2400)
    for entropy in range(ENTROPIES):
        case.arrive(sender.source, sender.oldest - 300, entropy, expect=OLD)
    case.quiet()
    case.check_slice_words(slices=[0], words=range(4, 8))
    case.op(OP_READMIT_WATCH, 0x01, 4, 300)
    case.end()
    return case


def build_axi():
    case = Case("axi", 1009)
    rng = case.rng
    case.wait_ready()
    case.check_registers()

    # read-write fields and byte strobes
    for address in sorted(READ_WRITE):
        if address == DIAG_REQUEST:
            continue
        mask, reset = READ_WRITE[address]
        case.write(address, 0xFFFFFFFF, settle=False)
        case.read(address)
        case.write(address, 0x00000000, settle=False)
        case.read(address)
        for lane in range(4):
            case.write(address, 0x5A3C96E1 ^ (0x11111111 * lane), 1 << lane, settle=False)
            case.read(address)
        case.write(address, 0xA5C3697E, 0b0101, settle=False)
        case.read(address)
        case.write(address, reset, settle=False)
        case.read(address)

    # address and data on separate edges
    case.write(LAG_THRESHOLD, 0x12, w_delay=3, settle=False)
    case.read(LAG_THRESHOLD)
    case.write(LAG_THRESHOLD, 0x34, aw_delay=2, settle=False)
    case.read(LAG_THRESHOLD)
    case.write(READMIT_INTERVAL, 0xBEEF, w_delay=1, settle=False)
    case.read(READMIT_INTERVAL)

    # address bits 1:0 ignored
    case.write(LAG_THRESHOLD | 2, 0x40, settle=False)
    case.read(LAG_THRESHOLD | 3)
    case.read(PACER_RATE | 1)
    case.write(READMIT_INTERVAL, 0x400, settle=False)

    # unmapped addresses and read-only registers
    for address in (0x01C, 0x030, 0x03C, 0x050, 0x0FC, 0x200, 0x7F0, 0xFFC):
        case.read(address)
        case.expect_write(address, 0xFFFFFFFF, SLVERR)
    for address in (STATUS, DIAG_STATUS, DIAG_A, DIAG_B, 0x100, 0x11C, 0x1FC):
        case.expect_write(address, 0xFFFFFFFF, SLVERR)
    case.check_registers()

    # diagnostic request while busy
    case.write(DIAG_REQUEST, 3 | 45 << 8, settle=False)
    case.expect_write(DIAG_REQUEST, 6 | 99 << 8, SLVERR)
    case.poll(DIAG_STATUS, DIAG_DONE)
    case.read(DIAG_REQUEST)
    case.read(DIAG_A)
    case.read(DIAG_B)
    case.write(DIAG_REQUEST, 0x0000_1200, strobes=0b0010, settle=False)
    case.poll(DIAG_STATUS, DIAG_DONE)
    case.read(DIAG_REQUEST)

    # read and write of one register meeting on an edge
    case.op(OP_SAME_EDGE, LAG_THRESHOLD, 0x55, 0xAA, 0x40)
    case.op(OP_SAME_EDGE, ENTROPY_ENABLE[2], 0x0F0F0F0F, 0xF0F0F0F0, 0xFFFFFFFF)

    # traffic for the slice words
    senders = [Sender(s, random_start(rng)) for s in rng.sample(usable_sources(), 48)]
    case.write(LAG_THRESHOLD, 0xFF)
    for _ in range(300):
        mixed_arrival(case, rng.choice(senders), rng.randrange(ENTROPIES))
    case.quiet()
    case.op(OP_AXI_READY_MODE, 1)
    case.check_slice_words()
    for k in (1, 6):
        case.diag(k, rng.randrange(ENTROPIES))
    case.check_registers()
    case.op(OP_AXI_READY_MODE, 0)
    case.end()
    return case


def build_diag_traffic():
    case = Case("diag_traffic", 1010)
    rng = case.rng
    case.wait_ready()
    case.write(LAG_THRESHOLD, 0xFF)
    case.write(LAG_WEIGHT, 2)
    few = [4, 5, 12, 13]
    set_enables(case, few)
    senders = [Sender(s, random_start(rng)) for s in rng.sample(usable_sources(), 64)]
    start = len(case.arrivals)
    for _ in range(800):
        case.send(rng.choice(senders), rng.choice(few), spread=(50, 25, 15, 10))
    case.release()
    for i, position in enumerate(range(120, 600, 60)):
        case.op(OP_WAIT_ACCEPTED, start + position)
        case.diag_window(i % SLICES, few[i % 4], start + position)
    case.quiet()
    for k in range(SLICES):
        case.diag(k, few[k % 4])

    # the same under backpressure
    start = len(case.arrivals)
    for _ in range(500):
        case.send(rng.choice(senders), rng.choice(few), spread=(50, 25, 15, 10))
    case.pull_mode(PULL_RANDOM, 150)
    case.release()
    for i, position in enumerate(range(100, 300, 50)):
        case.op(OP_WAIT_ACCEPTED, start + position)
        case.diag_window((i * 3) % SLICES, few[(i + 1) % 4], start + position)
    case.op(OP_WAIT_ACCEPTED, len(case.arrivals))
    case.pull_mode(PULL_HIGH)
    case.quiet()
    for k in range(SLICES):
        case.diag(k, few[(k + 2) % 4])
    case.check_slice_words(words=range(4))
    case.end()
    return case


def build_core_reset():
    case = Case("core_reset", 1011)
    rng = case.rng
    case.wait_ready()
    case.write(PACER_BURST, 8, settle=False)
    case.write(LAG_THRESHOLD, 0xC8, settle=False)
    case.write(READMIT_INTERVAL, 0x1234, settle=False)
    case.write(ENTROPY_ENABLE[1], 0xFFFF0000)

    senders = [Sender(s, 3_000_000 + rng.randrange(9_000_000)) for s in rng.sample(usable_sources(), 128)]
    for _ in range(400):
        case.send(rng.choice(senders), rng.randrange(ENTROPIES))
    case.release()
    case.op(OP_WAIT_ACCEPTED, 250)

    # reset while a diagnostic read is busy and a slice word read waits for its answer
    case.op(OP_WRITE, DIAG_REQUEST, 3 | 7 << 8, 0xF, OKAY | NONBLOCKING)
    case.op(OP_READ, slice_word_address(5, 3), 0, 0xFFFFFFFF, SLVERR | NONBLOCKING)
    case.op(OP_WAIT_WRITE_ACCEPTED)
    case.block.registers[DIAG_REQUEST] = 3 | 7 << 8
    case.core_reset_assert()
    case.block.diag_status = DIAG_ERROR
    case.block.diag_a = 0
    case.block.diag_b = 0
    case.op(OP_AXI_WAIT)
    case.idle(4)
    case.op(OP_AXI_PERIOD)
    case.read(DIAG_STATUS)
    case.read(DIAG_A)
    case.read(DIAG_B)
    case.check_registers()
    case.read(slice_word_address(0, 0))
    case.read(slice_word_address(7, 1))
    case.write(DIAG_REQUEST, 1 | 2 << 8, settle=False)
    case.read(DIAG_STATUS)
    case.read(DIAG_A)
    case.read(DIAG_B)
    case.read(DIAG_REQUEST)
    case.idle(40)

    # every source, far from sequence 0, offered from the first cycle after release, with the first
    # arrival of each slice from one source row
    sources = usable_sources() + [filler_source(k) for k in range(SLICES)]
    rng.shuffle(sources)
    row = sources[0] >> 3
    sources = [row << 3 | j for j in range(8)] + [s for s in sources if s >> 3 != row]
    fresh = {}
    for source in sources:
        sender = Sender(source, 1_000_000 + rng.randrange(14_000_000))
        fresh[source] = sender
        sequence = sender.oldest + rng.choice((0, 0, 1, 5, 60, 103))
        case.arrive(source, sequence, rng.randrange(ENTROPIES), distance=sender.send(sequence), expect=NEW)
    case.core_reset_release()
    case.release()
    case.read(STATUS, nonblocking=True)
    case.op(OP_AXI_WAIT)
    case.read(DIAG_STATUS)
    case.wait_ready()
    case.quiet()
    for source in rng.sample(sources, 100):
        sender = fresh[source]
        case.send(sender, rng.randrange(ENTROPIES), spread=(100,))
    case.quiet()
    case.read(DIAG_STATUS)
    case.check_slice_words(words=range(4))
    for k in (3, 4):
        case.diag(k, 40)
    window_protocol_cases(case)
    readmit_after_reset(case)
    reset_in_full_path(case)
    short_pulse_with_diag(case)
    case.end()
    return case


def window_protocol_cases(case):
    # model checking counterexamples of the window protocol, on sources 9 and 0 in slice 0. Both leave the
    # sender stalled, which the window rules accept.
    def step(source, sequence, distance, kind, pull=None):
        out = case.arrive(source, sequence, 0, 1500, distance, expect=kind)
        if pull is not None:
            expect_pull(case, out, *pull)
        case.quiet()

    def reset():
        case.core_reset_assert()
        case.idle(30)
        case.core_reset_release()
        case.wait_ready()

    # sequence 101 is still in flight when the pull of 100 has reached the sender and the core resets
    reset()
    step(9, 100, 0, NEW, (101, 1))
    reset()
    step(9, 101, 1, NEW, (100, 0))
    step(9, 101, 0, DUPLICATE)
    step(9, 102, 1, NEW, (100, 0))

    # the pull of 100 is lost on its way to the sender, which resends it
    step(0, 100, 0, NEW, (101, 1))
    step(0, 100, 0, OLD)
    if case.block.slices[0].counters != [5, 2, 0, 3]:
        raise GeneratorError(f"{case.name}: slice 0 counts {case.block.slices[0].counters}")
    case.check_slice_words(slices=[0], words=range(4))


def readmit_after_reset(case):
    # the reset comes in mid-interval, and the count must restart from the release with the pointer
    # at entropy 0. The model does not follow re-admission, so its flags are unknown after this.
    rng = case.rng
    interval = 100
    first = 8
    case.write(CONTROL, 0, settle=False)
    case.write(LAG_THRESHOLD, 10, settle=False)
    case.write(LAG_WEIGHT, 0, settle=False)
    case.write(READMIT_INTERVAL, 0, settle=False)
    case.write(READMIT_INTERVAL, interval, settle=False)
    case.idle(150)
    case.core_reset_assert()
    case.idle(30)
    row = rng.randrange(255)
    senders = [Sender(row << 3 | j, rng.randrange(1 << 24)) for j in range(8)]
    for sender in senders:
        case.send(sender, rng.randrange(ENTROPIES), spread=(100,))
    for entropy in range(first, 32):
        for sender in senders:
            case.arrive(sender.source, sender.oldest - 300, entropy, expect=OLD)
    case.core_reset_release()
    case.release()
    case.wait_ready()
    case.quiet()
    case.op(OP_READMIT_PHASE, first, interval)


def fresh_senders(case, slice_index, count):
    taken = case.block.slices[slice_index].rows
    sources = case.rng.sample([s for s in sources_of(slice_index) if s not in taken], count)
    return [Sender(s, case.rng.randrange(1 << 24)) for s in sources]


def reset_in_full_path(case):
    # rst_n alone with the pull path backed up to arr_ready and a read and a write open; after the release an
    # arrival is offered only once arr_ready is seen high, and a read and a write go out together.
    # CONTROL.lag_enable stays 0, so the flags that re-admission left unknown never steer a pick.
    rng = case.rng
    case.write(PACER_RATE, 0xC0, settle=False)
    case.write(PACER_BURST, 5, settle=False)
    case.write(LAG_THRESHOLD, 0x90, settle=False)
    case.write(LAG_WEIGHT, 2, settle=False)
    case.write(READMIT_INTERVAL, 0x0321, settle=False)
    case.write(ENTROPY_ENABLE[0], 0xFFFFFFF0)

    # round robin over the slices, so every pull channel fills
    senders = [fresh_senders(case, k, 4) for k in range(SLICES)]
    for i in range(640):
        case.send(rng.choice(senders[i % SLICES]), rng.randrange(ENTROPIES))
    case.pull_mode(PULL_LOW)
    case.release()
    case.op(OP_WAIT_STALLED, 8)
    case.pull_mode(PULL_RANDOM, 100)
    case.idle(40)

    # the rate drops to 1 during the reset, so only a full bucket lets the first pull out on time
    case.op(OP_WRITE, PACER_RATE, 1, 0xF, OKAY | NONBLOCKING | 5 << 8)
    case.block.write(PACER_RATE, 1)
    case.read(READMIT_INTERVAL, nonblocking=True)
    case.idle(2)
    case.core_reset_assert()
    case.op(OP_AXI_WAIT)
    case.idle(20)

    # the first pick after the reset is entropy 4, the lowest one still enabled
    first = rng.choice(fresh_senders(case, rng.randrange(SLICES), 1))
    out = case.send(first, rng.randrange(ENTROPIES), spread=(100,), latency=True)
    if out.pick != 4:
        raise GeneratorError(f"{case.name}: first pick after the reset is {out.pick}")
    senders = [fresh_senders(case, k, 3) for k in range(SLICES)]
    for i in range(160):
        case.send(rng.choice(senders[i % SLICES]), rng.randrange(ENTROPIES))
    case.core_reset_release()
    case.op(OP_OFFER_AT_READY)
    case.release()
    case.op(OP_WRITE, LAG_THRESHOLD, 0x33, 0xF, OKAY | NONBLOCKING)
    case.block.write(LAG_THRESHOLD, 0x33)
    case.read(LAG_WEIGHT, nonblocking=True)
    case.op(OP_AXI_WAIT)
    case.pull_mode(PULL_HIGH)
    case.read(PACER_RATE)
    case.read(STATUS)
    case.wait_ready()
    case.idle(24)
    case.write(PACER_RATE, 0x100, settle=False)
    case.quiet()
    case.check_registers()
    case.check_slice_words(words=range(4))


def short_pulse_with_diag(case):
    # rst_n pulses between two clk edges, and a DIAG_REQUEST write takes effect at edge 2, where the register
    # file still sees core_ready and sets busy. It ends the read with an error at edge 4, and the request must
    # not reach a slice that is still in reset, or every later diagnostic read stays busy.
    rng = case.rng
    request = 6 | 21 << 8
    case.idle(8)
    case.op(OP_WRITE, DIAG_REQUEST, request, 0xF, OKAY | NONBLOCKING)
    case.block.registers[DIAG_REQUEST] = request
    case.core_reset_pulse(300, write_edge=2)
    case.block.diag_status = DIAG_ERROR
    case.block.diag_a = 0
    case.block.diag_b = 0
    case.op(OP_AXI_WAIT)
    case.read(DIAG_STATUS)
    case.read(DIAG_A)
    case.read(DIAG_B)
    case.read(DIAG_REQUEST)
    case.read(STATUS)

    # arr_ready must rise at edge 133 after the pulse as after a long reset
    senders = fresh_senders(case, 6, 4) + [s for k in (1, 3) for s in fresh_senders(case, k, 2)]
    for i in range(60):
        entropy = 21 if i % 3 == 0 else rng.randrange(ENTROPIES)
        case.send(senders[i % 4] if i % 2 else rng.choice(senders), entropy)
    case.op(OP_OFFER_AT_READY)
    case.release()
    case.wait_ready()
    case.read(DIAG_STATUS)
    case.quiet()
    case.diag(6, 21)
    case.diag(1, 21)
    case.read(DIAG_STATUS)
    case.check_slice_words(slices=(1, 3, 6), words=range(4))


def reset_under_stream(case, senders):
    # s_axi_aresetn alone while arrivals and pulls move every cycle, with a write and a slice word read open.
    # The values written first differ from reset but do not change these pulls: rate 0x1FF acts as 256,
    # and in-order arrivals keep every score at 0.
    rng = case.rng
    case.write(CONTROL, 0, settle=False)
    case.write(PACER_RATE, 0x1FF, settle=False)
    case.write(PACER_BURST, 3, settle=False)
    case.write(LAG_THRESHOLD, 0xA0, settle=False)
    case.write(LAG_WEIGHT, 6, settle=False)
    case.write(READMIT_INTERVAL, 0x0055)
    case.diag(5, 77)

    start = len(case.arrivals)
    for _ in range(600):
        case.send(rng.choice(senders), rng.randrange(ENTROPIES), spread=(100,))
    case.release()
    case.op(OP_WAIT_ACCEPTED, start + 100)
    case.op(OP_STREAM_MARK)
    case.op(OP_WRITE, PACER_BURST, 0x66, 0xF, OKAY | NONBLOCKING | 5 << 8)
    case.read(slice_word_address(6, 3), mask=0, nonblocking=True)
    case.idle(4)
    case.axi_reset_assert()
    case.idle(12)

    # a write and a read on the first axi_clk edge that sees the release, the write to PACER_BURST dropped
    case.axi_reset_release(1, hold_master=True)
    case.op(OP_WRITE, LAG_THRESHOLD, 0x21, 0xF, OKAY | NONBLOCKING)
    case.block.write(LAG_THRESHOLD, 0x21)
    case.read(PACER_BURST, nonblocking=True)
    case.op(OP_AXI_WAIT)
    case.op(OP_AXI_ACCEPTED, 2)
    case.check_registers()
    case.op(OP_STREAM_CHECK)
    case.quiet()
    case.check_slice_words(words=range(4))


def build_axi_reset():
    case = Case("axi_reset", 1012)
    rng = case.rng
    case.wait_ready()
    case.write(PACER_RATE, 64, settle=False)
    case.write(PACER_BURST, 4, settle=False)
    case.write(LAG_THRESHOLD, 9, settle=False)
    case.write(LAG_WEIGHT, 1, settle=False)
    case.write(READMIT_INTERVAL, 5, settle=False)
    case.write(CONTROL, 0)

    senders = [Sender(s, random_start(rng)) for s in rng.sample(usable_sources(), 96)]
    for _ in range(1150):
        case.send(rng.choice(senders), rng.randrange(ENTROPIES), spread=(100,))
    case.release()
    case.op(OP_WAIT_ACCEPTED, 100)
    case.op(OP_RATE_CHECK, 300, *pacer_bounds(64, 4, 300, full=False))

    # reset in mid-traffic with a diagnostic read in flight and transfers open on both channels
    case.write(DIAG_REQUEST, 4 | 100 << 8, settle=False)
    case.read(slice_word_address(2, 0), mask=0, nonblocking=True)
    case.op(OP_WRITE, PACER_BURST, 0x77, 0xF, OKAY | NONBLOCKING | 6 << 8)
    case.idle(3)
    case.axi_reset_assert()
    case.idle(10)
    case.op(OP_AXI_PERIOD)
    case.idle(10)
    case.axi_reset_release(0)
    case.read(CONTROL)
    case.check_registers()
    case.idle(60)
    case.read(DIAG_STATUS)
    case.read(DIAG_A)
    case.op(OP_RATE_CHECK, 300, *pacer_bounds(256, 16, 300, full=False))
    case.quiet()
    case.check_slice_words(words=range(4))

    # enables back to all entropies after a reset on a quiet core
    set_enables(case, [1, 2, 3, 64, 100])
    for _ in range(150):
        case.send(rng.choice(senders), rng.randrange(ENTROPIES), spread=(100,))
    case.quiet()
    case.axi_reset_assert()
    case.idle(8)
    case.axi_reset_release(1)
    case.write(LAG_WEIGHT, 2, settle=False)
    case.read(LAG_WEIGHT)
    case.check_registers()
    case.idle(12)
    for _ in range(200):
        case.send(rng.choice(senders), rng.randrange(ENTROPIES), spread=(100,))
    case.quiet()
    case.check_slice_words(words=range(4))
    reset_under_stream(case, senders)
    case.end()
    return case


def build_drain():
    case = Case("drain", 1013)
    rng = case.rng
    case.wait_ready()
    k = 3
    senders = [Sender(s, random_start(rng)) for s in rng.sample(sources_of(k), 8)]

    # in-order arrivals only, so that every arrival gives a pull
    for _ in range(1300):
        case.send(rng.choice(senders), rng.randrange(ENTROPIES), spread=(100,))

    # fill with pull_ready low, then drain and hold one arrival and one pull per cycle
    case.pull_mode(PULL_LOW)
    case.release()
    case.op(OP_FILL, 32)
    case.op(OP_DRAIN)
    case.op(OP_MEASURE, 1000)
    case.quiet()
    case.check_slice_words(slices=[k], words=range(4))
    case.end()
    return case


BUILDERS = (
    build_workload,
    build_latency,
    build_one_slice,
    build_same_source,
    build_few_entropies,
    build_window,
    build_backpressure,
    build_lag,
    build_axi,
    build_diag_traffic,
    build_core_reset,
    build_axi_reset,
    build_drain,
)


def main():
    parser = argparse.ArgumentParser(description="reference model and bench cases of rps_top")
    parser.add_argument("--cases", metavar="DIRECTORY", help="write every run's arrivals, pulls and script")
    parser.add_argument("--only", metavar="RUN", action="append", help="write only this run (repeatable)")
    arguments = parser.parse_args()
    if not arguments.cases:
        parser.error("nothing to do: give --cases DIRECTORY")
    os.makedirs(arguments.cases, exist_ok=True)
    for build in BUILDERS:
        name = build.__name__[len("build_"):]
        if arguments.only and name not in arguments.only:
            continue
        try:
            case = build()
        except GeneratorError as error:
            print(f"rps_model: {error}", file=sys.stderr)
            return 1
        case.save(arguments.cases)
        print(f"{name}: {len(case.arrivals)} arrivals, {case.pull_count} pulls, {len(case.script)} steps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
