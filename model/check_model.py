#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_model.py : transmitter to receiver model self-check
# ------------------------------------------------------------------

import argparse
import sys

import check_taps
import pcs_rx_model
import pcs_tx
from pcs_tx import Scenario

SEEDS = (11, 12, 13)
LINE_BITS_PER_BLOCK = pcs_tx.BLOCK_BITS


def scenarios(seed):
    period = 256
    return [
        (Scenario("mix_1241", seed, port_start=0x8B, cycles=9000,
                  identities={1: [1, 0], 3: [2, 0, 3, 1]}), {}),
        (Scenario("x8_full_rate", seed, port_start=0x01, marker_period=300, cycles=9000,
                  full_rate=True), {}),
        (Scenario("x2_odd_period", seed, port_start=0x55, marker_period=257, cycles=9000), {}),
        (Scenario("x1_full_rate", seed, port_start=0xFF, marker_period=260, cycles=8000,
                  full_rate=True, errors=True), {}),
        (Scenario("x4_errors", seed, port_start=0x11, cycles=9000, errors=True,
                  bad_headers=[(1, 7 * period + 20, 0b00), (1, 7 * period + 90, 0b11),
                               (6, 8 * period + 33, 0b11), (6, 10 * period + 5, 0b00),
                               (6, 10 * period + 6, 0b00)],
                  invalid_blocks=[(0, 8 * 255 * 4 + 17, "type"),
                                  (4, 9 * 255 * 4 + 50, "control"),
                                  (4, 9 * 255 * 4 + 51, "order")]), {}),
        (Scenario("lock_loss", seed, port_start=0x11, cycles=12000,
                  bad_headers=[(5, 8 * period + 10 + step, 0b11) for step in range(32)]),
         {"episodes": {0: 1, 4: 2}, "losses": {4: 1}, "cause": {4: 1},
          "bad_headers": {5: (16, 31)}, "bip_errors": {5: 0}}),
        (Scenario("marker_loss", seed, port_start=0x01, cycles=12000,
                  marker_faults=[(6, position * period) for position in (8, 9, 10, 11)]
                  + [(1, 9 * period)]),
         {"episodes": {0: 2}, "losses": {0: 1}, "cause": {0: 2}, "bip_errors": {6: 0, 1: 1}}),
        (Scenario("identity_faults", seed, port_start=0x55, cycles=6000,
                  identities={0: [0, 1], 2: [0, 1]}, marker_identities={1: 6, 3: 0}),
         {"episodes": {0: 0, 2: 0}, "cause": {0: 5, 2: 4}}),
        (Scenario("size_and_disable", seed, port_start=0x0B, lane_enable=0xFD, cycles=6000),
         {"episodes": {1: 0, 3: 0}}),
    ]


# ==================================================================
# Expectations from the transmitter
# ==================================================================

def stream_index(lane, position, period, size):
    payload = position - position // period - 1
    return payload * size + lane.logical


def expected_blocks(build, port):
    """The stream as the receiver must deliver it, with line faults applied."""
    blocks = list(port.expected)
    period = build.scenario.marker_period
    for lane in build.lanes:
        if lane.port != port.first:
            continue
        for position in lane.bad_headers:
            if position % period:
                blocks[stream_index(lane, position, period, port.size)] = pcs_tx.ERROR_COLUMN + (True,)
    return blocks


def last_round(build, port):
    period = build.scenario.marker_period
    counts = []
    for lane in build.lanes:
        if lane.port == port.first:
            complete = (lane.skip_bits + lane.received_bits) // LINE_BITS_PER_BLOCK
            counts.append(complete - ((complete - 1) // period + 1))
    return min(counts) - 1


def earliest_marker(build, port):
    """Marker on which a port can align at the earliest, 64 blocks after the first whole block."""
    period = build.scenario.marker_period
    latest = 0
    for lane in build.lanes:
        if lane.port == port.first:
            first = -(-lane.skip_bits // LINE_BITS_PER_BLOCK)
            candidate = -(-(first + pcs_rx_model.LOCK_HEADERS) // period)
            latest = max(latest, candidate + 1)
    return latest + 1


def expected_bip_errors(build, lane):
    period = build.scenario.marker_period
    original = {}
    flips = {}
    for position, header in lane.bad_headers.items():
        if position % period == 0:
            continue
        index = stream_index(lane, position, period, build.port(lane.port).size)
        before = build.port(lane.port).expected[index]
        old = pcs_tx.HEADER_DATA if before[0] == 0 and index not in build.port(lane.port).invalid \
            else pcs_tx.HEADER_CONTROL
        original[position] = old
        change = old ^ header
        flips[position // period] = flips.get(position // period, 0) ^ \
            ((change & 1) << 3 | (change >> 1 & 1) << 4)
    for position in lane.marker_faults:
        flips[position // period] = flips.get(position // period, 0) ^ 0xFF
    complete = (lane.skip_bits + lane.received_bits) // LINE_BITS_PER_BLOCK
    return sum(1 for number, flip in flips.items()
               if flip and (number + 1) * period < complete
               and (number + 1) * period not in lane.marker_faults)


# ==================================================================
# Comparison
# ==================================================================

def check(build, receiver, expect):
    errors = []
    scenario = build.scenario
    period = scenario.marker_period

    for port in build.ports:
        model = receiver.port(port.first)
        name = f"port {port.first}"
        enabled = all(scenario.lane_enable >> lane & 1
                      for lane in range(port.first, port.first + port.size))
        identities = sorted(build.lanes[lane].identity
                            for lane in range(port.first, port.first + port.size))
        should_align = (port.size in (1, 2, 4, 8) and enabled
                        and identities == list(range(port.size)))
        episodes = expect.get("episodes", {}).get(port.first, 1 if should_align else 0)

        if model.size_error != (port.size not in (1, 2, 4, 8)):
            errors.append(f"{name}: size error {model.size_error}")
        if len(model.episodes) != episodes:
            errors.append(f"{name}: {len(model.episodes)} alignments, expected {episodes}")
        cause = expect.get("cause", {}).get(port.first, 0)
        losses = expect.get("losses", {}).get(port.first, 0)
        if model.cause != cause or model.losses != losses:
            errors.append(f"{name}: cause {model.cause} losses {model.losses},"
                          f" expected {cause} and {losses}")
        if not model.episodes:
            if model.delivered:
                errors.append(f"{name}: delivered without alignment")
            continue

        # every alignment delivers an unbroken run of the stream
        blocks = expected_blocks(build, port)
        lookup = {}
        for index, (control, data, _) in enumerate(blocks):
            lookup.setdefault((control, data), []).append(index)
        previous_end = -1
        decode_errors = 0
        for number, episode in enumerate(model.episodes):
            run = model.delivered[episode["start"]:episode["end"]]
            if not run:
                errors.append(f"{name}: alignment {number} delivered nothing")
                continue
            matches = lookup.get((run[0].control, run[0].data), [])
            if len(matches) != 1:
                errors.append(f"{name}: first block of alignment {number} found {len(matches)} times")
                continue
            start = matches[0]
            if start % ((period - 1) * port.size) != 1 or start <= previous_end:
                errors.append(f"{name}: alignment {number} starts at stream block {start}")
            for offset, block in enumerate(run):
                control, data, error = blocks[start + offset] if start + offset < len(blocks) \
                    else (None, None, None)
                if (block.control, block.data, block.error) != (control, data, error):
                    errors.append(f"{name}: stream block {start + offset} delivered as"
                                  f" {block.control:02x} {block.data:016x},"
                                  f" sent {control} {data}")
                    break
                decode_errors += error
            previous_end = start + len(run) - 1
            if number == 0 and episodes == 1:
                marker = (start - 1) // ((period - 1) * port.size)
                earliest = earliest_marker(build, port)
                if not earliest <= marker <= earliest + 1:
                    errors.append(f"{name}: aligned on marker {marker}, earliest {earliest}")
        final = last_round(build, port) * port.size + port.size - 1
        if previous_end != final:
            errors.append(f"{name}: last delivered block {previous_end}, expected {final}")
        if model.decode_errors != decode_errors:
            errors.append(f"{name}: {model.decode_errors} decode errors, expected {decode_errors}")

    for lane in build.lanes:
        model = receiver.lanes[lane.physical]
        name = f"lane {lane.physical}"
        if not model.enabled:
            continue
        if model.identity != lane.identity:
            errors.append(f"{name}: identity {model.identity}, sent {lane.identity}")
        # 16 bad headers in one window drop lock, whatever the window's phase
        bad_headers = expect.get("bad_headers", {}).get(lane.physical, len(lane.bad_headers))
        low, high = bad_headers if isinstance(bad_headers, tuple) else (bad_headers, bad_headers)
        if not low <= model.bad_headers <= high:
            errors.append(f"{name}: {model.bad_headers} bad headers, expected {bad_headers}")
        bip_errors = expect.get("bip_errors", {}).get(lane.physical)
        if bip_errors is None:
            bip_errors = expected_bip_errors(build, lane)
        if model.bip_errors != bip_errors:
            errors.append(f"{name}: {model.bip_errors} BIP errors, expected {bip_errors}")
        if model.aligned:
            members = [other for other in build.lanes if other.port == lane.port]
            skew = (max(other.delay_bits for other in members) - lane.delay_bits) / LINE_BITS_PER_BLOCK
            if abs(model.skew - skew) > 2:
                errors.append(f"{name}: skew {model.skew} blocks, sent {skew:.1f}")
    return errors


def main():
    parser = argparse.ArgumentParser(description="Check the pcs_rx model against the transmitter.")
    parser.add_argument("--seeds", type=int, nargs="*", default=list(SEEDS))
    parser.add_argument("--only", help="run only the scenario of this name")
    arguments = parser.parse_args()

    failed = check_taps.main()
    passed = 0
    for seed in arguments.seeds:
        for scenario, expect in scenarios(seed):
            if arguments.only and scenario.name != arguments.only:
                continue
            build = pcs_tx.build(scenario)
            receiver = pcs_rx_model.Receiver(scenario.port_start, scenario.lane_enable,
                                             scenario.marker_period).run(build.cycles)
            errors = check(build, receiver, expect)
            delivered = sum(len(port.delivered) for port in receiver.ports)
            if errors:
                failed += 1
                print(f"FAIL {scenario.name} seed {seed}")
                for error in errors[:20]:
                    print("    " + error)
            else:
                passed += 1
                print(f"pass {scenario.name} seed {seed}: {delivered} blocks delivered")
    print(f"check_model: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
