#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# front_end_vectors.py
# Expected front-end results from the trellis rules
# -----------------------------------------------------------------------------

import argparse
import pathlib
import random
import sys

# ----------------------------------------------------------------- Trellis ----

STATE_CODES = ["0000", "0001", "0011", "0110", "0111",
               "1000", "1001", "1100", "1110", "1111"]
STATE_INDEX = {code: index for index, code in enumerate(STATE_CODES)}
MODULUS     = 4096
DIFF_MAX    = 31


def predecessors(code):
    """Radix-2 predecessors, oldest bit 0 first."""
    return [bit + code[:3] for bit in "01" if bit + code[:3] in STATE_INDEX]


def ideal_sample(bits):
    x = [2 * int(bit) - 1 for bit in bits]
    return x[0] + 2 * x[1] + 2 * x[2] + 2 * x[3] + x[4]


def branch_metric(sample, bits):
    error = sample - 14 * ideal_sample(bits)
    return min(63, error * error // 32)


def signed_difference(a, b):
    d = (a - b) % MODULUS
    return d - MODULUS if d >= MODULUS // 2 else d


def smaller(a, b):
    return (a - b) % MODULUS >= MODULUS // 2


def radix2(metrics, sample):
    """One radix-2 step: new metrics, decision bits and differences."""
    new_metrics, decisions, differences = [], [], []
    ties = 0
    for code in STATE_CODES:
        preds = predecessors(code)
        candidates = [(metrics[STATE_INDEX[q]] + branch_metric(sample, q + code[3])) % MODULUS
                      for q in preds]
        if len(preds) == 1:
            new_metrics.append(candidates[0])
            decisions.append(int(preds[0][0]))
            differences.append(DIFF_MAX)
            continue
        one_wins = smaller(candidates[1], candidates[0])
        ties += candidates[0] == candidates[1]
        new_metrics.append(candidates[1] if one_wins else candidates[0])
        decisions.append(int(one_wins))
        differences.append(min(DIFF_MAX, abs(signed_difference(candidates[0], candidates[1]))))
    return new_metrics, decisions, differences, ties


def best_state(metrics):
    best = 0
    for index in range(1, len(metrics)):
        if smaller(metrics[index], metrics[best]):
            best = index
    return best


def run(pairs):
    """Per step: metrics after the step, word fields, best state; early bits."""
    metrics = [0] * len(STATE_CODES)
    steps = []
    counts = {"intermediate_ties": 0, "final_ties": 0, "best_ties": 0, "spread": 0}
    for sample_0, sample_1 in pairs:
        middle, decision_i, difference_i, ties_i = radix2(metrics, sample_0)
        metrics, decision_f, difference_f, ties_f = radix2(middle, sample_1)
        best = best_state(metrics)
        counts["intermediate_ties"] += ties_i
        counts["final_ties"]        += ties_f
        counts["best_ties"]         += metrics.count(metrics[best]) > 1
        counts["spread"] = max(counts["spread"],
                               max(signed_difference(m, metrics[best]) for m in metrics))
        steps.append({"metrics": list(metrics), "decision_i": decision_i, "decision_f": decision_f,
                      "difference_i": difference_i, "difference_f": difference_f, "best": best})
    early = []
    for n in range(len(steps) - 3):
        code = STATE_CODES[steps[n + 3]["best"]]
        for k in (n + 3, n + 2, n + 1):
            middle = str(steps[k]["decision_f"][STATE_INDEX[code]]) + code[:3]
            code = str(steps[k]["decision_i"][STATE_INDEX[middle]]) + middle[:3]
        early.append(int(code[2]) | int(code[3]) << 1)
    return steps, early, counts

# ----------------------------------------------------------------- Stimulus ---


def channel_pairs(rng, count, sigma, pattern=None):
    """Samples of a d=1 bit stream (random or a repeated pattern) plus noise."""
    bits = [0, 0, 0, 0]
    while len(bits) < 2 * count + 4:
        if pattern:
            bits.append(int(pattern[len(bits) % len(pattern)]))
            continue
        bit = rng.randint(0, 1)
        if (bits[-2], bits[-1]) in ((0, 1), (1, 0)):
            bit = bits[-1]
        bits.append(bit)
    samples = []
    for t in range(4, len(bits)):
        ideal = 14 * ideal_sample("".join(str(b) for b in bits[t - 4:t + 1]))
        samples.append(max(-128, min(127, round(ideal + rng.gauss(0, sigma)))))
    return list(zip(samples[0::2], samples[1::2]))


def tie_pairs(rng, count):
    """Samples on targets and half way between them, so candidates meet."""
    values = [14 * y for y in range(-8, 9, 2)] + [14 * y + 14 for y in range(-8, 8, 2)]
    values += [-128, 127, 0]
    pairs = []
    while len(pairs) < count:
        if rng.random() < 0.3:
            value = rng.choice(values)
            pairs.extend([(value, value)] * rng.randint(1, 8))
        else:
            pairs.append((rng.choice(values), rng.choice(values)))
    return pairs[:count]


def case_pairs(name, rng, count):
    if name == "random":
        return [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(count)]
    if name == "full_scale":
        extremes = [-128, -127, 126, 127]
        return [(rng.choice(extremes), rng.choice(extremes)) for _ in range(count)]
    if name == "channel":
        return channel_pairs(rng, count, 9.0)
    if name == "single_predecessor":
        return channel_pairs(rng, count, 6.0, pattern="0011")
    if name == "ties":
        return tie_pairs(rng, count)
    raise ValueError(name)

# ----------------------------------------------------------------- Model ------


def model_mismatches(pairs, steps, early):
    """Steps on which the reference model disagrees, or None without a model."""
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
    try:
        import cloncurry_sova_model as model
    except ImportError:
        return None
    detector = model.Detector(pairs)
    mismatches = 0
    for n, step in enumerate(steps):
        mismatches += (detector.intermediate[n] != pack(step["decision_i"], 1) or
                       detector.final[n] != pack(step["decision_f"], 1) or
                       list(detector.difference_intermediate[n]) != step["difference_i"] or
                       list(detector.difference_final[n]) != step["difference_f"] or
                       detector.best[n] != step["best"])
    model_early = [bits[0] | bits[1] << 1 for bits in detector.early_bits()]
    mismatches += sum(a != b for a, b in zip(model_early, early)) + abs(len(model_early) - len(early))
    return mismatches

# ----------------------------------------------------------------- Output -----


def write_hex(path, width, words):
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        handle.write("// written by front_end_vectors.py\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def pack(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= value << (width * index)
    return word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/front_end/cases")
    parser.add_argument("--steps", type=int, default=6000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    status = 0

    for number, name in enumerate(["random", "full_scale", "channel", "single_predecessor", "ties"]):
        rng = random.Random(arguments.seed * 100 + number)
        pairs = case_pairs(name, rng, arguments.steps)
        syncs = [int(rng.random() < 0.05) for _ in pairs]
        steps, early, counts = run(pairs)

        folder = pathlib.Path(arguments.out) / name
        folder.mkdir(parents=True, exist_ok=True)
        write_hex(folder / "stimulus.hex", 17,
                  [sync << 16 | (s1 & 0xFF) << 8 | (s0 & 0xFF) for (s0, s1), sync in zip(pairs, syncs)])
        write_hex(folder / "word.hex", 121,
                  [syncs[n] << 120 | pack(step["difference_f"], 5) << 70 | pack(step["difference_i"], 5) << 20 |
                   pack(step["decision_f"], 1) << 10 | pack(step["decision_i"], 1)
                   for n, step in enumerate(steps)])
        write_hex(folder / "metric.hex", 120, [pack(step["metrics"], 12) for step in steps])
        write_hex(folder / "best.hex", 4, [step["best"] for step in steps])
        write_hex(folder / "early.hex", 2, early)
        write_hex(folder / "count.hex", 32, [len(steps), len(early)])
        print(f"{name:20s} steps {len(steps)}  intermediate ties {counts['intermediate_ties']}  "
              f"final ties {counts['final_ties']}  best-state ties {counts['best_ties']}  "
              f"largest spread {counts['spread']}")
        mismatches = model_mismatches(pairs, steps, early)
        if mismatches is None:
            print(f"{name:20s} reference model not found, not compared")
        elif mismatches:
            print(f"{name:20s} reference model differs on {mismatches} steps")
            status = 1
        else:
            print(f"{name:20s} reference model agrees")
    return status


if __name__ == "__main__":
    sys.exit(main())
