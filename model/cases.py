#!/usr/bin/env python3
"""Builds the bench cases and writes tests/cases/NAME/{core,ahb,records}.txt."""

import argparse
import collections
import os
import random
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import uta_model as model  # noqa: E402
from uta_model import (ADDR_CTRL, ADDR_CTX_BYTES, ADDR_CTX_GRANT_LENGTH, ADDR_CTX_GRANT_START,  # noqa: E402
                       ADDR_CTX_SELECT, ADDR_CTX_TIME, ADDR_COUNTER, ADDR_DOMAIN, ADDR_ID, ADDR_IRQ_ENABLE,
                       ADDR_IRQ_STATUS, ADDR_STATUS, COUNTER, COUNTERS, MASK32, AhbOp)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_FOLDER = os.path.join(ROOT, "tests", "cases")

RESET_CYCLES = 4
CONFIG_CYCLE = 300
PRIME_START = 330
TRAFFIC_START = 420
STATUS_MASK = 0x0013FF03
CTRL_MASK = 0x0000FF03
SWEEP_BIT = 1 << 20
# Wait states of a CTX_SELECT write outside the sweep, as the interface document bounds them.
# Every other core-register access has fewer. Cases add one where a transfer follows another
# after the one idle cycle that the bench leaves between them.
WAIT_STATE_BOUND = 13
GOOD, BAD, NONE = model.VERDICT_GOOD, model.VERDICT_BAD, model.VERDICT_NONE
DEPTH = model.DESKEW_DEPTH
CTX_MASKS = {ADDR_CTX_BYTES: 0xFFFFFF, ADDR_CTX_TIME: 0xFFFFFF, ADDR_CTX_GRANT_START: MASK32,
             ADDR_CTX_GRANT_LENGTH: 0xFFFF}


class CaseError(Exception):
    pass


class Envelope:
    """An envelope as placed on a channel; payload bytes are filled in by Case.fill."""

    def __init__(self, channel, llid, length, fe, cycle, lane, corrupt):
        self.channel = channel
        self.llid = llid
        self.length = length
        self.fe = fe
        self.cycle = cycle
        self.lane = lane
        self.corrupt = corrupt
        self.eqs = []
        self.data = []
        self.cut = None


class Channel:
    """Places EQs on one channel in stream order, word by word, lane 0 first."""

    def __init__(self, case, index):
        self.case = case
        self.index = index
        self.cycle = 0
        self.lane = 0
        self.delay = 0
        self.mark = False
        self.unfinished = None

    def _truncate(self, cycle, lane):
        """Note where the analyzer closes the envelope that is still missing EQs."""
        if self.unfinished is not None:
            self.unfinished.cut = (cycle + 4 + self.delay, lane)
            self.unfinished = None

    def burst(self, cycle=None):
        """Start a burst at cycle, or with the next word."""
        self.finish()
        if cycle is None:
            cycle = self.cycle
        if cycle < self.cycle:
            raise CaseError("channel %d: burst at %d is behind the stream (%d)" % (self.index, cycle, self.cycle))
        self._truncate(cycle, -1)
        self.cycle, self.lane, self.mark = cycle, 0, True
        return self

    def resume(self, cycle):
        """Continue the burst at a later cycle; the words between are not valid."""
        self.finish()
        if cycle < self.cycle:
            raise CaseError("channel %d: resume at %d is behind the stream (%d)" % (self.index, cycle, self.cycle))
        self.cycle = cycle
        return self

    def finish(self):
        if self.lane == 1:
            self.idle()

    def _put(self, value, header=False):
        word = self.case.word(self.index, self.cycle)
        bit = 1 << self.lane
        if word[3] & bit:
            raise CaseError("channel %d: EQ placed twice in cycle %d lane %d" % (self.index, self.cycle, self.lane))
        if self.mark:
            word[0] = 1
            self.mark = False
        word[3] |= bit
        word[2] |= value << (64 * self.lane)
        if header:
            word[1] |= bit
        position = (self.cycle, self.lane)
        self.lane ^= 1
        if self.lane == 0:
            self.cycle += 1
        return position

    def idle(self, count=1):
        if self.unfinished is not None:
            raise CaseError("channel %d: idle EQ in cycle %d would be payload" % (self.index, self.cycle))
        for _ in range(count):
            self._put(self.case.rng.getrandbits(64))
        return self

    def idle_until(self, cycle, lane=0):
        while (self.cycle, self.lane) < (cycle, lane):
            self.idle()
        return self

    def header(self, llid, length, fe, hcs_ok=True, reserved=0):
        value = model.make_header(llid, length, fe, reserved)
        if not hcs_ok:
            value ^= 0x5A << 56
        self._truncate(self.cycle, self.lane)
        position = self._put(value, header=True)
        self.case.headers.append((self.index, position, llid, length, fe, hcs_ok, self.delay))
        return position

    def envelope(self, llid, length, fe=1, sent=None, corrupt=False, reserved=0, gaps=None):
        """Header and payload. gaps maps an EQ index to words that are not valid ahead of it."""
        cycle, lane = self.header(llid, length, fe, reserved=reserved)
        envelope = Envelope(self.index, llid, length, fe, cycle, lane, corrupt)
        count = model.payload_eqs(length)
        for index in range(count if sent is None else sent):
            if gaps and index in gaps:
                if self.lane != 0:
                    raise CaseError("channel %d: a gap inside an envelope must start at lane 0" % self.index)
                self.cycle += gaps[index]
            size = 8 if index < count - 1 else length - 8 * (count - 1)
            eq_cycle, eq_lane = self._put(0)
            envelope.eqs.append((eq_cycle, eq_lane, size, eq_cycle + 4 + self.delay))
        if len(envelope.eqs) < count:
            self.unfinished = envelope
        self.case.envelopes.append(envelope)
        return envelope

    def one_word(self, llid, length=8, fe=1, corrupt=False):
        """Header in lane 0 and the whole payload in lane 1 of one word."""
        self.finish()
        return self.envelope(llid, length, fe, corrupt=corrupt)


class Case:
    def __init__(self, name, seed, base_time=0x00100000):
        self.name = name
        self.rng = random.Random(seed)
        self.base_time = base_time
        self.words = [{}, {}]
        self.grants = {}
        self.ready = {}
        self.resets = [(0, RESET_CYCLES)]
        self.held_time = []
        self.envelopes = []
        self.headers = []
        self.ops = []
        self.channel = [Channel(self, 0), Channel(self, 1)]
        self.length = 0
        self.record_checks = []
        self.counter_checks = {}
        self.checks = []
        self.read_expect = {}

    # stimulus

    def word(self, channel, cycle):
        return self.words[channel].setdefault(cycle, [0, 0, 0, 0])

    def time(self, cycle):
        for first, last in self.held_time:
            if first <= cycle < last:
                cycle = first
        return (self.base_time + cycle) & MASK32

    def hold_time(self, first, last):
        """gate_time stays at its value of cycle first until cycle last."""
        self.held_time.append((first, last))

    def grant(self, cycle, llid, start, length):
        if cycle in self.grants:
            raise CaseError("two grants in cycle %d" % cycle)
        self.grants[cycle] = (llid, start & MASK32, length)

    def ready_low(self, first, last):
        for cycle in range(first, last):
            self.ready[cycle] = 0

    def ready_random(self, first, last, share):
        for cycle in range(first, last):
            self.ready[cycle] = int(self.rng.random() < share)

    def core_reset(self, first, last):
        self.resets.append((first, last))

    def last_activity(self):
        cycles = [max(words) for words in self.words if words] + ([max(self.grants)] if self.grants else [])
        return max(cycles)

    # frames

    def fill(self):
        """Give every LLID's frames random bytes and a correct FCS, in merged order."""
        streams = collections.defaultdict(list)
        for envelope in self.envelopes:
            envelope.data = [bytearray(size) for _, _, size, _ in envelope.eqs]
            for index, (_, lane, _, m0) in enumerate(envelope.eqs):
                streams[envelope.llid].append((m0, envelope.channel, lane, envelope, index))
            if envelope.fe and envelope.cut is not None:
                streams[envelope.llid].append((envelope.cut[0], envelope.channel, envelope.cut[1], None, None))

        # A good lane-0 header with another header in lane 1 restarts its LLID when FE is set.
        for channel, (cycle, lane), llid, length, fe, hcs_ok, delay in self.headers:
            if lane == 0 and fe and hcs_ok and length and not llid >> 9 and self.word(channel, cycle)[1] & 2:
                streams[llid].append((cycle + 4 + delay, channel, 0, None, None))

        for llid in sorted(streams):
            frame = []
            for m0, channel, lane, envelope, index in sorted(streams[llid], key=lambda item: item[:3]):
                if envelope is None:
                    self._frame_bytes(frame, True)
                    frame = []
                    continue
                frame.extend((envelope, index, position) for position in range(envelope.eqs[index][2]))
                if envelope.fe and envelope.cut is None and index == len(envelope.eqs) - 1:
                    self._frame_bytes(frame, True)
                    frame = []
            self._frame_bytes(frame, False)
        for envelope in self.envelopes:
            for (cycle, lane, size, _), data in zip(envelope.eqs, envelope.data):
                value = int.from_bytes(bytes(data) + bytes(self.rng.randrange(256) for _ in range(8 - size)), "little")
                self.word(envelope.channel, cycle)[2] |= value << (64 * lane)

    def _frame_bytes(self, frame, ended):
        data = bytearray(self.rng.randrange(256) for _ in frame)
        if ended and len(data) > 4:
            data[-4:] = zlib.crc32(bytes(data[:-4])).to_bytes(4, "little")
            if any(envelope.corrupt for envelope, _, _ in frame):
                data[-1] ^= 0x81
        for (envelope, index, position), value in zip(frame, data):
            envelope.data[index][position] = value

    def cycles(self):
        result = []
        low = set()
        for first, last in self.resets:
            low.update(range(first, last))
        for cycle in range(self.length):
            entries = [self.words[channel].get(cycle) for channel in (0, 1)]
            grant = self.grants.get(cycle)
            result.append(model.Cycle(
                rst=int(cycle not in low),
                valid=tuple(int(entry is not None) for entry in entries),
                burst=tuple(entry[0] if entry else 0 for entry in entries),
                eh=tuple(entry[1] if entry else 0 for entry in entries),
                data=tuple(entry[2] if entry else 0 for entry in entries),
                gate_valid=int(grant is not None),
                gate_llid=grant[0] if grant else 0,
                gate_start=grant[1] if grant else 0,
                gate_length=grant[2] if grant else 0,
                gate_time=self.time(cycle),
                ready=self.ready.get(cycle, 1)))
        return result

    # register accesses

    def at(self, cycle):
        self.ops.append(AhbOp("AT", count=cycle))

    def write(self, address, data, resp=0, size=2):
        self.ops.append(AhbOp("W", address, data, resp=resp, size=size))

    def read(self, address, data=None, mask=MASK32, resp=0, expect=None, size=2):
        """Without data the model supplies the value; expect states what the case means it to be."""
        if expect is not None:
            self.read_expect[len(self.ops)] = expect
        self.ops.append(AhbOp("R", address, data, mask, resp, size=size))

    def poll(self, address, data, mask, count):
        self.ops.append(AhbOp("P", address, data, mask, count=count))

    def fabric_reset(self, cycles):
        self.ops.append(AhbOp("FR", count=cycles))

    def write_cut(self, address, data, wait_cycles, reset_cycles):
        self.ops.append(AhbOp("WF", address, data, count=wait_cycles, reset_cycles=reset_cycles))

    def irq(self):
        self.ops.append(AhbOp("IRQ"))

    def wait_limit(self, wait_states):
        self.ops.append(AhbOp("LIM", count=wait_states))

    def inspect(self, llid, fields=(ADDR_CTX_BYTES, ADDR_CTX_TIME, ADDR_CTX_GRANT_START, ADDR_CTX_GRANT_LENGTH)):
        self.write(ADDR_CTX_SELECT, llid)
        for address in fields:
            self.read(address, mask=CTX_MASKS[address])

    def prologue(self, ctrl=0x3, irq_enable=0):
        self.wait_limit(WAIT_STATE_BOUND + 1)
        self.poll(ADDR_DOMAIN, 0, 1, 30)
        self.poll(ADDR_STATUS, 0, SWEEP_BIT, 100)
        self.at(CONFIG_CYCLE)
        self.read(ADDR_ID, model.ID_VALUE)
        self.read(ADDR_IRQ_STATUS, mask=model.IRQ_MASK)
        if ctrl != 0x3:
            self.write(ADDR_CTRL, ctrl)
        if irq_enable:
            self.write(ADDR_IRQ_ENABLE, irq_enable)

    def prime(self, index=1, delay=0, llids=None):
        """One-word frames ahead of the traffic, which clear the skip flags that the reset left set."""
        if llids is None:
            llids = sorted({envelope.llid for envelope, fields in self.record_checks
                            if "verdict" in fields and not envelope.llid >> 9})
        if PRIME_START + len(llids) > TRAFFIC_START - 2:
            raise CaseError("%d LLIDs to prime do not fit before the traffic" % len(llids))
        channel = Channel(self, index)
        channel.delay = delay
        channel.burst(PRIME_START)
        for llid in llids:
            self.expect_record(channel.one_word(llid, 8), verdict=NONE)
        channel.finish()

    def epilogue(self, cycle=None, drain=300):
        if cycle is None:
            cycle = self.last_activity() + drain
        self.at(cycle)
        for index in range(len(COUNTERS)):
            self.read(ADDR_COUNTER + 4 * index)
        self.read(ADDR_IRQ_STATUS, mask=model.IRQ_MASK)
        self.read(ADDR_STATUS, mask=STATUS_MASK)
        return cycle

    def finish(self, end):
        """Fix the length of core.txt so that every AHB operation lies inside it."""
        last = max(index for index, op in enumerate(self.ops) if op.kind == "AT")
        after = sum(1 for op in self.ops[last:] if op.kind != "AT")
        self.length = max(end, self.ops[last].count) + 16 * after + 400

    # expectations the case states on its own, checked against the model

    def expect_record(self, envelope, **fields):
        self.record_checks.append((envelope, fields))

    def expect_counter(self, name, value):
        self.counter_checks[name] = value

    def expect(self, condition, text):
        self.checks.append((condition, text))


# Generation and checks

def run_model(case, cycles, options, filled):
    ops = []
    for index, op in enumerate(case.ops):
        copy = AhbOp(op.kind, op.address, op.data, op.mask, op.resp, op.count, op.size, op.reset_cycles)
        if index in filled:
            copy.data = None
        ops.append(copy)
    analyzer = model.Analyzer(cycles, ops, options).run()
    return analyzer, ops


def good_headers_in_file(cycles, first):
    count = 0
    for cycle in cycles[first:]:
        for channel in (0, 1):
            if not cycle.valid[channel]:
                continue
            eh = cycle.eh[channel]
            for lane in (0, 1):
                if eh >> lane & 1:
                    fields = model.parse_header((cycle.data[channel] >> (64 * lane)) & model.MASK64)
                    if fields["hcs_ok"] and fields["length"] and not (lane == 0 and eh & 2):
                        count += 1
    return count


def find_record(case, analyzer, envelope):
    stamp = case.time(envelope.cycle)
    for word0, word1, _ in analyzer.expected_records():
        fields = model.unpack_record(word1)
        if word0 == stamp and fields["channel"] == envelope.channel and fields["llid"] == envelope.llid & 0x1FF:
            return fields
    return None


def check_case(case, cycles, analyzer):
    errors = []
    for envelope, fields in case.record_checks:
        found = find_record(case, analyzer, envelope)
        if fields.get("absent"):
            if found is not None:
                errors.append("envelope of LLID %d in cycle %d has a record" % (envelope.llid, envelope.cycle))
            continue
        if found is None:
            errors.append("envelope of LLID %d on channel %d in cycle %d has no record"
                          % (envelope.llid, envelope.channel, envelope.cycle))
            continue
        for key, value in fields.items():
            if found[key] != value:
                errors.append("envelope of LLID %d in cycle %d: %s is %d, expected %d"
                              % (envelope.llid, envelope.cycle, key, found[key], value))
    for name, value in case.counter_checks.items():
        if analyzer.final_counters[COUNTER[name]] != value:
            errors.append("%s is %d, expected %d" % (name, analyzer.final_counters[COUNTER[name]], value))
    for condition, text in case.checks:
        if not condition(analyzer):
            errors.append(text)

    # every good header gives a record or one count, in the last reset epoch
    first = analyzer.run_from - 1
    offered = good_headers_in_file(cycles, first) - analyzer.ignored_headers
    outcomes = sum(analyzer.outcomes[name] for name in ("record", "drop_record", "late", "range", "sweep"))
    if offered != outcomes:
        errors.append("%d good headers offered after the last reset, %d outcomes" % (offered, outcomes))
    if not analyzer.reset_asserts[1:] and not any(op.kind == "W" and op.address >= ADDR_COUNTER for op in case.ops):
        counted = sum(analyzer.final_counters[COUNTER[name]] for name in
                      ("RECORDS", "DROP_RECORD", "DROP_LATE", "DROP_RANGE", "DROP_SWEEP"))
        if counted != offered:
            errors.append("counters account for %d of %d good headers" % (counted, offered))
    return errors


def generate(case, folder):
    case.fill()
    cycles = case.cycles()
    filled = {index for index, op in enumerate(case.ops) if op.kind in ("R", "IRQ") and op.data is None}

    results = []
    for options in model.VARIANTS:
        analyzer, ops = run_model(case, cycles, options, filled)
        if analyzer.notes:
            raise CaseError("%s: the outcome rests on an open reading: %s" % (case.name, analyzer.notes[0]))
        results.append((analyzer, ops))
    base, base_ops = results[0]
    for analyzer, ops in results[1:]:
        if analyzer.expected_records() != base.expected_records():
            raise CaseError("%s: records depend on timing the interface leaves open" % case.name)
        for index, op in enumerate(base_ops):
            if op.kind == "R" and op.data is None:
                if (analyzer.read_values[index] ^ base.read_values[index]) & op.mask:
                    raise CaseError("%s: read of %03x depends on the register latency (%08x, %08x)"
                                    % (case.name, op.address, base.read_values[index], analyzer.read_values[index]))
            if op.kind == "IRQ" and analyzer.irq_values[index] != base.irq_values[index]:
                raise CaseError("%s: irq check %d depends on the register latency" % (case.name, index))

    errors = check_case(case, cycles, base)
    if errors:
        raise CaseError("%s: %s" % (case.name, "; ".join(errors[:6])))

    for index, value in case.read_expect.items():
        op = case.ops[index]
        if (base.read_values[index] ^ value) & op.mask:
            raise CaseError("%s: read of %03x gives %08x, the case expects %08x"
                            % (case.name, op.address, base.read_values[index], value))
    for index, op in enumerate(case.ops):
        if op.kind == "R" and index in filled:
            op.data = base.read_values[index]
        if op.kind == "IRQ":
            op.data = base.irq_values[index]

    os.makedirs(folder, exist_ok=True)
    model.write_core(os.path.join(folder, "core.txt"), cycles)
    with open(os.path.join(folder, "ahb.txt"), "w") as handle:
        handle.write(model.FILE_HEADER + "\n")
        handle.writelines(op.format() + "\n" for op in case.ops)
    with open(os.path.join(folder, "records.txt"), "w") as handle:
        handle.write(model.FILE_HEADER + "\n")
        for word0, word1, optional in base.expected_records():
            handle.write("%08x %08x%s\n" % (word0, word1, " OPT" if optional else ""))

    replay, errors = model.compare_case(folder)
    if errors:
        raise CaseError("%s: the written files do not replay: %s" % (case.name, errors[0]))
    return base, cycles


# Cases

def pool(first, count):
    return list(range(first, first + count))


def ctrl(delay0=0, delay1=0, enable=0x3):
    return enable | delay0 << 8 | delay1 << 12


def build_workload():
    """Full rate on both channels, envelopes of 56 payload bytes or more, bonded LLIDs and grants."""
    case = Case("workload", 1)
    case.prologue()
    rng = case.rng
    end = TRAFFIC_START + 6800
    own = [pool(0x010, 48), pool(0x110, 48)]
    bonded = pool(0x1A0, 24)
    ch0, ch1 = case.channel
    for channel in case.channel:
        channel.burst(TRAFFIC_START)
    burst_end = [TRAFFIC_START + rng.randrange(200, 600) for _ in (0, 1)]

    while min(ch0.cycle, ch1.cycle) < end:
        if rng.random() < 0.08 and abs(ch0.cycle - ch1.cycle) < 6:
            # bonded pair, with both headers in the same lane of one cycle
            meet = max((ch0.cycle, ch0.lane), (ch1.cycle, ch1.lane))
            for channel in case.channel:
                channel.idle_until(*meet)
            llid = rng.choice(bonded)
            length = rng.choice((56, 64, 72, 96, 120, 128, 200))
            ch0.envelope(llid, length, fe=0)
            ch1.envelope(llid, length, fe=int(rng.random() < 0.7))
            continue
        channel = ch0 if (ch0.cycle, ch0.lane) <= (ch1.cycle, ch1.lane) else ch1
        if channel.cycle >= burst_end[channel.index]:
            channel.finish()
            channel.burst(channel.cycle + rng.choice((0, 0, 1, 2)))
            burst_end[channel.index] = channel.cycle + rng.randrange(200, 600)
        if rng.random() < 0.7:
            length = rng.randrange(56, 73)
        else:
            length = rng.choice((80, 99, 128, 150, 200, 255, 256, 300, 512))
        channel.envelope(rng.choice(own[channel.index]), length, fe=int(rng.random() < 0.6))
    for channel in case.channel:
        channel.finish()

    for cycle in range(TRAFFIC_START, end, 23):
        llid = rng.choice(own[0] + own[1] + bonded)
        start = case.time(cycle) + rng.randrange(-40, 80)
        case.grant(cycle + rng.randrange(0, 10), llid, start, rng.randrange(30, 400))
    case.expect_counter("DROP_LATE", 0)
    case.expect_counter("DROP_RECORD", 0)
    case.expect_counter("FRAMES_BAD", 0)
    case.expect(lambda analyzer: analyzer.final_counters[COUNTER["HDR_ERROR"]] == 0, "header errors in the workload")
    case.finish(case.epilogue())
    return case


def build_protocol():
    case = Case("protocol", 2)
    case.prologue()
    ch0, ch1 = case.channel
    t = TRAFFIC_START

    # single-envelope frames with every frame end offset, header in either lane
    ch0.burst(t)
    ch1.burst(t + 1)
    for index, length in enumerate(list(range(5, 25)) + [31, 32, 33, 40, 63, 64, 65, 100, 127, 200]):
        for channel, llid in ((ch0, 0x20 + index), (ch1, 0x60 + index)):
            envelope = channel.envelope(llid, length, fe=1)
            case.expect_record(envelope, verdict=GOOD, length=length, truncated=0, bonded=0)
            channel.finish()
            channel.idle(2 + index % 3)
    t = max(ch0.cycle, ch1.cycle) + 20

    # a frame spanning three envelopes on one channel, back to back
    ch0.burst(t)
    parts = [ch0.envelope(0x40, 13, fe=0), ch0.envelope(0x40, 7, fe=0), ch0.envelope(0x40, 30, fe=1)]
    case.expect_record(parts[0], verdict=NONE)
    case.expect_record(parts[2], verdict=GOOD)
    # another LLID between the parts of one frame
    parts = [ch0.envelope(0x41, 20, fe=0), ch0.envelope(0x42, 9, fe=1), ch0.envelope(0x41, 17, fe=1)]
    case.expect_record(parts[2], verdict=GOOD)
    ch0.finish()
    t = ch0.cycle + 10

    # frames spanning the channels, channel 0 first, 0 to 3 cycles apart
    for gap, llid in enumerate(range(0x44, 0x48)):
        ch0.burst(t)
        first = ch0.envelope(llid, 20, fe=0)
        ch0.finish()
        ch1.burst(first.eqs[-1][0] + gap)
        last = ch1.envelope(llid, 25, fe=1)
        ch1.finish()
        case.expect_record(first, verdict=NONE, bonded=int(gap == 0))
        case.expect_record(last, verdict=GOOD, bonded=int(gap == 0))
        t = max(ch0.cycle, ch1.cycle) + 6

    # bonded envelopes with headers in lane 1 of one cycle
    for llid, length in ((0x48, 48), (0x49, 45), (0x4A, 16), (0x4B, 100)):
        ch0.burst(t)
        ch1.burst(t)
        ch0.idle()
        ch1.idle()
        first = ch0.envelope(llid, length, fe=0)
        second = ch1.envelope(llid, length, fe=1)
        case.expect_record(first, bonded=1, verdict=NONE)
        case.expect_record(second, bonded=1, verdict=GOOD)
        t = max(ch0.cycle, ch1.cycle) + 4

    # a frame ends on channel 0 in the cycle in which channel 1 starts the next one
    ch0.burst(t)
    ch0.idle()
    ending = ch0.envelope(0x4C, 30, fe=1)
    ch1.burst(ending.eqs[-1][0])
    starting = ch1.envelope(0x4C, 8, fe=0)
    ch1.idle(4)
    closing = ch1.envelope(0x4C, 20, fe=1)
    case.expect_record(ending, verdict=GOOD, bonded=1)
    case.expect_record(starting, verdict=NONE, bonded=1)
    case.expect_record(closing, verdict=GOOD, bonded=0)
    ch0.finish()
    ch1.finish()
    t = max(ch0.cycle, ch1.cycle) + 10

    # a truncated close with FE between the channels' bytes of one cycle
    # Channel 0's part of the cycle ends the cut envelope, so channel 1's bytes start a new frame and
    # must not be compacted onto channel 0's, although both records are bonded.
    ch0.burst(t)
    cut = ch0.envelope(0x5A, 24, fe=1, sent=2)
    cutting = ch0.envelope(0x5B, 8, fe=1)
    ch1.burst(t + 1)
    fresh = ch1.one_word(0x5A, 8, fe=1)
    case.expect_record(cut, truncated=1, length=16, verdict=NONE, bonded=1)
    case.expect_record(cutting, verdict=GOOD, bonded=0)
    case.expect_record(fresh, verdict=GOOD, bonded=1)
    ch0.finish()
    ch1.finish()
    t = max(ch0.cycle, ch1.cycle) + 10

    # idle EQs and words that are not valid inside a burst
    ch0.burst(t)
    ch0.idle(3)
    spread = ch0.envelope(0x4D, 40, fe=1, gaps={0: 1, 2: 2, 4: 1})
    case.expect_record(spread, verdict=GOOD, length=40)
    ch0.idle(5)
    ch0.finish()
    t = ch0.cycle + 10

    # truncation by a burst mark
    # A word always carries two lanes, so the cut envelope ends on lane 1.
    ch0.burst(t)
    ch1.burst(t)
    cut = ch0.envelope(0x50, 40, fe=1, sent=3)
    cut_open = ch1.envelope(0x51, 40, fe=0, sent=3)
    ch0.burst(ch0.cycle + 2)
    ch1.burst(ch1.cycle + 2)
    after_restart = ch0.envelope(0x50, 30, fe=1)
    after_skip = ch1.envelope(0x51, 30, fe=1)
    clean = ch1.envelope(0x51, 22, fe=1)
    case.expect_record(cut, truncated=1, length=24, verdict=NONE)
    case.expect_record(cut_open, truncated=1, length=24, verdict=NONE)
    case.expect_record(after_restart, verdict=GOOD)
    case.expect_record(after_skip, verdict=NONE, truncated=0)
    case.expect_record(clean, verdict=GOOD)
    ch0.finish()
    ch1.finish()
    t = max(ch0.cycle, ch1.cycle) + 10

    # truncation by a lane-0 header, two closes on one channel in one cycle
    ch0.burst(t)
    cut = ch0.envelope(0x52, 50, fe=0, sent=3)
    ch0.finish()
    short = ch0.envelope(0x53, 6, fe=1)
    after = ch0.envelope(0x52, 20, fe=1)
    again = ch0.envelope(0x52, 20, fe=1)
    case.expect_record(cut, truncated=1, length=24)
    case.expect_record(short, verdict=GOOD)
    case.expect_record(after, verdict=NONE)
    case.expect_record(again, verdict=GOOD)
    ch0.finish()
    t = ch0.cycle + 10

    # a burst mark truncates, and a one-word envelope completes in the same word
    ch1.burst(t)
    cut = ch1.envelope(0x54, 64, fe=1, sent=5)
    ch1.burst()
    short = ch1.envelope(0x55, 8, fe=1)
    case.expect_record(cut, truncated=1, length=40)
    case.expect_record(short, verdict=GOOD)
    ch1.finish()
    t = ch1.cycle + 30

    # four closes in one cycle, channel 1's two refused
    ch0.burst(t)
    ch1.burst(t)
    cuts = [ch0.envelope(0x56, 64, fe=1, sent=3), ch1.envelope(0x57, 64, fe=1, sent=3)]
    ch0.finish()
    ch1.finish()
    shorts = [ch0.one_word(0x58, 8), ch1.one_word(0x59, 5)]
    case.expect_record(cuts[0], truncated=1)
    case.expect_record(shorts[0], verdict=GOOD)
    case.expect_record(cuts[1], absent=True)
    case.expect_record(shorts[1], absent=True)
    case.expect_counter("DROP_RECORD", 2)
    ch0.idle(3)
    ch1.idle(3)
    t = max(ch0.cycle, ch1.cycle) + 30

    # the frames of those LLIDs still check cleanly afterwards
    ch0.burst(t)
    ch1.burst(t + 3)
    for llid in (0x56, 0x58):
        case.expect_record(ch0.envelope(llid, 33, fe=1), verdict=GOOD)
    for llid in (0x57, 0x59):
        case.expect_record(ch1.envelope(llid, 33, fe=1), verdict=GOOD)
    ch0.finish()
    ch1.finish()

    case.expect_counter("FRAMES_BAD", 0)
    case.expect_counter("DROP_LATE", 0)
    case.prime()
    case.finish(case.epilogue())
    return case


def build_errors():
    case = Case("errors", 3)
    case.prologue()
    ch0, ch1 = case.channel
    t = TRAFFIC_START

    # header check failures
    ch0.burst(t)
    ch0.header(0x30, 16, 1, hcs_ok=False)
    ch0.idle(3)
    ch0.idle()
    ch0.header(0x31, 16, 1, hcs_ok=False)
    ch0.idle(2)
    ch0.header(0x32, 0, 1)
    ch0.idle(3)
    ch0.finish()
    t = ch0.cycle + 10

    # a good header with reserved bits set is still good
    ch1.burst(t)
    reserved = ch1.envelope(0x34, 20, fe=1, reserved=0x0ABCDEF)
    case.expect_record(reserved, verdict=GOOD)
    ch1.finish()
    t = ch1.cycle + 10

    # bad and empty headers truncate an open envelope before they are checked
    ch0.burst(t)
    first = ch0.envelope(0x35, 40, fe=0, sent=2)
    ch0.header(0x36, 16, 1, hcs_ok=False)
    ch0.idle(2)
    second = ch0.envelope(0x35, 40, fe=1, sent=3)
    ch0.header(0x37, 0, 1)
    ch0.idle()
    third = ch0.envelope(0x35, 12, fe=1)
    case.expect_record(first, truncated=1, length=16)
    case.expect_record(second, truncated=1, length=24)
    case.expect_record(third, verdict=GOOD)
    ch0.finish()
    t = ch0.cycle + 10

    # lane-0 header followed by a lane-1 header
    ch1.burst(t)
    ch1.header(0x38, 4, 1)
    after = ch1.envelope(0x39, 20, fe=1)
    case.expect_record(after, verdict=GOOD)
    ch1.idle()
    ch1.header(0x3A, 30, 1, hcs_ok=False)
    other = ch1.envelope(0x3B, 8, fe=1)
    case.expect_record(other, verdict=GOOD)
    ch1.finish()
    t = ch1.cycle + 10

    # a good lane-0 header with a header behind it closes at once without bytes
    # With FE set it restarts the LLID, so the lane-1 header's frame leaves out the bytes before it.
    ch0.burst(t)
    before = ch0.one_word(0x28, 8, fe=0)
    ch0.finish()
    ch1.burst(t + 1)
    ch1.header(0x28, 8, 1)
    behind = ch1.envelope(0x28, 8, fe=1)
    ch1.finish()
    case.expect_record(before, verdict=NONE)
    case.expect_record(behind, verdict=GOOD, length=8)
    t = ch1.cycle + 10

    # with FE clear it sets skip, and the next frame is checked again
    ch0.burst(t)
    case.expect_record(ch0.one_word(0x29, 8, fe=1), verdict=GOOD)
    ch1.burst(t + 1)
    ch1.header(0x29, 8, 0)
    case.expect_record(ch1.envelope(0x29, 8, fe=1), verdict=NONE)
    ch1.finish()
    ch0.burst(t + 4)
    case.expect_record(ch0.one_word(0x29, 8, fe=1), verdict=GOOD)
    ch0.finish()
    t = max(ch0.cycle, ch1.cycle) + 10

    # truncation first, then the empty header's restart
    ch1.burst(t)
    open_part = ch1.envelope(0x2A, 40, fe=0, sent=1)
    ch1.header(0x2A, 8, 1)
    after_empty = ch1.envelope(0x2A, 8, fe=1)
    case.expect_record(open_part, truncated=1, length=8, verdict=NONE)
    case.expect_record(after_empty, verdict=GOOD)
    ch1.finish()
    t = ch1.cycle + 10

    # an out-of-range empty header has no effect on the LLID that it would alias
    ch0.burst(t)
    ch0.one_word(0x2B, 8, fe=0)
    ch0.finish()
    ch1.burst(t + 1)
    ch1.header(0x7E2B, 8, 1)
    case.expect_record(ch1.envelope(0x2B, 8, fe=1), verdict=GOOD)
    ch1.finish()
    t = ch1.cycle + 10

    # out-of-range headers and grants interleaved with LLID 510, which 0x7FFE would alias
    ch0.burst(t)
    ch1.burst(t + 2)
    case.grant(t - 20, 510, case.time(t - 40), 2000)
    head = ch0.envelope(510, 24, fe=0)
    ch0.envelope(0x7FFE, 30, fe=1)
    case.grant(t + 3, 0x7FFE, case.time(t + 200), 5)
    middle = ch0.envelope(510, 10, fe=0)
    ch1.envelope(0x7FFE, 40, fe=0)
    ch1.envelope(0xFFFF, 8, fe=1)
    case.grant(t + 6, 0x0200, case.time(t + 200), 5)
    ch1.envelope(0x0200, 16, fe=1)
    tail = ch0.envelope(510, 33, fe=1)
    zero = ch1.envelope(0x000, 12, fe=1)
    case.expect_record(head, verdict=NONE, no_grant=0, early=0, overrun=0)
    case.expect_record(middle, no_grant=0, early=0)
    case.expect_record(tail, verdict=GOOD, no_grant=0, early=0, overrun=0)
    case.expect_record(zero, verdict=GOOD, no_grant=1)
    case.grant(ch0.cycle + 20, 0x81FE, case.time(ch0.cycle), 1)
    ch0.finish()
    ch1.finish()
    t = max(ch0.cycle, ch1.cycle) + 30
    case.expect_counter("DROP_RANGE", 4)
    case.expect_counter("GRANT_RANGE", 3)
    case.expect_counter("GRANTS", 1)

    # bad FCS in single, spanning, cross-channel and bonded frames
    ch0.burst(t)
    bad = ch0.envelope(0x3C, 60, fe=1, corrupt=True)
    good = ch0.envelope(0x3C, 60, fe=1)
    case.expect_record(bad, verdict=BAD)
    case.expect_record(good, verdict=GOOD)
    ch0.envelope(0x3D, 30, fe=0)
    spanning = ch0.envelope(0x3D, 31, fe=1, corrupt=True)
    case.expect_record(spanning, verdict=BAD)
    ch0.finish()
    ch1.burst(ch0.cycle)
    ch0.burst(ch0.cycle + 1)
    ch1.envelope(0x3E, 17, fe=0)
    ch1.finish()
    across = ch0.resume(ch1.cycle + 1).envelope(0x3E, 19, fe=1, corrupt=True)
    case.expect_record(across, verdict=BAD)
    ch0.finish()
    t = max(ch0.cycle, ch1.cycle) + 5
    ch0.burst(t)
    ch1.burst(t)
    ch0.idle()
    ch1.idle()
    ch0.envelope(0x3F, 40, fe=0)
    bonded_bad = ch1.envelope(0x3F, 40, fe=1, corrupt=True)
    case.expect_record(bonded_bad, verdict=BAD, bonded=1)
    ch0.finish()
    ch1.finish()
    case.expect_counter("FRAMES_BAD", 4)
    case.expect_counter("HDR_ERROR", 11)

    case.prime()
    end = case.epilogue()
    for llid in (510, 0x1FF, 0x000):
        case.inspect(llid)
    case.finish(end)
    return case


def build_grants():
    # The time base crosses 2^31 during the case, so the modulo comparisons are exercised.
    case = Case("grants", 4, base_time=0x7FFFFC80)
    ch0, ch1 = case.channel

    # twenty-two grants during the first sweep, of which the full queue refuses the last ones
    # LLID 0x50 takes the head and the tail of the queue around the first ten. Its head grant gives
    # an early record and its tail grant an overrun, so a header shows which one it found.
    sweep_end = RESET_CYCLES + 3 + model.SWEEP_CYCLES
    header_cycle = sweep_end + 4
    queued = model.GRANT_QUEUE_DEPTH - 2
    case.grant(59, 0x50, case.time(header_cycle) + 500, 10)
    for index in range(20):
        cycle = 60 + index + int(index >= queued)
        case.grant(cycle, 0x70 + index % 6, case.time(400) + 50 * index, 100 + index)
    case.grant(60 + queued, 0x50, case.time(header_cycle) - 50, 20)
    case.expect_counter("GRANT_OVERFLOW", 22 - model.GRANT_QUEUE_DEPTH)
    case.prologue(ctrl=ctrl(0, DEPTH))

    # LLID 0x50 after the sweep, while its tail grant has waited about 200 cycles
    # The queue gives up one grant in every free slot after the sweep, and the header must find the
    # tail still queued whichever cycle the sweep ends in. It therefore reaches M0 8 cycles after
    # the end of the sweep, nearer than the usual 12.
    ch0.burst(header_cycle)
    case.expect_record(ch0.one_word(0x50, 8, fe=1), no_grant=0, early=0, overrun=1)
    ch0.burst(header_cycle + 30)
    case.expect_record(ch0.one_word(0x50, 8, fe=1), no_grant=0, early=0, overrun=1)
    ch0.finish()

    def pair(channel, llid, grant_offset, start_offset, length, envelope_length=32):
        """A grant arriving grant_offset cycles after the header's word, and the header's envelope."""
        channel.burst(channel.cycle)
        header_cycle = channel.cycle
        envelope = channel.envelope(llid, envelope_length, fe=1)
        channel.finish()
        case.grant(header_cycle + grant_offset, llid, case.time(header_cycle) + start_offset, length)
        return envelope

    # a young grant into every queue slot, with channel 1 at the largest delay
    # The sweep's grants have left all twelve slots empty with their aged flags set, so the next
    # twelve grants refill each slot once. Each arrives 1 to 8 cycles after a header of its own LLID
    # and is queued when that header searches. The header must pass over it and report no grant,
    # which it would not do if the slot had kept its old flag.
    ch1.delay = DEPTH
    for index in range(model.GRANT_QUEUE_DEPTH):
        t = TRAFFIC_START + 4 * index
        llid = 0x40 + index
        ch1.burst(t)
        case.expect_record(ch1.one_word(llid, 8, fe=1), no_grant=1)
        case.grant(t + 1 + index % DEPTH, llid, case.time(t) - 20, 100)
    ch1.finish()

    # back to no delay
    t = ch1.cycle + 40
    case.at(t)
    case.write(ADDR_CTRL, 0x00000003)
    case.read(ADDR_STATUS, mask=STATUS_MASK, expect=0x00000003)
    ch1.delay = 0

    # grant before, with and after the header at deskew 0
    t += 100
    ch0.cycle = t
    before = pair(ch0, 0x80, -1, 0, 100)
    ch0.cycle += 12
    same = pair(ch0, 0x81, 0, 5, 100)
    ch0.cycle += 12
    after = pair(ch0, 0x82, 1, 0, 100)
    ch0.cycle += 12
    later = pair(ch0, 0x82, 0, -10, 3)
    case.expect_record(before, no_grant=0, early=0, overrun=0)
    case.expect_record(same, no_grant=0, early=1, overrun=0)
    case.expect_record(after, no_grant=1)
    case.expect_record(later, no_grant=0, early=0, overrun=1)
    ch1.cycle = ch0.cycle + 10
    before1 = pair(ch1, 0x83, -1, 1, 100)
    ch1.cycle += 12
    after1 = pair(ch1, 0x83, 1, -200, 10)
    case.expect_record(before1, no_grant=0, early=1)
    case.expect_record(after1, no_grant=0, early=0, overrun=0)
    # The header issues in its M0 cycle, in which the grant that arrived with it joins the queue.
    ch1.cycle += 12
    same1 = pair(ch1, 0x8C, 0, 5, 100)
    case.expect_record(same1, no_grant=0, early=1, overrun=0)

    # contexts after the grants of the sweep
    ch1.cycle += 10
    for llid in range(0x70, 0x76):
        ch1.burst(ch1.cycle)
        case.expect_record(ch1.envelope(llid, 16, fe=1), no_grant=0)
        ch1.finish()
    t = max(ch0.cycle, ch1.cycle) + 60

    # channel 0 at the largest delay, channel 1 not delayed
    case.at(t)
    case.write(ADDR_CTRL, ctrl(DEPTH))
    case.read(ADDR_STATUS, mask=STATUS_MASK)
    t += 120
    ch0.delay = DEPTH
    ch0.cycle = t
    before = pair(ch0, 0x84, -1, 0, 100)
    ch0.cycle += 4
    after = pair(ch0, 0x85, 1, 0, 100)
    ch0.cycle += 4
    same = pair(ch0, 0x86, 0, 0, 100)
    case.expect_record(before, no_grant=0, early=0)
    case.expect_record(after, no_grant=1)
    case.expect_record(same, no_grant=0)
    ch1.cycle = t + 2
    before1 = pair(ch1, 0x87, -1, 0, 100)
    ch1.cycle += 3
    after1 = pair(ch1, 0x88, 1, 0, 100)
    ch1.cycle += 4
    same1 = pair(ch1, 0x8D, 0, 0, 100)
    case.expect_record(before1, no_grant=0, early=0)
    case.expect_record(after1, no_grant=1)
    case.expect_record(same1, no_grant=0, early=0)

    # three waiting grants of one LLID around a channel 1 header
    t = max(ch0.cycle, ch1.cycle) + 40
    ch1.burst(t)
    llid = 0x89
    case.grant(t - 6, llid, case.time(t) + 500, 10)
    case.grant(t - 2, llid, case.time(t) - 20, 100)
    case.grant(t + 1, llid, case.time(t) + 900, 10)
    found = ch1.envelope(llid, 40, fe=1)
    ch1.finish()
    case.expect_record(found, no_grant=0, early=0, overrun=0)
    ch1.burst(t + 40)
    newest = ch1.envelope(llid, 40, fe=1)
    ch1.finish()
    case.expect_record(newest, no_grant=0, early=1)
    # the same on channel 0, where the oldest of the three has left the queue before the search
    ch0.burst(t + 60)
    llid = 0x8A
    case.grant(t + 55, llid, case.time(t + 60) + 500, 10)
    case.grant(t + 59, llid, case.time(t + 60) - 20, 100)
    case.grant(t + 61, llid, case.time(t + 60) + 900, 10)
    found0 = ch0.envelope(llid, 40, fe=1)
    ch0.finish()
    case.expect_record(found0, no_grant=0, early=0, overrun=0)
    t += 140

    # grant replacement
    for index in range(3):
        case.grant(t + 2 * index, 0x8B, case.time(t) + 100 * index, 50)
    ch1.burst(t + 60)
    replaced = ch1.envelope(0x8B, 16, fe=1)
    ch1.finish()
    case.expect_record(replaced, no_grant=0, early=1)
    t += 120

    # half-full grant queue under a header every cycle
    # Channel 0 is still at the largest delay, so the head becomes eligible with nine grants queued.
    # The queue then takes seven slots ahead of the headers, and six headers are dropped.
    first_grant = t
    for index in range(12):
        case.grant(first_grant + index, 0x90 + index, case.time(t), 1000)
    ch1.burst(t + 4)
    burst = []
    for index in range(28):
        burst.append(ch1.one_word(0xA0 + index, 8))
    ch1.finish()
    case.expect_counter("DROP_LATE", 6)
    case.expect_record(burst[0], verdict=GOOD)
    case.expect_record(burst[-1], verdict=GOOD)
    t = ch1.cycle + 60

    # back to no delay
    case.at(t)
    case.write(ADDR_CTRL, 0x00000003)
    t += 100
    ch0.delay = 0
    ch0.burst(t)
    for llid in (0x84, 0x85, 0x89):
        case.expect_record(ch0.envelope(llid, 24, fe=1), no_grant=0)
    ch0.finish()

    # a grant of LLID 0x60 held behind a header in every cycle, and a header of it 145 cycles later
    t = ch0.cycle + 40
    case.grant(t + 5, 0x60, case.time(t) - 20, 1000)
    ch0.burst(t)
    for index in range(160):
        envelope = ch0.one_word(0x60 if index == 150 else 0x100 + index, 8, fe=1)
        if index == 150:
            case.expect_record(envelope, no_grant=0, early=0, overrun=0)
    ch0.finish()
    ch0.burst(t + 200)
    case.expect_record(ch0.one_word(0x60, 8, fe=1), no_grant=0, early=0, overrun=0)
    ch0.finish()

    # channel 1 at the largest delay, a grant into the empty queue after a header of its LLID
    # Eleven grants follow the 0x60 grant, so the empty queue takes the new grant in the slot that
    # the 0x60 grant left with its aged flag set. The grant must still wait out the delay, and the
    # header must see the older grant of 0x61 rather than the new one, which would make it early.
    t = ch0.cycle + 40
    case.at(t)
    case.write(ADDR_CTRL, ctrl(0, DEPTH))
    case.read(ADDR_STATUS, mask=STATUS_MASK, expect=ctrl(0, DEPTH))
    t += 120
    ch1.delay = DEPTH
    for index in range(model.GRANT_QUEUE_DEPTH - 1):
        case.grant(t + index, 0x61 + index, case.time(t + 40) - 20, 100)
    ch1.burst(t + 40)
    case.expect_record(ch1.one_word(0x61, 8, fe=1), no_grant=0, early=0, overrun=0)
    ch1.finish()
    case.grant(t + 41, 0x61, case.time(t + 40) + 100, 100)

    # a young grant of 0x4D behind a head that turns 64 while a header of 0x4D waits in the FIFO
    # Only the head's own aged flag may be set then, and the header must still pass over the grant.
    t = ch1.cycle + 40
    first = t + 5
    case.grant(first, 0x4C, case.time(t) - 20, 1000)
    ch0.burst(t)
    for index in range(72):
        ch0.one_word(0x1A0 + index, 8, fe=1)
    ch0.finish()
    ch1.burst(first + 57)
    case.expect_record(ch1.one_word(0x4D, 8, fe=1), no_grant=1)
    ch1.finish()
    case.grant(first + 58, 0x4D, case.time(first + 57) - 20, 100)

    # envelopes of the longest lengths on both channels, at delay 0
    # The end offset floor((lane + EQs) / 2) reaches 1024 from 16,369 bytes in lane 1 and from
    # 16,377 in lane 0. Each header has its own grant from 20 cycles before, which starts at the
    # header's stamp, so the grant's length sets the overrun margin e - S - L. A margin of -1 gives
    # no overrun. LLID 5 takes five long lengths, so its byte count passes 2^16. Its fourth envelope
    # is cut by the next burst one EQ short, with 16,376 bytes received.
    t = max(ch0.cycle, ch1.cycle) + 40
    case.at(t)
    case.write(ADDR_CTRL, 0x00000003)
    t += 100
    ch1.delay = 0
    # LLID, lane, length, margin and EQs left out
    longest = (
        ((5, 1, 16383, 24, 0), (6, 0, 16377, 0, 0)),
        ((5, 0, 16376, 0, 0), (6, 1, 16369, 1023, 0)),
        ((5, 1, 16368, -1, 0), (6, 0, 16383, -1, 0)),
        ((5, 0, 16383, 0, 1), (6, 1, 16368, 0, 0)),
        ((6, 0, 16377, 512, 0), (5, 1, 16369, -1, 0)),
    )
    for pair in longest:
        for channel, (llid, lane, length, margin, short) in zip(case.channel, pair):
            eqs = model.payload_eqs(length)
            case.grant(t - 20 + channel.index, llid, case.time(t), (lane + eqs) // 2 - margin)
            channel.burst(t)
            channel.idle(lane)
            envelope = channel.envelope(llid, length, fe=1, sent=eqs - short)
            case.expect_record(envelope, length=min(length, 8 * (eqs - short)), verdict=NONE if short else GOOD,
                               no_grant=0, early=0, overrun=int(margin >= 0), truncated=int(short > 0))
            channel.finish()
        t = max(ch0.cycle, ch1.cycle) + 30

    # Channel 1 takes its new delay while these frames pass, so they go on channel 0
    case.prime(index=0)
    end = case.epilogue()
    for llid in (0x50, 0x60, 0x61, 0x70, 0x75, 0x82, 0x89, 0x8B, 0x9B, 5, 6):
        case.inspect(llid)
    case.finish(end)
    return case


def build_forwarding():
    case = Case("forwarding", 5)
    case.prologue()
    ch0, ch1 = case.channel
    t = TRAFFIC_START
    inspected = []

    # back-to-back envelopes of one LLID
    # With 8 (2k - 1) payload bytes the lookups are k cycles apart.
    for channel, first_llid in ((ch0, 0x100), (ch1, 0x110)):
        for spacing in range(1, 6):
            llid = first_llid + spacing
            channel.burst(t)
            length = 8 * (2 * spacing - 1)
            parts = [channel.envelope(llid, length, fe=int(index == 3)) for index in range(4)]
            case.expect_record(parts[-1], verdict=GOOD)
            channel.finish()
            t = channel.cycle + 8
            inspected.append(llid)

    # the same spacings with other LLIDs in the cycles between
    for channel, first_llid in ((ch0, 0x120), (ch1, 0x130)):
        for spacing in range(1, 7):
            llid = first_llid + spacing
            channel.burst(t)
            parts = []
            for index in range(3):
                parts.append(channel.one_word(llid, 8, fe=int(index == 2)))
                for filler in range(spacing - 1):
                    channel.one_word(0x1C0 + filler, 8)
            case.expect_record(parts[-1], verdict=GOOD)
            channel.finish()
            t = channel.cycle + 8
            inspected.append(llid)

    # one LLID alternating between the channels at spacings 1 to 5
    for spacing in range(1, 6):
        llid = 0x140 + spacing
        parts = []
        for index in range(4):
            channel = case.channel[index % 2]
            channel.burst(t)
            parts.append(channel.one_word(llid, 8, fe=int(index == 3)))
            channel.finish()
            t += spacing
        case.expect_record(parts[-1], verdict=GOOD)
        t += 10
        inspected.append(llid)

    # the next header of an LLID reaches M0 one to five cycles after the earlier envelope's last
    # payload, in either lane, and its own payload may wait a few more cycles
    combinations = ((1, 0, 0), (1, 0, 1), (1, 4, 1), (2, 0, 0), (2, 2, 1), (3, 0, 0), (3, 0, 1), (3, 5, 1),
                    (4, 0, 0), (4, 1, 1), (4, 6, 1), (5, 0, 0), (5, 3, 1))
    for index, (delay, wait, lane) in enumerate(combinations):
        llid = 0x170 + index
        first, second = (ch0, ch1) if index % 2 == 0 else (ch1, ch0)
        first.burst(t)
        opening = first.envelope(llid, 60, fe=0)
        for filler in range(4):
            first.one_word(0x1C8 + filler, 8)
        first.finish()
        second.burst(opening.eqs[-1][0] + delay)
        if lane:
            second.idle()
        waiting = second.envelope(llid, 30, fe=1, gaps={0: wait} if wait else None)
        second.finish()
        case.expect_record(waiting, verdict=GOOD, bonded=0)
        t = max(ch0.cycle, ch1.cycle) + 10
        inspected.append(llid)

    # the same on one channel, with other LLIDs between
    for llid, lane, wait in ((0x158, 0, 0), (0x15A, 1, 3)):
        ch0.burst(t)
        opening = ch0.envelope(llid, 60, fe=0)
        ch0.finish()
        ch0.one_word(0x1C9, 8)
        ch0.one_word(0x1CA, 8)
        if lane:
            ch0.idle()
        waiting = ch0.envelope(llid, 30, fe=1, gaps={0: wait} if wait else None)
        ch0.finish()
        case.expect_record(waiting, verdict=GOOD)
        inspected.append(llid)
        t = ch0.cycle + 10

    # channel 1 carries the next part of a frame in the cycle in which channel 0's part ends
    ch0.burst(t)
    opening = ch0.envelope(0x159, 60, fe=0)
    ch1.burst(opening.eqs[-1][0])
    joined = ch1.envelope(0x159, 30, fe=1)
    ch0.finish()
    ch1.finish()
    case.expect_record(opening, bonded=1, verdict=NONE)
    case.expect_record(joined, bonded=1, verdict=GOOD)
    inspected.append(0x159)
    t = max(ch0.cycle, ch1.cycle) + 10

    # a grant operation followed by a header operation of its LLID 1 to 5 cycles later
    for spacing in range(1, 6):
        llid = 0x160 + spacing
        case.grant(t - 40, llid, case.time(t + 1000), 10)
        case.grant(t, llid, case.time(t) - 50, 500)
        ch0.burst(t + 1 + spacing)
        envelope = ch0.envelope(llid, 16, fe=1)
        ch0.finish()
        case.expect_record(envelope, no_grant=0, early=0, overrun=0)
        t += 30
        inspected.append(llid)

    # header, grant and header of one LLID in slots x, x + 2 and x + 3
    llid = 0x16A
    ch1.burst(t)
    case.grant(t + 1, llid, case.time(t) - 10, 300)
    first = ch1.one_word(llid, 8, fe=0)
    ch1.idle(4)
    second = ch1.one_word(llid, 8, fe=1)
    ch1.finish()
    case.expect_record(first, no_grant=1)
    case.expect_record(second, no_grant=0, verdict=GOOD)
    inspected.append(llid)
    t = ch1.cycle + 10

    # lane-0 write-back against a header that waits a cycle behind channel 0's
    # At spacing 3 the waiting header's lookup meets the write of the earlier close on the same row.
    for spacing in range(1, 7):
        llid = 0x1D0 + spacing
        ch1.burst(t)
        ch1.one_word(llid, 8, fe=0)
        ch1.finish()
        ch0.burst(t + spacing)
        ch0.one_word(0x1D8 + spacing, 8, fe=1)
        ch0.finish()
        ch1.burst(t + spacing)
        case.expect_record(ch1.one_word(llid, 8, fe=1), verdict=GOOD)
        ch1.finish()
        t += 20

    # two closes in one bank queue their lane-0 writes, and the next header of either LLID follows
    # them by 2 to 6 cycles
    for index, offset in enumerate(range(2, 7)):
        for follower in (0, 1):
            llids = (0x1E0 + 4 * index + 2 * follower, 0x1E1 + 4 * index + 2 * follower)
            for channel in case.channel:
                channel.burst(t)
                channel.one_word(llids[channel.index], 8, fe=0)
                channel.finish()
            channel = case.channel[follower]
            channel.burst(t + offset)
            case.expect_record(channel.one_word(llids[follower], 8, fe=1), verdict=GOOD)
            channel.finish()
            t += 20

    # a restart after channel 0's slot, and the same LLID's next bytes in the cycle after it
    # The empty header on channel 1 restarts the LLID after channel 0's first EQ, so the frame that
    # ends in the next cycle holds only channel 0's last EQ.
    llid = 0x1DA
    ch0.burst(t)
    ch1.burst(t)
    after_restart = ch0.envelope(llid, 16, fe=1)
    ch1.header(llid, 8, 1)
    case.expect_record(ch1.envelope(0x1DB, 8, fe=1), verdict=GOOD)
    case.expect_record(after_restart, verdict=GOOD, bonded=0)
    ch0.finish()
    ch1.finish()
    t += 20

    # the same after a bonded slot, with the restart from a truncation on channel 1
    llid = 0x1DC
    ch0.burst(t)
    ch1.burst(t)
    ch0.idle()
    ch1.idle()
    spanning = ch0.envelope(llid, 24, fe=1)
    cut = ch1.envelope(llid, 24, fe=1, sent=1)
    case.expect_record(ch1.envelope(0x1DD, 8, fe=1), verdict=GOOD)
    case.expect_record(spanning, verdict=GOOD, bonded=1)
    case.expect_record(cut, verdict=NONE, truncated=1, length=8, bonded=1)
    ch0.finish()
    ch1.finish()

    case.expect_counter("FRAMES_BAD", 0)
    case.expect_counter("DROP_LATE", 0)
    case.prime()
    end = case.epilogue()
    for llid in inspected:
        case.inspect(llid, (ADDR_CTX_BYTES, ADDR_CTX_TIME))
    case.finish(end)
    return case


def build_bursts():
    case = Case("bursts", 6)
    case.prologue()
    ch0, ch1 = case.channel
    t = TRAFFIC_START

    # frame starts for LLID 0x60 (loses a middle part) and 0x61 (loses its frame end)
    ch0.burst(t)
    middle_head = ch0.envelope(0x60, 20, fe=0)
    end_head = ch0.envelope(0x61, 20, fe=0)
    ch0.finish()
    t = ch0.cycle + 20

    # one-word envelopes on both channels in five consecutive cycles
    ch0.burst(t)
    ch1.burst(t)
    zero = [ch0.one_word(0x62 + index, 8) for index in range(5)]
    one = [ch1.one_word(0x6A, 8),
           ch1.one_word(0x60, 8, fe=0),
           ch1.one_word(0x61, 8, fe=1),
           ch1.envelope(0x6B, 16, fe=1, sent=1)]
    one.append(ch1.one_word(0x6C, 8, fe=0))
    ch0.finish()
    ch1.finish()
    case.expect_record(one[0], verdict=GOOD)
    for envelope in one[1:]:
        case.expect_record(envelope, absent=True)
    for envelope in zero:
        case.expect_record(envelope, verdict=GOOD)
    case.expect_counter("TRUNCATED", 0)
    t = max(ch0.cycle, ch1.cycle) + 20

    # the cut frames report no verdict, the frame after a lost frame end checks cleanly
    ch0.burst(t)
    middle_tail = ch0.envelope(0x60, 20, fe=1)
    end_next = ch0.envelope(0x61, 24, fe=1)
    after_truncated = ch0.envelope(0x6B, 24, fe=1)
    after_open = ch0.envelope(0x6C, 24, fe=1)
    again = ch0.envelope(0x6C, 24, fe=1)
    middle_next = ch0.envelope(0x60, 24, fe=1)
    ch0.finish()
    case.expect_record(middle_head, verdict=NONE)
    case.expect_record(end_head, verdict=NONE)
    case.expect_record(middle_tail, verdict=NONE)
    case.expect_record(end_next, verdict=GOOD)
    case.expect_record(after_truncated, verdict=GOOD)
    case.expect_record(after_open, verdict=NONE)
    case.expect_record(again, verdict=GOOD)
    case.expect_record(middle_next, verdict=GOOD)
    t = ch0.cycle + 20

    # a dropped envelope with FE and no bytes, truncated between the channels' bytes of one cycle
    # Its close restarts LLID 0xB8 after channel 0's bytes, so channel 1's bytes start a new frame.
    ch0.burst(t)
    ch1.burst(t)
    ch0.one_word(0xB0, 8)
    ch1.one_word(0xB1, 8)
    ch0.one_word(0xB2, 8)
    ch1.idle()
    lost = ch1.envelope(0xB8, 8, fe=1, sent=0)
    ch0.finish()
    ch0.burst(t + 8)
    ch1.resume(t + 8)
    ahead = ch0.one_word(0xB8, 8, fe=0)
    fresh = ch1.one_word(0xB8, 8, fe=1)
    ch0.finish()
    ch1.finish()
    case.expect_record(lost, absent=True)
    case.expect_record(ahead, verdict=NONE, bonded=1)
    case.expect_record(fresh, verdict=GOOD, bonded=1)
    t = max(ch0.cycle, ch1.cycle) + 20

    # bytes of a dropped envelope ahead of a frame end on the other channel, before the drop closes
    ch0.burst(t)
    ch1.burst(t)
    ch0.one_word(0xB3, 8)
    ch1.one_word(0xB4, 8)
    ch0.one_word(0xB5, 8)
    lost = ch1.envelope(0xB9, 16, fe=0, gaps={1: 1})
    ending = ch0.one_word(0xB9, 8, fe=1)
    ch0.finish()
    ch1.finish()
    ch0.burst(t + 10)
    after_close = ch0.one_word(0xB9, 8, fe=1)
    checked = ch0.one_word(0xB9, 8, fe=1)
    ch0.finish()
    case.expect_record(lost, absent=True)
    case.expect_record(ending, verdict=NONE)
    case.expect_record(after_close, verdict=NONE)
    case.expect_record(checked, verdict=GOOD)
    t = ch0.cycle + 20

    # two-word envelopes on both channels, no drop
    ch0.burst(t)
    ch1.burst(t)
    for index in range(12):
        ch0.envelope(0x70 + index, 24, fe=1)
        ch1.envelope(0x80 + index, 24, fe=1)
    ch0.finish()
    ch1.finish()
    t = max(ch0.cycle, ch1.cycle) + 20

    # one-word envelopes on both channels for twelve cycles, with grants waiting
    ch0.burst(t)
    ch1.burst(t)
    for index in range(3):
        case.grant(t - 30 + index, 0x90 + index, case.time(t), 100)
    for index in range(12):
        ch0.one_word(0x90 + index % 3, 8, fe=1)
        ch1.one_word(0x98 + index, 8, fe=1)
    ch0.finish()
    ch1.finish()
    case.expect_counter("DROP_LATE", 4 + 2 + 11)
    case.expect_counter("FRAMES_BAD", 0)
    case.prime()
    case.finish(case.epilogue())
    return case


def build_backpressure():
    case = Case("backpressure", 7)
    case.prologue()
    rng = case.rng
    ch0, ch1 = case.channel
    t = TRAFFIC_START

    # random rec_ready under moderate traffic
    ch0.burst(t)
    ch1.burst(t + 5)
    while ch0.cycle < t + 900:
        for channel in case.channel:
            llid = rng.randrange(0x20, 0x40) + 0x20 * channel.index
            channel.envelope(llid, rng.choice((24, 40, 56, 80, 120)), fe=int(rng.random() < 0.7))
            channel.idle(rng.randrange(10, 24))
    for channel in case.channel:
        channel.finish()
    case.ready_random(t, max(ch0.cycle, ch1.cycle) + 200, 0.45)
    t = max(ch0.cycle, ch1.cycle) + 400

    # rec_ready low until the buffer, the output stage and the queue are full
    total = 290
    case.ready_low(t - 20, t + 2 * total + 40)
    ch0.burst(t)
    for index in range(total):
        ch0.one_word(0x100 + index % 200, 8, fe=1)
        ch0.idle(2)
    ch0.finish()
    case.expect_counter("DROP_RECORD", total - 259)
    case.expect_counter("FRAMES_BAD", 0)
    t = ch0.cycle + 700

    # traffic after the stall
    ch1.burst(t)
    for index in range(20):
        ch1.envelope(0x40 + index, 40, fe=1)
    ch1.finish()
    case.finish(case.epilogue())
    return case


def build_registers():
    case = Case("registers", 8)
    ch0, ch1 = case.channel
    case.prologue()
    case.read(ADDR_DOMAIN, 0, 1)
    case.read(ADDR_CTRL, mask=CTRL_MASK)
    case.read(ADDR_STATUS, mask=STATUS_MASK)
    case.read(ADDR_IRQ_ENABLE, mask=model.IRQ_MASK)
    case.irq()

    # interrupt on the end of the sweep
    t = 400
    case.at(t)
    case.write(ADDR_IRQ_ENABLE, 1 << 16)
    case.at(t + 60)
    case.irq()
    case.write(ADDR_IRQ_STATUS, 1 << 16)
    case.at(t + 120)
    case.irq()
    case.read(ADDR_IRQ_STATUS, mask=model.IRQ_MASK)

    # CTRL delay above the depth and changes on idle channels
    t = 560
    case.at(t)
    case.write(ADDR_CTRL, 0xFFFFF501)
    case.read(ADDR_CTRL, mask=CTRL_MASK)
    case.read(ADDR_STATUS, mask=STATUS_MASK)
    case.write(ADDR_CTRL, 0x00000003)
    case.read(ADDR_STATUS, mask=STATUS_MASK)

    # error responses, without effect
    for address in (0x008, 0x00C, 0x034, 0x0FC, 0x134, 0x200, 0xFFC, 0x011, 0x102, 0x013):
        case.read(address, 0, 0, 1)
    case.write(0x012, 0x00000000, 1)
    case.write(0x135, 0x00000000, 1)
    case.write(0x038, 0xFFFFFFFF, 1)

    # byte and halfword accesses, and words at misaligned addresses, in both domains
    for size in (0, 1):
        for address in (ADDR_ID, ADDR_DOMAIN, ADDR_CTRL, ADDR_IRQ_ENABLE, ADDR_COUNTER):
            case.read(address, 0, 0, 1, size=size)
        case.write(ADDR_CTRL, 0x0000CC00, 1, size=size)
        case.write(ADDR_IRQ_ENABLE, model.IRQ_MASK, 1, size=size)
    case.read(0x012, 0, 0, 1, size=1)
    case.read(0x017, 0, 0, 1, size=0)
    case.write(0x01E, 0x0000FFFF, 1, size=1)
    case.write(0x011, 0x000000FF, 1, size=0)
    case.write(0x01D, 0xFFFFFFFF, 1)
    case.read(0x006, 0, 0, 1)
    case.at(t + 300)
    case.read(ADDR_CTRL, mask=CTRL_MASK, expect=0x3)
    case.read(ADDR_IRQ_ENABLE, mask=model.IRQ_MASK, expect=1 << 16)
    case.write(ADDR_IRQ_ENABLE, 1 << COUNTER["HDR_ERROR"] | 1 << COUNTER["GRANTS"])
    case.irq()

    # traffic with a header error and grants
    t = 1000
    ch0.burst(t)
    ch1.burst(t + 3)
    case.grant(t - 30, 0x0AB, case.time(t) - 5, 400)
    case.grant(t - 25, 0x1F0, case.time(t) + 100, 20)
    ch0.envelope(0x0AB, 40, fe=0)
    ch0.envelope(0x0AB, 20, fe=1)
    ch1.envelope(0x1F0, 64, fe=1)
    ch1.header(0x1F1, 10, 1, hcs_ok=False)
    ch1.idle(3)
    ch0.envelope(0x0CD, 100, fe=1)
    ch0.finish()
    ch1.finish()
    t = max(ch0.cycle, ch1.cycle) + 200

    # interrupt from the counters, cleared and counted again
    case.at(t)
    case.irq()
    case.read(ADDR_IRQ_STATUS, mask=model.IRQ_MASK)
    case.write(ADDR_IRQ_STATUS, 1 << COUNTER["HDR_ERROR"] | 1 << COUNTER["GRANTS"])
    case.at(t + 60)
    case.irq()
    case.read(ADDR_IRQ_STATUS, mask=model.IRQ_MASK)

    # inspection after traffic
    for llid in (0x0AB, 0x1F0, 0x0CD, 0x123):
        case.inspect(llid)
    case.read(ADDR_CTX_SELECT, mask=0x1FF)

    # counter clear by a write of any value, but not by a byte write
    case.write(ADDR_COUNTER + 4 * COUNTER["HDR_ERROR"], 0, 1, size=0)
    case.read(ADDR_COUNTER + 4 * COUNTER["HDR_ERROR"], expect=1)
    case.write(ADDR_COUNTER + 4 * COUNTER["HDR_ERROR"], 0xDEADBEEF)
    case.write(ADDR_COUNTER + 4 * COUNTER["RECORDS"], 0)
    case.read(ADDR_COUNTER + 4 * COUNTER["HDR_ERROR"])
    case.read(ADDR_COUNTER + 4 * COUNTER["RECORDS"])
    case.read(ADDR_COUNTER + 4 * COUNTER["GRANTS"])
    case.write(ADDR_COUNTER + 4 * COUNTER["RECORDS"], 0x00000001)

    # more traffic counts from zero
    t += 700
    ch1.burst(t)
    ch1.header(0x1F2, 10, 1, hcs_ok=False)
    ch1.idle()
    ch1.envelope(0x0AB, 16, fe=1)
    ch1.finish()
    case.at(t + 200)
    case.irq()

    # a counter cleared by the last write before an event must count it
    # Each counter is read as the access right after its clear, so a clear left active shows.
    for name in ("RECORDS", "HDR_ERROR", "DROP_RANGE", "GRANTS", "GRANT_REPLACED", "GRANT_RANGE",
                 "FRAMES_GOOD", "TRUNCATED"):
        t += 300
        case.at(t)
        case.write(ADDR_COUNTER + 4 * COUNTER[name], 0x00000001)
        ch0.burst(t + 80)
        case.grant(t + 70, 0x0AB, case.time(t), 400)
        case.grant(t + 72, 0x0200, case.time(t), 400)
        ch0.header(0x1F3, 10, 1, hcs_ok=False)
        ch0.idle()
        ch0.envelope(0x0201, 8, fe=1)
        ch0.envelope(0x0CD, 24, fe=0, sent=1)
        ch0.envelope(0x0AB, 16, fe=1)
        ch0.finish()
        case.at(t + 200)
        case.read(ADDR_COUNTER + 4 * COUNTER[name], expect=2 if name == "RECORDS" else 1)

    # the same for IRQ_STATUS, whose bits the traffic sets again after a clear of all of them
    t += 300
    case.at(t)
    case.write(ADDR_IRQ_STATUS, model.IRQ_MASK)
    ch1.burst(t + 80)
    ch1.header(0x1F4, 10, 1, hcs_ok=False)
    ch1.idle()
    ch1.envelope(0x0AB, 16, fe=1)
    ch1.finish()
    case.at(t + 200)
    case.read(ADDR_IRQ_STATUS, mask=model.IRQ_MASK)

    # CTX_SELECT while headers take every slot, one word of channel 0 each
    # The inspection takes a slot once it has waited INSPECT_WAIT cycles, and every later header
    # then waits a cycle. A second inspection would drop one of those waiting headers, and which
    # one would rest on the register latency, so the stretch has only one. A stretch gives one
    # record a cycle, twice what the record stream carries, so it ends before the buffer is full.
    t += 400
    loaded = 400
    ch0.burst(t)
    for _ in range(loaded):
        length = case.rng.randrange(1, 9)
        ch0.one_word(case.rng.randrange(0x100, 0x140), length, fe=int(length >= 5))
    ch0.finish()
    case.at(t + 200)
    case.read(ADDR_CTX_SELECT, mask=0x1FF)
    case.write(ADDR_CTX_SELECT, 0x0AB)
    case.read(ADDR_CTX_SELECT, mask=0x1FF, expect=0x0AB)
    for address in (ADDR_CTX_BYTES, ADDR_CTX_TIME, ADDR_CTX_GRANT_START, ADDR_CTX_GRANT_LENGTH):
        case.read(address, mask=CTX_MASKS[address])

    # the same on both channels, where each inspection drops a waiting header on DROP_LATE
    # gate_time is held through the stretch, so that all records of channel 0 are alike whichever
    # header an inspection drops.
    t = ch0.cycle + 300
    case.hold_time(t - 10, t + loaded + 10)
    for channel in case.channel:
        channel.burst(t)
        for _ in range(loaded):
            channel.one_word(0x150 + channel.index, 8, fe=1)
        channel.finish()
    inspections = 4
    for index in range(inspections):
        case.at(t + 100 + 45 * index)
        case.read(ADDR_CTX_SELECT, mask=0x1FF)
        case.write(ADDR_CTX_SELECT, (0x1F0, 0x0CD)[index % 2])
    case.expect(lambda analyzer, expected=loaded - inspections: records_of(analyzer, 0x150) == expected,
                "an inspection does not drop exactly one header of channel 0")

    # grants at the priority level and headers on both channels
    # With channel 1 at the largest delay a grant leaves the queue 12 cycles after its arrival, so a
    # grant in every cycle keeps ten queued, takes every slot and drops every header. A grant that
    # an inspection displaces stays queued. Two inspections fill the queue, and each later one
    # loses a grant on GRANT_OVERFLOW. The grants are all alike, so it does not matter which one is
    # lost. The writes meet the fabric clock at different phases, and every other one follows an
    # idle bus, where the bound has no cycle added.
    t = max(ch0.cycle, ch1.cycle) + 300
    case.at(t)
    case.write(ADDR_CTRL, ctrl(0, DEPTH))
    t += 100
    ch1.delay = DEPTH
    loaded = 1000
    for index in range(loaded + 60):
        case.grant(t + index, 0x180, case.time(t), 100)
    for channel in case.channel:
        channel.burst(t + 30)
        for index in range(loaded):
            case.expect_record(channel.one_word(0x1A0 + 0x20 * channel.index + index % 32, 8, fe=1), absent=True)
        channel.finish()
    inspections = 16
    for index in range(inspections):
        case.at(t + 150 + 41 * index)
        if index % 2:
            case.wait_limit(WAIT_STATE_BOUND)
            case.write(ADDR_CTX_SELECT, 0x123)
            case.wait_limit(WAIT_STATE_BOUND + 1)
        else:
            case.read(ADDR_CTX_SELECT, mask=0x1FF)
            case.write(ADDR_CTX_SELECT, 0x123)
    case.expect_counter("GRANT_OVERFLOW", inspections - (model.GRANT_QUEUE_DEPTH - 10))
    t = max(ch0.cycle, ch1.cycle) + 100
    case.at(t)
    case.write(ADDR_CTRL, 0x00000003)
    ch1.delay = 0
    case.finish(case.epilogue())
    return case


def records_of(analyzer, llid):
    return sum(model.unpack_record(word1)["llid"] == llid for _, word1, _ in analyzer.expected_records())


def steady_traffic(case, first, last, llids, lengths, grant_every=0, grant_llids=()):
    """Both channels busy from first to last with envelopes of the given LLIDs and lengths."""
    rng = case.rng
    for channel in case.channel:
        channel.burst(first + channel.index)
        burst_end = channel.cycle + rng.randrange(100, 300)
        while channel.cycle < last:
            if channel.cycle >= burst_end:
                channel.finish()
                channel.burst(channel.cycle + rng.randrange(0, 3))
                burst_end = channel.cycle + rng.randrange(100, 300)
            channel.envelope(rng.choice(llids[channel.index]), rng.choice(lengths), fe=int(rng.random() < 0.6))
        channel.finish()
    if grant_every:
        for cycle in range(first, last, grant_every):
            llid = rng.choice(grant_llids)
            case.grant(cycle, llid, case.time(cycle) + rng.randrange(-30, 60), rng.randrange(20, 300))


def build_reset_core():
    case = Case("reset_core", 9)
    ch0, ch1 = case.channel
    case.prologue(ctrl=0x00003303, irq_enable=1 << COUNTER["RECORDS"])
    ch0.delay = ch1.delay = 3
    llids = [pool(0x20, 30), pool(0x120, 30)]
    lengths = (24, 40, 56, 64, 90, 130)
    grant_llids = llids[0] + llids[1]

    # traffic before the reset, ending in a frame that the reset cuts
    reset_at, release = 1200, 1250
    steady_traffic(case, TRAFFIC_START, reset_at - 40, llids, lengths, 17, grant_llids)
    for channel in case.channel:
        channel.envelope(0x1E0 + channel.index, 800, fe=0)
        channel.finish()
    case.core_reset(reset_at, release)
    case.at(700)
    case.irq()

    # accesses during the reset
    case.at(reset_at + 5)
    case.read(ADDR_ID, model.ID_VALUE)
    case.read(ADDR_DOMAIN, 1, 1)
    case.read(ADDR_COUNTER, 0, 0, 1)
    case.write(ADDR_CTRL, 0x00000000, 1)
    case.at(release)
    case.read(ADDR_STATUS, 0, 0, 1)
    case.poll(ADDR_DOMAIN, 0, 1, 20)
    case.read(ADDR_CTRL, 0x3, CTRL_MASK)

    # traffic goes on through the sweep without a burst mark, so the sweep drops its headers
    # Their closes still act on their LLIDs. LLID 0x32 ends the sweep with FE clear, and a dropped
    # envelope of LLID 0x33 is still open when the sweep ends.
    ch0.delay = ch1.delay = 0
    sweep_last = release + 3 + model.SWEEP_CYCLES
    for channel in case.channel:
        channel.resume(release + 40)
        while channel.cycle < sweep_last - 60:
            channel.envelope(0x30 + channel.index, 40, fe=1)
    ch0.envelope(0x32, 16, fe=1)
    ch0.envelope(0x32, 16, fe=0)
    ch0.finish()
    ch1.envelope(0x33, 8, fe=1)
    ch1.finish()
    ch1.resume(sweep_last - 24)
    ch1.envelope(0x33, 24, fe=1, gaps={1: 60})
    ch1.finish()
    for index in range(6):
        case.grant(release + 60 + 20 * index, 0x40 + index, case.time(sweep_last + 40), 400)
    case.at(release + 60)
    case.read(ADDR_STATUS, SWEEP_BIT | 0x3, SWEEP_BIT | 0xFF03)
    case.read(ADDR_IRQ_ENABLE, 0, model.IRQ_MASK)
    case.at(sweep_last + 30)
    case.read(ADDR_STATUS, mask=STATUS_MASK)
    case.read(ADDR_IRQ_STATUS, mask=model.IRQ_MASK)
    case.irq()

    # a frame end of LLID 0x33 while the dropped envelope of it is still open
    ch0.resume(sweep_last + 20)
    case.expect_record(ch0.one_word(0x33, 8, fe=1), verdict=NONE)
    ch0.finish()

    # headers without a burst stamp after the sweep
    # The reset left every skip flag set, so each LLID's first frame reports none.
    for channel in case.channel:
        channel.resume(sweep_last + 80)
        for index in range(6):
            envelope = channel.envelope(0x40 + 3 * channel.index + index % 3, 48, fe=1)
            case.expect_record(envelope, verdict=NONE if index < 3 else GOOD, no_grant=0, early=0)
        channel.finish()

    # the tail of the frame that the reset cut, then a whole frame
    for channel in case.channel:
        channel.burst(sweep_last + 150)
        tail = channel.envelope(0x1E0 + channel.index, 64, fe=1)
        whole = channel.envelope(0x1E0 + channel.index, 40, fe=1)
        case.expect_record(tail, verdict=NONE, early=0, no_grant=1)
        case.expect_record(whole, verdict=GOOD)
        channel.finish()

    # the sweep's closes with FE restarted 0x30, 0x31 and 0x33, and 0x32 has skip set
    ch0.burst(sweep_last + 175)
    for llid, verdict in ((0x30, GOOD), (0x31, GOOD), (0x32, NONE), (0x32, GOOD), (0x33, GOOD)):
        case.expect_record(ch0.envelope(llid, 24, fe=1), verdict=verdict)
    ch0.finish()
    llids = [pool(0x60, 30), pool(0x160, 30)]
    steady_traffic(case, sweep_last + 200, sweep_last + 1200, llids, lengths, 19, llids[0] + llids[1])
    case.expect_counter("FRAMES_BAD", 0)
    case.expect(lambda analyzer: any(record.opt for record in analyzer.records), "no OPT records")
    case.expect(lambda analyzer: analyzer.final_counters[COUNTER["DROP_SWEEP"]] > 20, "too few sweep drops")
    case.finish(case.epilogue())
    return case


def build_reset_fabric():
    case = Case("reset_fabric", 10)
    case.prologue(irq_enable=1 << COUNTER["RECORDS"])
    llids = [pool(0x40, 40), pool(0x140, 40)]
    steady_traffic(case, TRAFFIC_START, 2400, llids, (32, 48, 56, 72, 100, 160), 21, llids[0] + llids[1])

    # fabric reset in mid-traffic, then a core register in its first cycle
    case.at(1000)
    case.fabric_reset(6)
    case.read(ADDR_CTRL, 0x3, CTRL_MASK)
    case.read(ADDR_ID, model.ID_VALUE)
    case.read(ADDR_IRQ_ENABLE, 1, model.IRQ_MASK)
    case.at(1150)
    case.irq()
    case.at(1500)
    case.fabric_reset(2)
    case.read(ADDR_IRQ_ENABLE, 1, model.IRQ_MASK)
    case.fabric_reset(1)
    case.read(ADDR_ID, model.ID_VALUE)
    case.at(1700)
    case.irq()

    end = case.epilogue()
    case.write(ADDR_IRQ_STATUS, model.IRQ_MASK)
    case.at(end + 400)
    case.irq()

    # fabric reset during an inspection that waits for the end of a sweep
    # Outside the sweep the wait is too short for the cut to fall inside it at every register
    # latency. The read after the reset raises its request while the inspection still waits, so it
    # must wait too and must not take the cut write's acknowledge. The grants queued in the sweep,
    # 0x45 first, would reach the context ahead of an inspection that did not go first. At 88 cycles
    # before the end, a wait count that ran on through the sweep would not stand at INSPECT_WAIT.
    reset_at = end + 450
    release = reset_at + 20
    sweep_last = release + 3 + model.SWEEP_CYCLES
    case.core_reset(reset_at, release)
    for index in range(model.GRANT_QUEUE_DEPTH):
        case.grant(sweep_last - 150 + 5 * index, 0x45 + index, case.time(sweep_last), 200)
    case.at(release)
    case.poll(ADDR_DOMAIN, 0, 1, 20)
    t = sweep_last - 88
    case.at(t)
    case.read(ADDR_CTX_SELECT, mask=0x1FF, expect=0)
    # The read waits for the end of the sweep, about 35 wait states
    case.wait_limit(64)
    case.write_cut(ADDR_CTX_SELECT, 0x045, 16, 2)
    case.read(ADDR_CTX_SELECT, mask=0x1FF, expect=0x045)
    case.wait_limit(WAIT_STATE_BOUND + 1)
    case.at(sweep_last + 30)
    for address in (ADDR_CTX_BYTES, ADDR_CTX_TIME, ADDR_CTX_GRANT_START, ADDR_CTX_GRANT_LENGTH):
        case.read(address, mask=CTX_MASKS[address], expect=0)

    # the next inspection of LLID 0x45 sees the traffic after the sweep
    t = sweep_last + 60
    case.grant(t - 10, 0x45, case.time(t) - 4, 300)
    case.channel[0].burst(t)
    for length in (40, 64, 24):
        case.channel[0].envelope(0x45, length, fe=1)
    case.channel[0].finish()
    end = case.channel[0].cycle + 100
    case.at(end)
    case.inspect(0x45)
    case.read(ADDR_COUNTER + 4 * COUNTER["RECORDS"], expect=3)
    case.finish(end)
    return case


def build_deskew():
    case = Case("deskew", 11)
    rng = case.rng
    ch0, ch1 = case.channel
    case.prologue(ctrl=ctrl(DEPTH))

    def bonded_frames(lead, lag, count, skew, first_llid, t):
        """Bonded envelope pairs; the lagging channel's words reach the pins skew cycles later."""
        lead.burst(t)
        lag.burst(t + skew)
        for index in range(count):
            llid = first_llid + index
            length = rng.choice((32, 48, 64, 100))
            pair = [lead.envelope(llid, length, fe=lead.index), lag.envelope(llid, length, fe=lag.index)]
            case.expect_record(pair[0], bonded=1, verdict=GOOD if lead.index else NONE)
            case.expect_record(pair[1], bonded=1, verdict=GOOD if lag.index else NONE)
            lead.idle(2)
            lag.idle(2)
        lead.finish()
        lag.finish()
        return max(lead.cycle, lag.cycle - skew)

    truncations = []

    def header_marks(channel, first_llid, t):
        """Headers in every FIFO entry: truncating in either lane, with FE set and clear, and bad."""
        channel.burst(t)
        for index in range(DEPTH + 2):
            envelope = channel.envelope(first_llid + index, 16 + 8 * (index % 3), fe=index % 2, sent=1)
            truncations.append(envelope)
            case.expect_record(envelope, truncated=1, length=8)
        channel.header(0x1FF, 8, 1, hcs_ok=False)
        for index in range(DEPTH + 2):
            envelope = channel.envelope(first_llid + 0x10 + index, 24 + 8 * (index % 2), fe=(index + 1) % 2, sent=1)
            truncations.append(envelope)
            case.expect_record(envelope, truncated=1, length=8)
        channel.header(0x1FF, 8, 1, hcs_ok=False)
        channel.finish()
        for index in range(DEPTH + 1):
            channel.header(first_llid + index, 8, 1, hcs_ok=False)
            channel.idle()
        channel.finish()
        return channel.cycle + 40

    # channel 1 lags by the FIFO depth, taken out by the largest delay on channel 0
    ch0.delay = DEPTH
    t = bonded_frames(ch0, ch1, 10, DEPTH, 0x20, TRAFFIC_START) + 40
    t = header_marks(ch0, 0x120, t)

    # largest delay to 0 on channel 0, written twice while busy
    # The short burst after the gap lies wholly inside the FIFO while F1 and F2 are empty, and it
    # must still take the old delay.
    ch0.burst(t)
    while ch0.cycle < t + 90:
        ch0.envelope(rng.randrange(0x40, 0x50), rng.choice((16, 40, 64)), fe=1)
    ch0.finish()
    case.at(t + 20)
    case.write(ADDR_CTRL, ctrl(5))
    case.write(ADDR_CTRL, ctrl())
    case.read(ADDR_STATUS, mask=STATUS_MASK, expect=1 << 16 | ctrl(DEPTH))
    ch0.burst(ch0.cycle + 5)
    tail = ch0.envelope(0x50, 20, fe=1)
    ch0.finish()
    case.expect_record(tail, verdict=GOOD)
    t = ch0.cycle + 40
    case.at(t)
    case.read(ADDR_STATUS, mask=STATUS_MASK, expect=ctrl())
    t += 60

    # no skew at delay 0
    ch0.delay = 0
    t = bonded_frames(ch0, ch1, 6, 0, 0x60, t) + 40

    # delay 2 on channel 0, then 2 to the largest with a short burst just before the change applies
    case.at(t)
    case.write(ADDR_CTRL, ctrl(2))
    t += 80
    ch0.delay = 2
    ch1.burst(t)
    ch0.burst(t - 2)
    while ch0.cycle < t + 80:
        ch0.envelope(rng.randrange(0x70, 0x78), rng.choice((40, 64)), fe=1)
        ch1.envelope(rng.randrange(0x78, 0x80), rng.choice((40, 64)), fe=1)
    case.at(t + 10)
    case.write(ADDR_CTRL, ctrl(DEPTH))
    case.read(ADDR_STATUS, mask=STATUS_MASK & ~(1 << 17), expect=1 << 16 | ctrl(2))
    ch0.finish()
    ch1.finish()
    ch0.burst(ch0.cycle + 3)
    short = ch0.envelope(0x51, 12, fe=1)
    ch0.finish()
    case.expect_record(short, verdict=GOOD)
    t = max(ch0.cycle, ch1.cycle) + 40
    ch0.delay = DEPTH
    t = bonded_frames(ch0, ch1, 6, DEPTH, 0x80, t) + 40

    # channel 0 delay 0 and channel 1 at the largest delay, channel 0 lagging
    case.at(t)
    case.write(ADDR_CTRL, ctrl(0, DEPTH))
    t += 80
    ch0.delay, ch1.delay = 0, DEPTH
    t = bonded_frames(ch1, ch0, 6, DEPTH, 0xA0, t) + 40
    t = header_marks(ch1, 0x150, t)

    # channel 1 disabled while busy
    case.at(t + 15)
    case.write(ADDR_CTRL, ctrl(0, DEPTH, enable=0x1))
    case.read(ADDR_STATUS, mask=STATUS_MASK & ~(1 << 16), expect=1 << 17 | ctrl(0, DEPTH))
    ch1.burst(t)
    ch0.burst(t)
    while ch1.cycle < t + 80:
        ch1.envelope(rng.randrange(0xB0, 0xB8), 40, fe=1)
        ch0.envelope(rng.randrange(0xB8, 0xC0), 40, fe=1)
    ch0.finish()
    ch1.finish()
    t = ch1.cycle + 40
    ch1.burst(t)
    ignored = [ch1.envelope(0xC0 + index, 40, fe=1) for index in range(8)]
    ch1.finish()
    for envelope in ignored:
        case.expect_record(envelope, absent=True)
    t = ch1.cycle + 40
    case.at(t)
    case.read(ADDR_STATUS, mask=STATUS_MASK, expect=ctrl(0, DEPTH, enable=0x1))
    case.write(ADDR_CTRL, ctrl(0, DEPTH))
    t += 100
    t = bonded_frames(ch1, ch0, 4, DEPTH, 0xD0, t)

    case.expect_counter("FRAMES_BAD", 0)
    case.expect_counter("TRUNCATED", len(truncations))
    case.expect_counter("HDR_ERROR", 2 * (DEPTH + 3))
    case.prime()
    case.finish(case.epilogue())
    return case


def build_flags():
    """Skip and restart flags of every LLID, set and cleared on each of the four close ports."""
    case = Case("flags", 12)
    case.prologue()
    ch0, ch1 = case.channel
    spacing = 4

    def chain(channel, llids, step, t):
        """One envelope per LLID, spacing cycles apart; returns the envelopes."""
        envelopes = []
        channel.burst(t) if channel.cycle <= t else channel.resume(t)
        for index, llid in enumerate(llids):
            cycle = t + spacing * index
            if step == "check":
                channel.resume(cycle)
                envelopes.append(channel.one_word(llid, 8, fe=1))
            elif step in ("early", "early_fe"):
                # truncated by the next lane-0 header, before any byte of that word
                channel.resume(cycle)
                envelopes.append(channel.envelope(llid, 16, fe=int(step == "early_fe"), sent=1))
            else:
                # header in lane 1, one EQ, then truncated by the next lane-1 header after those bytes
                if index == 0:
                    channel.resume(cycle)
                    channel.idle()
                envelopes.append(channel.envelope(llid, 16, fe=int(step == "stream_fe"), sent=1,
                                                  gaps={0: spacing - 1}))
        return envelopes

    def close_chain(channel, step):
        """A bad header ends the chain's last envelope in the lane that its step needs."""
        if step.startswith("stream"):
            channel.header(0x3FF, 8, 1, hcs_ok=False)
        else:
            channel.resume(channel.cycle + spacing - 1)
            channel.header(0x3FF, 8, 1, hcs_ok=False)
            channel.idle()
        channel.finish()

    def round_(halves, set_step, second_step, t):
        """Set skip, then either check it and clear it, or clear it by a truncation, then check."""
        length = spacing * len(halves[0]) + 8
        steps = ((set_step, None), (second_step, NONE), ("check", GOOD))
        for step, verdict in steps:
            for channel, llids in zip(case.channel, halves):
                envelopes = chain(channel, llids, step, t)
                if step != "check":
                    close_chain(channel, step)
                for envelope in envelopes:
                    if step == "check":
                        case.expect_record(envelope, verdict=verdict, truncated=0)
                    else:
                        case.expect_record(envelope, verdict=NONE, truncated=1, length=8)
            t += length
        return t + 8

    t = TRAFFIC_START
    for group in range(16):
        llids = [32 * group + position for position in range(32)]
        even, odd = llids[0::2], llids[1::2]
        # Both halves run in the same cycles on the two channels, then swap channels.
        for halves in ((even, odd), (odd, even)):
            t = round_(halves, "early", "early_fe", t)
        for halves in ((even, odd), (odd, even)):
            t = round_(halves, "early", "check", t)
            t = round_(halves, "stream", "check", t)

    # two write-backs of one bank in each of two cycles fill the lane-0 write buffer, and the next
    # header of one LLID on each channel follows while its entry waits to drain
    for bank in (0, 1):
        llids = iter(range(0x100 * bank, 0x100 * bank + 0x100))
        for offset in range(2, 8):
            for targets in ((0, 2), (1, 3)):
                for stagger in (0, 1):
                    first0, first1, second0, second1 = (next(llids) for _ in range(4))
                    ch1.burst(t)
                    ch0.burst(t + 1)
                    parts = [ch0.envelope(first0, 32, fe=0), ch0.envelope(second0, 8, fe=0),
                             ch1.envelope(first1, 48, fe=0), ch1.envelope(second1, 8, fe=0)]
                    # The record queue refuses the fourth record, but its write-back still stands.
                    for envelope in parts[:3]:
                        case.expect_record(envelope, verdict=NONE)
                    case.expect_record(parts[3], absent=True)
                    ch0.finish()
                    ch1.finish()
                    ch1.resume(t + 4 + offset)
                    case.expect_record(ch1.one_word(parts[targets[1]].llid, 8, fe=1), verdict=GOOD)
                    ch0.resume(t + 4 + offset + stagger)
                    case.expect_record(ch0.one_word(parts[targets[0]].llid, 8, fe=1), verdict=GOOD)
                    ch0.finish()
                    ch1.finish()
                    t += 20

    case.expect_counter("FRAMES_BAD", 0)
    case.expect_counter("DROP_LATE", 0)
    case.expect_counter("DROP_RECORD", 48)
    case.finish(case.epilogue())
    return case


BUILDERS = (
    build_workload, build_protocol, build_errors, build_grants, build_forwarding, build_bursts,
    build_backpressure, build_registers, build_reset_core, build_reset_fabric, build_deskew, build_flags,
)


def line_rate(cycles, records):
    offered = 0
    for cycle in cycles:
        for channel in (0, 1):
            if not cycle.valid[channel]:
                continue
            for lane in (0, 1):
                if cycle.eh[channel] >> lane & 1:
                    fields = model.parse_header((cycle.data[channel] >> (64 * lane)) & model.MASK64)
                    if fields["hcs_ok"] and fields["length"] and not fields["llid"] >> 9:
                        offered += 1 + model.payload_eqs(fields["length"])
    received = sum(1 + model.payload_eqs(model.unpack_record(word1)["length"]) for _, word1, _ in records)
    return 100.0 * received / offered


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases from the reference model.")
    parser.add_argument("names", nargs="*", help="cases to build (all when none is given)")
    parser.add_argument("--out", default=CASE_FOLDER, help="folder that receives the case folders")
    arguments = parser.parse_args()
    builders = [builder for builder in BUILDERS
                if not arguments.names or builder.__name__[len("build_"):] in arguments.names]
    for builder in builders:
        case = builder()
        analyzer, cycles = generate(case, os.path.join(arguments.out, case.name))
        summary = "%-13s %5d cycles %5d records" % (case.name, len(cycles), len(analyzer.records))
        if case.name == "workload":
            summary += "  line_rate_pct %.2f" % line_rate(cycles, analyzer.expected_records())
        counts = " ".join("%s=%d" % (name, value) for name, value in zip(COUNTERS, analyzer.final_counters) if value)
        print(summary + "  " + counts)
    return 0


if __name__ == "__main__":
    sys.exit(main())
