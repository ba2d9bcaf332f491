#!/usr/bin/env python3
"""Self-test of the reference model: python3 tests/test_model.py"""

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import elbert_tss as model  # noqa: E402
from elbert_tss import (  # noqa: E402
    AUDIO, DATA, INS, NET, VIDEO, Chip, Op, Segment, TIMING_CORNERS, entry_word,
)
from transport import (  # noqa: E402
    PCR_MODULUS, PTS_MODULUS, PacketInfo, build_packet, decode_pcr, decode_timestamp, encode_pcr,
    encode_timestamp, parse_splice_insert, pes_header, pts_at_or_after, replace_timestamp, rewrite,
    splice_insert_section,
)

NOMINAL = TIMING_CORNERS[0]


def pes_packet(pid, continuity, pts, dts=None, pcr=None):
    return build_packet(pid, continuity, pes_header(0xE0, pts, dts) + b"\x11" * 184, pusi=True, pcr=pcr)


def body_packet(pid, continuity):
    return build_packet(pid, continuity, b"\x22" * 184)


def run(net_packets, ins_packets, ops, first=2000):
    """packets are (slot, bytes); slots are 188 ticks apart from tick first"""
    segments = {
        NET: [Segment(first + 188 * slot, data) for slot, data in net_packets],
        INS: [Segment(first + 47 + 188 * slot, data) for slot, data in ins_packets],
    }
    chip, streams = model.simulate(segments, ops, NOMINAL)
    return chip, streams


def configure(net_words, ins_words, splice=0x20):
    ops = []
    tick = 40
    for address, value in ([(model.SPLICE, splice)]
                           + [(model.NET_MAP + index, word) for index, word in enumerate(net_words)]
                           + [(model.INS_MAP + index, word) for index, word in enumerate(ins_words)]
                           + [(model.BANK, 3),
                              (model.CTRL, model.OUT_ENABLE | model.NET_ENABLE | model.INS_ENABLE
                               | model.SWAP_NET | model.SWAP_INS)]):
        ops.append(Op(tick, model.OP_WRITE, address, value))
        tick += 64
    return ops


class TransportTest(unittest.TestCase):
    def test_timestamp_round_trip(self):
        for value in (0, 1, 0x7FFF, 0x8000, 0x1_2345_6789, PTS_MODULUS - 1):
            field = encode_timestamp(0x3, value)
            self.assertEqual(decode_timestamp(field), value)
            self.assertEqual(field[0] >> 4, 0x3)
            self.assertEqual(field[0] & 1 | field[2] & 1 | field[4] & 1, 1)

    def test_replace_keeps_markers(self):
        field = encode_timestamp(0x2, 100)
        new = replace_timestamp(field, PTS_MODULUS - 1)
        self.assertEqual(decode_timestamp(new), PTS_MODULUS - 1)
        self.assertEqual(new[0] >> 4, 0x2)

    def test_pcr_round_trip(self):
        for ticks in (0, 299, 300, PCR_MODULUS - 1, 123456789012):
            self.assertEqual(decode_pcr(encode_pcr(ticks)), ticks)

    def test_splice_insert(self):
        section = splice_insert_section(7, True, PTS_MODULUS - 10, pts_adjustment=20, duration=900)
        self.assertEqual(parse_splice_insert(b"\x00" + section), (7, True, 10, 900))
        for variant in (dict(cancel=True), dict(immediate=True), dict(time_specified=False),
                        dict(encrypted=True), dict(program_splice=False), dict(command_type=6)):
            section = splice_insert_section(7, True, 1000, **variant)
            self.assertIsNone(parse_splice_insert(b"\x00" + section), variant)
        section = splice_insert_section(7, True, 1000)
        self.assertIsNone(parse_splice_insert(b"\x01\xFF" + section))

    def test_pes_offsets(self):
        for length in (None, 0, 1, 7, 100, 156):
            packet = build_packet(0x100, 0, pes_header(0xE0, 1234, 1200) + b"\x01" * 184, pusi=True,
                                  af_length=length)
            info = PacketInfo(packet)
            self.assertTrue(info.access_unit_boundary)
            self.assertEqual((info.pts, info.dts), (1234, 1200))
            shifted = PacketInfo(rewrite(packet, pid=0x321, pts_delta=PTS_MODULUS - 1234))
            self.assertEqual((shifted.pid, shifted.pts, shifted.dts), (0x321, 0, PTS_MODULUS - 34))

    def test_pts_comparison_wraps(self):
        self.assertTrue(pts_at_or_after(5, PTS_MODULUS - 5))
        self.assertFalse(pts_at_or_after(PTS_MODULUS - 5, 5))
        self.assertTrue(pts_at_or_after(7, 7))


class MapTest(unittest.TestCase):
    def test_lowest_kept_entry_wins(self):
        words = [entry_word(0x50, 0x60, DATA, keep=False), entry_word(0x50, 0x61, DATA),
                 entry_word(0x50, 0x62, DATA)]
        ops = configure(words, [])
        chip, streams = run([(0, body_packet(0x50, 0)), (1, body_packet(0x50, 1)), (2, body_packet(0x77, 0))],
                            [], ops)
        self.assertEqual(sorted(streams), [0x61])
        self.assertEqual(len(streams[0x61]), 2)

    def test_insertion_without_splice_never_forwarded(self):
        ops = configure([], [entry_word(0x80, 0x81, DATA)])
        chip, streams = run([], [(0, body_packet(0x80, 0)), (1, body_packet(0x80, 1))], ops)
        self.assertEqual(streams, {})

    def test_continuity_error(self):
        ops = configure([entry_word(0x50, 0x60, DATA)], [])
        chip, _ = run([(0, body_packet(0x50, 0)), (1, body_packet(0x50, 1)), (2, body_packet(0x50, 1)),
                       (3, body_packet(0x50, 3))], [], ops)
        self.assertTrue(chip.status & (1 << model.CC_ERROR[NET]))

    def test_sync_error_after_reset(self):
        # only a TS reset that cuts a packet leaves the parser inside it; slot 4 carries no packet
        packets = [(slot, body_packet(0x50, slot)) for slot in (0, 1, 2, 3, 5, 6, 7)]
        enables = model.OUT_ENABLE | model.NET_ENABLE | model.INS_ENABLE
        for request, slot, expected in ((model.TS_RESET, 3, True), (model.CORE_RESET, 3, False),
                                        (model.TS_RESET, 4, False)):
            ops = configure([entry_word(0x50, 0x60, DATA)], [])
            landing = 2000 + 188 * slot + 60 - NOMINAL.write
            ops.append(Op(int(landing), model.OP_WRITE, model.CTRL, enables | request))
            chip, _ = run(packets, [], ops)
            self.assertEqual(bool(chip.status & (1 << model.SYNC_ERROR[NET])), expected, (request, slot))

    def test_standby_write_refused_while_armed(self):
        ops = configure([entry_word(0x100, 0x100, VIDEO, splice=True)], [])
        ops.append(Op(3000, model.OP_WRITE, model.CUE_CMD, 1))
        ops.append(Op(3100, model.OP_WRITE, model.NET_MAP + 3, 0x1234))
        chip, _ = run([(0, pes_packet(0x100, 0, 1000, pcr=0))], [], ops)
        self.assertEqual(chip.state, model.OUT_ARMED)
        self.assertTrue(chip.status & (1 << model.STANDBY_REFUSED))
        self.assertEqual(chip.read(model.NET_MAP + 3), 0)


class SpliceTest(unittest.TestCase):
    def setUp(self):
        net = [entry_word(0x100, 0x100, VIDEO, splice=True, program=0),
               entry_word(0x101, 0x101, AUDIO, splice=True, program=0)]
        ins = [entry_word(0x400, 0x100, VIDEO, splice=True, program=2)]
        self.ops = configure(net, ins)

    def test_switch_at_boundary_and_restamp(self):
        # network clock 1000 base units ahead of the insertion clock, half a unit off the grid
        net_clock, ins_clock = 500_000 * 300, 499_000 * 300 - 150
        net, ins = [], []
        for slot in range(12):
            tick = 2000 + 188 * slot
            pts = 600 + slot * 10
            net.append((slot, pes_packet(0x100, slot, pts, pcr=tick + net_clock) if slot % 2 == 0
                        else body_packet(0x100, slot)))
            ins.append((slot, pes_packet(0x400, slot, pts - 1000, pcr=tick + 47 + ins_clock) if slot % 2 == 0
                        else body_packet(0x400, slot)))
        self.ops.append(Op(2200, model.OP_WRITE, model.CUE_PTS_LO, 660))
        self.ops.append(Op(2264, model.OP_WRITE, model.CUE_CMD, 1))
        chip, streams = run(net, ins, self.ops)
        sources = [item.packet.source for item in streams[0x100]]
        self.assertEqual(sources, [NET] * 6 + [INS] * 6)
        first_inserted = PacketInfo(streams[0x100][6].data)
        self.assertEqual(first_inserted.pts, 660)
        self.assertEqual(chip.state, model.OUT_ARMED)

    def test_offsets_sampled_at_grant(self):
        # the insertion clock jumps 7 base units at slot 8, while slot 6 still waits for its grant
        self.ops = configure([entry_word(0x100, 0x100, VIDEO, splice=True, program=0)],
                             [entry_word(0x400, 0x100, VIDEO, splice=True, program=2)])
        net_clock, ins_clock, jump = 500_000 * 300, 499_000 * 300 - 150, 7 * 300
        net, ins = [], []
        for slot in range(12):
            tick = 2000 + 188 * slot
            pts = 600 + slot * 10
            clock = ins_clock + (jump if slot >= 8 else 0)
            net.append((slot, pes_packet(0x100, slot, pts, pcr=tick + net_clock) if slot % 2 == 0
                        else body_packet(0x100, slot)))
            ins.append((slot, pes_packet(0x400, slot, pts - 1000, pcr=tick + 47 + clock) if slot % 2 == 0
                        else body_packet(0x400, slot)))
        self.ops.append(Op(2200, model.OP_WRITE, model.CUE_PTS_LO, 660))
        self.ops.append(Op(2264, model.OP_WRITE, model.CUE_CMD, 1))
        chip, streams = run(net, ins, self.ops)
        waiting = streams[0x100][6]
        self.assertEqual(waiting.packet.source, INS)
        self.assertLess(waiting.packet.tick, 2047 + 188 * 8)
        self.assertGreater(waiting.grant, 2047 + 188 * 8 + NOMINAL.decision)
        self.assertEqual(PacketInfo(waiting.data).pts, 653)
        segments = {NET: [Segment(2000 + 188 * slot, data) for slot, data in net],
                    INS: [Segment(2047 + 188 * slot, data) for slot, data in ins]}
        _, at_arrival = model.simulate(segments, self.ops, NOMINAL, sample_at_grant=False)
        self.assertEqual(PacketInfo(at_arrival[0x100][6].data).pts, 660)

    def test_deadline_forces_the_other_entries(self):
        ops = self.ops
        ops.append(Op(41, model.OP_WRITE, model.DEADLINE, 20))
        ops.append(Op(1500, model.OP_WRITE, model.CUE_PTS_LO, 10))
        ops.append(Op(2200, model.OP_WRITE, model.CUE_CMD, 1))
        net = [(0, pes_packet(0x100, 0, 5, pcr=10_000_000)), (1, pes_packet(0x101, 0, 5)),
               (2, pes_packet(0x101, 1, 40)), (3, body_packet(0x100, 1)), (4, body_packet(0x100, 2))]
        chip, streams = run(net, [], ops)
        self.assertTrue(chip.status & (1 << model.FORCED))
        self.assertEqual([item.packet.index for item in streams[0x100]], [0])

    def test_deadline_from_a_boundary_of_an_unarmed_entry(self):
        ops = configure([entry_word(0x100, 0x100, VIDEO, splice=True), entry_word(0x101, 0x101, AUDIO, splice=True)],
                        [])
        ops.append(Op(41, model.OP_WRITE, model.DEADLINE, 20))
        ops.append(Op(1500, model.OP_WRITE, model.CUE_PTS_LO, 10))
        ops.append(Op(2200, model.OP_WRITE, model.CUE_CMD, 1))
        # video switches at PTS 12, audio never reaches a boundary, the next video boundary passes S + 20
        net = [(0, pes_packet(0x100, 0, 5, pcr=10_000_000)), (2, pes_packet(0x100, 1, 12)),
               (3, body_packet(0x100, 2)), (4, pes_packet(0x100, 3, 40))]
        chip, streams = run(net, [], ops)
        self.assertTrue(chip.status & (1 << model.FORCED))
        self.assertEqual(chip.state, model.BREAK)

    def test_swap_keeps_the_spliced_state(self):
        chip = Chip(NOMINAL)
        state = chip.inputs[NET]
        state.banks[0][0] = entry_word(0x100, 0x100, VIDEO, splice=True)
        state.banks[1][0] = entry_word(0x100, 0x100, VIDEO, splice=True)
        state.banks[1][1] = entry_word(0x101, 0x101, DATA)
        state.on_air[0] = False
        state.ready = True
        state.swap()
        self.assertEqual(state.on_air[:2], [False, True])

    def test_event_without_armed_entries_completes(self):
        chip = Chip(NOMINAL)
        chip.write(0, model.CUE_CMD, 3)
        self.assertEqual(chip.state, model.IDLE)
        self.assertTrue(chip.status & (1 << model.BREAK_STARTED))
        self.assertTrue(chip.status & (1 << model.BREAK_ENDED))
        chip.write(0, model.CUE_CMD, 0)
        self.assertTrue(chip.status & (1 << model.CUE_DROPPED))


class OutputTest(unittest.TestCase):
    def test_first_grant_is_null_and_pcr_is_referenced(self):
        ops = configure([entry_word(0x100, 0x100, VIDEO)], [])
        chip, streams = run([(0, pes_packet(0x100, 0, 5000, pcr=3_000_000))], [], ops)
        item = streams[0x100][0]
        # the offset rests on byte 10, which arrives 10 ticks after the sync byte
        self.assertEqual(PacketInfo(item.data).pcr, 3_000_000 - 10)
        self.assertGreater(chip.counters[model.NULL_PACKETS], 0)
        self.assertGreater(item.grant, chip.grants[0])

    def test_held_packet_holds_its_input(self):
        net = [entry_word(0x100, 0x100, VIDEO, splice=True)]
        ins = [entry_word(0x400, 0x100, VIDEO, splice=True, program=2),
               entry_word(0x401, 0x101, AUDIO, splice=True, program=2)]
        ops = configure(net, ins)
        ops.insert(0, Op(30, model.OP_WRITE, model.VBV_SIZE, 1))
        ops.append(Op(900, model.OP_WRITE, model.CUE_PTS_LO, 10))
        ops.append(Op(1000, model.OP_WRITE, model.CUE_CMD, 1))
        # both clocks at 1,000,000 ticks ahead of arrival, so the restamp offset is 0
        chip, streams = run([(0, pes_packet(0x100, 0, 5, pcr=1_002_000))],
                            [(1, pes_packet(0x400, 0, 10, pcr=1_002_235)), (2, body_packet(0x400, 1)),
                             (3, pes_packet(0x401, 0, 10))], ops)
        granted = [item for item in chip.output if item.grant is not None]
        self.assertEqual([item.packet.source for item in granted], [NET])
        held = [item for item in chip.output if item.packet.source == INS and item.grant is None]
        self.assertEqual(len(held), 3)


NET_CLOCK = 500_000 * 300
INS_CLOCK = 499_000 * 300 - 150
ENABLES = model.OUT_ENABLE | model.NET_ENABLE | model.INS_ENABLE


def data_packet(pid, continuity):
    return build_packet(pid, continuity, b"\x33" * 184)


def cue_packet(pid, continuity, event_id, out):
    section = splice_insert_section(event_id, out, 5000)
    return build_packet(pid, continuity, b"\x00" + section, pusi=True)


def granted(streams):
    return [item for items in streams.values() for item in items if item.grant is not None]


def sources_by_grant(items):
    return [item.packet.source for item in sorted((item for item in items if item.grant is not None),
                                                  key=lambda item: item.grant)]


class HoldTest(unittest.TestCase):
    """network video and audio, insertion video and audio on the same output PIDs, S = 660"""

    def setUp(self):
        self.ops = configure([entry_word(0x100, 0x100, VIDEO, splice=True), entry_word(0x101, 0x101, AUDIO, splice=True)],
                             [entry_word(0x400, 0x100, VIDEO, splice=True, program=2),
                              entry_word(0x401, 0x101, AUDIO, splice=True, program=2)])
        self.ops.append(Op(1500, model.OP_WRITE, model.CUE_PTS_LO, 660))

    def test_coming_packet_waits_only_for_its_own_pid(self):
        # the insertion's video in-point is due while the network's last video unit still arrives,
        # and the network's audio tail comes later still
        self.ops.append(Op(1600, model.OP_WRITE, model.CUE_CMD, 1))
        net = [(0, pes_packet(0x100, 0, 600, pcr=2000 + NET_CLOCK)), (2, body_packet(0x100, 1)),
               (3, body_packet(0x100, 2)), (4, pes_packet(0x100, 3, 660)), (5, pes_packet(0x101, 0, 650)),
               (6, body_packet(0x101, 1)), (7, pes_packet(0x101, 2, 670))]
        ins = [(0, pes_packet(0x400, 0, 600 - 1000, pcr=2047 + INS_CLOCK)), (1, pes_packet(0x400, 1, 665 - 1000)),
               (2, body_packet(0x400, 2)), (3, pes_packet(0x401, 0, 662 - 1000))]
        chip, streams = run(net, ins, self.ops)
        self.assertEqual(chip.state, model.BREAK)
        self.assertEqual(sum(chip.drops), 0)
        items = {item.key: item for item in granted(streams)}
        self.assertTrue(items[(INS, 1)].held)
        self.assertGreater(items[(INS, 1)].grant, items[(NET, 2)].grant)
        self.assertLess(items[(INS, 2)].grant, items[(NET, 4)].grant)
        self.assertEqual(sources_by_grant(streams[0x100]), [NET, NET, NET, INS, INS])
        self.assertEqual(sources_by_grant(streams[0x101]), [NET, NET, INS])

    def test_quick_return_does_not_wait_on_the_event_before(self):
        # the automatic return arms while the network's audio tail of the out event is still queued
        self.ops.append(Op(1600, model.OP_WRITE, model.CUE_DURATION_LO, 40))
        self.ops.append(Op(1664, model.OP_WRITE, model.CUE_CMD, 3))
        net = [(0, pes_packet(0x100, 0, 600, pcr=2000 + NET_CLOCK)), (1, pes_packet(0x100, 1, 660)),
               (3, pes_packet(0x101, 0, 650)), (4, body_packet(0x101, 1)), (5, pes_packet(0x101, 2, 670)),
               (7, pes_packet(0x100, 2, 705)), (8, pes_packet(0x101, 3, 708))]
        ins = [(0, pes_packet(0x400, 0, 600 - 1000, pcr=2047 + INS_CLOCK)), (1, pes_packet(0x401, 0, 662 - 1000)),
               (2, pes_packet(0x400, 1, 665 - 1000)), (6, pes_packet(0x400, 2, 702 - 1000)),
               (7, pes_packet(0x401, 1, 704 - 1000))]
        chip, streams = run(net, ins, self.ops)
        self.assertEqual(chip.state, model.IDLE)
        self.assertFalse(chip.status & (1 << model.FORCED))
        self.assertTrue(all(item.grant is not None for item in chip.forwarded_items))
        self.assertEqual(sources_by_grant(streams[0x100]), [NET, INS, NET])
        self.assertEqual(sources_by_grant(streams[0x101]), [NET, NET, INS, NET])

    def test_return_keeps_the_insertion_units_before_s(self):
        # insertion audio still sends its last unit before the return's S = 700 when the network video
        # switches on air
        self.ops.append(Op(1600, model.OP_WRITE, model.CUE_DURATION_LO, 40))
        self.ops.append(Op(1664, model.OP_WRITE, model.CUE_CMD, 3))
        net = [(0, pes_packet(0x100, 0, 600, pcr=2000 + NET_CLOCK)), (1, pes_packet(0x100, 1, 660)),
               (2, pes_packet(0x101, 0, 650)), (3, pes_packet(0x101, 1, 670)),
               (7, pes_packet(0x100, 2, 705)), (8, pes_packet(0x101, 2, 708)), (9, body_packet(0x100, 3)),
               (12, body_packet(0x101, 3))]
        ins = [(0, pes_packet(0x400, 0, 600 - 1000, pcr=2047 + INS_CLOCK)), (1, pes_packet(0x401, 0, 662 - 1000)),
               (2, pes_packet(0x400, 1, 665 - 1000)), (3, body_packet(0x401, 1)), (6, pes_packet(0x400, 2, 702 - 1000)),
               (8, pes_packet(0x401, 2, 694 - 1000)), (9, body_packet(0x401, 3)), (10, pes_packet(0x401, 4, 712 - 1000))]
        chip, streams = run(net, ins, self.ops)
        self.assertEqual(chip.state, model.IDLE)
        self.assertFalse(chip.status & (1 << model.FORCED))
        self.assertEqual(sum(chip.drops), 0)
        items = {item.key: item for item in chip.forwarded_items}
        self.assertTrue(all(item.grant is not None for item in items.values()))
        self.assertEqual([key for key in items if key[0] == INS], [(INS, 1), (INS, 2), (INS, 3), (INS, 5), (INS, 6)])
        self.assertEqual(sources_by_grant(streams[0x101]), [NET, INS, INS, INS, INS, NET, NET])
        self.assertTrue(items[(NET, 5)].held)

    def test_deadline_of_the_coming_input_ends_a_stopped_component(self):
        # insertion audio stops before the return's S = 700, and a network video boundary reaches S + 20
        self.ops.insert(0, Op(30, model.OP_WRITE, model.DEADLINE, 20))
        self.ops.append(Op(1600, model.OP_WRITE, model.CUE_DURATION_LO, 40))
        self.ops.append(Op(1664, model.OP_WRITE, model.CUE_CMD, 3))
        net = [(0, pes_packet(0x100, 0, 600, pcr=2000 + NET_CLOCK)), (1, pes_packet(0x100, 1, 660)),
               (2, pes_packet(0x101, 0, 650)), (3, pes_packet(0x101, 1, 670)),
               (7, pes_packet(0x100, 2, 705)), (8, pes_packet(0x101, 2, 708)), (30, pes_packet(0x100, 3, 725)),
               (31, body_packet(0x101, 3))]
        ins = [(0, pes_packet(0x400, 0, 600 - 1000, pcr=2047 + INS_CLOCK)), (1, pes_packet(0x401, 0, 662 - 1000)),
               (2, pes_packet(0x400, 1, 665 - 1000)), (3, body_packet(0x401, 1)), (6, pes_packet(0x400, 2, 702 - 1000))]
        chip, streams = run(net, ins, self.ops)
        self.assertEqual(chip.state, model.IDLE)
        self.assertTrue(chip.status & (1 << model.FORCED))
        deadline = [entry for entry in chip.log if entry[1] == "deadline"]
        self.assertEqual([(entry[2], entry[3]) for entry in deadline], [(NET, [(INS, 1)])])
        items = {item.key: item for item in chip.forwarded_items}
        self.assertTrue(all(item.grant is not None for item in items.values()))
        self.assertTrue(items[(NET, 5)].held)
        self.assertGreater(items[(NET, 5)].grant, deadline[0][0])
        self.assertEqual(sources_by_grant(streams[0x101]), [NET, INS, INS, NET, NET])


class ReturnArmTest(unittest.TestCase):
    """out at S = 660 at once, return at S = 700 by a register cue that lands in insertion packet 3"""

    def setUp(self):
        self.ops = configure([entry_word(0x100, 0x100, VIDEO, splice=True), entry_word(0x101, 0x101, AUDIO, splice=True)],
                             [entry_word(0x400, 0x100, VIDEO, splice=True, program=2)])
        self.ops += [Op(1500, model.OP_WRITE, model.CUE_PTS_LO, 660), Op(1600, model.OP_WRITE, model.CUE_CMD, 1),
                     Op(2500, model.OP_WRITE, model.CUE_PTS_LO, 700)]
        # the cue is taken 30 ticks after the sync byte of insertion slot 6, ahead of its decision
        self.cue_tick = 2047 + 188 * 6 + 30
        self.ops.append(Op(self.cue_tick - NOMINAL.write, model.OP_WRITE, model.CUE_CMD, 0))
        self.net = [(0, pes_packet(0x100, 0, 600, pcr=2000 + NET_CLOCK)), (1, pes_packet(0x100, 1, 660)),
                    (3, pes_packet(0x101, 0, 650)), (4, body_packet(0x101, 1)), (5, pes_packet(0x101, 2, 670)),
                    (7, pes_packet(0x100, 2, 705)), (8, pes_packet(0x101, 3, 708))]
        self.ins = [(0, pes_packet(0x400, 0, 600 - 1000, pcr=2047 + INS_CLOCK)), (2, pes_packet(0x400, 1, 665 - 1000)),
                    (3, body_packet(0x400, 2))]

    def test_arm_waits_for_the_packet_in_progress(self):
        # insertion packet 3 is a boundary after S, decided before the arm, so it still goes on air and the
        # insertion leaves at its next boundary
        ins = self.ins + [(6, pes_packet(0x400, 3, 702 - 1000)), (9, body_packet(0x400, 4)),
                          (10, pes_packet(0x400, 5, 712 - 1000))]
        chip, streams = run(self.net, ins, self.ops)
        self.assertEqual(chip.state, model.IDLE)
        self.assertFalse(chip.status & (1 << model.FORCED))
        items = {item.key: item for item in chip.forwarded_items}
        self.assertIsNotNone(items[(INS, 4)].grant)
        self.assertNotIn((INS, 5), items)
        self.assertGreater(items[(NET, 5)].grant, items[(INS, 4)].grant)
        self.assertEqual(sources_by_grant(streams[0x100]), [NET, INS, INS, INS, INS, NET])

    def test_deadline_takes_an_arm_held_by_a_stalled_packet(self):
        # the insertion source stops in the middle of packet 3, so its arm waits and holds every PID until
        # a network boundary reaches S + DEADLINE
        self.ops.insert(0, Op(30, model.OP_WRITE, model.DEADLINE, 20))
        net = self.net + [(30, pes_packet(0x100, 3, 725)), (31, body_packet(0x101, 4))]
        segments = {NET: [Segment(2000 + 188 * slot, data) for slot, data in net],
                    INS: [Segment(2047 + 188 * slot, data) for slot, data in self.ins]
                    + [Segment(2047 + 188 * 6, pes_packet(0x400, 3, 702 - 1000)[:100])]}
        chip, streams = model.simulate(segments, self.ops, NOMINAL)
        insertion = chip.inputs[INS]
        self.assertEqual(chip.state, model.IDLE)
        self.assertTrue(chip.status & (1 << model.FORCED))
        self.assertIsNone(insertion.pending_arm)
        self.assertEqual((insertion.on_air[0], insertion.armed[0]), (False, False))
        deadline = [entry for entry in chip.log if entry[1] == "deadline"]
        self.assertEqual([(entry[2], entry[3]) for entry in deadline], [(NET, [(INS, 0)])])
        items = {item.key: item for item in chip.forwarded_items}
        self.assertTrue(all(item.grant is not None for item in items.values()))
        self.assertTrue(items[(NET, 5)].held)
        self.assertGreater(items[(NET, 6)].grant, items[(NET, 5)].grant)
        self.assertGreater(items[(NET, 5)].grant, deadline[0][0])

    def test_force_waits_for_the_arm(self):
        # the out cue lands in the same stalled insertion packet, and cue_force cannot end the event
        ops = configure([entry_word(0x100, 0x100, VIDEO, splice=True)],
                        [entry_word(0x400, 0x100, VIDEO, splice=True, program=2)])
        ops += [Op(1500, model.OP_WRITE, model.CUE_PTS_LO, 660),
                Op(int(2047 + 188 + 30 - NOMINAL.write), model.OP_WRITE, model.CUE_CMD, 1),
                Op(3000, model.OP_WRITE, model.CTRL, ENABLES | model.CUE_FORCE)]
        segments = {NET: [Segment(2000, pes_packet(0x100, 0, 600, pcr=2000 + NET_CLOCK))],
                    INS: [Segment(2047, pes_packet(0x400, 0, 600 - 1000, pcr=2047 + INS_CLOCK)),
                          Segment(2047 + 188, pes_packet(0x400, 1, 665 - 1000)[:100])]}
        chip, _ = model.simulate(segments, ops, NOMINAL)
        self.assertEqual(chip.state, model.OUT_ARMED)
        self.assertEqual(chip.inputs[NET].on_air[0], False)
        self.assertTrue(chip.inputs[INS].force_pending)


class TimelineTest(unittest.TestCase):
    def test_insertion_boundary_waits_for_both_offsets(self):
        ops = configure([entry_word(0x100, 0x100, VIDEO, splice=True)],
                        [entry_word(0x400, 0x100, VIDEO, splice=True, program=2)])
        ops.append(Op(1400, model.OP_WRITE, model.DEADLINE, 20))
        ops.append(Op(1500, model.OP_WRITE, model.CUE_PTS_LO, 660))
        ops.append(Op(1600, model.OP_WRITE, model.CUE_CMD, 1))
        net = [(0, pes_packet(0x100, 0, 600, pcr=2000 + NET_CLOCK)), (1, pes_packet(0x100, 1, 660))]
        # without an insertion offset the first boundary counts as before S, though its PTS lies far past the deadline
        ins = [(1, pes_packet(0x400, 0, 5000)), (3, pes_packet(0x400, 1, 665 - 1000, pcr=2047 + 3 * 188 + INS_CLOCK))]
        chip, streams = run(net, ins, ops)
        inserted = [item for item in granted(streams) if item.packet.source == INS]
        self.assertEqual([item.packet.index for item in inserted], [1])
        self.assertEqual(PacketInfo(inserted[0].data).pts, 665)
        self.assertFalse(chip.status & (1 << model.FORCED))
        self.assertEqual(chip.state, model.BREAK)

    def test_offset_at_byte_10(self):
        ops = configure([entry_word(0x100, 0x100, VIDEO)], [])
        packet = pes_packet(0x100, 0, 5000, pcr=3_000_000)
        # a pause of 40 ticks after byte 4 moves byte 10 but not the arrival stamp
        segments = {NET: [Segment(2000, packet[:5]), Segment(2045, packet[5:], start=False)], INS: []}
        chip, streams = model.simulate(segments, ops, NOMINAL)
        item = streams[0x100][0]
        self.assertEqual(chip.inputs[NET].offsets[0], 3_000_000 - 2050)
        self.assertEqual(PacketInfo(item.data).pcr, 3_000_000 - 50)
        self.assertEqual(item.due, 2000 + 9 * 300)
        self.assertEqual(item.packet.pcr_tick, 2050)

    def test_removal_with_the_offset_of_the_unit_boundary(self):
        ops = configure([entry_word(0x100, 0x100, VIDEO, splice=True)], [])
        ops.append(Op(10000, model.OP_READ, model.PACER_FULLNESS))
        decode = (2000 + NET_CLOCK) // 300 + 40
        # the next boundary jumps the time base 100 base units ahead
        net = [(0, pes_packet(0x100, 0, decode, pcr=2000 + NET_CLOCK)), (1, body_packet(0x100, 1)),
               (3, pes_packet(0x100, 2, decode + 30, pcr=2564 + NET_CLOCK + 30000))]
        chip, _ = run(net, [], ops)
        self.assertEqual(ops[-1].observed, [[3]])
        self.assertFalse(chip.status & (1 << model.PACER_UNDERFLOW))
        removal = [entry for entry in chip.log if entry[1] == "removal"][0]
        self.assertEqual(removal[4], 2)
        self.assertEqual(removal[5], decode * 300 - (NET_CLOCK - 10) + 9 * 300)


class DuplicateTest(unittest.TestCase):
    def test_duplicate_goes_as_unmapped(self):
        ops = configure([entry_word(0x100, 0x100, VIDEO, splice=True)], [])
        first = pes_packet(0x100, 0, 600, pcr=2000 + NET_CLOCK)
        net = [(0, first), (1, first), (2, body_packet(0x100, 1)), (3, pes_packet(0x100, 2, 610))]
        chip, streams = run(net, [], ops)
        self.assertEqual([item.packet.index for item in streams[0x100]], [0, 2, 3])
        self.assertFalse(chip.status & (1 << model.CC_ERROR[NET]))
        records = chip.inputs[NET].records
        self.assertEqual(len(records), 1)
        self.assertEqual((records[0] >> 19) & 0xFFF, 2)

    def cue_run(self, net, ops):
        ops = configure([entry_word(0x100, 0x100, VIDEO, splice=True)], []) + ops
        chip, _ = run(net, [], ops)
        cues = [entry for entry in chip.log if entry[1] in ("cue", "cue dropped")]
        return chip, cues

    def test_duplicate_cue_packet_is_not_taken(self):
        cue = cue_packet(0x1F0, 5, 0x11, True)
        chip, cues = self.cue_run([(0, cue), (1, cue)], [Op(1000, model.OP_WRITE, model.CUE_PID, 0x101F0)])
        self.assertEqual([entry[1] for entry in cues], ["cue"])
        self.assertEqual(chip.state, model.OUT_ARMED)
        self.assertTrue(chip.status & (1 << model.CUE_RECEIVED))
        self.assertFalse(chip.status & (1 << model.CUE_DROPPED))

    def test_cue_counter_kept_with_its_pid(self):
        # A packet that repeats the counter of the former cue PID is taken (and dropped, as the out event is
        # armed), while one that repeats its own PID's counter is not taken at all.
        net = [(0, cue_packet(0x1F0, 5, 0x11, True)), (3, cue_packet(0x1F1, 5, 0x12, True)),
               (4, cue_packet(0x1F1, 5, 0x13, True))]
        ops = [Op(1000, model.OP_WRITE, model.CUE_PID, 0x101F0), Op(2300, model.OP_WRITE, model.CUE_PID, 0x101F1)]
        chip, cues = self.cue_run(net, ops)
        self.assertEqual([entry[1] for entry in cues], ["cue", "cue dropped"])

    def test_cue_counter_forgotten_when_cue_pid_changes(self):
        # the repeated packet is taken (and dropped, as the out event is armed) after A -> B -> A, and
        # after a write of the same PID with the enable clear
        cue = cue_packet(0x1F0, 5, 0x11, True)
        for changes in ((0x101F1, 0x101F0), (0x001F0, 0x101F0)):
            ops = [Op(1000, model.OP_WRITE, model.CUE_PID, 0x101F0),
                   Op(2300, model.OP_WRITE, model.CUE_PID, changes[0]),
                   Op(2400, model.OP_WRITE, model.CUE_PID, changes[1])]
            chip, cues = self.cue_run([(0, cue), (3, cue)], ops)
            self.assertEqual([entry[1] for entry in cues], ["cue", "cue dropped"], hex(changes[0]))

    def test_same_cue_pid_keeps_the_counter(self):
        cue = cue_packet(0x1F0, 5, 0x11, True)
        ops = [Op(1000, model.OP_WRITE, model.CUE_PID, 0x101F0), Op(2300, model.OP_WRITE, model.CUE_PID, 0x101F0)]
        chip, cues = self.cue_run([(0, cue), (3, cue)], ops)
        self.assertEqual([entry[1] for entry in cues], ["cue"])

    def test_core_reset_clears_the_cue_counter(self):
        cue = cue_packet(0x1F0, 5, 0x11, True)
        ops = [Op(1000, model.OP_WRITE, model.CUE_PID, 0x101F0),
               Op(2300, model.OP_WRITE, model.CTRL, ENABLES | model.CORE_RESET)]
        chip, cues = self.cue_run([(0, cue), (3, cue)], ops)
        self.assertEqual([entry[1] for entry in cues], ["cue", "cue"])
        self.assertEqual(chip.state, model.OUT_ARMED)


class DepartureTest(unittest.TestCase):
    def test_gap_taken_at_each_grant(self):
        ops = configure([entry_word(0x100, 0x100, VIDEO)], [])
        ops.append(Op(5000, model.OP_WRITE, model.OUT_GAP, 40))
        net = [(0, pes_packet(0x100, 0, 5000, pcr=2000 + NET_CLOCK)), (3, pes_packet(0x100, 1, 5010, pcr=2564 + NET_CLOCK))]
        chip, streams = run(net, [], ops)
        first, second = streams[0x100]
        self.assertEqual((first.gap, second.gap), (0, 40))
        written = 5000 + NOMINAL.write
        spacing = [(grant, later - grant) for grant, later in zip(chip.grants, chip.grants[1:])]
        self.assertTrue(all(step == (188 if grant < written else 228) for grant, step in spacing))
        self.assertEqual(second.departure - second.grant, first.departure - first.grant + 40)
        self.assertEqual(first.pcr_out - first.departure, second.pcr_out - second.departure)

    def test_granted_packet_leaves_after_out_enable_falls(self):
        ops = configure([entry_word(0x100, 0x100, VIDEO)], [])
        net = [(0, pes_packet(0x100, 0, 5000, pcr=2000 + NET_CLOCK)), (1, body_packet(0x100, 1))]
        chip, streams = run(net, [], ops)
        first_grant = streams[0x100][0].grant
        ops.append(Op(int(first_grant + 20 - NOMINAL.write), model.OP_WRITE, model.CTRL,
                      model.NET_ENABLE | model.INS_ENABLE))
        ops.append(Op(9000, model.OP_WRITE, model.CTRL, ENABLES))
        chip, streams = run(net, [], ops)
        first, second = streams[0x100]
        self.assertEqual(first.grant, first_grant)
        self.assertFalse(first.lost)
        self.assertFalse([grant for grant in chip.grants if first_grant < grant < 9000 + NOMINAL.write])
        self.assertGreater(second.grant, 9000)


class EnableTest(unittest.TestCase):
    def setUp(self):
        self.ops = configure([entry_word(0x50, 0x60, DATA), entry_word(0x51, 0x61, DATA)], [])
        self.off = model.OUT_ENABLE | model.INS_ENABLE

    def test_disable_in_a_source_pause_drops_the_open_packet(self):
        cut = data_packet(0x51, 0)
        segments = {NET: [Segment(2000, data_packet(0x50, 0)), Segment(2188, cut[:100]),
                          Segment(2700, cut[100:], start=False), Segment(2900, data_packet(0x50, 1))], INS: []}
        self.ops.append(Op(2300, model.OP_WRITE, model.CTRL, self.off))
        self.ops.append(Op(2450, model.OP_WRITE, model.CTRL, ENABLES))
        chip, streams = model.simulate(segments, self.ops, NOMINAL)
        self.assertEqual(sorted(streams), [0x60])
        self.assertEqual(len(streams[0x60]), 2)
        self.assertFalse(chip.status & (1 << model.SYNC_ERROR[NET]))

    def test_disable_forgets_the_counters(self):
        # the source sends counters 1 while the input is off, then 0 again on 0x50 and a jump on 0x51
        net = [(0, data_packet(0x50, 0)), (1, data_packet(0x51, 0)), (3, data_packet(0x50, 1)),
               (4, data_packet(0x51, 1)), (7, data_packet(0x50, 0)), (8, data_packet(0x51, 9))]
        self.ops.append(Op(2400, model.OP_WRITE, model.CTRL, self.off))
        self.ops.append(Op(3100, model.OP_WRITE, model.CTRL, ENABLES))
        chip, streams = run(net, [], self.ops)
        self.assertEqual([len(streams[pid]) for pid in (0x60, 0x61)], [2, 2])
        self.assertFalse(chip.status & (1 << model.CC_ERROR[NET]))
        self.assertFalse([entry for entry in chip.log if entry[1] == "duplicate"])

    def test_disable_forgets_the_cue_counter(self):
        ops = configure([entry_word(0x100, 0x100, VIDEO, splice=True)], [])
        ops += [Op(1000, model.OP_WRITE, model.CUE_PID, 0x101F0), Op(2300, model.OP_WRITE, model.CTRL, self.off),
                Op(2400, model.OP_WRITE, model.CTRL, ENABLES)]
        cue = cue_packet(0x1F0, 5, 0x11, True)
        chip, _ = run([(0, cue), (3, cue)], [], ops)
        cues = [entry[1] for entry in chip.log if entry[1] in ("cue", "cue dropped")]
        self.assertEqual(cues, ["cue", "cue dropped"])

    def test_disable_after_a_cut_packet_counts_no_sync_error(self):
        # the TS reset cuts a packet at byte 30, and the input is off and on again before the next start
        segments = {NET: [Segment(2000, data_packet(0x50, 0)[:60]), Segment(2700, data_packet(0x50, 1))], INS: []}
        self.ops.append(Op(int(2030 - NOMINAL.write), model.OP_WRITE, model.CTRL, ENABLES | model.TS_RESET))
        self.ops.append(Op(2240, model.OP_WRITE, model.CTRL, self.off))
        self.ops.append(Op(2440, model.OP_WRITE, model.CTRL, ENABLES))
        chip, streams = model.simulate(segments, self.ops, NOMINAL)
        self.assertFalse(chip.status & (1 << model.SYNC_ERROR[NET]))
        self.assertEqual(len(streams[0x60]), 1)


class RegisterTest(unittest.TestCase):
    def test_write_one_to_clear(self):
        chip = Chip(NOMINAL)
        chip.status = 0x3FFF00
        chip.write(0, model.STATUS, 0x100)
        self.assertEqual(chip.read(model.STATUS), 0x3FFE00)

    def test_defaults(self):
        chip = Chip(NOMINAL)
        self.assertEqual(chip.read(model.ID), 0x45545353)
        self.assertEqual(chip.read(model.DELAY), 9)
        self.assertEqual(chip.read(model.VBV_SIZE), 1224)
        self.assertEqual(chip.read(model.DEADLINE), 90000)


if __name__ == "__main__":
    unittest.main()
