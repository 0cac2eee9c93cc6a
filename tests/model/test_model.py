#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_model.py
# Hand-worked checks of the reference model
# -----------------------------------------------------------------------------

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import cloncurry_sova_model as model

# =============================================================================
# Helpers
# =============================================================================


def index(code):
    return model.STATE_INDEX[int(code, 2)]


def decisions(*codes):
    """Decision word with bit 1 for the given states and the fixed bits."""
    value = 0
    for state in range(model.STATES):
        entries = model.PREDECESSORS[state]
        if len(entries) == 1:
            value |= entries[0][0] << state
    for code in codes:
        value |= 1 << index(code)
    return value


def ideal_samples(bits):
    """Noise-free sample pairs of a bit list that starts four bits early."""
    values = []
    for time in range(4, len(bits)):
        window = 0
        for offset in range(4, -1, -1):
            window = (window << 1) | bits[time - offset]
        values.append(model.TARGET_SCALE * model.ideal_value(window))
    return [(values[2 * n], values[2 * n + 1], 0) for n in range(len(values) // 2)]


# =============================================================================
# Worked example of the reliability update
# =============================================================================

def check_worked_example(final_decision_0011):
    """Word 100 with the path at 0011 at time 201, U = 24."""
    detector = model.Detector([])
    older = decisions("1100", "1110", "1111")
    detector.intermediate = [older] * 101
    detector.final = [older] * 101
    detector.difference_intermediate = [[31] * 10 for _ in range(101)]
    detector.difference_final = [[31] * 10 for _ in range(101)]
    detector.intermediate[100] = decisions("0001")
    detector.final[100] = decisions("0011") if final_decision_0011 else decisions()
    detector.difference_final[100][index("0011")] = 5
    detector.difference_intermediate[100][index("0001")] = 7

    path, _ = detector.trace(index("0011"), 100, 80)
    assert path[99] == index("1000")

    competitors = model.start_competitors(path[100], detector.intermediate[100],
                                          detector.final[100],
                                          detector.difference_intermediate[100],
                                          detector.difference_final[100])
    assert competitors == [(index("1100"), 5), (index("0000"), 7)]

    reliability = {word: [31, 31] for word in range(80, 101)}
    for state, difference in competitors:
        detector.trace_competitor(state, difference, 100, 12, 0, path, reliability)

    # a197 from the final competitor, a196 and older from the intermediate one
    assert reliability[98] == [7, 5]
    for word in range(88, 98):
        assert reliability[word] == [7, 7], word
    assert reliability[99] == [31, 31]
    assert reliability[100] == [31, 31]
    assert reliability[87] == [31, 31]


def test_worked_example():
    check_worked_example(final_decision_0011=0)


def test_worked_example_rejects_wrong_decision():
    try:
        check_worked_example(final_decision_0011=1)
    except AssertionError:
        return
    raise AssertionError("wrong final decision was accepted")


# =============================================================================
# Branch metrics and add-compare-select
# =============================================================================

def test_branch_metric_saturation():
    assert model.branch_metric(0, 0) == 0
    assert model.branch_metric(44, 0) == 60
    assert model.branch_metric(45, 0) == 63
    assert model.branch_metric(-46, 0) == 63
    assert model.branch_metric(-128, 8) == 63
    assert model.branch_metric(127, 8) == 7
    assert model.branch_metric(-128, -8) == 8


def test_equal_candidates_take_oldest_bit_zero():
    metrics, decided, differences = model.radix2_step([0] * 10, {level: 0 for level in range(-8, 9, 2)})
    assert decided == decisions()
    for state in range(model.STATES):
        assert differences[state] == (31 if model.SINGLE_PREDECESSOR[state] else 0)
    assert metrics == [0] * 10


def test_modulo_compare_and_difference():
    zero = {level: 0 for level in range(-8, 9, 2)}
    metrics = [0] * 10
    metrics[index("0000")] = 4095
    metrics[index("1000")] = 2
    new, decided, differences = model.radix2_step(metrics, zero)
    assert (decided >> index("0000")) & 1 == 0
    assert new[index("0000")] == 4095
    assert differences[index("0000")] == 3

    metrics[index("0000")] = 2
    metrics[index("1000")] = 4095
    new, decided, differences = model.radix2_step(metrics, zero)
    assert (decided >> index("0000")) & 1 == 1
    assert differences[index("0000")] == 3

    metrics[index("1000")] = 42
    _, _, differences = model.radix2_step(metrics, zero)
    assert differences[index("0000")] == 31


def test_best_state_ties_to_lowest_index():
    assert model.best_state([5] * 10) == 0
    assert model.best_state([9, 9, 9, 4, 9, 9, 9, 4, 9, 9]) == 3
    assert model.best_state([4090, 3, 4095, 9, 9, 9, 9, 9, 9, 9]) == 0


def test_noise_free_stream_decodes_exactly():
    pattern = [0, 0, 1, 1, 1, 0, 0, 0, 0, 1, 1, 0, 0, 1, 1, 1, 1, 1, 0, 0, 0]
    bits = (pattern * 400)[:4 + 2 * 3000]
    result = model.run_stream(ideal_samples(bits), window=24)
    for step, pair in enumerate(result["early"]):
        assert pair == (bits[4 + 2 * step], bits[5 + 2 * step]), step
    segments = result["decoded_limit"] // 244
    assert segments == 11
    for segment in range(segments):
        for step, pair, reliability in result["detector"].decode_segment(segment, 24):
            assert pair == (bits[4 + 2 * step], bits[5 + 2 * step]), step
            assert reliability == (31, 31), step


# =============================================================================
# Parity postprocessor
# =============================================================================

def test_syndrome_weights():
    assert model.POSITION_WEIGHT[127] == 0b0001
    assert model.POSITION_WEIGHT[124] == 0b1000
    assert model.POSITION_WEIGHT[123] == 0b0011
    assert model.POSITION_WEIGHT[112] == 0b0001
    bits = [0] * 128
    for position in (123, 126, 127):
        bits[position] = 1
    assert model.syndrome(bits) == 0


def flip_case(reliability_of, syndrome_position=123):
    bits = [0] * 128
    bits[syndrome_position] = 1
    reliabilities = [31] * 128
    for position, value in reliability_of.items():
        reliabilities[position] = value
    return bits, reliabilities


def test_flip_set_prefers_smaller_set_on_equal_cost():
    bits, reliabilities = flip_case({123: 4, 126: 2, 127: 2})
    assert model.choose_flip_set(bits, reliabilities, 3) == [123]
    bits, reliabilities = flip_case({123: 5, 126: 2, 127: 2})
    assert model.choose_flip_set(bits, reliabilities, 3) == [126, 127]


def test_flip_set_ties_by_ranks():
    # {126, 127} has ranks (0, 3), {117, 125} has ranks (1, 2), both cost 4
    assert model.POSITION_WEIGHT[117] ^ model.POSITION_WEIGHT[125] == 0b0011
    bits, reliabilities = flip_case({126: 1, 117: 2, 125: 2, 127: 3})
    assert model.choose_flip_set(bits, reliabilities, 3) == [126, 127]


def test_flip_set_limits():
    # every list entry has weight 1, so a syndrome of 3 is out of reach
    weak = {127 - 15 * k: k + 1 for k in range(8)}
    bits, reliabilities = flip_case(weak)
    assert model.choose_flip_set(bits, reliabilities, 3) is None
    bits, reliabilities = flip_case(weak, syndrome_position=127)
    assert model.choose_flip_set(bits, reliabilities, 1) == [127]
    assert model.choose_flip_set(bits, reliabilities, 0) is None
    assert model.choose_flip_set([0] * 128, reliabilities, 0) == []


# =============================================================================
# Framing
# =============================================================================

def test_framing_restart_and_cut_block():
    marks = [0] * 300
    for step in (5, 20, 84, 100, 164):
        marks[step] = 1
    labels, faults = model.frame(marks, enable_step=10)
    assert labels[5] == (False, 0, False)
    assert labels[20] == (True, 0, False)
    assert labels[84] == (True, 0, False)
    assert labels[99] == (True, 15, False)
    assert labels[100] == (True, 0, True)
    assert labels[164] == (True, 0, False)
    assert labels[228] == (True, 0, False)
    assert faults == 1
    blocks, open_start = model.cut_blocks(labels)
    assert blocks == [(20, 64, True), (84, 16, False), (100, 64, True), (164, 64, True),
                      (228, 64, True)]
    assert open_start == 292


def test_cut_block_is_failed_in_stream():
    stimulus = [(0, 0, 0)] * 3000
    for step in (1000, 1064, 1100):
        stimulus[step] = (0, 0, 1)
    result = model.run_stream(stimulus, window=24)
    assert result["decoded_limit"] == 11 * 244
    assert result["sync_faults"] == 1
    blocks = result["blocks"]
    assert len(blocks) == 26
    assert (blocks[1]["length"], blocks[1]["failed"], blocks[1]["corrected"]) == (36, True, False)
    outputs = result["decoded"]
    assert outputs[64]["step"] == 1064 and outputs[64]["block_start"]
    assert all(output["failed"] for output in outputs[64:100])
    assert outputs[100]["step"] == 1100 and outputs[100]["block_start"]
    assert outputs[-1]["step"] == 1100 + 24 * 64 - 1


def test_segment_length():
    assert model.segment_steps(24) == 244
    assert model.segment_steps(32) == 240
    for window in (14, 18, 36):
        try:
            model.segment_steps(window)
        except ValueError:
            continue
        raise AssertionError(window)


# =============================================================================
# Runner
# =============================================================================

def main():
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("PASS", name)
        except AssertionError as error:
            failed += 1
            print("FAIL", name, error)
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
