#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_taps.py : scrambler taps against Fibonacci LFSR numbering
# ------------------------------------------------------------------

# "Dual bases and bit-serial multiplication in F_q^n" (Gollmann,
# Theoretical Computer Science 226, 1999), section 3, numbers the cells
# of a Fibonacci LFSR s_0 to s_{n-1} with next state
# (s_1, ..., s_{n-1}, sum c_i s_i), characteristic polynomial
# f(x) = x^n - sum c_i x^i, and output generating function g(x)/f*(x)
# with f*(x) = x^n f(1/x) and deg g < n. The descrambler multiplies the
# line sequence by 1 + x^39 + x^58, so that polynomial is f*(x), and
# the register that produces the scrambled sequence for zero data has
# f(x) = x^58 + x^19 + 1, that is c_0 = c_19 = 1. Reading x^58 + x^39 + 1
# as f(x) instead gives the reciprocal register, which this check rejects.

import random
import sys

import pcs_rx_model
import pcs_tx

DEGREE = 58
SCRAMBLER_EXPONENTS = (58, 39, 0)
RECIPROCAL_EXPONENTS = (58, 19, 0)
BLOCKS = 40
SEEDS = range(1, 9)


def coefficients_of(exponents):
    """Cells c_i fed back by the register whose f*(x) has these exponents."""
    return sorted(DEGREE - exponent for exponent in exponents if exponent != 0)


def fibonacci(coefficients, state, length):
    cells = list(state)
    output = []
    for _ in range(length):
        output.append(cells[0])
        feedback = 0
        for index in coefficients:
            feedback ^= cells[index]
        cells = cells[1:] + [feedback]
    return output


def payloads_of(bits):
    return [sum(bit << position for position, bit in enumerate(bits[start:start + 64]))
            for start in range(0, len(bits) - 63, 64)]


def descramble(payloads):
    # first block loads the history and is not delivered
    descrambler = pcs_rx_model.Descrambler()
    descrambler.load(payloads[0])
    return [descrambler.run(payload) for payload in payloads[1:]]


def satisfies(bits, coefficients):
    return all(bits[j + DEGREE] == sum(bits[j + index] for index in coefficients) % 2
               for j in range(len(bits) - DEGREE))


def main():
    failures = []
    matching = coefficients_of(SCRAMBLER_EXPONENTS)
    reciprocal = coefficients_of(RECIPROCAL_EXPONENTS)
    if matching != [0, 19] or reciprocal != [0, 39]:
        failures.append(f"coefficient mapping gives {matching} and {reciprocal}")

    for seed in SEEDS:
        rng = random.Random(seed)
        state = [rng.getrandbits(1) for _ in range(DEGREE)]
        state[rng.randrange(DEGREE)] = 1

        # G(x) f*(x) = g(x) has no term from x^58 on, so every delivered block is zero
        sequence = fibonacci(matching, state, 64 * BLOCKS)
        if any(descramble(payloads_of(sequence))):
            failures.append(f"seed {seed}: descrambler leaves output on the c_0, c_19 sequence")

        # the reciprocal register's sequence is not cancelled
        sequence = fibonacci(reciprocal, state, 64 * BLOCKS)
        if not any(descramble(payloads_of(sequence))):
            failures.append(f"seed {seed}: descrambler cancels the c_0, c_39 sequence")

        # transmitter with zero data runs the c_0, c_19 recurrence
        scrambler = pcs_tx.Scrambler(rng.getrandbits(DEGREE) | 1)
        line = []
        for _ in range(BLOCKS):
            payload = scrambler.run(0)
            line.extend((payload >> position) & 1 for position in range(64))
        if not satisfies(line, matching):
            failures.append(f"seed {seed}: scrambler output breaks s_j+58 = s_j + s_j+19")
        if satisfies(line, reciprocal):
            failures.append(f"seed {seed}: scrambler output follows the reciprocal recurrence")

    for failure in failures:
        print("FAIL", failure)
    print(f"check_taps: {len(SEEDS) * 4 + 1 - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
