"""Unit checks of the reference model's building blocks."""

import os
import random
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import uta_model as model  # noqa: E402


def bitwise_hcs(body):
    crc = 0
    for bit in range(55, -1, -1):
        feedback = ((crc >> 7) ^ (body >> bit)) & 1
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def test_crc32_matches_zlib():
    rng = random.Random(1)
    for length in list(range(0, 40)) + [63, 64, 65, 1500, 9000]:
        data = bytes(rng.randrange(256) for _ in range(length))
        assert model.crc32(data) == zlib.crc32(data)


def test_crc32_chunks_give_the_same_state():
    rng = random.Random(2)
    data = bytes(rng.randrange(256) for _ in range(200))
    state = model.CRC_INIT
    for start in range(0, len(data), 13):
        state = model.crc32_update(state, data[start:start + 13])
    assert state == model.crc32_update(model.CRC_INIT, data)


def test_hcs_matches_bitwise_reference():
    rng = random.Random(3)
    bodies = [0, (1 << 56) - 1, 1 << 55, 1] + [rng.getrandbits(56) for _ in range(2000)]
    for body in bodies:
        assert model.hcs(body) == bitwise_hcs(body)


def test_header_round_trip():
    header = model.make_header(0x1FE, 1234, 1)
    fields = model.parse_header(header)
    assert fields == {"llid": 0x1FE, "length": 1234, "fe": 1, "hcs_ok": True}
    assert not model.parse_header(header ^ (1 << 60))["hcs_ok"]
    assert not model.parse_header(header ^ (1 << 40))["hcs_ok"]


def test_fcs_residue():
    rng = random.Random(4)
    for length in (1, 5, 60, 1514):
        data = bytes(rng.randrange(256) for _ in range(length))
        frame = data + zlib.crc32(data).to_bytes(4, "little")
        assert model.crc32_update(model.CRC_INIT, frame) == model.CRC_RESIDUE
        broken = bytearray(frame)
        broken[0] ^= 1
        assert model.crc32_update(model.CRC_INIT, bytes(broken)) != model.CRC_RESIDUE


def test_grant_flags_modulo_2_31():
    assert model.grant_flags(100, 100, 0, 8, None) == (0, 0, 1)
    assert model.grant_flags(100, 100, 1, 8, (100, 10)) == (0, 0, 0)
    assert model.grant_flags(99, 100, 1, 8, (100, 10)) == (1, 0, 0)
    assert model.grant_flags(100, 109, 1, 8, (100, 10)) == (0, 1, 0)
    # bit 31 of the times is ignored
    assert model.grant_flags(0x80000010, 0x80000010, 0, 8, (0x7FFFFFF0, 0x100)) == (0, 0, 0)
    assert model.grant_flags(0x00000010, 0x00000010, 0, 8, (0x7FFFFFF0, 0x100)) == (0, 0, 0)


# small stimuli

RESET_CYCLES = 4
START = 320


def idle_cycles(count, base=0x1000):
    return [model.Cycle(rst=int(index >= RESET_CYCLES), gate_time=base + index) for index in range(count)]


def one_word(llid, payload, fe=1):
    """A word with a header in lane 0 and its whole payload in lane 1."""
    header = model.make_header(llid, len(payload), fe)
    lane1 = int.from_bytes(payload.ljust(8, b"\0"), "little")
    return header | lane1 << 64


def put_word(cycles, cycle, channel, data, eh=1, burst=1):
    entry = cycles[cycle]
    valid, bursts, marks, words = list(entry.valid), list(entry.burst), list(entry.eh), list(entry.data)
    valid[channel], bursts[channel], marks[channel], words[channel] = 1, burst, eh, data
    entry.valid, entry.burst, entry.eh, entry.data = tuple(valid), tuple(bursts), tuple(marks), tuple(words)


def frame_of(payload):
    return payload + zlib.crc32(payload).to_bytes(4, "little")


def test_issue_priority_example():
    """Headers on both channels in M0 in cycles x and x + 1: channel 1's second one is dropped."""
    cycles = idle_cycles(900)
    for step in range(2):
        for channel in (0, 1):
            llid = 10 + 2 * step + channel
            put_word(cycles, START + step, channel, one_word(llid, frame_of(bytes([llid] * 4))), burst=int(step == 0))
    analyzer = model.Analyzer(cycles).run()
    assert analyzer.final_counters[model.COUNTER["DROP_LATE"]] == 1
    seen = [model.unpack_record(word1)["llid"] for _, word1, _ in analyzer.expected_records()]
    assert seen == [10, 11, 12]


class GrantTimes(model.Analyzer):
    def _grant_op(self, cycle):
        self.grant_cycles = getattr(self, "grant_cycles", []) + [cycle]
        super()._grant_op(cycle)


def test_grant_eligibility():
    """A grant of arrival a leaves the queue in cycle a + 4 + max(d0, d1) when nothing else competes."""
    depth = model.DESKEW_DEPTH
    for delays in ((0, 0), (depth, 0), (0, depth), (3, 5)):
        cycles = idle_cycles(900)
        pin = 600
        entry = cycles[pin]
        entry.gate_valid, entry.gate_llid, entry.gate_start, entry.gate_length = 1, 33, 0, 100
        ops = [model.AhbOp("AT", count=400),
               model.AhbOp("W", model.ADDR_CTRL, 0x3 | delays[0] << 8 | delays[1] << 12)]
        analyzer = GrantTimes(cycles, ops).run()
        arrival = pin + 1
        assert analyzer.grant_cycles == [arrival + 4 + max(delays)]


def test_record_capacity():
    """With rec_ready low, 257 records are held and two wait in the queue; later ones are dropped."""
    total = 270
    cycles = idle_cycles(START + 2 * total + 800)
    for index in range(total):
        put_word(cycles, START + 2 * index, 0, one_word(index % 500, frame_of(bytes(4))), burst=int(index == 0))
    for cycle in range(START - 20, START + 2 * total + 100):
        cycles[cycle].ready = 0
    analyzer = model.Analyzer(cycles).run()
    assert analyzer.final_counters[model.COUNTER["DROP_RECORD"]] == total - 259
    assert len(analyzer.expected_records()) == 259


def verdicts(analyzer, llid):
    return [fields["verdict"] for fields in (model.unpack_record(word1) for _, word1, _ in analyzer.expected_records())
            if fields["llid"] == llid]


def test_reset_sets_skip():
    """The first frame end of an LLID after the reset reports none, the next one is checked."""
    cycles = idle_cycles(900)
    put_word(cycles, START, 0, one_word(7, frame_of(bytes(range(4)))))
    put_word(cycles, START + 4, 0, one_word(7, frame_of(bytes(range(4)))))
    analyzer = model.Analyzer(cycles).run()
    assert verdicts(analyzer, 7) == [model.VERDICT_NONE, model.VERDICT_GOOD]


def test_sweep_drop_acts_on_its_llid():
    """A close with FE dropped in the sweep restarts its LLID, one with FE clear sets skip."""
    cycles = idle_cycles(900)
    put_word(cycles, 150, 1, one_word(9, frame_of(bytes(4))))
    put_word(cycles, 150, 0, one_word(11, frame_of(bytes(4))))
    put_word(cycles, 152, 0, one_word(11, bytes(8), fe=0), burst=0)
    put_word(cycles, START, 1, one_word(9, frame_of(bytes(4))))
    put_word(cycles, START, 0, one_word(11, frame_of(bytes(4))))
    analyzer = model.Analyzer(cycles).run()
    assert analyzer.final_counters[model.COUNTER["DROP_SWEEP"]] == 3
    assert verdicts(analyzer, 9) == [model.VERDICT_GOOD]
    assert verdicts(analyzer, 11) == [model.VERDICT_NONE]


def test_empty_header_restarts():
    """A good lane-0 header followed by a lane-1 header restarts its LLID when FE is set."""
    cycles = idle_cycles(900)
    put_word(cycles, START, 0, one_word(5, bytes(range(8)), fe=0))
    second = model.make_header(5, 8, 1)
    put_word(cycles, START + 1, 1, model.make_header(5, 8, 1) | second << 64, eh=3)
    put_word(cycles, START + 2, 1, int.from_bytes(frame_of(bytes(4)), "little"), eh=0, burst=0)
    analyzer = model.Analyzer(cycles).run()
    assert analyzer.final_counters[model.COUNTER["HDR_ERROR"]] == 1
    assert verdicts(analyzer, 5) == [model.VERDICT_NONE, model.VERDICT_GOOD]


def test_discarded_bytes_set_skip():
    """Bytes of a late-dropped envelope withhold the verdict of a frame end on the other channel."""
    cycles = idle_cycles(900)
    put_word(cycles, START - 10, 0, one_word(5, frame_of(bytes(4))))
    put_word(cycles, START, 0, one_word(20, frame_of(bytes(4))))
    put_word(cycles, START, 1, one_word(21, frame_of(bytes(4))))
    put_word(cycles, START + 1, 0, one_word(22, frame_of(bytes(4))), burst=0)
    put_word(cycles, START + 1, 1, model.make_header(5, 16, 0) | 0x1234 << 64, burst=0)
    put_word(cycles, START + 2, 0, one_word(5, frame_of(bytes(4))), burst=0)
    put_word(cycles, START + 3, 1, 0x5678, eh=0, burst=0)
    put_word(cycles, START + 10, 0, one_word(5, frame_of(bytes(4))), burst=0)
    put_word(cycles, START + 12, 0, one_word(5, frame_of(bytes(4))), burst=0)
    analyzer = model.Analyzer(cycles).run()
    assert analyzer.final_counters[model.COUNTER["DROP_LATE"]] == 1
    assert verdicts(analyzer, 5) == [model.VERDICT_NONE] * 3 + [model.VERDICT_GOOD]


def test_grant_joining_in_search_cycle():
    """At delay 0 a header finds the grant that arrived with its word, on either channel."""
    for channel in (0, 1):
        cycles = idle_cycles(900)
        put_word(cycles, START, channel, one_word(40, frame_of(bytes(4))))
        entry = cycles[START]
        entry.gate_valid, entry.gate_llid, entry.gate_start, entry.gate_length = 1, 40, entry.gate_time, 100
        analyzer = model.Analyzer(cycles).run()
        (_, word1, _), = analyzer.expected_records()
        assert model.unpack_record(word1)["no_grant"] == 0


class InspectTimes(GrantTimes):
    def _inspect_op(self, cycle):
        self.inspect_cycles = getattr(self, "inspect_cycles", []) + [cycle]
        super()._inspect_op(cycle)


def inspect_ops(at, ctrl=None):
    ops = [model.AhbOp("AT", count=300), model.AhbOp("W", model.ADDR_CTRL, ctrl)] if ctrl is not None else []
    return ops + [model.AhbOp("AT", count=at), model.AhbOp("W", model.ADDR_CTX_SELECT, 0x77)]


def test_inspection_goes_first_once_it_has_waited():
    """An inspection takes a free slot at once, and the slot of cycle r + INSPECT_WAIT under full load."""
    landing = model.Options().register_latency
    wait = model.INSPECT_WAIT
    at = 400
    first = at + landing
    idle = InspectTimes(idle_cycles(900), inspect_ops(at)).run()
    assert idle.inspect_cycles == [first]

    # a header in every slot, on channel 0 alone and on both channels
    late = model.COUNTER["DROP_LATE"]
    for channels in ((0,), (0, 1)):
        cycles = idle_cycles(900)
        for step in range(60):
            for channel in channels:
                llid = 0x100 + 2 * step + channel
                put_word(cycles, at - 20 + step, channel, one_word(llid, bytes(8), fe=0), burst=int(step == 0))
        plain = model.Analyzer(cycles).run()
        loaded = InspectTimes(cycles, inspect_ops(at)).run()
        assert loaded.inspect_cycles == [first + wait]
        assert loaded.final_counters[late] - plain.final_counters[late] == len(channels) - 1

    # during the sweep, then in the first cycle after it
    swept = InspectTimes(idle_cycles(900), inspect_ops(100)).run()
    assert swept.inspect_cycles == [swept.sweep_end]

    # a grant at the priority level in every slot stays queued and leaves a cycle later
    cycles = idle_cycles(900)
    for cycle in range(at - 40, at + 40):
        entry = cycles[cycle]
        entry.gate_valid, entry.gate_llid, entry.gate_start, entry.gate_length = 1, 33, 0, 100
    busy = InspectTimes(cycles, inspect_ops(at, ctrl=0x3 | model.DESKEW_DEPTH << 12)).run()
    assert busy.inspect_cycles == [first + wait]
    assert first + wait not in busy.grant_cycles
    assert busy.final_counters[model.COUNTER["GRANTS"]] == 80
