# ----------------------------------------------------------------------------
# tsu_model.py        Reference model of the timestamp tile
# ----------------------------------------------------------------------------

import random

HEADER_BYTES = 96
NS_PER_SECOND = 10**9
FRACTION_ONE = 1 << 16

# ----------------------------------------------------------------------------
# Block encodings
# ----------------------------------------------------------------------------

SYNC_DATA = 0b01
SYNC_CONTROL = 0b10

TYPE_START = 0x78
TYPE_IDLE = 0x1E
TYPE_ORDERED_SET = 0x4B
TERMINATE_TYPES = (0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF)
PREAMBLE_SFD = [0x55] * 6 + [0xD5]

TPID_VLAN = (0x8100, 0x88A8)
ETHERTYPE_MPLS = (0x8847, 0x8848)
ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_IPV6 = 0x86DD
ETHERTYPE_PTP = 0x88F7
UDP_PTP_PORTS = (319, 320)

EVENT_TYPES = (0, 1, 2, 3)
GENERAL_TYPES = (8, 9, 0xA, 0xB, 0xC, 0xD)

# ----------------------------------------------------------------------------
# Time of day
# ----------------------------------------------------------------------------


def tod_to_units(tod):
    seconds = tod >> 48
    nanoseconds = (tod >> 16) & 0xFFFFFFFF
    fraction = tod & 0xFFFF
    return (seconds * NS_PER_SECOND + nanoseconds) * FRACTION_ONE + fraction


def units_to_tod(units):
    units %= (1 << 48) * NS_PER_SECOND * FRACTION_ONE
    fraction = units % FRACTION_ONE
    total_ns = units // FRACTION_ONE
    seconds, nanoseconds = divmod(total_ns, NS_PER_SECOND)
    return (seconds << 48) | (nanoseconds << 16) | fraction


def tod_add(tod, units):
    return units_to_tod(tod_to_units(tod) + units)


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def timestamp(tod_after_edge, column, column_step, latency, am_hit, am_correction):
    units = (column + 1) * column_step + signed32(latency)
    if am_hit:
        units += signed32(am_correction)
    return tod_add(tod_after_edge, units)


# ----------------------------------------------------------------------------
# Frame builder
# ----------------------------------------------------------------------------


def be16(value):
    return [(value >> 8) & 0xFF, value & 0xFF]


def ptp_header(message_type, domain, sequence_id, sdo=0, body=10):
    header = [0] * 34
    header[0] = ((sdo & 0xF) << 4) | (message_type & 0xF)
    header[1] = 0x02
    header[2:4] = be16(34 + body)
    header[4] = domain & 0xFF
    header[6:8] = [0x02, 0x00]
    for index in range(20, 30):
        header[index] = (0x10 + index) & 0xFF
    header[30:32] = be16(sequence_id)
    header[32] = 0x05
    header[33] = 0x7F
    return header + [0xA0 + (index & 0xF) for index in range(body)]


def ipv4_header(ihl, protocol, payload_length, fragment=0, more_fragments=False, dont_fragment=True):
    header = [0] * (ihl * 4)
    header[0] = 0x40 | ihl
    header[2:4] = be16(ihl * 4 + payload_length)
    header[4:6] = be16(0x1234)
    flags = (0x4000 if dont_fragment else 0) | (0x2000 if more_fragments else 0) | (fragment & 0x1FFF)
    header[6:8] = be16(flags)
    header[8] = 64
    header[9] = protocol
    header[12:16] = [10, 0, 0, 1]
    header[16:20] = [224, 0, 1, 129]
    for index in range(20, ihl * 4):
        header[index] = 0x01
    return header


def ipv6_header(next_header, payload_length):
    header = [0] * 40
    header[0] = 0x60
    header[4:6] = be16(payload_length)
    header[6] = next_header
    header[7] = 1
    header[8:24] = [0xFE, 0x80] + [0] * 13 + [0x01]
    header[24:40] = [0xFF, 0x02] + [0] * 13 + [0x6B]
    return header


def udp_header(source_port, destination_port, payload_length):
    return be16(source_port) + be16(destination_port) + be16(8 + payload_length) + [0, 0]


def build_frame(vlans=(), mpls=0, l3="l2", ihl=5, udp_port=319, message_type=0,
                domain=0, sequence_id=0, sdo=0, ptp=True, length=64,
                ethertype=None, protocol=17, fragment=0, more_fragments=False, dont_fragment=True,
                next_header=17, mpls_version=None, mpls_bottom=True, source=0x02):
    """Frame bytes from the DA to the FCS, padded to length."""
    frame = [0x01, 0x1B, 0x19, 0x00, 0x00, 0x00]
    frame += [source, 0x00, 0x5E, 0x10, 0x20, 0x30]
    for tpid in vlans:
        frame += be16(tpid) + [0x20, 0x64]

    payload = ptp_header(message_type, domain, sequence_id, sdo) if ptp else [0x33] * 44
    if l3 == "l2":
        inner_type = ETHERTYPE_PTP
        l3_bytes = payload
    else:
        udp = udp_header(0x4000, udp_port, len(payload)) + payload
        if l3 == "ipv4":
            inner_type = ETHERTYPE_IPV4
            l3_bytes = ipv4_header(ihl, protocol, len(udp), fragment, more_fragments, dont_fragment) + udp
        elif l3 == "ipv6":
            inner_type = ETHERTYPE_IPV6
            l3_bytes = ipv6_header(next_header, len(udp)) + udp
        else:
            raise ValueError(l3)
    if mpls:
        if mpls_version is not None:
            l3_bytes = [mpls_version << 4] + l3_bytes[1:]
        frame += be16(ETHERTYPE_MPLS[0] if ethertype is None else ethertype)
        for index in range(mpls):
            bottom = 1 if (index == mpls - 1 and mpls_bottom) else 0
            label = ((100 + index) << 12) | (bottom << 8) | 64
            frame += [(label >> 24) & 0xFF, (label >> 16) & 0xFF, (label >> 8) & 0xFF, label & 0xFF]
    else:
        frame += be16(inner_type if ethertype is None else ethertype)
    frame += l3_bytes
    body_end = max(length - 4, len(frame))
    frame += [0] * (body_end - len(frame))
    frame += [0xC3, 0x5A, 0x0F, 0x96]
    return frame


# ----------------------------------------------------------------------------
# Parser reference
# ----------------------------------------------------------------------------


class Beyond(Exception):
    pass


def parse(window):
    """Result fields for the bytes of one header window, or None."""

    def byte(position):
        if position >= len(window):
            raise Beyond()
        return window[position]

    def word(position):
        return (byte(position) << 8) | byte(position + 1)

    try:
        offset = 12
        ethertype = word(offset)
        tags = 0
        while ethertype in TPID_VLAN and tags < 2:
            offset += 4
            tags += 1
            ethertype = word(offset)
        offset += 2

        l3 = None
        if ethertype in ETHERTYPE_MPLS:
            for _ in range(3):
                bottom = byte(offset + 2) & 1
                offset += 4
                if bottom:
                    break
            else:
                return None
            version = byte(offset) >> 4
            l3 = {4: "ipv4", 6: "ipv6"}.get(version)
            if l3 is None:
                return None
        elif ethertype == ETHERTYPE_IPV4:
            l3 = "ipv4"
        elif ethertype == ETHERTYPE_IPV6:
            l3 = "ipv6"
        elif ethertype != ETHERTYPE_PTP:
            return None

        if l3 == "ipv4":
            ihl = byte(offset) & 0xF
            flags = word(offset + 6)
            if flags & 0x3FFF:
                return None
            if byte(offset + 9) != 17:
                return None
            offset += ihl * 4
        elif l3 == "ipv6":
            if byte(offset + 6) != 17:
                return None
            offset += 40
        if l3 is not None:
            if word(offset + 2) not in UDP_PTP_PORTS:
                return None
            offset += 8

        byte(offset + 33)
        message_type = byte(offset) & 0xF
        return {
            "ptp": 1,
            "event": 1 if message_type in EVENT_TYPES else 0,
            "message_type": message_type,
            "domain": byte(offset + 4),
            "sequence_id": word(offset + 30),
            "ptp_offset": offset,
        }
    except Beyond:
        return None


def result_word(fields):
    """Result bits [31:0] with lost and ts_valid left at zero."""
    if fields is None:
        return 0
    return ((fields["sequence_id"] << 16) | (fields["domain"] << 8)
            | (fields["message_type"] << 4) | (fields["event"] << 1) | fields["ptp"])


# ----------------------------------------------------------------------------
# 256-bit word encoder
# ----------------------------------------------------------------------------


class Block:
    def __init__(self, sync, payload, kind):
        self.sync = sync
        self.payload = list(payload)
        self.kind = kind


def control(block_type, rest=(0,) * 7):
    return [block_type] + list(rest)


class Encoder:
    """Blocks in wire order, packed four to a word."""

    def __init__(self, header_bytes=HEADER_BYTES, seed=1):
        self.header_bytes = header_bytes
        self.blocks = []
        self.frames = []
        self.gaps = {}
        self.am_words = set()
        self.gap_am = set()
        self.random = random.Random(seed)

    # block level
    def column(self):
        return len(self.blocks) % 4

    def idle(self, count=1):
        for _ in range(count):
            self.blocks.append(Block(SYNC_CONTROL, control(TYPE_IDLE), "idle"))

    def ordered_set(self):
        self.blocks.append(Block(SYNC_CONTROL, control(TYPE_ORDERED_SET, (0, 0, 1, 0, 0, 0, 0)), "os"))

    def error_block(self):
        codes = (0x3C, 0x78, 0xF0, 0xE1, 0xC3, 0x87, 0x0F)
        self.blocks.append(Block(SYNC_CONTROL, control(TYPE_IDLE, codes), "error"))

    def invalid_block(self, sync=0b00):
        payload = [self.random.randrange(256) for _ in range(8)]
        if sync == SYNC_CONTROL:
            payload[0] = 0x2D
        self.blocks.append(Block(sync, payload, "invalid"))

    def align(self, column):
        while self.column() != column:
            self.idle()

    def gap(self, count=1, am=False, word=None):
        """Invalid words before a word, by default the next one to start."""
        if word is None:
            word = (len(self.blocks) + 3) // 4
        self.gaps[word] = self.gaps.get(word, 0) + count
        if am:
            self.gap_am.add(word)

    def stray_data(self, data, terminate=False):
        """Data blocks outside every frame, which no frame may take, and an optional empty /T/."""
        for index in range(0, len(data), 8):
            self.blocks.append(Block(SYNC_DATA, data[index:index + 8], "stray"))
        if terminate:
            self.blocks.append(Block(SYNC_CONTROL, control(TERMINATE_TYPES[0]), "stray"))

    def mark_am(self, word=None):
        """Sets am on a valid word, by default the one holding the next block."""
        if word is None:
            word = len(self.blocks) // 4
        self.am_words.add(word)

    def frame(self, data, end="T", column=None, name=""):
        if column is not None:
            self.align(column)
        start = len(self.blocks)
        self.blocks.append(Block(SYNC_CONTROL, control(TYPE_START, PREAMBLE_SFD), "start"))
        full = len(data) // 8
        for index in range(full):
            self.blocks.append(Block(SYNC_DATA, data[8 * index:8 * index + 8], "data"))
        received = 8 * full
        if end == "T":
            rest = data[8 * full:]
            payload = [TERMINATE_TYPES[len(rest)]] + rest + [0] * (7 - len(rest))
            self.blocks.append(Block(SYNC_CONTROL, payload, "terminate"))
            received = len(data)
        elif end == "E":
            self.error_block()
        elif end != "none":
            raise ValueError(end)
        record = {"name": name, "start_block": start, "data": list(data),
                  "received": received, "end": end}
        self.frames.append(record)
        return record

    # words
    def finish(self):
        while len(self.blocks) % 4:
            self.idle()
        lines = []
        line_of_word = []
        for word in range(len(self.blocks) // 4):
            for gap in range(self.gaps.get(word, 0)):
                garbage = self.random.getrandbits(256)
                am = 1 if (word in self.gap_am and gap == 0) else 0
                lines.append((am, 0, self.random.getrandbits(8), garbage))
            sync = 0
            data = 0
            for column in range(4):
                block = self.blocks[4 * word + column]
                sync |= block.sync << (2 * column)
                for index, value in enumerate(block.payload):
                    data |= (value & 0xFF) << (64 * column + 8 * index)
            line_of_word.append(len(lines))
            lines.append((1 if word in self.am_words else 0, 1, sync, data))
        for word in self.gaps:
            if word >= len(line_of_word):
                raise ValueError("gap after the last word")
        self.lines = lines
        self.line_of_word = line_of_word
        return [self.expect(record) for record in self.frames]

    def window_end_block(self, record):
        start = record["start_block"]
        if record["received"] >= self.header_bytes:
            last = start + 1 + (self.header_bytes - 1) // 8
            if record["end"] != "T":
                after = start + 1 + record["received"] // 8
                if after // 4 == last // 4:
                    raise ValueError("frame %s: cut in the word that ends its window" % record["name"])
            return last, False
        if record["end"] == "T":
            return start + 1 + len(record["data"]) // 8, False
        position = start + 1 + record["received"] // 8
        if position >= len(self.blocks):
            raise ValueError("frame %s runs off the stream" % record["name"])
        kind = self.blocks[position].kind
        if kind in ("data", "stray"):
            raise ValueError("frame %s: data block after the end" % record["name"])
        return position, True

    def expect(self, record):
        start = record["start_block"]
        word = start // 4
        column = start % 4
        end_block, cut = self.window_end_block(record)
        window = record["data"][:min(record["received"], self.header_bytes)]
        fields = None if cut else parse(window)
        am_hit = column == 3 and (word + 1) in self.am_words
        last_block = start + record["received"] // 8
        if record["end"] != "none":
            last_block += 1
        return {
            "name": record["name"],
            "start_line": self.line_of_word[word],
            "end_line": self.line_of_word[end_block // 4],
            "last_line": self.line_of_word[last_block // 4],
            "column": column,
            "am_hit": 1 if am_hit else 0,
            "record": 1 if fields is not None and fields["event"] else 0,
            "cut": 1 if cut else 0,
            "optional": 1 if end_block // 4 == start // 4 else 0,
            "length": len(record["data"]),
            "fields": fields,
            "result": result_word(fields),
        }


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------


def word_line(line):
    am, valid, sync, data = line
    value = (am << 265) | (valid << 264) | (sync << 256) | data
    return "%068x" % value


def expect_line(entry):
    value = (entry["start_line"] << 104) | (entry["end_line"] << 80)
    value |= entry["column"] << 76
    value |= entry["am_hit"] << 75
    value |= entry["record"] << 74
    value |= entry["cut"] << 73
    value |= entry["optional"] << 72
    value |= entry["last_line"] << 48
    value |= (entry["length"] & 0xFFFF) << 32
    value |= entry["result"]
    return "%032x" % value


# ----------------------------------------------------------------------------
# Word decoder for self-checks
# ----------------------------------------------------------------------------


def decode(lines):
    """Frames found in a list of word lines: (start line, column, bytes, ending)."""
    frames = []
    current = None
    for line_number, (am, valid, sync, data) in enumerate(lines):
        if not valid:
            continue
        for column in range(4):
            header = (sync >> (2 * column)) & 3
            payload = [(data >> (64 * column + 8 * index)) & 0xFF for index in range(8)]
            if header == SYNC_DATA:
                if current is not None:
                    current[2].extend(payload)
                continue
            block_type = payload[0] if header == SYNC_CONTROL else None
            if block_type == TYPE_START:
                if current is not None:
                    frames.append(tuple(current) + ("start",))
                current = [line_number, column, []]
            elif block_type in TERMINATE_TYPES:
                if current is not None:
                    current[2].extend(payload[1:1 + TERMINATE_TYPES.index(block_type)])
                    frames.append(tuple(current) + ("T",))
                current = None
            elif current is not None:
                if block_type == TYPE_IDLE and any(payload[1:]):
                    ending = "E"
                elif block_type in (TYPE_IDLE, TYPE_ORDERED_SET):
                    ending = "control"
                else:
                    ending = "invalid"
                frames.append(tuple(current) + (ending,))
                current = None
    return frames


# ----------------------------------------------------------------------------
# Crossing FIFO under resets
# ----------------------------------------------------------------------------


class CrossingFifo:
    """Results of one direction between its port side and the core side.

    A core reset empties the FIFO even when the port clock is stopped through
    it: the port side takes the reset back at its next edges, and until the
    core side has seen it do so the FIFO holds nothing and the port side
    drops its results.
    """

    DEPTH = 8

    def __init__(self):
        self.entries = []
        self.port_running = True
        self.handshake_pending = False
        self.lost = False

    def write(self, result):
        """A result from the port side; False if it is dropped."""
        if not self.port_running or self.handshake_pending or len(self.entries) == self.DEPTH:
            self.lost = True
            return False
        self.entries.append((result, self.lost))
        self.lost = False
        return True

    def read(self):
        """The oldest result and its lost flag, or None."""
        if self.handshake_pending or not self.entries:
            return None
        return self.entries.pop(0)

    def core_reset(self):
        self.entries.clear()
        self.handshake_pending = True
        if self.port_running:
            self.port_restarted()

    def port_reset(self):
        self.entries.clear()
        self.lost = False

    def port_clock(self, running):
        self.port_running = running
        if running and self.handshake_pending:
            self.port_restarted()

    def port_restarted(self):
        """The port side clears its pointer and acknowledges."""
        self.entries.clear()
        self.handshake_pending = False
