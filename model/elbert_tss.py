# Elbert-TSS reference model; time is in ticks of the 27 MHz station clock

import heapq

from transport import (
    PACKET_SIZE, PTS_MODULUS, PCR_MODULUS, SYNC_BYTE, TICKS_PER_BASE,
    PacketInfo, parse_splice_insert, pts_at_or_after, rewrite,
)

ENTRIES = 8
SLOTS = 168
INDEX_WORDS = 512
PCR_LEAD = 900

NET, INS = 0, 1
INPUT_NAMES = ("net", "ins")
DATA, VIDEO, AUDIO = 0, 1, 2
IDLE, OUT_ARMED, BREAK, RETURN_ARMED = 0, 1, 2, 3

# Register addresses
ID = 0x00
CTRL = 0x01
STATUS = 0x02
IRQ_ENABLE = 0x03
BANK = 0x04
CUE_PID = 0x05
SPLICE = 0x06
DELAY = 0x07
VBV_SIZE = 0x08
DEADLINE = 0x09
CUE_PTS_LO = 0x0A
CUE_PTS_HI = 0x0B
CUE_DURATION_LO = 0x0C
CUE_DURATION_HI = 0x0D
CUE_CMD = 0x0E
OUT_GAP = 0x0F
NET_PACKETS = 0x10
INS_PACKETS = 0x11
OUT_PACKETS = 0x12
NULL_PACKETS = 0x13
DROPS = 0x14
CUE_EVENT_ID = 0x15
INDEX_SELECT = 0x16
INDEX_DATA_LO = 0x17
INDEX_DATA_HI = 0x18
INDEX_WRITE = 0x19
PACER_FULLNESS = 0x1A
BIST_STATUS = 0x1B
NET_MAP = 0x40
INS_MAP = 0x50
NET_ACTIVE = 0x60
INS_ACTIVE = 0x70

ID_VALUE = 0x45545353

# CTRL bits
OUT_ENABLE = 1 << 0
NET_ENABLE = 1 << 1
INS_ENABLE = 1 << 2
CORE_RESET = 1 << 4
TS_RESET = 1 << 5
SWAP_NET = 1 << 8
SWAP_INS = 1 << 9
CUE_FORCE = 1 << 12

# STATUS sticky bits
CUE_RECEIVED = 8
BREAK_STARTED = 9
BREAK_ENDED = 10
CUE_DROPPED = 11
STANDBY_REFUSED = 12
FORCED = 13
SYNC_ERROR = (14, 15)
CC_ERROR = (16, 17)
OVERFLOW = (18, 19)
PACER_UNDERFLOW = 20
OUT_UNDERRUN = 21

# Host operation codes, as the testbench decodes them
OP_WRITE = 0x01
OP_READ = 0x02
OP_READ_RANGE = 0x03
OP_POLL = 0x04
OP_ABORT = 0x05
OP_RESET = 0x06
OP_MBIST = 0x07
OP_WAIT_PIN = 0x08
OP_CHECK_PIN = 0x09
OP_WINDOW = 0x0A
OP_DRAIN = 0x0B
OP_OUT_COUNT = 0x0C
OP_END = 0x0D
OP_RESET_IN_FRAME = 0x0E
OP_CALIBRATE_READ = 0x0F

# Operation flags
FLAG_STRICT = 0x01
FLAG_DISTURB = 0x02
FLAG_FAST_RELEASE = 0x04
FLAG_ALIGN = 0x08
FLAG_EDGE_RELEASE = 0x10
FLAG_CALIBRATE = 0x20
FLAG_AFTER_CUE = 0x40
FLAG_FRAME_END = 0x80

# A 56-bit write frame raises spi_cs_n this many ticks after it starts (2260 ns)
FRAME_TICKS = 2260 / 37.037

# An aligned write starts a fixed time after an output packet of one PID leaves, which puts its
# effect at a known point after the next grant. These are the design's latencies as the testbench
# sees them at the pins: grant to the sync byte leaving, and frame start to the register write.
GRANT_TO_DEPARTURE = 62.5
FRAME_TO_WRITE = 62

PIN_SCAN_OUT = 0
PIN_CUE_IRQ = 1


def entry_word(in_pid, out_pid, klass, keep=True, splice=False, program=0):
    return (in_pid << 19) | (out_pid << 6) | (klass << 4) | (int(keep) << 3) | (int(splice) << 2) | program


class Entry:
    def __init__(self, word):
        self.word = word
        self.in_pid = (word >> 19) & 0x1FFF
        self.out_pid = (word >> 6) & 0x1FFF
        self.klass = (word >> 4) & 3
        self.keep = bool(word & 8)
        self.splice = bool(word & 4)
        self.program = word & 3

    @property
    def timed(self):
        return self.klass in (VIDEO, AUDIO)


class Op:
    """one host operation; the testbench starts it at tick plus phase sixteenths of a tick"""

    def __init__(self, tick, code, address=0, data=0, mask=0xFFFFFFFF, param=0, flags=FLAG_STRICT,
                 phase=0, note=""):
        self.tick = tick
        self.code = code
        self.address = address
        self.data = data
        self.mask = mask
        self.param = param
        self.flags = flags
        self.phase = phase
        self.note = note
        self.observed = []


class Timing:
    """latencies that the specification leaves to the design, in ticks

    The case generator runs every corner below. Output packets must agree between corners, and a
    packet that some corner loses to a reset becomes optional for the testbench.
    """

    def __init__(self, name, write=61.5, read=19.0, decision=120, cue=40, grant_phase=0,
                 grant_latency=69, reset_hold=4, reset_recovery=6, output_recovery=30, read_window=7.5,
                 write_done=3):
        self.name = name
        self.write = write
        self.read = read
        self.decision = decision
        self.cue = cue
        self.grant_phase = grant_phase
        self.grant_latency = grant_latency
        self.reset_hold = reset_hold
        self.reset_recovery = reset_recovery
        self.output_recovery = output_recovery
        self.read_window = read_window
        self.write_done = write_done


TIMING_CORNERS = [
    Timing("nominal"),
    Timing("early", write=59.5, read=16.5, decision=20, cue=5, grant_phase=0, grant_latency=40,
           reset_hold=2, reset_recovery=2, output_recovery=10, write_done=1),
    Timing("late", write=66.0, read=24.0, decision=187, cue=80, grant_phase=150, grant_latency=130,
           reset_hold=8, reset_recovery=16, output_recovery=80, write_done=8),
    Timing("mixed", write=59.5, read=24.0, decision=187, cue=5, grant_phase=90, grant_latency=100,
           reset_hold=6, reset_recovery=10, output_recovery=40),
]


class Segment:
    """bytes driven on consecutive ticks from tick on; start flags the first byte"""

    def __init__(self, tick, data, start=True):
        self.tick = tick
        self.data = bytes(data)
        self.start = start


class InputPacket:
    """tick is the sync byte's tick at the pins, pcr_tick that of byte 10, the last byte of the PCR base"""

    def __init__(self, source, index, tick, data, pcr_tick=None):
        self.source = source
        self.index = index
        self.tick = tick
        self.data = data
        self.info = PacketInfo(data)
        self.pcr_tick = tick + 10 if pcr_tick is None else pcr_tick


class Forwarded:
    def __init__(self, packet, entry, data, paced, delta):
        self.packet = packet
        self.entry = entry
        self.data = data
        self.paced = paced
        self.delta = delta
        self.stamp = packet.tick
        self.grant = None
        self.lost = False
        self.held = False
        self.gap = None
        self.departure = None
        self.pcr_out = None

    @property
    def key(self):
        return (self.packet.source, self.packet.index)


class Unit:
    """offset is the program offset as it stood at the end of the boundary packet, None if not yet known"""

    def __init__(self, entry_index, program, decode_time, on_air, key, offset=None):
        self.entry_index = entry_index
        self.program = program
        self.decode_time = decode_time
        self.size = 1
        self.on_air = on_air
        self.key = key
        self.offset = offset


class Hold:
    """an output PID that the going input of an event keeps from the other input

    A hold without a PID stands for an arm of the going input that still waits for the end of a
    packet, and covers every PID. A PID's hold ends once the going input's entries on it have
    switched and the packets that input had committed before the last of those switches are granted.
    """

    def __init__(self, going, out_pid, event):
        self.going = going
        self.out_pid = out_pid
        self.event = event
        self.queued = None

    def open(self):
        if self.queued is None:
            return True
        return any(item.grant is None and not item.lost for item in self.queued)

    def holds(self, item):
        if item.packet.source == self.going:
            return False
        return self.out_pid is None or item.entry.out_pid == self.out_pid

    def tail_of(self, item, later):
        """whether item is in its own input's tail on its PID from an event before that of hold later"""
        return item.packet.source == self.going and item.entry.out_pid == self.out_pid \
            and self.event < later.event and self.queued is not None and item in self.queued


class InputState:
    def __init__(self, number):
        self.number = number
        self.banks = [[0] * ENTRIES, [0] * ENTRIES]
        self.active = 0
        self.ready = False
        self.reset_datapath()

    def reset_datapath(self):
        self.on_air = [self.number == NET] * ENTRIES
        self.armed = [False] * ENTRIES
        self.last_cc = [None] * ENTRIES
        self.forgotten_by_disable = False
        self.pending_swap = False
        self.pending_arm = None
        self.force_pending = False
        self.offsets = {}
        self.lookahead = []
        self.unit = None
        self.records = []
        self.trajectory = []

    def entry(self, index):
        return Entry(self.banks[self.active][index])

    def lookup(self, pid):
        for index in range(ENTRIES):
            entry = self.entry(index)
            if entry.keep and entry.in_pid == pid:
                return index, entry
        return None, None

    def tracked_entry(self):
        for index in range(ENTRIES):
            entry = self.entry(index)
            if entry.splice and entry.klass == VIDEO:
                return index
        return None

    def swap(self):
        spliced = [self.on_air[index] for index in range(ENTRIES) if self.entry(index).splice]
        self.active ^= 1
        self.ready = False
        reset_state = self.number == NET
        shared = spliced[0] if spliced else reset_state
        self.on_air = [shared if self.entry(index).splice else reset_state for index in range(ENTRIES)]
        self.armed = [False] * ENTRIES
        self.last_cc = [None] * ENTRIES
        self.forgotten_by_disable = False
        self.unit = None
        return len(set(spliced)) > 1


class ModelError(Exception):
    pass


class Chip:
    def __init__(self, timing):
        self.timing = timing
        self.events = []
        self.sequence = 0
        self.now = 0
        self.reset_registers()
        self.inputs = [InputState(NET), InputState(INS)]
        self.state = IDLE
        self.event = None
        self.holds = []
        self.fullness = 0
        self.fullness_max = 0
        self.output = []
        self.grants = []
        self.aligned = []
        self.alignments = {}
        self.after_cue = {}
        self.cue_continuity = None
        self.requeued = []
        self.forwarded_items = []
        self.output_epoch = 0
        self.datapath_epoch = 0
        self.output_hold = 0
        self.blocked = {NET: [], INS: []}
        self.packet_spans = {NET: [], INS: []}
        self.maybe_status = 0
        self.last_removal = 0
        self.maybe_fullness = False
        self.unsure_fullness_reads = set()
        self.mbist = False
        self.pacing = True
        # a pacer that starts counting at the cue, to show that a case needs the network's tail in F
        self.forget_at_cue = False
        # offsets behind PCR and PTS are sampled at the grant; False samples them at arrival instead
        self.sample_at_grant = True
        self.log = []

    # Registers

    def reset_registers(self):
        self.ctrl = 0
        self.status = 0
        self.irq_enable = 0
        self.cue_pid = 0
        self.splice = 0
        self.delay = 9
        self.vbv_size = 1224
        self.deadline = 90000
        self.cue_pts = 0
        self.cue_duration = 0
        self.out_gap = 0
        self.counters = {NET_PACKETS: 0, INS_PACKETS: 0, OUT_PACKETS: 0, NULL_PACKETS: 0}
        self.drops = [0, 0]
        self.cue_event_id = 0
        self.index_select = 0
        self.bist_done = False

    def set_status(self, bit):
        self.status |= 1 << bit

    def read(self, address):
        if address == ID:
            return ID_VALUE
        if address == CTRL:
            return self.ctrl
        if address == STATUS:
            return (self.status & 0x3FFF00) | self.state
        if address == IRQ_ENABLE:
            return self.irq_enable
        if address == BANK:
            return (int(self.inputs[NET].ready) | (int(self.inputs[INS].ready) << 1)
                    | (self.inputs[NET].active << 4) | (self.inputs[INS].active << 5))
        if address == CUE_PID:
            return self.cue_pid
        if address == SPLICE:
            return self.splice
        if address == DELAY:
            return self.delay
        if address == VBV_SIZE:
            return self.vbv_size
        if address == DEADLINE:
            return self.deadline
        if address == CUE_PTS_LO:
            return self.cue_pts & 0xFFFFFFFF
        if address == CUE_PTS_HI:
            return self.cue_pts >> 32
        if address == CUE_DURATION_LO:
            return self.cue_duration & 0xFFFFFFFF
        if address == CUE_DURATION_HI:
            return self.cue_duration >> 32
        if address == OUT_GAP:
            return self.out_gap
        if address in self.counters:
            return self.counters[address] & 0xFFFFFFFF
        if address == DROPS:
            return (self.drops[NET] & 0xFFFF) | ((self.drops[INS] & 0xFFFF) << 16)
        if address == CUE_EVENT_ID:
            return self.cue_event_id
        if address == INDEX_SELECT:
            return self.index_select
        if address in (INDEX_DATA_LO, INDEX_DATA_HI):
            record = self.index_record((self.index_select >> 16) & 1, self.index_select & 0x1FF)
            return record & 0xFFFFFFFF if address == INDEX_DATA_LO else record >> 32
        if address == INDEX_WRITE:
            return (len(self.inputs[NET].records) % INDEX_WORDS) \
                | ((len(self.inputs[INS].records) % INDEX_WORDS) << 16)
        if address == PACER_FULLNESS:
            return self.fullness & 0x1FFF
        if address == BIST_STATUS:
            return 1 if self.bist_done else 0
        for base, number, active in ((NET_MAP, NET, False), (INS_MAP, INS, False),
                                     (NET_ACTIVE, NET, True), (INS_ACTIVE, INS, True)):
            if base <= address < base + ENTRIES:
                state = self.inputs[number]
                bank = state.active if active else state.active ^ 1
                return state.banks[bank][address - base]
        return 0

    def index_record(self, number, word):
        records = self.inputs[number].records
        found = 0
        for position in range(word, len(records), INDEX_WORDS):
            found = records[position]
        return found

    def write(self, tick, address, value):
        if address == CTRL:
            self.write_ctrl(tick, value)
        elif address == STATUS:
            self.status &= ~(value & 0x3FFF00)
        elif address == IRQ_ENABLE:
            self.irq_enable = value & 0xFFFFFF00
        elif address == BANK:
            self.inputs[NET].ready = bool(value & 1)
            self.inputs[INS].ready = bool(value & 2)
        elif address == CUE_PID:
            self.cue_pid = value & 0x11FFF
            if self.cue_continuity is not None and self.cue_pid != 0x10000 | self.cue_continuity[0]:
                self.cue_continuity = None
        elif address == SPLICE:
            self.splice = value & 0x33
        elif address == DELAY:
            self.delay = value & 0xFFFF
        elif address == VBV_SIZE:
            self.vbv_size = value & 0xFFF
        elif address == DEADLINE:
            self.deadline = value & 0xFFFFFF
        elif address == CUE_PTS_LO:
            self.cue_pts = (self.cue_pts & (1 << 32)) | value
        elif address == CUE_PTS_HI:
            self.cue_pts = (self.cue_pts & 0xFFFFFFFF) | ((value & 1) << 32)
        elif address == CUE_DURATION_LO:
            self.cue_duration = (self.cue_duration & (1 << 32)) | value
        elif address == CUE_DURATION_HI:
            self.cue_duration = (self.cue_duration & 0xFFFFFFFF) | ((value & 1) << 32)
        elif address == CUE_CMD:
            duration = self.cue_duration if value & 2 else None
            self.take_cue(tick, bool(value & 1), self.cue_pts, duration, None)
        elif address == OUT_GAP:
            self.out_gap = value & 0xFF
        elif address in self.counters:
            self.counters[address] = value
        elif address == DROPS:
            self.drops = [value & 0xFFFF, value >> 16]
        elif address == INDEX_SELECT:
            self.index_select = value & 0x101FF
        else:
            for base, number in ((NET_MAP, NET), (INS_MAP, INS)):
                if base <= address < base + ENTRIES:
                    if self.state in (OUT_ARMED, RETURN_ARMED):
                        self.set_status(STANDBY_REFUSED)
                        self.log.append((tick, "refused", hex(address)))
                    else:
                        state = self.inputs[number]
                        state.banks[state.active ^ 1][address - base] = value

    def write_ctrl(self, tick, value):
        was_enabled = self.ctrl & OUT_ENABLE
        self.ctrl = value & (OUT_ENABLE | NET_ENABLE | INS_ENABLE)

        # continuity forgotten on a disabled input
        for state in self.inputs:
            if not self.ctrl & (NET_ENABLE << state.number):
                state.last_cc = [None] * ENTRIES
                state.forgotten_by_disable = True
                if state.number == NET:
                    self.cue_continuity = None
        if value & CORE_RESET:
            self.reset_output(tick)
            self.reset_datapath()
        elif value & TS_RESET:
            self.reset_output(tick, requeue=True)
        armed = self.state in (OUT_ARMED, RETURN_ARMED)
        for number, bit in ((NET, SWAP_NET), (INS, SWAP_INS)):
            if value & bit and not armed and self.inputs[number].ready:
                self.request_swap(tick, number)
        if value & CUE_FORCE and armed:
            # a force waits for an input's arm still pending
            for state in self.inputs:
                if state.pending_arm is not None:
                    state.force_pending = True
                else:
                    self.force(state)
            self.check_event(tick)
        if not self.ctrl & OUT_ENABLE:
            self.output_epoch += 1
        elif not was_enabled or value & (CORE_RESET | TS_RESET):
            self.schedule(max(tick, self.output_hold), 0, self.restart_output, self.output_epoch)

    # Scheduling

    def schedule(self, tick, priority, action, *arguments):
        self.sequence += 1
        heapq.heappush(self.events, (tick, priority, self.sequence, action, arguments))

    def run(self, segments, ops):
        self.ops = ops
        self.place_ops(ops)
        self.parse_inputs(segments)
        # the output grants null packets for ever, so the run stops well after the last input and operation
        last_input = max((segment.tick + len(segment.data) for number in (NET, INS) for segment in segments[number]),
                         default=0)
        horizon = max([last_input] + [op.tick for op in ops]) + 100000
        while self.events:
            tick, _, _, action, arguments = heapq.heappop(self.events)
            if tick > horizon:
                break
            self.now = tick
            action(tick, *arguments)
        return self

    def place_ops(self, ops):
        timing = self.timing
        mbist_start = None
        disabled_since = {NET: -1.0, INS: -1.0}
        for op in ops:
            start = op.tick + op.phase / 16.0
            effect = start + timing.write
            if op.code in (OP_RESET, OP_RESET_IN_FRAME):
                for number in (NET, INS):
                    if disabled_since[number] is None:
                        disabled_since[number] = start
            if op.code == OP_WRITE and op.address == CTRL:
                for number in (NET, INS):
                    enabled = bool(op.data & (NET_ENABLE << number))
                    if enabled and disabled_since[number] is not None:
                        self.blocked[number].append((disabled_since[number], effect, False))
                        disabled_since[number] = None
                    elif not enabled and disabled_since[number] is None:
                        disabled_since[number] = effect
        for number in (NET, INS):
            if disabled_since[number] is not None:
                self.blocked[number].append((disabled_since[number], float("inf"), False))
        for op in ops:
            start = op.tick + op.phase / 16.0
            if op.code == OP_WRITE and op.flags & FLAG_ALIGN:
                self.aligned.append(op)
            elif op.code == OP_WRITE and op.flags & (FLAG_CALIBRATE | FLAG_AFTER_CUE):
                # Placed by the testbench around the stream cue whose packet ends at tick op.mask: a write
                # lands op.phase core cycles after the cue is taken, and a calibration cue comes just before it.
                cycles = -1 if op.flags & FLAG_CALIBRATE else op.phase
                self.after_cue.setdefault(op.mask, []).append((op, cycles))
            elif op.code == OP_WRITE and op.flags & FLAG_FRAME_END:
                # the frame ends op.phase core cycles (signed) after the tick op.mask at the input pins
                cycles = op.phase - 256 if op.phase & 0x80 else op.phase
                effect = op.mask + cycles / 4.0 - FRAME_TICKS + timing.write
                self.schedule(effect, 1, self.do_write, op)
            elif op.code == OP_WRITE:
                effect = start + timing.write + max(0, op.param - 56) * 1.08
                self.schedule(effect, 1, self.do_write, op)
                if op.address == CTRL and op.data & (CORE_RESET | TS_RESET):
                    keeps_parser = not op.data & CORE_RESET
                    for number in (NET, INS):
                        self.blocked[number].append((effect, effect + timing.reset_hold + timing.reset_recovery,
                                                     keeps_parser))
            elif op.code in (OP_READ, OP_READ_RANGE, OP_POLL):
                self.schedule(start + timing.read, 1, self.do_read, op)
            elif op.code in (OP_CHECK_PIN, OP_OUT_COUNT):
                self.schedule(start + 1, 1, self.do_read, op)
            elif op.code == OP_RESET_IN_FRAME:
                # rst_n falls after the 16th bit and stays low for param bits; the frame is lost
                begin = start + 16 * 40 / 37.037
                end = begin + op.param * 40 / 37.037
                self.schedule(begin, 0, self.do_chip_reset, op)
                for number in (NET, INS):
                    self.blocked[number].append((begin, end + timing.reset_recovery, False))
            elif op.code == OP_RESET:
                end = start + op.param
                self.schedule(start, 0, self.do_chip_reset, op)
                for number in (NET, INS):
                    self.blocked[number].append((start, end + timing.reset_recovery, False))
            elif op.code == OP_MBIST:
                self.schedule(start + 1, 0, self.do_bist, op, bool(op.data))
                if op.data:
                    mbist_start = start
                else:
                    for number in (NET, INS):
                        self.blocked[number].append((mbist_start, start + timing.reset_recovery, False))

    def blocking(self, windows, tick):
        """None where the input takes bytes, else whether every window over tick leaves the parser alone"""
        found = [keeps_parser for begin, end, keeps_parser in windows if begin <= tick <= end]
        return all(found) if found else None

    def parser_cleared(self, windows, previous, tick):
        """whether a disable or a reset of the parser lies wholly in the pause between two bytes"""
        return any(previous < begin and end < tick for begin, end, keeps_parser in windows if not keeps_parser)

    # Input parsing, as the parser aligns packets

    def parse_inputs(self, segments):
        for number in (NET, INS):
            packet = None
            count = 0
            last_tick = None
            previous = None
            cut_in_parser = False
            for segment in segments[number]:
                for offset, byte in enumerate(segment.data):
                    tick = segment.tick + offset
                    start = segment.start and offset == 0

                    # The parser holds no packet open while its input is disabled or reset, even when
                    # no byte arrives in that time.
                    if (packet is not None or cut_in_parser) and previous is not None and tick > previous + 1 \
                            and self.parser_cleared(self.blocked[number], previous, tick):
                        if packet is not None:
                            self.packet_spans[number].append((packet[0], last_tick))
                        packet = None
                        cut_in_parser = False
                    previous = tick

                    keeps_parser = self.blocking(self.blocked[number], tick)
                    if keeps_parser is not None:
                        if packet is not None:
                            self.packet_spans[number].append((packet[0], last_tick))
                            cut_in_parser = keeps_parser
                        elif not keeps_parser:
                            cut_in_parser = False
                        packet = None
                        continue
                    last_tick = tick

                    # A TS reset leaves the parser inside the packet it cut, so the next start it sees
                    # counts a sync error like any start inside a packet.
                    if start:
                        if packet is not None or cut_in_parser:
                            self.schedule(tick, 2, self.do_sync_error, number)
                        if packet is not None:
                            self.packet_spans[number].append((packet[0], tick - 1))
                        cut_in_parser = False
                        packet = None
                        if byte == SYNC_BYTE:
                            packet = [tick, bytearray([byte]), None]
                        else:
                            self.schedule(tick, 2, self.do_sync_error, number)
                        continue
                    if packet is None:
                        continue
                    packet[1].append(byte)
                    if len(packet[1]) == 11:
                        packet[2] = tick
                    if len(packet[1]) == PACKET_SIZE:
                        self.packet_spans[number].append((packet[0], tick))
                        data = bytes(packet[1])
                        item = InputPacket(number, count, packet[0], data, packet[2])
                        count += 1
                        if item.info.tei:
                            self.schedule(tick, 2, self.do_sync_error, number)
                        else:
                            self.schedule(packet[0] + self.timing.decision, 2, self.do_packet, item)
                        packet = None

            # A packet left open when the source stops stays in progress until the parser is cleared.
            if packet is not None:
                clears = [begin for begin, end, keeps_parser in self.blocked[number] if begin > last_tick]
                self.packet_spans[number].append((packet[0], min(clears, default=float("inf"))))

    def do_sync_error(self, tick, number):
        if self.ctrl & (NET_ENABLE << number):
            self.set_status(SYNC_ERROR[number])

    # Packet path

    def do_packet(self, tick, packet):
        number = packet.source
        state = self.inputs[number]
        if not self.ctrl & (NET_ENABLE << number):
            return
        info = packet.info

        if number == NET and self.cue_pid & 0x10000 and info.pid == self.cue_pid & 0x1FFF and info.has_payload:
            # The parser keeps the cue PID's last counter with the PID itself and forgets it when
            # CUE_PID changes, so the first packet after any change of CUE_PID is never a duplicate.
            repeat = self.cue_continuity == (info.pid, info.continuity)
            self.cue_continuity = (info.pid, info.continuity)
            cue = parse_splice_insert(info.payload) if info.pusi else None
            if repeat:
                self.log.append((tick, "cue duplicate", packet.index))
            elif cue is not None:
                end = packet.tick + PACKET_SIZE + self.timing.cue
                taken = max(end, tick + 0.5)
                self.schedule(taken, 1, self.do_stream_cue, cue)
                for op, cycles in self.after_cue.get(packet.tick + PACKET_SIZE - 1, []):
                    self.schedule(taken + cycles / 4.0, 1 if cycles > 0 else 0, self.do_write, op)

        index, entry = state.lookup(info.pid)
        if entry is None:
            return

        if info.has_payload:
            last = state.last_cc[index]
            if last == info.continuity:
                # a duplicate carries nothing new, so it goes as a packet without a map entry would
                self.log.append((tick, "duplicate", number, packet.index))
                return
            if last is not None and info.continuity != (last + 1) % 16:
                self.set_status(CC_ERROR[number])
            # After a reset or a swap a first counter other than 0 or 1 leaves CC_ERROR open, which covers
            # packets that a reset cuts in some corners only. A disable forgets every counter, so the bit
            # stays checked after it.
            elif last is None and info.continuity not in (0, 1) and not state.forgotten_by_disable:
                self.maybe_status |= 1 << CC_ERROR[number]
            state.last_cc[index] = info.continuity

        if info.pcr is not None:
            state.offsets[entry.program] = (info.pcr - packet.pcr_tick) % PCR_MODULUS

        # An insertion boundary is placed on the network timeline with the offsets as they stand after
        # its own PCR, and before both splice programs have an offset it counts as before S.
        delta = None
        if number == INS:
            delta = self.delta()
        boundary = entry.timed and info.access_unit_boundary
        armed_event = self.state in (OUT_ARMED, RETURN_ARMED)
        if boundary and entry.splice and armed_event and (number == NET or delta is not None):
            pts = info.pts if delta is None else (info.pts + delta) % PTS_MODULUS
            own = False
            if state.armed[index] and pts_at_or_after(pts, self.event.pts):
                own = True
                self.switch(state, index)
                if entry.klass == VIDEO:
                    for other in range(ENTRIES):
                        if state.armed[other] and not state.entry(other).timed:
                            self.switch(state, other)
            if pts_at_or_after(pts, (self.event.pts + self.deadline) % PTS_MODULUS):
                self.reach_deadline(tick, state, own)
        forwarded = state.on_air[index]

        if state.tracked_entry() == index:
            if boundary:
                if state.unit is not None:
                    self.close_unit(tick, state)
                key = 1 in info.picture_types
                state.unit = Unit(index, entry.program, info.decode_time, forwarded, key,
                                  state.offsets.get(entry.program))
            elif state.unit is not None:
                state.unit.size += 1
                if 1 in info.picture_types:
                    state.unit.key = True

        self.check_event(tick)

        if not forwarded:
            return
        if len(state.lookahead) >= SLOTS:
            self.drops[number] += 1
            self.log.append((tick, "drop", number, packet.index))
            return
        # the counter follows the last word into the lookahead, which a datapath reset can cut short
        written = max(tick, packet.tick + PACKET_SIZE - 1 + self.timing.write_done)
        self.schedule(written, 2, self.count_written, number, self.datapath_epoch)
        if number == INS and delta is None:
            raise ModelError("insertion packet forwarded before both program offsets are known")
        item = Forwarded(packet, entry, None, entry.splice and entry.klass == VIDEO, delta)
        self.restamp(item)
        item.due = packet.tick + self.delay * TICKS_PER_BASE
        state.lookahead.append(item)
        self.forwarded_items.append(item)

    def restamp(self, item):
        """PCR and PTS rewrite with the program offsets of this moment; the grant repeats it"""
        packet = item.packet
        info = packet.info
        delta = self.delta() if packet.source == INS else None
        if packet.source == INS and delta is None:
            delta = item.delta
        # The expected PCR is the output program's clock at the arrival tick. The testbench adds the
        # time the packet spent inside and checks that the difference is one constant for the whole run.
        reference = None
        if info.pcr is not None:
            program = item.entry.program if packet.source == NET else self.splice & 3
            offset = self.inputs[NET].offsets.get(program)
            if offset is not None:
                reference = (packet.tick + offset) % PCR_MODULUS
        item.data = rewrite(packet.data, pid=item.entry.out_pid, pts_delta=delta, pcr=reference)
        item.delta = delta
        item.pcr_checked = info.pcr is None or reference is not None

    def pcr_out(self, item):
        """the PCR the chip writes into a granted packet, in ticks; the gap ahead of the packet counts"""
        if item.packet.info.pcr is None:
            return None
        program = item.entry.program if item.packet.source == NET else self.splice & 3
        offset = self.inputs[NET].offsets.get(program)
        if offset is None:
            return None
        return (item.grant + item.gap + offset + PCR_LEAD - self.delay * TICKS_PER_BASE) % PCR_MODULUS

    def count_written(self, tick, number, epoch):
        if epoch == self.datapath_epoch:
            self.counters[NET_PACKETS + number] += 1

    def delta(self):
        net = self.inputs[NET].offsets.get(self.splice & 3)
        ins = self.inputs[INS].offsets.get((self.splice >> 4) & 3)
        if net is None or ins is None:
            return None
        return ((net - ins) % PCR_MODULUS) // TICKS_PER_BASE % PTS_MODULUS

    def close_unit(self, tick, state):
        unit = state.unit
        record = ((unit.decode_time % PTS_MODULUS) << 31) | ((unit.size & 0xFFF) << 19) \
            | (unit.entry_index << 6) | (unit.program << 4) | (int(unit.on_air) << 3) | (int(unit.key) << 2)
        state.records.append(record)
        if unit.on_air and unit.offset is None:
            # no PCR of the program since the last reset, so the removal time is not defined
            self.maybe_fullness = True
        elif unit.on_air:
            offset = unit.offset
            removal = unit.decode_time * TICKS_PER_BASE - offset + self.delay * TICKS_PER_BASE
            removal = tick + signed_modulo(removal - tick, PCR_MODULUS)
            self.last_removal = max(self.last_removal, removal)
            self.log.append((tick, "removal", state.number, unit.decode_time, unit.size, removal))
            self.schedule(max(removal, tick), 3, self.do_removal, unit.size, self.datapath_epoch)
        state.unit = None

    def do_removal(self, tick, size, epoch):
        if epoch != self.datapath_epoch:
            return
        self.fullness -= size
        if self.fullness < 0:
            self.set_status(PACER_UNDERFLOW)

    # Splice control

    def do_stream_cue(self, tick, cue):
        event_id, out, pts, duration = cue
        self.take_cue(tick, out, pts, duration, event_id)

    def take_cue(self, tick, out, pts, duration, event_id):
        if out and self.state == IDLE:
            if self.forget_at_cue:
                self.fullness = 0
            self.state = OUT_ARMED
            self.event = CueEvent(True, pts, duration)
            self.prepare(INS)
            self.prepare(NET, swap=False)
        elif not out and self.state == BREAK:
            self.state = RETURN_ARMED
            self.event = CueEvent(False, pts, None)
            self.prepare(NET)
            self.prepare(INS, swap=False)
        else:
            self.set_status(CUE_DROPPED)
            self.log.append((tick, "cue dropped", out, pts))
            return
        self.set_status(CUE_RECEIVED)
        if event_id is not None:
            self.cue_event_id = event_id
        self.log.append((tick, "cue", out, pts, duration, self.fullness))
        self.check_event(tick)

    def prepare(self, number, swap=True):
        """swap the map if its standby bank is ready, then arm; both wait for a packet in progress"""
        state = self.inputs[number]
        if swap and state.ready:
            state.pending_arm = self.event
            self.request_swap(self.now, number)
            return
        end = self.packet_end(number, self.now)
        if end is None:
            self.arm(state)
        else:
            state.pending_arm = self.event
            if number == self.event.going:
                self.hold_pids(state)
            self.schedule(end + 0.5, 3, self.do_arm, number, self.event)

    def packet_end(self, number, tick):
        """last byte of the packet of that input in progress at tick, None between packets"""
        for begin, end in self.packet_spans[number]:
            if begin <= tick <= end:
                return end
        return None

    def request_swap(self, tick, number):
        """the swap waits for the end of a packet of that input in progress"""
        end = self.packet_end(number, tick)
        when = tick if end is None else end + 0.5
        self.inputs[number].pending_swap = True
        self.schedule(when, 3, self.do_swap, number)

    def do_arm(self, tick, number, event):
        state = self.inputs[number]
        if state.pending_arm is not event or event is not self.event:
            return
        state.pending_arm = None
        self.arm(state)
        self.check_event(tick)

    def do_swap(self, tick, number):
        state = self.inputs[number]
        if not state.pending_swap:
            return
        state.pending_swap = False
        if state.ready:
            if state.swap():
                raise ModelError("swap of input %d while its spliced entries differ in on-air state" % number)
            self.log.append((tick, "swap", number, state.active))
        if state.pending_arm is not None:
            state.pending_arm = None
            self.arm(state)
            self.check_event(tick)

    def arm(self, state):
        for index in range(ENTRIES):
            state.armed[index] = state.entry(index).splice
        if state.number == self.event.going:
            self.hold_pids(state)
        if state.force_pending:
            self.force(state)

    def hold_pids(self, state):
        """the going input's hold of every PID while its arm waits, then of each armed entry's PID"""
        event = self.event
        if event.pending_hold is not None:
            self.holds.remove(event.pending_hold)
            event.pending_hold = None
        if state.pending_arm is event:
            event.pending_hold = Hold(state.number, None, event.number)
            self.holds.append(event.pending_hold)
            return
        for index in range(ENTRIES):
            out_pid = state.entry(index).out_pid
            if state.armed[index] and out_pid not in event.holds:
                event.holds[out_pid] = Hold(state.number, out_pid, event.number)
                self.holds.append(event.holds[out_pid])

    def force(self, state):
        state.force_pending = False
        for index in range(ENTRIES):
            if state.armed[index]:
                self.switch(state, index)
                self.set_status(FORCED)

    def reach_deadline(self, tick, state, own):
        """a boundary at or after S + DEADLINE ends the event on both inputs"""
        other = self.inputs[state.number ^ 1]
        if other.pending_arm is not None:
            other.pending_arm = None
            self.arm(other)
        forced = []
        for number in (state.number, other.number):
            for index in range(ENTRIES):
                if self.inputs[number].armed[index]:
                    forced.append((number, index))
                    self.switch(self.inputs[number], index)
        if forced:
            self.set_status(FORCED)
        elif own:
            # the boundary's own switch may or may not count as forced
            self.maybe_status |= 1 << FORCED
        self.log.append((tick, "deadline", state.number, forced))

    def switch(self, state, index):
        state.armed[index] = False
        state.on_air[index] = (state.number == NET) != self.event.out
        self.log.append((self.now, "switch", state.number, index, state.on_air[index]))

        # The going input's last entry on a PID takes the count of its queue, which the PID's hold
        # then waits for.
        if state.number == self.event.going:
            out_pid = state.entry(index).out_pid
            if not any(state.armed[other] and state.entry(other).out_pid == out_pid for other in range(ENTRIES)):
                hold = self.event.holds.get(out_pid)
                if hold is not None and hold.queued is None:
                    hold.queued = list(state.lookahead)
                    self.log.append((self.now, "fall", state.number, out_pid, len(state.lookahead)))

    def check_event(self, tick):
        if self.state not in (OUT_ARMED, RETURN_ARMED):
            return
        for state in self.inputs:
            if state.pending_arm is not None or any(state.armed):
                return
        if self.state == OUT_ARMED:
            self.set_status(BREAK_STARTED)
            if self.event.duration is not None:
                self.state = RETURN_ARMED
                self.event = CueEvent(False, (self.event.pts + self.event.duration) % PTS_MODULUS, None)
                self.prepare(NET)
                self.prepare(INS, swap=False)
                self.log.append((tick, "auto return", self.event.pts))
                self.check_event(tick)
            else:
                self.state = BREAK
                self.log.append((tick, "break"))
        else:
            self.set_status(BREAK_ENDED)
            self.state = IDLE
            self.log.append((tick, "idle"))

    # Output

    def restart_output(self, tick, epoch):
        if epoch != self.output_epoch or not self.ctrl & OUT_ENABLE:
            return
        self.output_epoch += 1
        self.schedule(tick + self.timing.grant_phase, 4, self.do_grant, self.output_epoch, True)

    def do_grant(self, tick, epoch, empty=False):
        """one grant per output slot; the first after a start finds the output FIFO empty and sends a null"""
        if epoch != self.output_epoch:
            return
        self.grants.append(tick)
        self.holds = [hold for hold in self.holds if hold.open()]
        candidates = []
        for state in self.inputs:
            for item in state.lookahead:
                if item.stamp + self.delay * TICKS_PER_BASE > tick:
                    break
                if self.pacing and item.paced and item.packet.source == INS and self.state != IDLE \
                        and self.fullness >= self.vbv_size:
                    break
                # A packet of its own input's tail on its PID from an earlier event is never held, so that
                # a quick return cannot wait on that tail.
                if any(hold.holds(item) and hold.open()
                       and not any(tail.tail_of(item, hold) for tail in self.holds) for hold in self.holds):
                    item.held = True
                    break
                candidates.append(item)
                break
        self.counters[OUT_PACKETS] += 1
        if candidates and not empty:
            item = min(candidates, key=lambda item: (item.stamp, item.packet.source))
            self.inputs[item.packet.source].lookahead.remove(item)
            item.grant = tick
            item.gap = self.out_gap
            item.departure = tick + self.timing.grant_latency + item.gap
            if self.sample_at_grant:
                self.restamp(item)
            item.pcr_out = self.pcr_out(item)
            for op in self.aligned:
                if id(op) not in self.alignments and item.entry.out_pid == op.mask >> 16 \
                        and tick + self.timing.grant_latency >= op.tick:
                    self.alignments[id(op)] = item.key
                    after_grant = (op.mask & 0xFFFF) + op.phase / 16.0 - PACKET_SIZE - self.out_gap \
                        + GRANT_TO_DEPARTURE + FRAME_TO_WRITE
                    self.schedule(tick + PACKET_SIZE + self.out_gap + after_grant, 1, self.do_write, op)
            if item.paced:
                self.fullness += 1
                self.fullness_max = max(self.fullness_max, self.fullness)
            self.output.append(item)
        else:
            self.counters[NULL_PACKETS] += 1
        self.schedule(tick + PACKET_SIZE + self.out_gap, 4, self.do_grant, epoch)

    # Resets

    def reset_output(self, tick, hold=None, requeue=False):
        """packets already in the output FIFO are lost; with requeue, one whose read was cut goes back"""
        for item in list(self.output):
            if not item.lost and item.grant is not None \
                    and item.departure + PACKET_SIZE > tick:
                if requeue and tick < item.grant + self.timing.read_window:
                    self.requeued.append((tick, item.key))
                    self.output.remove(item)
                    item.grant = None
                    item.gap = None
                    item.departure = None
                    item.pcr_out = None
                    if item.paced:
                        # whether the pacer counts the second grant again is not specified
                        self.maybe_fullness = True
                    self.inputs[item.packet.source].lookahead.insert(0, item)
                else:
                    item.lost = True
        self.output_epoch += 1
        if hold is None:
            hold = tick + self.timing.reset_hold + self.timing.output_recovery
        self.output_hold = hold
        if hold != float("inf"):
            self.schedule(hold, 0, self.restart_output, self.output_epoch)

    def reset_datapath(self):
        for state in self.inputs:
            for item in state.lookahead:
                item.lost = True
                self.output.append(item)
            state.reset_datapath()
        self.cue_continuity = None
        self.state = IDLE
        self.event = None
        self.holds = []
        self.fullness = 0
        # F restarts from zero, so a doubt about its earlier value no longer applies
        self.maybe_fullness = False
        self.datapath_epoch += 1

    def do_chip_reset(self, tick, op):
        self.reset_output(tick, hold=tick + 2 * op.param + self.timing.output_recovery)
        self.reset_datapath()
        self.reset_registers()
        for state in self.inputs:
            state.banks = [[0] * ENTRIES, [0] * ENTRIES]
            state.active = 0
            state.ready = False
            state.reset_datapath()

    def do_bist(self, tick, op, level):
        self.mbist = level
        if level:
            self.reset_output(tick, hold=float("inf"))
            self.reset_datapath()
            self.bist_done = True
        else:
            self.bist_done = False
            self.output_hold = tick + self.timing.output_recovery
            self.schedule(self.output_hold, 0, self.restart_output, self.output_epoch)

    # Host operations

    def do_write(self, tick, op):
        self.write(tick, op.address, op.data)

    def do_read(self, tick, op):
        if op.code == OP_CHECK_PIN:
            if op.address == PIN_CUE_IRQ:
                values = [int(bool(self.status & self.irq_enable & 0xFFFFFF00))]
            else:
                values = [1 if self.bist_done and self.mbist else 0]
        elif op.code == OP_OUT_COUNT:
            values = [(self.counters[OUT_PACKETS] - self.counters[NULL_PACKETS]) & 0xFFFFFFFF]
        else:
            value = self.read(op.address)
            values = [value]
            if op.address == PACER_FULLNESS and self.maybe_fullness:
                self.unsure_fullness_reads.add(id(op))
        op.observed.append(values)

    # Results

    def finish(self):
        """output packets by output PID in the order the scheduler granted them"""
        for state in self.inputs:
            for item in state.lookahead:
                item.lost = True
                self.output.append(item)
            state.lookahead = []
        delay = self.delay * TICKS_PER_BASE
        order = sorted(self.output, key=lambda item: (item.grant if item.grant is not None
                                                      else item.stamp + delay, item.stamp))
        streams = {}
        for item in order:
            streams.setdefault(item.entry.out_pid, []).append(item)
        return streams


def signed_modulo(value, modulus):
    value %= modulus
    return value - modulus if value >= modulus // 2 else value


class CueEvent:
    """going is the input that leaves the air, holds its PID holds by output PID"""

    count = 0

    def __init__(self, out, pts, duration):
        CueEvent.count += 1
        self.number = CueEvent.count
        self.out = out
        self.pts = pts
        self.duration = duration
        self.going = NET if out else INS
        self.holds = {}
        self.pending_hold = None


def simulate(segments, ops, timing, pacing=True, forget_at_cue=False, sample_at_grant=True):
    for op in ops:
        op.observed = []
    chip = Chip(timing)
    chip.pacing = pacing
    chip.forget_at_cue = forget_at_cue
    chip.sample_at_grant = sample_at_grant
    chip.run(segments, ops)
    return chip, chip.finish()


def decoder_buffer(chip, streams, pid):
    """peak decoder buffer of one output PID in packets, and packets that came after their unit was decoded

    A packet enters the buffer when it leaves the chip, and an access unit leaves at its decode time on the
    output's own clock, which the restamped PCR sets to the departure time plus a fixed offset.
    """
    offset = chip.inputs[NET].offsets.get(chip.splice & 3)
    if offset is None:
        return 0, 0
    clock = offset + PCR_LEAD - chip.delay * TICKS_PER_BASE - chip.timing.grant_latency
    events = []
    for item in streams.get(pid, []):
        if item.grant is None or item.lost:
            continue
        departure = item.departure
        info = PacketInfo(item.data)
        removal = None
        if info.access_unit_boundary:
            removal = departure + signed_modulo(info.decode_time * TICKS_PER_BASE - departure - clock, PCR_MODULUS)
        events.append((departure, removal))
    units = []
    level = 0
    peak = 0
    late = 0
    open_unit = False
    events.sort(key=lambda event: event[0])
    for departure, removal in events:
        while units and units[0][0] <= departure:
            level -= units.pop(0)[1]
            if not units:
                open_unit = False
        if removal is not None:
            units.append([removal, 1])
            open_unit = True
            level += 1
        elif units:
            units[-1][1] += 1
            level += 1
        elif open_unit:
            late += 1
        peak = max(peak, level)
    return peak, late
