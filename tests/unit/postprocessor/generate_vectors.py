#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# generate_vectors.py
# Decoder-bus stimulus and expected output for the postprocessor
# -----------------------------------------------------------------------------

import argparse
import os
import random
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import cloncurry_sova_model as model  # noqa: E402

# =============================================================================
# Design constants
# =============================================================================

# Fixed by the postprocessor's schedule: analysis of step k begins, and its
# output appears, these many cycles after word k's word_valid.
ANALYSIS_AFTER_DECODE = 5
OUTPUT_AFTER_DECODE   = 109

RESET_CYCLES = 4
WORD_START   = 3


def package_constants(path):
    """U, S and DECODE_LATENCY from the package source."""
    text = open(path).read()
    values = {}
    for name in ("U", "S", "DECODE_LATENCY"):
        match = re.search(r"localparam\s+int\s+%s\s*=\s*([^;]+);" % name, text)
        if not match:
            raise SystemExit("package has no %s" % name)
        expression = match.group(1).replace("/", "//")
        values[name] = eval(expression, {}, dict(values))
    return values


# =============================================================================
# Stream content
# =============================================================================

def sync_marks(rng, steps):
    """Marks on a 64-step grid with missing, early, late and burst marks."""
    first = rng.randrange(1, 120)
    marks = [False] * steps
    grid = first
    step = first
    marks[first] = True
    while step < steps:
        step += 1
        if step >= steps:
            break
        offset = (step - grid) % model.BLOCK_STEPS
        event = rng.random()
        if offset == 0:
            marks[step] = event > 0.1
        elif event < 0.004:
            marks[step] = True
            grid = step
        elif event < 0.0045:
            burst = rng.randrange(1, 6)
            for extra in range(burst):
                if step + extra < steps:
                    marks[step + extra] = True
            grid = step + burst - 1
            step += burst - 1
    return marks


def block_reliabilities(rng, count):
    style = rng.random()
    if style < 0.15:
        low = rng.randrange(0, 6)
        return [rng.choice((low, low, low + 1)) for _ in range(count)]
    if style < 0.3:
        return [rng.randrange(0, 32) for _ in range(count)]
    values = [rng.randrange(12, 32) for _ in range(count)]
    for _ in range(rng.randrange(0, 12)):
        values[rng.randrange(count)] = rng.randrange(0, 12)
    return values


def codeword(rng):
    bits = [rng.randrange(2) for _ in range(model.BLOCK_BITS)]
    remainder = model.syndrome(bits)
    for position in range(model.BLOCK_BITS - 4, model.BLOCK_BITS):
        if remainder & model.POSITION_WEIGHT[position]:
            bits[position] ^= 1
    assert model.syndrome(bits) == 0
    return bits


def block_bits(rng, reliabilities, full):
    if not full:
        return [rng.randrange(2) for _ in range(len(reliabilities))]
    bits = codeword(rng)
    errors = rng.choice((0, 1, 1, 2, 2, 3, 3, 3, 3, 4, 6))
    least = sorted(range(len(bits)), key=lambda p: (reliabilities[p], p))
    for _ in range(errors):
        if rng.random() < 0.8:
            position = least[rng.randrange(8)]
        else:
            position = rng.randrange(len(bits))
        bits[position] ^= 1
    return bits


# =============================================================================
# One stream after a reset
# =============================================================================

def stream(rng, constants, cycles, flips_mode):
    segment = constants["S"]
    latency = constants["DECODE_LATENCY"]
    steps = cycles - RESET_CYCLES - WORD_START
    labels, _ = model.frame(sync_marks(rng, steps))
    blocks, _ = model.cut_blocks(labels)

    # Step content
    bits = [[rng.randrange(2), rng.randrange(2)] for _ in range(steps)]
    reliabilities = [[rng.randrange(32), rng.randrange(32)] for _ in range(steps)]
    for first, count, full in blocks:
        values = block_reliabilities(rng, 2 * count)
        pattern = block_bits(rng, values, full)
        for offset in range(count):
            bits[first + offset] = pattern[2 * offset:2 * offset + 2]
            reliabilities[first + offset] = values[2 * offset:2 * offset + 2]

    # Configuration by cycle
    flips = []
    value = 3 if flips_mode == "vary" else int(flips_mode)
    for cycle in range(cycles):
        if flips_mode == "vary" and rng.random() < 0.004:
            value = rng.randrange(4)
        flips.append(value)

    # Cycle records
    word_cycle = RESET_CYCLES + WORD_START
    rows = []
    for cycle in range(cycles):
        rows.append({"rst_n": int(cycle >= RESET_CYCLES),
                     "word_valid": int(cycle >= word_cycle),
                     "max_flips": flips[cycle], "decoder": None})
    for step in range(steps):
        offset = step % segment
        cycle = word_cycle + step + latency - 2 * offset
        if cycle < cycles:
            assert rows[cycle]["decoder"] is None
            rows[cycle]["decoder"] = step

    def encode(row):
        word = row["rst_n"] | row["word_valid"] << 1 | row["max_flips"] << 2
        step = row["decoder"]
        if step is not None:
            framed, position, restart = labels[step]
            word |= 1 << 4
            word |= (step % 1024) << 5
            word |= (bits[step][0] | bits[step][1] << 1) << 15
            word |= reliabilities[step][0] << 17
            word |= reliabilities[step][1] << 22
            word |= position << 27
            word |= int(framed) << 33
            word |= int(restart) << 34
        return word

    # Expected output
    expected = []
    totals = {"blocks": 0, "corrected": 0, "failed": 0, "full": 0, "clean": 0}
    output_delay = latency + OUTPUT_AFTER_DECODE
    for first, count, full in blocks:
        if word_cycle + first + output_delay >= cycles:
            break
        steps_of_block = [(tuple(bits[first + o]), tuple(reliabilities[first + o]))
                          for o in range(count)]
        if full:
            used = flips[word_cycle + first + latency + ANALYSIS_AFTER_DECODE]
            corrected_bits, corrected, failed = model.correct_block(steps_of_block, used)
            totals["full"] += 1
            totals["clean"] += int(not corrected and not failed)
        else:
            corrected_bits = [b for pair, _ in steps_of_block for b in pair]
            corrected, failed = False, True
        totals["blocks"] += 1
        totals["corrected"] += int(corrected)
        totals["failed"] += int(failed)
        for offset in range(count):
            cycle = word_cycle + first + offset + output_delay
            if cycle >= cycles:
                break
            word = corrected_bits[2 * offset] | corrected_bits[2 * offset + 1] << 1
            word |= steps_of_block[offset][1][0] << 2
            word |= steps_of_block[offset][1][1] << 7
            word |= int(offset == 0) << 12
            word |= int(corrected) << 13
            word |= int(failed) << 14
            expected.append((cycle, word))
    return [encode(row) for row in rows], expected, totals


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, nargs="+", default=[6000])
    parser.add_argument("--max-flips", default="3", choices=("0", "1", "2", "3", "vary"))
    parser.add_argument("--package", default=os.path.join(ROOT, "rtl", "cloncurry_sova_pkg.sv"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    constants = package_constants(arguments.package)
    stimulus = []
    expected = []
    totals = {"blocks": 0, "corrected": 0, "failed": 0, "full": 0, "clean": 0}
    for cycles in arguments.cycles:
        base = len(stimulus)
        rows, outputs, counts = stream(rng, constants, cycles, arguments.max_flips)
        stimulus.extend(rows)
        expected.extend((base + cycle, word) for cycle, word in outputs)
        for key in totals:
            totals[key] += counts[key]

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "stimulus.hex"), "w") as handle:
        handle.writelines("%09x\n" % row for row in stimulus)
    with open(os.path.join(arguments.out, "expected.hex"), "w") as handle:
        handle.writelines("%05x%04x\n" % (cycle, word) for cycle, word in expected)
    with open(os.path.join(arguments.out, "summary.hex"), "w") as handle:
        for value in (len(stimulus), len(expected), totals["blocks"],
                      totals["corrected"], totals["failed"],
                      constants["DECODE_LATENCY"] + OUTPUT_AFTER_DECODE):
            handle.write("%08x\n" % value)
    print("cycles %d outputs %d blocks %d (full %d, clean %d) corrected %d failed %d"
          % (len(stimulus), len(expected), totals["blocks"], totals["full"],
             totals["clean"], totals["corrected"], totals["failed"]))


if __name__ == "__main__":
    main()
