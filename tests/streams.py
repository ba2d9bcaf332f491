# Synthetic multi-program transport streams for the testbench cases

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from transport import (  # noqa: E402
    NULL_PID, PACKET_SIZE, PCR_MODULUS, PTS_MODULUS, TICKS_PER_BASE,
    PacketInfo, build_packet, encode_pcr, payload_room, pes_header, picture_header,
)

VIDEO_PATTERN = [("I", 10), ("P", 4), ("B", 2), ("B", 2), ("P", 4), ("B", 2), ("B", 2)]
PICTURE_TYPES = {"I": 1, "P": 2, "B": 3}


def filler(rng, count):
    # no zero bytes, so that no start code appears by chance
    return bytes(rng.randrange(1, 256) for _ in range(count))


class Component:
    """one elementary stream: its PID, share of the mux and timestamp rules"""

    def __init__(self, pid, kind, rate, clock=0, decode_delay=0, stream_id=None, pattern=None,
                 pcr_interval=None, start=0, stop=None, af_lengths=None, af_only_every=0,
                 pts_only=False, first_continuity=0, gaps=(), boundary_af=None, big_unit=None,
                 pcr_on_boundary=False, random_pes=None):
        self.pid = pid
        self.kind = kind
        self.rate = rate
        self.clock = clock
        self.decode_delay = decode_delay
        self.stream_id = stream_id
        self.pattern = pattern
        self.pcr_interval = pcr_interval
        self.start = start
        self.stop = stop
        self.af_lengths = af_lengths
        self.af_only_every = af_only_every
        self.pts_only = pts_only
        self.continuity = first_continuity
        self.gaps = gaps
        self.boundary_af = boundary_af
        self.big_unit = big_unit
        self.pcr_on_boundary = pcr_on_boundary
        self.random_pes = random_pes
        self.credit = 0.0
        self.ticks = []
        self.units = []

    def active(self, tick):
        if tick < self.start or (self.stop is not None and tick >= self.stop):
            return False
        return not any(begin <= tick < end for begin, end in self.gaps)


class Mux:
    """weighted fair share of packet slots, one packet per 188 ticks unless paused"""

    def __init__(self, components, seed):
        self.components = components
        self.rng = random.Random(seed)
        self.forced = {}
        self.claims = {}

    def place(self, tick, data):
        self.forced[tick] = data

    def claim(self, tick, component):
        """gives the slot at tick to component whatever its share"""
        self.claims[tick] = component

    def schedule(self, first_tick, count, spacing=PACKET_SIZE):
        ticks = [first_tick + spacing * index for index in range(count)]
        owners = []
        for tick in ticks:
            if tick in self.forced:
                owners.append(None)
                continue
            if tick in self.claims:
                self.claims[tick].ticks.append(tick)
                owners.append(self.claims[tick])
                continue
            best = None
            for component in self.components:
                if not component.active(tick):
                    continue
                component.credit += component.rate
                if component.credit >= 1.0 and (best is None or component.credit > best.credit):
                    best = component
            if best is not None:
                best.credit -= 1.0
                best.ticks.append(tick)
            owners.append(best)
        return ticks, owners

    def build(self, first_tick, count, spacing=PACKET_SIZE):
        ticks, owners = self.schedule(first_tick, count, spacing)
        packets = {}
        for component in self.components:
            for tick, data in build_component(component, self.rng):
                packets[tick] = data
        stream = []
        null_continuity = 0
        for tick, owner in zip(ticks, owners):
            if tick in self.forced:
                stream.append((tick, self.forced[tick]))
            elif owner is None:
                stream.append((tick, build_packet(NULL_PID, null_continuity, b"")))
                null_continuity = (null_continuity + 1) % 16
            else:
                stream.append((tick, packets[tick]))
        return stream


def build_component(component, rng):
    if component.kind == "video":
        return build_timed(component, rng, component.pattern or VIDEO_PATTERN)
    if component.kind == "audio":
        return build_timed(component, rng, component.pattern or [("A", 1)])
    return build_data(component, rng)


def build_timed(component, rng, pattern):
    ticks = component.ticks
    output = []
    position = 0
    unit = 0
    last_decode = None
    last_pcr = None
    big_done = False
    while position < len(ticks):
        picture, size = pattern[unit % len(pattern)]
        unit += 1
        if component.big_unit is not None and not big_done and ticks[position] >= component.big_unit[0]:
            picture, size = "I", component.big_unit[1]
            big_done = True
        group = ticks[position:position + size]
        position += size
        decode = (group[-1] + component.decode_delay + component.clock) // TICKS_PER_BASE
        if last_decode is not None and decode <= last_decode:
            decode = last_decode + 1
        last_decode = decode
        if component.kind == "video" and picture != "B" and not component.pts_only:
            pts, dts = decode + 2, decode
        else:
            pts, dts = decode, None
        component.units.append((group[0], pts % PTS_MODULUS, dts, len(group)))
        for number, tick in enumerate(group):
            pcr = None
            due = last_pcr is None or tick - last_pcr >= component.pcr_interval if component.pcr_interval else False
            if due or (number == 0 and component.pcr_on_boundary):
                pcr = tick + component.clock
                last_pcr = tick
            af_length = None
            if number == 0 and component.boundary_af:
                af_length = component.boundary_af.pop(0)
            elif number > 0 and component.af_lengths:
                af_length = component.af_lengths.pop(0)
            if af_length is not None and pcr is not None and af_length < 7:
                af_length = 7
            if number == 0:
                header = pes_header(component.stream_id, pts % PTS_MODULUS,
                                    None if dts is None else dts % PTS_MODULUS)
                if component.kind == "video":
                    header += picture_header(PICTURE_TYPES[picture], unit % 1024)
                room = payload_room(af_length, pcr)
                payload = header + filler(rng, room - len(header))
                data = build_packet(component.pid, component.continuity, payload, pusi=True,
                                    af_length=af_length, pcr=pcr, random_access=picture == "I")
                component.continuity = (component.continuity + 1) % 16
            elif component.af_only_every and number % component.af_only_every == 0 and pcr is not None:
                data = build_packet(component.pid, component.continuity, b"", af_length=183, pcr=pcr)
            else:
                room = payload_room(af_length, pcr)
                data = build_packet(component.pid, component.continuity, filler(rng, room),
                                    af_length=af_length, pcr=pcr)
                if room > 0:
                    component.continuity = (component.continuity + 1) % 16
            output.append((tick, data))
    return output


def build_data(component, rng):
    output = []
    for number, tick in enumerate(component.ticks):
        af_length = None
        if component.af_lengths:
            af_length = component.af_lengths.pop(0)
        if component.af_only_every and number % component.af_only_every == component.af_only_every - 1:
            data = build_packet(component.pid, component.continuity, b"", af_length=183)
        elif component.random_pes and component.random_pes[0] <= tick < component.random_pes[1]:
            # private PES headers with timestamps anywhere in the 33-bit range
            pts = rng.randrange(PTS_MODULUS)
            dts = rng.randrange(PTS_MODULUS) if number % 2 else None
            payload = pes_header(0xBD, pts, dts) + filler(rng, 184)
            data = build_packet(component.pid, component.continuity, payload, pusi=True, af_length=af_length)
            if payload_room(af_length) > 0:
                component.continuity = (component.continuity + 1) % 16
        else:
            start = number % 4 == 0
            payload = (b"\x00\x42" if start else b"") + filler(rng, 184)
            data = build_packet(component.pid, component.continuity, payload, pusi=start,
                                af_length=af_length)
            if payload_room(af_length) > 0:
                component.continuity = (component.continuity + 1) % 16
        output.append((tick, data))
    return output


class SlotGrid:
    """one input at one byte per ts_clk: packets on a grid of 188-tick slots, null packets in the free ones"""

    def __init__(self, first_tick, count):
        self.first_tick = first_tick
        self.count = count
        self.slots = {}
        self.pauses = {}
        self.silent = set()
        self.null_continuity = 0

    def tick(self, slot):
        return self.first_tick + slot * PACKET_SIZE

    def free_slot(self, tick):
        slot = max(0, -(-(tick - self.first_tick) // PACKET_SIZE))
        while slot in self.slots or slot in self.silent:
            slot += 1
        if slot >= self.count:
            raise ValueError("no free slot at or after tick %d" % tick)
        return slot

    def place(self, slot, data):
        if slot in self.slots:
            raise ValueError("slot %d is taken" % slot)
        self.slots[slot] = data

    def pause(self, slot, position, length):
        """a pause of length ticks ahead of byte position of the packet in slot, which the next slot
        makes room for by sending nothing"""
        if slot + 1 in self.slots or length >= PACKET_SIZE:
            raise ValueError("no room for a pause after slot %d" % slot)
        self.pauses[slot] = [(position, length)]
        self.silent.add(slot + 1)

    def packets(self):
        """(tick, bytes) for every slot that sends, and the pauses by packet number"""
        stream = []
        pauses = {}
        for slot in range(self.count):
            if slot in self.silent:
                continue
            data = self.slots.get(slot)
            if data is None:
                data = build_packet(NULL_PID, self.null_continuity, b"")
                self.null_continuity = (self.null_continuity + 1) % 16
            if slot in self.pauses:
                pauses[len(stream)] = self.pauses[slot]
            stream.append((self.tick(slot), data))
        return stream, pauses


class Clock:
    """a program clock, PCR = tick + clock, that may jump to a new time base at given ticks"""

    def __init__(self, clock, jumps=()):
        self.steps = sorted([(float("-inf"), clock)] + list(jumps))

    def at(self, tick):
        value = self.steps[0][1]
        for begin, clock in self.steps:
            if tick >= begin:
                value = clock
        return value


class UnitStream:
    """access units of one PES stream at a fixed PTS interval, each in consecutive free slots

    Unit k is presented interval x k base units after the first, on the clock in force when its
    first packet arrives, decode_delay ticks after that arrival. With pcr set, the first packet of
    every unit carries the program clock. A clock jump sets discontinuity_indicator on the first PCR
    of the new time base.
    """

    def __init__(self, pid, kind, stream_id, clock, decode_delay, interval, sizes, tag=None, pcr=False,
                 continuity=0, key_every=4):
        self.pid = pid
        self.kind = kind
        self.stream_id = stream_id
        self.clock = clock
        self.decode_delay = decode_delay
        self.interval = interval
        self.sizes = sizes
        self.tag = tag
        self.pcr = pcr
        self.continuity = continuity
        self.key_every = key_every
        self.units = []

    def place(self, grid, rng, first_tick, count, pauses=None, repeats=()):
        """pauses maps a unit number to (byte position, ticks) of a pause ahead of that byte of its first
        packet; repeats lists (unit, packet) to send twice in a row"""
        pauses = pauses or {}
        clock_base = None
        for number in range(count):
            nominal = first_tick + number * self.interval * TICKS_PER_BASE
            slot = grid.free_slot(nominal)
            tick = grid.tick(slot)
            clock = self.clock.at(tick)
            if clock_base is None or clock != clock_base[0]:
                # PTS restart from the new time base, on the same grid of intervals
                clock_base = (clock, (nominal + self.decode_delay + clock) // TICKS_PER_BASE - number * self.interval)
                discontinuity = number > 0
            else:
                discontinuity = False
            pts = (clock_base[1] + number * self.interval) % PTS_MODULUS
            size = self.sizes[number % len(self.sizes)]
            self.units.append((tick, pts, size))
            for position in range(size):
                if position > 0:
                    slot = grid.free_slot(grid.tick(slot) + 1)
                tick = grid.tick(slot)
                pause = pauses.get(number) if position == 0 else None
                data = self.packet(rng, number, position, tick, pts, clock, discontinuity, pause)
                grid.place(slot, data)
                if pause is not None:
                    grid.pause(slot, *pause)
                if (number, position) in repeats:
                    # a duplicate repeats every byte but a PCR, which gives its own time (ISO/IEC 13818-1, 2.4.3.3)
                    slot = grid.free_slot(tick + 1)
                    repeat = bytearray(data)
                    if PacketInfo(data).pcr is not None:
                        repeat[6:12] = encode_pcr(grid.tick(slot) + clock)
                    grid.place(slot, bytes(repeat))
        return self

    def packet(self, rng, number, position, tick, pts, clock, discontinuity, pause):
        pcr = None
        if self.pcr and position == 0:
            # the PCR gives the clock at byte 10, which a pause ahead of it makes later
            delay = pause[1] if pause is not None and pause[0] <= 10 else 0
            pcr = (tick + clock + delay) % PCR_MODULUS
        room = payload_room(None, pcr)
        payload = b""
        if position == 0:
            payload = pes_header(self.stream_id, pts)
            if self.kind == "video":
                picture = "I" if number % self.key_every == 0 else "P"
                payload += picture_header(PICTURE_TYPES[picture], number % 1024)
        payload += filler(rng, room - len(payload))
        if self.tag is not None:
            payload = payload[:room - 1] + bytes([self.tag])
        data = bytearray(build_packet(self.pid, self.continuity, payload, pusi=position == 0, pcr=pcr,
                                      random_access=position == 0 and self.kind == "video"
                                      and number % self.key_every == 0))
        if discontinuity and pcr is not None:
            data[5] |= 0x80
        self.continuity = (self.continuity + 1) % 16
        return bytes(data)
