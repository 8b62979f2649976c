#!/usr/bin/env python3
# ------------------------------------------------------------------
# pcs_rx_model.py : pcs_rx receiver reference model
# ------------------------------------------------------------------

import argparse
import heapq
import sys
from collections import deque

LANES = 8
WORD_BITS = 32
BLOCK_BITS = 66
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
MASK66 = (1 << 66) - 1
COUNTER_MAX = 0xFFFF

# Clause 49 block lock
LOCK_HEADERS = 64
WINDOW_HEADERS = 64
WINDOW_INVALID_LIMIT = 16

# Alignment, in clk_core cycles (64 clk_div4 cycles)
QUIET_CYCLES = 256
CAPTURE_CYCLES = 256
BUFFER_LIMIT = 120
MARKER_MISS_LIMIT = 4
MINIMUM_MARKER_PERIOD = 256

# out[j] = in[j] ^ in[j-39] ^ in[j-58]
DESCRAMBLER_TAPS = (39, 58)
HISTORY_BITS = 58

HEADER_DATA = 0b10
HEADER_CONTROL = 0b01

# IEEE 802.3 Table 82-2, PCS lanes 0 to 7: M0, M1, M2
MARKERS = (
    (0xC1, 0x68, 0x21),
    (0x9D, 0x71, 0x8E),
    (0x59, 0x4B, 0xE8),
    (0x4D, 0x95, 0x7B),
    (0xF5, 0x07, 0x09),
    (0xDD, 0x14, 0xC2),
    (0x9A, 0x4A, 0x26),
    (0x7B, 0x45, 0x66),
)
MARKER_IDENTITY = {codes: identity for identity, codes in enumerate(MARKERS)}

# Characters
IDLE = 0x07
ERROR = 0xFE
START = 0xFB
TERMINATE = 0xFD
SEQUENCE = 0x9C
SIGNAL = 0x5C

CONTROL_CODES = {0x00: IDLE, 0x1E: ERROR}
ORDER_CODES = {0x0: SEQUENCE, 0xF: SIGNAL}
ERROR_BLOCK = (0xFF, 0xFEFEFEFEFEFEFEFE, True)

# Alignment loss causes
CAUSE_BLOCK_LOCK = 1
CAUSE_MARKER_LOCK = 2
CAUSE_DUPLICATE = 4
CAUSE_OUTSIDE = 5
CAUSE_OVERFLOW = 6
CAUSE_MARKER_SPREAD = 8
COUNTED_CAUSES = range(1, 7)

REGISTER_LANE_ENABLE = 0x01
REGISTER_PORT_START = 0x02
REGISTER_MARKER_PERIOD = 0x03

# ==================================================================
# Block decoder
# ==================================================================

# IEEE 802.3 Figure 49-7: fields after the type byte, in line order.
# D, C and O carry the character index, U the number of unused bits.


def terminate_layout(count):
    return ([("D", k) for k in range(count)] + [("T", count), ("U", 7 - count)]
            + [("C", k) for k in range(count + 1, 8)])


LAYOUTS = {
    0x1E: [("C", k) for k in range(8)],
    0x2D: [("C", 0), ("C", 1), ("C", 2), ("C", 3), ("O", 4), ("D", 5), ("D", 6), ("D", 7)],
    0x33: [("C", 0), ("C", 1), ("C", 2), ("C", 3), ("U", 4), ("S", 4), ("D", 5), ("D", 6), ("D", 7)],
    0x66: [("D", 1), ("D", 2), ("D", 3), ("O", 0), ("U", 4), ("S", 4), ("D", 5), ("D", 6), ("D", 7)],
    0x55: [("D", 1), ("D", 2), ("D", 3), ("O", 0), ("O", 4), ("D", 5), ("D", 6), ("D", 7)],
    0x78: [("S", 0)] + [("D", k) for k in range(1, 8)],
    0x4B: [("D", 1), ("D", 2), ("D", 3), ("O", 0), ("C", 4), ("C", 5), ("C", 6), ("C", 7)],
    0x87: terminate_layout(0),
    0x99: terminate_layout(1),
    0xAA: terminate_layout(2),
    0xB4: terminate_layout(3),
    0xCC: terminate_layout(4),
    0xD2: terminate_layout(5),
    0xE1: terminate_layout(6),
    0xFF: terminate_layout(7),
}


def decode(header, payload):
    """Return (mac_control byte, mac_data word, decode error) of one block."""
    if header == HEADER_DATA:
        return 0, payload, False
    layout = LAYOUTS.get(payload & 0xFF) if header == HEADER_CONTROL else None
    if layout is None:
        return ERROR_BLOCK

    control = 0
    data = 0
    position = 8
    for kind, value in layout:
        if kind == "U":
            position += value
            continue
        if kind == "D":
            character = (payload >> position) & 0xFF
            position += 8
        elif kind == "C":
            character = CONTROL_CODES.get((payload >> position) & 0x7F)
            position += 7
        elif kind == "O":
            character = ORDER_CODES.get((payload >> position) & 0xF)
            position += 4
        elif kind == "S":
            character = START
        else:
            character = TERMINATE
        if character is None:
            return ERROR_BLOCK
        data |= character << (8 * value)
        if kind != "D":
            control |= 1 << value
    return control, data, False


# ==================================================================
# Descrambler
# ==================================================================

class Descrambler:
    """Self-synchronizing descrambler over one port's payload stream."""

    def __init__(self):
        self.history = 0

    def load(self, payload):
        self.history = payload >> (64 - HISTORY_BITS)

    def run(self, payload):
        # History bit i is in[i - 58] counted from this block's bit 0
        stream = self.history | (payload << HISTORY_BITS)
        result = payload
        for tap in DESCRAMBLER_TAPS:
            result ^= stream >> (HISTORY_BITS - tap)
        self.load(payload)
        return result & MASK64


# ==================================================================
# Lane: block lock, marker lock, BIP
# ==================================================================

def marker_identity(header, payload):
    if header != HEADER_CONTROL:
        return None
    codes = (payload & 0xFF, (payload >> 8) & 0xFF, (payload >> 16) & 0xFF)
    complements = ((payload >> 32) & 0xFF, (payload >> 40) & 0xFF, (payload >> 48) & 0xFF)
    if any(code ^ complement != 0xFF for code, complement in zip(codes, complements)):
        return None
    return MARKER_IDENTITY.get(codes)


def bip_of(block):
    """BIP3 contribution of one 66-bit block (IEEE 802.3 Table 82-4)."""
    parity = 0
    payload = block >> 2
    for _ in range(8):
        parity ^= payload & 0xFF
        payload >>= 8
    parity ^= (block & 1) << 3
    parity ^= ((block >> 1) & 1) << 4
    return parity


class Lane:
    """One physical lane from its PMA words to payload blocks with arrival times."""

    def __init__(self, index):
        self.index = index
        self.enabled = False
        self.block_lock = False
        self.marker_lock = False
        self.identity = None
        self.boundary = None
        self.bad_headers = 0
        self.bip_errors = 0
        self.events = []
        self.aligned = False
        self.skew = 0

    def emit(self, time, kind, value=None):
        self.events.append((time, kind, value))

    def run(self, words, times, marker_period, start):
        raw = b"".join(word.to_bytes(4, "little") for word in words) + bytes(16)
        total = len(words) * WORD_BITS
        position = start
        count = 0
        invalid = 0

        search, candidate_state, locked_state = 0, 1, 2
        state = search
        candidate = None
        distance = 0
        misses = 0
        parity = 0

        while position + BLOCK_BITS <= total:
            index = position >> 3
            block = (int.from_bytes(raw[index:index + 10], "little") >> (position & 7)) & MASK66
            time = times[(position + BLOCK_BITS - 1) // WORD_BITS]
            header = block & 3
            payload = block >> 2
            valid = header in (HEADER_DATA, HEADER_CONTROL)

            # marker lock on blocks passed by block lock
            if self.block_lock:
                if not valid:
                    self.bad_headers = min(self.bad_headers + 1, COUNTER_MAX)
                identity = marker_identity(header, payload)
                if state == locked_state:
                    distance += 1
                    if distance == marker_period:
                        distance = 0
                        if identity == self.identity:
                            if parity != (payload >> 24) & 0xFF:
                                self.bip_errors = min(self.bip_errors + 1, COUNTER_MAX)
                            misses = 0
                        else:
                            misses += 1
                        parity = bip_of(block)
                        self.emit(time, "marker")
                        if misses == MARKER_MISS_LIMIT:
                            state = search
                            self.marker_lock = False
                            self.emit(time, "status", (True, False, self.identity))
                    else:
                        parity ^= bip_of(block)
                        self.emit(time, "payload", (header, payload))
                elif state == candidate_state:
                    distance += 1
                    if distance == marker_period:
                        distance = 0
                        if identity is not None and identity == candidate:
                            state = locked_state
                            misses = 0
                            parity = bip_of(block)
                            self.identity = identity
                            self.marker_lock = True
                            self.emit(time, "marker")
                            self.emit(time, "status", (True, True, identity))
                        else:
                            state = search
                elif identity is not None:
                    state = candidate_state
                    candidate = identity
                    distance = 0

            # block lock, IEEE 802.3 section 49.2.13
            count += 1
            invalid += not valid
            slip = False
            if self.block_lock:
                if invalid == WINDOW_INVALID_LIMIT:
                    slip = True
                    self.block_lock = False
                    self.marker_lock = False
                    state = search
                    self.emit(time, "status", (False, False, self.identity))
                elif count == WINDOW_HEADERS:
                    count = 0
                    invalid = 0
            elif not valid:
                slip = True
            elif count == LOCK_HEADERS:
                count = 0
                invalid = 0
                self.block_lock = True
                self.boundary = position % BLOCK_BITS
                self.emit(time, "status", (True, False, self.identity))
            if slip:
                count = 0
                invalid = 0
                position += 1
            position += BLOCK_BITS


# ==================================================================
# Port: alignment, deskew, reorder, descramble, decode
# ==================================================================

class Delivered:
    __slots__ = ("control", "data", "error", "round", "logical", "time", "episode")

    def __init__(self, control, data, error, round_index, logical, time, episode):
        self.control = control
        self.data = data
        self.error = error
        self.round = round_index
        self.logical = logical
        self.time = time
        self.episode = episode


class Port:
    def __init__(self, first, size):
        self.first = first
        self.size = size
        self.lanes = list(range(first, first + size))
        self.size_error = size not in (1, 2, 4, 8)
        self.aligned = False
        self.cause = 0
        self.losses = 0
        self.delivered = []
        self.episodes = []
        self.decode_errors = 0
        self.decode_errors_by_logical = [0] * size

    def record(self, cause):
        self.cause = cause
        if cause in COUNTED_CAUSES:
            self.losses = min(self.losses + 1, COUNTER_MAX)

    def run(self, lanes):
        if self.size_error:
            return
        if not all(lanes[lane].enabled for lane in self.lanes):
            return

        streams = [[(time, lane, order, kind, value)
                    for order, (time, kind, value) in enumerate(lanes[lane].events)]
                   for lane in self.lanes]
        ready = {lane: False for lane in self.lanes}
        identity = {lane: None for lane in self.lanes}
        buffers = {lane: deque() for lane in self.lanes}
        captured = set()
        idle, quiet, capture, aligned = 0, 1, 2, 3
        state = idle
        last_marker = None
        capture_start = 0
        descrambler = Descrambler()
        round_index = 0
        logical_of = {}

        def leave(cause):
            nonlocal state
            if state == aligned:
                self.record(cause)
                self.episodes[-1]["end"] = len(self.delivered)
            for lane in self.lanes:
                buffers[lane].clear()
                lanes[lane].aligned = False
            captured.clear()
            state = idle

        def try_quiet():
            nonlocal state
            if state != idle or not all(ready.values()):
                return
            identities = [identity[lane] for lane in self.lanes]
            if any(value >= self.size for value in identities):
                self.cause = CAUSE_OUTSIDE
                return
            if len(set(identities)) != self.size:
                self.cause = CAUSE_DUPLICATE
                return
            state = quiet

        def drain(time):
            nonlocal round_index
            while all(buffers[lane] for lane in self.lanes):
                if round_index == 0:
                    for lane in self.lanes:
                        lanes[lane].skew = len(buffers[lane]) - 1
                blocks = [None] * self.size
                for lane in self.lanes:
                    blocks[logical_of[lane]] = buffers[lane].popleft()
                for logical, (header, payload) in enumerate(blocks):
                    if round_index == 0 and logical == 0:
                        descrambler.load(payload)
                        continue
                    control, data, error = decode(header, descrambler.run(payload))
                    if error:
                        self.decode_errors = min(self.decode_errors + 1, COUNTER_MAX)
                        self.decode_errors_by_logical[logical] += 1
                    self.delivered.append(Delivered(control, data, error, round_index, logical,
                                                    time, len(self.episodes) - 1))
                round_index += 1

        for time, lane, _, kind, value in heapq.merge(*streams):
            if state == capture and time > capture_start + CAPTURE_CYCLES:
                self.cause = CAUSE_MARKER_SPREAD
                leave(CAUSE_MARKER_SPREAD)
                try_quiet()

            if kind == "status":
                block_lock, marker_lock, identity[lane] = value
                ready[lane] = block_lock and marker_lock
                if not ready[lane] and state != idle:
                    leave(CAUSE_BLOCK_LOCK if not block_lock else CAUSE_MARKER_LOCK)
                try_quiet()

            elif kind == "marker":
                if state == quiet and (last_marker is None or time - last_marker >= QUIET_CYCLES):
                    state = capture
                    capture_start = time
                if state == capture and lane not in captured:
                    captured.add(lane)
                    if len(captured) == self.size:
                        state = aligned
                        round_index = 0
                        descrambler = Descrambler()
                        logical_of = {member: identity[member] for member in self.lanes}
                        for member in self.lanes:
                            lanes[member].aligned = True
                        self.episodes.append({"start": len(self.delivered), "end": None,
                                              "time": time})
                        drain(time)
                last_marker = time

            elif lane in captured:
                buffers[lane].append(value)
                if state == aligned:
                    drain(time)
                    if len(buffers[lane]) > BUFFER_LIMIT:
                        leave(CAUSE_OVERFLOW)
                        try_quiet()

        self.aligned = state == aligned
        if self.episodes and self.episodes[-1]["end"] is None:
            self.episodes[-1]["end"] = len(self.delivered)


# ==================================================================
# Receiver
# ==================================================================

class Receiver:
    """pcs_rx from PMA words to delivered blocks, status and counters."""

    def __init__(self, port_start=0x0001, lane_enable=0x00FF, marker_period=0x4000):
        self.port_start = (port_start | 1) & 0xFF
        self.lane_enable = lane_enable & 0xFF
        self.marker_period = max(marker_period & 0xFFFF, MINIMUM_MARKER_PERIOD)
        self.lanes = [Lane(index) for index in range(LANES)]
        self.ports = []
        starts = [lane for lane in range(LANES) if self.port_start >> lane & 1] + [LANES]
        for first, end in zip(starts, starts[1:]):
            self.ports.append(Port(first, end - first))

    def run(self, cycles, start_offsets=None):
        """cycles holds (pma_valid, pma_data) per clk_core cycle."""
        for lane in self.lanes:
            lane.enabled = bool(self.lane_enable >> lane.index & 1)
            if not lane.enabled:
                continue
            words = []
            times = []
            shift = WORD_BITS * lane.index
            for time, (valid, data) in enumerate(cycles):
                if valid >> lane.index & 1:
                    words.append((data >> shift) & MASK32)
                    times.append(time)
            start = start_offsets[lane.index] if start_offsets else 0
            lane.run(words, times, self.marker_period, start or 0)
        for port in self.ports:
            port.run(self.lanes)
        return self

    def port(self, first):
        return next(port for port in self.ports if port.first == first)

    def lane_status(self, index):
        lane = self.lanes[index]
        value = int(lane.block_lock) | int(lane.marker_lock) << 1
        if lane.marker_lock:
            value |= (lane.identity & 7) << 2
        value |= int(lane.aligned) << 5 | int(lane.enabled) << 6
        if lane.aligned:
            value |= (lane.skew & 0xFF) << 8
        return value

    def port_status(self, first):
        port = self.port(first)
        return int(port.aligned) | int(port.size_error) << 1 | port.cause << 4


# ==================================================================
# Vector files
# ==================================================================

def hex_values(lines):
    values = []
    for line in lines:
        text = line.split("//")[0].strip()
        if text:
            values.append(int(text, 16))
    return values


def read_hex_lines(path):
    with open(path) as handle:
        return hex_values(handle)


def read_config(path):
    registers = {REGISTER_LANE_ENABLE: 0x00FF, REGISTER_PORT_START: 0x0001,
                 REGISTER_MARKER_PERIOD: 0x4000}
    for value in read_hex_lines(path):
        if value == 0xFFFFFF:
            break
        registers[value >> 16] = value & 0xFFFF
    return registers


def words_of(values):
    count = values[0]
    return [(value >> 256, value & ((1 << 256) - 1)) for value in values[1:1 + count]]


def read_words(path):
    return words_of(read_hex_lines(path))


def receive_case(stem):
    registers = read_config(stem + "_config.hex")
    receiver = Receiver(registers[REGISTER_PORT_START], registers[REGISTER_LANE_ENABLE],
                        registers[REGISTER_MARKER_PERIOD])
    return receiver.run(read_words(stem + "_words.hex"))


def main():
    parser = argparse.ArgumentParser(description="Run the pcs_rx model on a vector case.")
    parser.add_argument("stem", help="case path without the _config.hex suffix")
    parser.add_argument("--blocks", action="store_true", help="list every delivered block")
    arguments = parser.parse_args()

    receiver = receive_case(arguments.stem)
    print("lane  status  bad_headers  bip_errors")
    for lane in receiver.lanes:
        print(f"{lane.index:4d}  0x{receiver.lane_status(lane.index):04x}"
              f"  {lane.bad_headers:11d}  {lane.bip_errors:10d}")
    print("port  size  status  losses  decode_errors  delivered")
    for port in receiver.ports:
        print(f"{port.first:4d}  {port.size:4d}  0x{receiver.port_status(port.first):04x}"
              f"  {port.losses:6d}  {port.decode_errors:13d}  {len(port.delivered):9d}")
    if arguments.blocks:
        for port in receiver.ports:
            for block in port.delivered:
                print(f"{port.first:02x}{block.control:02x}{block.data:016x}"
                      f"  round {block.round} lane {block.logical} cycle {block.time}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
