# Transport stream, PES and SCTE-35 packing and parsing

PACKET_SIZE = 188
SYNC_BYTE = 0x47
NULL_PID = 0x1FFF
PTS_MODULUS = 1 << 33
TICKS_PER_BASE = 300
PCR_MODULUS = PTS_MODULUS * TICKS_PER_BASE
PES_STREAM_IDS = set([0xBD] + list(range(0xC0, 0xF0)))


def pts_at_or_after(a, b):
    return (a - b) % PTS_MODULUS < (1 << 32)


def crc32_mpeg(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte << 24
        for _ in range(8):
            if crc & 0x80000000:
                crc = ((crc << 1) ^ 0x04C11DB7) & 0xFFFFFFFF
            else:
                crc = (crc << 1) & 0xFFFFFFFF
    return crc


# Timestamps

def encode_timestamp(prefix, value):
    value %= PTS_MODULUS
    return bytes([
        (prefix << 4) | ((value >> 29) & 0x0E) | 1,
        (value >> 22) & 0xFF,
        ((value >> 14) & 0xFE) | 1,
        (value >> 7) & 0xFF,
        ((value << 1) & 0xFE) | 1,
    ])


def decode_timestamp(field):
    return (((field[0] >> 1) & 0x07) << 30) | (field[1] << 22) | ((field[2] >> 1) << 15) \
        | (field[3] << 7) | (field[4] >> 1)


def replace_timestamp(field, value):
    # keeps the prefix nibble and the marker bits of the original field
    new = encode_timestamp(field[0] >> 4, value)
    return bytes([
        (field[0] & 0xF1) | (new[0] & 0x0E),
        new[1],
        (field[2] & 0x01) | (new[2] & 0xFE),
        new[3],
        (field[4] & 0x01) | (new[4] & 0xFE),
    ])


def encode_pcr(ticks):
    ticks %= PCR_MODULUS
    base, extension = divmod(ticks, TICKS_PER_BASE)
    return bytes([
        (base >> 25) & 0xFF,
        (base >> 17) & 0xFF,
        (base >> 9) & 0xFF,
        (base >> 1) & 0xFF,
        ((base & 1) << 7) | 0x7E | (extension >> 8),
        extension & 0xFF,
    ])


def decode_pcr(field):
    base = (field[0] << 25) | (field[1] << 17) | (field[2] << 9) | (field[3] << 1) | (field[4] >> 7)
    extension = ((field[4] & 1) << 8) | field[5]
    return base * TICKS_PER_BASE + extension


# Packet building

def pes_header(stream_id, pts=None, dts=None):
    if pts is None:
        flags, fields = 0x00, b""
    elif dts is None:
        flags, fields = 0x80, encode_timestamp(0x2, pts)
    else:
        flags, fields = 0xC0, encode_timestamp(0x3, pts) + encode_timestamp(0x1, dts)
    return bytes([0, 0, 1, stream_id, 0, 0, 0x80, flags, len(fields)]) + fields


def picture_header(coding_type, temporal_reference=0):
    return bytes([0, 0, 1, 0, (temporal_reference >> 2) & 0xFF,
                  ((temporal_reference & 3) << 6) | (coding_type << 3) | 0x7, 0xFF, 0xF8])


def adaptation_field(length, pcr=None, random_access=False):
    """length is adaptation_field_length; returns length + 1 bytes"""
    if length == 0:
        return b"\x00"
    flags = (0x40 if random_access else 0) | (0x10 if pcr is not None else 0)
    body = bytes([flags])
    if pcr is not None:
        body += encode_pcr(pcr)
    if len(body) > length:
        raise ValueError("adaptation field of %d bytes cannot hold its fields" % length)
    return bytes([length]) + body + b"\xFF" * (length - len(body))


def build_packet(pid, continuity, payload=b"", pusi=False, af_length=None, pcr=None,
                 random_access=False, tei=False, priority=False):
    """payload is cut or filled (0xFF) to what the adaptation field leaves"""
    if af_length is None and pcr is not None:
        af_length = 7
    if af_length is None:
        control = 1
        field = b""
    else:
        field = adaptation_field(af_length, pcr, random_access)
        control = 3 if len(field) < 184 else 2
    room = 184 - len(field)
    if control == 2:
        body = b""
    else:
        body = bytes(payload[:room]) + b"\xFF" * max(0, room - len(payload))
    header = bytes([
        SYNC_BYTE,
        (0x80 if tei else 0) | (0x40 if pusi else 0) | (0x20 if priority else 0) | (pid >> 8),
        pid & 0xFF,
        (control << 4) | (continuity & 0xF),
    ])
    packet = header + field + body
    assert len(packet) == PACKET_SIZE
    return packet


def payload_room(af_length=None, pcr=None):
    if af_length is None and pcr is not None:
        af_length = 7
    return 184 if af_length is None else 183 - af_length


# SCTE-35

def splice_insert_section(event_id, out_of_network, pts_time, pts_adjustment=0, duration=None,
                          cancel=False, immediate=False, program_splice=True, time_specified=True,
                          encrypted=False, command_type=0x05, auto_return=True):
    bits = BitWriter()
    if command_type == 0x05:
        bits.put(event_id, 32)
        bits.put(1 if cancel else 0, 1)
        bits.put(0x7F, 7)
        if not cancel:
            bits.put(1 if out_of_network else 0, 1)
            bits.put(1 if program_splice else 0, 1)
            bits.put(1 if duration is not None else 0, 1)
            bits.put(1 if immediate else 0, 1)
            bits.put(0xF, 4)
            if program_splice and not immediate:
                put_splice_time(bits, pts_time if time_specified else None)
            if not program_splice:
                bits.put(1, 8)
                bits.put(0x21, 8)
                if not immediate:
                    put_splice_time(bits, pts_time if time_specified else None)
            if duration is not None:
                bits.put(1 if auto_return else 0, 1)
                bits.put(0x3F, 6)
                bits.put(duration % PTS_MODULUS, 33)
            bits.put(0x1234, 16)
            bits.put(0, 8)
            bits.put(0, 8)
    elif command_type == 0x06:
        put_splice_time(bits, pts_time)
    command = bits.bytes()

    body = BitWriter()
    body.put(0, 8)
    body.put(1 if encrypted else 0, 1)
    body.put(0, 6)
    body.put(pts_adjustment % PTS_MODULUS, 33)
    body.put(0xFF, 8)
    body.put(0xFFF, 12)
    body.put(len(command), 12)
    body.put(command_type, 8)
    rest = body.bytes() + command + b"\x00\x00"
    section_length = len(rest) + 4
    head = bytes([0xFC, 0x30 | (section_length >> 8), section_length & 0xFF])
    section = head + rest
    return section + crc32_mpeg(section).to_bytes(4, "big")


def put_splice_time(bits, pts_time):
    if pts_time is None:
        bits.put(0x7F, 8)
    else:
        bits.put(1, 1)
        bits.put(0x3F, 6)
        bits.put(pts_time % PTS_MODULUS, 33)


class BitWriter:
    def __init__(self):
        self.value = 0
        self.count = 0

    def put(self, value, width):
        self.value = (self.value << width) | (value & ((1 << width) - 1))
        self.count += width

    def bytes(self):
        assert self.count % 8 == 0
        return self.value.to_bytes(self.count // 8, "big")


class BitReader:
    def __init__(self, data):
        self.data = data
        self.position = 0

    def get(self, width):
        value = 0
        for _ in range(width):
            byte = self.data[self.position >> 3]
            value = (value << 1) | ((byte >> (7 - (self.position & 7))) & 1)
            self.position += 1
        return value


def parse_splice_insert(payload):
    """returns (event_id, out_of_network, S, duration or None) for a cue the chip takes, else None"""
    try:
        if payload[0] != 0:
            return None
        section = payload[1:]
        bits = BitReader(section)
        if bits.get(8) != 0xFC:
            return None
        bits.get(4)
        bits.get(12)
        bits.get(8)
        encrypted = bits.get(1)
        bits.get(6)
        adjustment = bits.get(33)
        bits.get(8)
        bits.get(12)
        bits.get(12)
        command_type = bits.get(8)
        if encrypted or command_type != 0x05:
            return None
        event_id = bits.get(32)
        cancel = bits.get(1)
        bits.get(7)
        if cancel:
            return None
        out_of_network = bits.get(1)
        program_splice = bits.get(1)
        duration_flag = bits.get(1)
        immediate = bits.get(1)
        bits.get(4)
        if not program_splice or immediate:
            return None
        if not bits.get(1):
            return None
        bits.get(6)
        pts_time = bits.get(33)
        duration = None
        if duration_flag:
            bits.get(7)
            duration = bits.get(33)
        return event_id, bool(out_of_network), (pts_time + adjustment) % PTS_MODULUS, duration
    except IndexError:
        return None


# Packet parsing

class PacketInfo:
    """header, adaptation field and PES fields of one packet, with byte offsets"""

    def __init__(self, packet):
        assert len(packet) == PACKET_SIZE
        self.tei = bool(packet[1] & 0x80)
        self.pusi = bool(packet[1] & 0x40)
        self.pid = ((packet[1] & 0x1F) << 8) | packet[2]
        self.control = (packet[3] >> 4) & 3
        self.continuity = packet[3] & 0xF
        self.has_payload = bool(self.control & 1)
        self.pcr = None
        self.pcr_offset = None
        self.payload_offset = 4
        if self.control & 2:
            length = packet[4]
            self.payload_offset = 5 + length
            if length > 0 and packet[5] & 0x10 and length >= 7:
                self.pcr_offset = 6
                self.pcr = decode_pcr(packet[6:12])
        self.payload = packet[self.payload_offset:] if self.has_payload else b""
        self.pes_start = False
        self.stream_id = None
        self.pts = None
        self.dts = None
        self.pts_offset = None
        self.dts_offset = None
        self.picture_types = []
        payload = self.payload
        if self.pusi and len(payload) >= 9 and payload[0:3] == b"\x00\x00\x01" \
                and payload[3] in PES_STREAM_IDS:
            self.pes_start = True
            self.stream_id = payload[3]
            flags = payload[7] >> 6
            if flags in (2, 3) and len(payload) >= 14:
                self.pts_offset = self.payload_offset + 9
                self.pts = decode_timestamp(payload[9:14])
                if flags == 3 and len(payload) >= 19:
                    self.dts_offset = self.payload_offset + 14
                    self.dts = decode_timestamp(payload[14:19])
        for index in range(len(payload) - 5):
            if payload[index:index + 4] == b"\x00\x00\x01\x00":
                self.picture_types.append((payload[index + 5] >> 3) & 7)

    @property
    def access_unit_boundary(self):
        return self.pes_start and self.pts is not None

    @property
    def decode_time(self):
        return self.dts if self.dts is not None else self.pts


def rewrite(packet, pid=None, continuity=None, pts_delta=None, pcr=None):
    """PID, continuity counter, PCR and PTS/DTS substitution as the assembler does it"""
    data = bytearray(packet)
    info = PacketInfo(packet)
    if pcr is not None and info.pcr_offset is not None:
        data[info.pcr_offset:info.pcr_offset + 6] = encode_pcr(pcr)
    if pid is not None:
        data[1] = (data[1] & 0xE0) | (pid >> 8)
        data[2] = pid & 0xFF
    if continuity is not None:
        data[3] = (data[3] & 0xF0) | (continuity & 0xF)
    if pts_delta is not None:
        for offset in (info.pts_offset, info.dts_offset):
            if offset is not None:
                value = (decode_timestamp(data[offset:offset + 5]) + pts_delta) % PTS_MODULUS
                data[offset:offset + 5] = replace_timestamp(data[offset:offset + 5], value)
    return bytes(data)
