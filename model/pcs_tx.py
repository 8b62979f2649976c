#!/usr/bin/env python3
# ------------------------------------------------------------------
# pcs_tx.py : PCS transmitter building pcs_rx lane streams
# ------------------------------------------------------------------

import random

LANES = 8
WORD_BITS = 32
BLOCK_BITS = 66
MASK64 = (1 << 64) - 1
LINE_VALID = 825
LINE_PATTERN = 1024

HEADER_DATA = 0b10
HEADER_CONTROL = 0b01

# S[j] = D[j] ^ S[j-39] ^ S[j-58], IEEE 802.3 section 49.2.6
SCRAMBLER_TAPS = (39, 58)
SCRAMBLER_BITS = 58

# The transmitter keeps its own copy of the marker codes, so that the
# self-check can catch an error in either copy.
MARKER_CODES = {
    0: (0xC1, 0x68, 0x21),
    1: (0x9D, 0x71, 0x8E),
    2: (0x59, 0x4B, 0xE8),
    3: (0x4D, 0x95, 0x7B),
    4: (0xF5, 0x07, 0x09),
    5: (0xDD, 0x14, 0xC2),
    6: (0x9A, 0x4A, 0x26),
    7: (0x7B, 0x45, 0x66),
}

# XGMII characters
IDLE = 0x07
START = 0xFB
TERMINATE = 0xFD
ERROR = 0xFE
SEQUENCE = 0x9C
SIGNAL = 0x5C

CONTROL_CODE = {IDLE: 0x00, ERROR: 0x1E}
ORDER_CODE = {SEQUENCE: 0x0, SIGNAL: 0xF}
CHARACTER_OF = {"I": IDLE, "E": ERROR, "S": START, "T": TERMINATE, "Q": SEQUENCE, "F": SIGNAL}
ERROR_COLUMN = (0xFF, 0xFEFEFEFEFEFEFEFE)

# IEEE 802.3 Figure 49-7: character classes of the column, then the
# fields after the type byte (D data, C control, O order code with the
# character index, U unused bits with their count).
FORMATS = {
    "CCCCCCCC": (0x1E, "C0 C1 C2 C3 C4 C5 C6 C7"),
    "CCCCODDD": (0x2D, "C0 C1 C2 C3 O4 D5 D6 D7"),
    "CCCCSDDD": (0x33, "C0 C1 C2 C3 U4 D5 D6 D7"),
    "ODDDSDDD": (0x66, "D1 D2 D3 O0 U4 D5 D6 D7"),
    "ODDDODDD": (0x55, "D1 D2 D3 O0 O4 D5 D6 D7"),
    "SDDDDDDD": (0x78, "D1 D2 D3 D4 D5 D6 D7"),
    "ODDDCCCC": (0x4B, "D1 D2 D3 O0 C4 C5 C6 C7"),
    "TCCCCCCC": (0x87, "U7 C1 C2 C3 C4 C5 C6 C7"),
    "DTCCCCCC": (0x99, "D0 U6 C2 C3 C4 C5 C6 C7"),
    "DDTCCCCC": (0xAA, "D0 D1 U5 C3 C4 C5 C6 C7"),
    "DDDTCCCC": (0xB4, "D0 D1 D2 U4 C4 C5 C6 C7"),
    "DDDDTCCC": (0xCC, "D0 D1 D2 D3 U3 C5 C6 C7"),
    "DDDDDTCC": (0xD2, "D0 D1 D2 D3 D4 U2 C6 C7"),
    "DDDDDDTC": (0xE1, "D0 D1 D2 D3 D4 D5 U1 C7"),
    "DDDDDDDT": (0xFF, "D0 D1 D2 D3 D4 D5 D6"),
}


# ==================================================================
# Encoder and scrambler
# ==================================================================

def character_class(character, is_control):
    if not is_control:
        return "D"
    if character in CONTROL_CODE:
        return "C"
    if character in ORDER_CODE:
        return "O"
    return {START: "S", TERMINATE: "T"}.get(character, "?")


def encode(control, characters):
    """One XGMII column to (header, payload, expected mac_control, expected mac_data)."""
    data = 0
    for index, character in enumerate(characters):
        data |= character << (8 * index)
    if control == 0:
        return HEADER_DATA, data, 0, data

    classes = "".join(character_class(character, control >> index & 1)
                      for index, character in enumerate(characters))
    if classes not in FORMATS:
        return encode(0xFF, [ERROR] * 8)[:2] + ERROR_COLUMN

    block_type, fields = FORMATS[classes]
    payload = block_type
    position = 8
    for field in fields.split():
        kind, number = field[0], int(field[1:])
        if kind == "U":
            position += number
        elif kind == "D":
            payload |= characters[number] << position
            position += 8
        elif kind == "C":
            payload |= CONTROL_CODE[characters[number]] << position
            position += 7
        else:
            payload |= ORDER_CODE[characters[number]] << position
            position += 4
    return HEADER_CONTROL, payload, control, data


class Scrambler:
    def __init__(self, state):
        # bit i holds S[i - 58]
        self.history = state & ((1 << SCRAMBLER_BITS) - 1)

    def run(self, data):
        stream = self.history
        step = min(SCRAMBLER_TAPS)
        for low in range(0, 64, step):
            width = min(step, 64 - low)
            chunk = (data >> low) & ((1 << width) - 1)
            for tap in SCRAMBLER_TAPS:
                chunk ^= stream >> (low + SCRAMBLER_BITS - tap)
            stream |= (chunk & ((1 << width) - 1)) << (SCRAMBLER_BITS + low)
        self.history = stream >> 64
        return (stream >> SCRAMBLER_BITS) & MASK64


def bip3(block):
    folded = block >> 2
    folded ^= folded >> 32
    folded ^= folded >> 16
    folded ^= folded >> 8
    return (folded & 0xFF) ^ ((block & 1) << 3) ^ (((block >> 1) & 1) << 4)


def marker_block(identity, bip):
    codes = MARKER_CODES[identity] + (bip,)
    payload = 0
    for index, code in enumerate(codes):
        payload |= code << (8 * index)
        payload |= (code ^ 0xFF) << (8 * index + 32)
    return HEADER_CONTROL | payload << 2


# ==================================================================
# Traffic
# ==================================================================

GAP_COLUMNS = ("IIIIIIII", "IIIIIIII", "IIIIIIII", "QDDDIIII", "IIIIQDDD", "QDDDQDDD",
               "FDDDIIII")
START_COLUMNS = ("SDDDDDDD", "SDDDDDDD", "SDDDDDDD", "IIIISDDD", "QDDDSDDD")
ERROR_GAP_COLUMNS = ("IIEIIIII", "EEEEEEEE", "IIIIIIIE")
ERROR_FRAME_COLUMNS = ("DDDEDDDD", "DDDDDDDE", "EDDDDDDD")


def column(pattern, index, port_first, rng):
    """Characters for a class pattern, data bytes led by the block counter."""
    fill = [index & 0xFF, (index >> 8) & 0xFF, (index >> 16) & 0xFF, port_first]
    characters = []
    control = 0
    for position, kind in enumerate(pattern):
        if kind == "D":
            characters.append(fill.pop(0) if fill else rng.getrandbits(8))
        else:
            characters.append(CHARACTER_OF[kind])
            control |= 1 << position
    return control, characters


def make_columns(count, port_first, rng, reserved, errors):
    """XGMII columns for one port, a data or start column wherever reserved."""
    columns = []
    in_frame = False
    remaining = rng.randrange(3)
    for index in range(count):
        forced = reserved(index)
        if in_frame and (remaining > 0 or forced):
            pattern = "DDDDDDDD"
            if errors and not forced and rng.randrange(150) == 0:
                pattern = ERROR_FRAME_COLUMNS[rng.randrange(len(ERROR_FRAME_COLUMNS))]
            remaining -= 1
        elif in_frame:
            pattern = "D" * (ends := rng.randrange(8)) + "T" + "I" * (7 - ends)
            in_frame = False
            remaining = rng.randrange(4)
        elif remaining > 0 and not forced:
            pattern = GAP_COLUMNS[rng.randrange(len(GAP_COLUMNS))]
            if errors and rng.randrange(20) == 0:
                pattern = ERROR_GAP_COLUMNS[rng.randrange(len(ERROR_GAP_COLUMNS))]
            remaining -= 1
        else:
            pattern = "SDDDDDDD" if forced else START_COLUMNS[rng.randrange(len(START_COLUMNS))]
            in_frame = True
            remaining = 1 + rng.randrange(40)
        columns.append(column(pattern, index, port_first, rng))
    return columns


def invalid_block(kind, index, rng):
    """A control block that the decoder must reject."""
    if kind == "type":
        return HEADER_CONTROL, 0x00 | rng.getrandbits(56) << 8
    if kind == "control":
        payload = 0x1E
        for position in range(8):
            payload |= (0x06 if position == 5 else 0x00) << (8 + 7 * position)
        return HEADER_CONTROL, payload
    if kind == "order":
        payload = 0x4B | (index & 0xFFFFFF) << 8 | 0x3 << 32
        return HEADER_CONTROL, payload
    raise ValueError(kind)


# ==================================================================
# Scenario and lane streams
# ==================================================================

class Scenario:
    """Configuration, traffic and faults of one run.

    bad_headers holds (physical lane, lane position, header) and
    marker_faults (physical lane, lane position) for positions in the
    lane's own block count, where position p * MARKER_PERIOD is marker p.
    invalid_blocks holds (port first lane, stream block, kind).
    """

    def __init__(self, name, seed, port_start=0x01, lane_enable=0xFF, marker_period=256,
                 cycles=10000, full_rate=False, skew_ns=None, maximum_skew_ns=180.0,
                 identities=None, marker_identities=None, errors=False,
                 bad_headers=(), invalid_blocks=(), marker_faults=()):
        self.name = name
        self.seed = seed
        self.port_start = port_start | 1
        self.lane_enable = lane_enable
        self.marker_period = marker_period
        self.cycles = cycles
        self.full_rate = full_rate
        self.skew_ns = skew_ns
        self.maximum_skew_ns = maximum_skew_ns
        self.identities = identities or {}
        self.marker_identities = marker_identities or {}
        self.errors = errors
        self.bad_headers = list(bad_headers)
        self.invalid_blocks = list(invalid_blocks)
        self.marker_faults = list(marker_faults)

    def ports(self):
        starts = [lane for lane in range(LANES) if self.port_start >> lane & 1] + [LANES]
        return [(first, end - first) for first, end in zip(starts, starts[1:])]


class PortTruth:
    def __init__(self, first, size):
        self.first = first
        self.size = size
        self.expected = []
        self.invalid = set()
        self.logical = {}


class LaneTruth:
    def __init__(self, physical):
        self.physical = physical
        self.port = None
        self.logical = None
        self.identity = None
        self.delay_bits = 0
        self.skip_bits = 0
        self.received_bits = 0
        self.positions = 0
        self.blocks = []
        self.bad_headers = {}
        self.marker_faults = set()


class Build:
    def __init__(self, scenario):
        self.scenario = scenario
        self.cycles = []
        self.ports = []
        self.lanes = [LaneTruth(physical) for physical in range(LANES)]

    def port(self, first):
        return next(port for port in self.ports if port.first == first)


def valid_pattern(scenario, phase):
    if scenario.full_rate:
        return [True] * scenario.cycles
    return [((cycle + phase) * LINE_VALID) % LINE_PATTERN < LINE_VALID
            for cycle in range(scenario.cycles)]


def build(scenario):
    rng = random.Random(scenario.seed)
    result = Build(scenario)
    period = scenario.marker_period
    bits_per_ns = WORD_BITS * (1.0 if scenario.full_rate else LINE_VALID / LINE_PATTERN)

    # valid patterns and skew
    valid = [valid_pattern(scenario, rng.randrange(LINE_PATTERN)) for _ in range(LANES)]
    skew_ns = scenario.skew_ns or [rng.uniform(0.0, scenario.maximum_skew_ns)
                                   for _ in range(LANES)]
    for lane in result.lanes:
        lane.delay_bits = round(skew_ns[lane.physical] * bits_per_ns)
        lane.received_bits = WORD_BITS * sum(valid[lane.physical])

    for first, size in scenario.ports():
        port = PortTruth(first, size)
        result.ports.append(port)
        members = result.lanes[first:first + size]
        order = scenario.identities.get(first)
        if order is None:
            order = list(range(size))
            rng.shuffle(order)
        base = rng.randrange(period) * BLOCK_BITS + rng.randrange(BLOCK_BITS)
        latest = max(lane.delay_bits for lane in members)
        for lane, logical in zip(members, order):
            lane.port = first
            lane.logical = logical
            lane.identity = scenario.marker_identities.get(lane.physical, logical)
            lane.skip_bits = base + latest - lane.delay_bits
            lane.positions = (lane.skip_bits + lane.received_bits) // BLOCK_BITS + 2
            port.logical[lane.physical] = logical

        # stream of scrambled blocks in port order
        positions = max(lane.positions for lane in members)
        per_lane = positions - ((positions - 1) // period + 1)
        count = per_lane * size
        reserved_every = (period - 1) * size
        columns = make_columns(count, first, rng,
                               lambda index: index % reserved_every in (0, 1), scenario.errors)
        invalid = {index: kind for port_first, index, kind in scenario.invalid_blocks
                   if port_first == first}
        scrambler = Scrambler(rng.getrandbits(SCRAMBLER_BITS) | 1)
        stream = []
        for index, (control, characters) in enumerate(columns):
            header, payload, expected_control, expected_data = encode(control, characters)
            error = False
            if index in invalid:
                header, payload = invalid_block(invalid[index], index, rng)
                expected_control, expected_data = ERROR_COLUMN
                error = True
                port.invalid.add(index)
            stream.append(header | scrambler.run(payload) << 2)
            port.expected.append((expected_control, expected_data, error))

        # logical lanes with markers, then line faults
        for lane in members:
            blocks = []
            parity = 0
            for position in range(lane.positions):
                if position % period == 0:
                    block = marker_block(lane.identity, parity)
                    parity = 0
                else:
                    payload_index = position - position // period - 1
                    block = stream[payload_index * size + lane.logical]
                parity ^= bip3(block)
                blocks.append(block)
            lane.blocks = blocks

    for physical, position, header in scenario.bad_headers:
        lane = result.lanes[physical]
        lane.blocks[position] = (lane.blocks[position] & ~3) | header
        lane.bad_headers[position] = header
    for physical, position in scenario.marker_faults:
        lane = result.lanes[physical]
        lane.blocks[position] ^= 0xFF << 2
        lane.marker_faults.add(position)

    # serialize, bit 0 earliest
    words = []
    for lane in result.lanes:
        chunks = []
        for group in range(0, len(lane.blocks), 64):
            value = 0
            for offset, block in enumerate(lane.blocks[group:group + 64]):
                value |= block << (BLOCK_BITS * offset)
            chunks.append(value.to_bytes(BLOCK_BITS * 64 // 8, "little"))
        size = lane.received_bits // 8 + 8
        bits = int.from_bytes(b"".join(chunks), "little") >> lane.skip_bits
        stream = (bits & ((1 << (8 * size)) - 1)).to_bytes(size, "little")
        lane_words = []
        taken = 0
        for cycle in range(scenario.cycles):
            if valid[lane.physical][cycle]:
                lane_words.append(int.from_bytes(stream[4 * taken:4 * taken + 4], "little"))
                taken += 1
            else:
                lane_words.append(rng.getrandbits(WORD_BITS))
        words.append(lane_words)

    for cycle in range(scenario.cycles):
        valid_bits = 0
        data = 0
        for physical in range(LANES):
            valid_bits |= int(valid[physical][cycle]) << physical
            data |= words[physical][cycle] << (WORD_BITS * physical)
        result.cycles.append((valid_bits, data))
    return result
