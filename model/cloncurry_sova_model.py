# -----------------------------------------------------------------------------
# cloncurry_sova_model.py
# Bit-exact stream model of the detector and postprocessor
# -----------------------------------------------------------------------------

# =============================================================================
# Constants
# =============================================================================

STATES          = 10
STATE_CODE      = (0b0000, 0b0001, 0b0011, 0b0110, 0b0111,
                   0b1000, 0b1001, 0b1100, 0b1110, 0b1111)
STATE_INDEX     = {code: index for index, code in enumerate(STATE_CODE)}
METRIC_MODULO   = 4096
METRIC_HALF     = 2048
BRANCH_MAX      = 63
DIFFERENCE_MAX  = 31
TARGET_SCALE    = 14
BLOCK_STEPS     = 64
BLOCK_BITS      = 128
TRAINING_STEPS  = 128
LIST_LENGTH     = 8
MAX_FLIPS_RESET = 3
# Equal to U in rtl/cloncurry_sova_pkg.sv; the testbench checks that the
# generated cases agree with the design.
DEFAULT_U       = 32


def segment_steps(window):
    if window % 4 != 0 or not 16 <= window <= 32:
        raise ValueError("U must be a multiple of 4 from 16 to 32")
    return 256 - window // 2


# =============================================================================
# Trellis
# =============================================================================

def ideal_value(bits5):
    """Ideal sample y_t of the five bits a_{t-4}..a_t (a_{t-4} at bit 4)."""
    weights = (1, 2, 2, 2, 1)
    total = 0
    for position, weight in enumerate(weights):
        bit = (bits5 >> (4 - position)) & 1
        total += weight * (2 * bit - 1)
    return total


def predecessor(state, decision):
    """State index at t-1 whose oldest bit is the decision, or None."""
    code = (decision << 3) | (STATE_CODE[state] >> 1)
    return STATE_INDEX.get(code)


# Per state: tuple of (oldest bit, predecessor index, ideal value)
PREDECESSORS = []
for _state in range(STATES):
    _entries = []
    for _bit in (0, 1):
        _previous = predecessor(_state, _bit)
        if _previous is not None:
            _window = (STATE_CODE[_previous] << 1) | (STATE_CODE[_state] & 1)
            _entries.append((_bit, _previous, ideal_value(_window)))
    PREDECESSORS.append(tuple(_entries))
PREDECESSORS = tuple(PREDECESSORS)

SINGLE_PREDECESSOR = tuple(len(entries) == 1 for entries in PREDECESSORS)
IDEAL_LEVELS       = tuple(range(-8, 9, 2))


# =============================================================================
# Branch metrics and metric arithmetic
# =============================================================================

def branch_metric(sample, level):
    error = sample - TARGET_SCALE * level
    return min(BRANCH_MAX, (error * error) // 32)


def branch_table(sample):
    return {level: branch_metric(sample, level) for level in IDEAL_LEVELS}


def metric_less(first, second):
    return (first - second) % METRIC_MODULO >= METRIC_HALF


def signed_difference(first, second):
    value = (first - second) % METRIC_MODULO
    if value >= METRIC_HALF:
        value -= METRIC_MODULO
    return value


def best_state(metrics):
    best = 0
    for state in range(1, STATES):
        if metric_less(metrics[state], metrics[best]):
            best = state
    return best


def radix2_step(metrics, branches):
    """One radix-2 step: new metrics, decision bits and differences."""
    new_metrics = [0] * STATES
    decisions = 0
    differences = [DIFFERENCE_MAX] * STATES
    for state in range(STATES):
        entries = PREDECESSORS[state]
        if len(entries) == 1:
            bit, previous, level = entries[0]
            new_metrics[state] = (metrics[previous] + branches[level]) % METRIC_MODULO
            decisions |= bit << state
            continue
        candidate = [0, 0]
        for bit, previous, level in entries:
            candidate[bit] = (metrics[previous] + branches[level]) % METRIC_MODULO
        if metric_less(candidate[1], candidate[0]):
            new_metrics[state] = candidate[1]
            decisions |= 1 << state
        else:
            new_metrics[state] = candidate[0]
        differences[state] = min(DIFFERENCE_MAX, abs(signed_difference(candidate[0], candidate[1])))
    return new_metrics, decisions, differences


# =============================================================================
# Traceback
# =============================================================================

def step_back(state, decisions):
    """Follow a stored radix-2 decision from a state to its predecessor."""
    return predecessor(state, (decisions >> state) & 1)


def trace_word(state, intermediate, final):
    """From the state at time 2n+1 to the states at 2n and 2n-1."""
    middle = step_back(state, final)
    return middle, step_back(middle, intermediate)


def word_bits(state):
    """Bits a_{2n} and a_{2n+1} held by the state at time 2n+1."""
    code = STATE_CODE[state]
    return (code >> 1) & 1, code & 1


def start_competitors(state, intermediate, final, difference_intermediate, difference_final):
    """Competitors of one path word, each as (state at 2n-1, difference)."""
    middle, _ = trace_word(state, intermediate, final)
    competitors = []
    if not SINGLE_PREDECESSOR[state]:
        other = predecessor(state, 1 - ((final >> state) & 1))
        entry = step_back(other, intermediate)
        competitors.append((entry, difference_final[state]))
    if not SINGLE_PREDECESSOR[middle]:
        other = predecessor(middle, 1 - ((intermediate >> middle) & 1))
        competitors.append((other, difference_intermediate[middle]))
    return competitors


# =============================================================================
# Detector
# =============================================================================

class Detector:
    """Add-compare-select over the whole stream, with the stored words."""

    def __init__(self, samples):
        metrics = [0] * STATES
        self.intermediate = []
        self.final = []
        self.difference_intermediate = []
        self.difference_final = []
        self.best = []
        for sample_0, sample_1 in samples:
            middle, decision_i, difference_i = radix2_step(metrics, branch_table(sample_0))
            metrics, decision_f, difference_f = radix2_step(middle, branch_table(sample_1))
            self.intermediate.append(decision_i)
            self.final.append(decision_f)
            self.difference_intermediate.append(difference_i)
            self.difference_final.append(difference_f)
            self.best.append(best_state(metrics))
        self.steps = len(samples)

    def trace(self, state, newest, oldest):
        """States at time 2n+1 for words newest down to oldest, from a state at 2*newest+1."""
        states = {}
        for word in range(newest, oldest - 1, -1):
            states[word] = state
            _, state = trace_word(state, self.intermediate[word], self.final[word])
        return states, state

    def early_bits(self):
        """Early bits of every step n with step n+3 in the stream."""
        result = []
        for step in range(self.steps - 3):
            state = self.best[step + 3]
            for word in (step + 3, step + 2, step + 1):
                _, state = trace_word(state, self.intermediate[word], self.final[word])
            result.append(word_bits(state))
        return result

    def start_state(self, last_copied):
        """Training: state at time 2W+1 on the best path at step W+128."""
        newest = last_copied + TRAINING_STEPS
        _, state = self.trace(self.best[newest], newest, last_copied + 1)
        return state

    def decode_segment(self, segment, window):
        """Bits and reliabilities of the steps of one segment."""
        length = segment_steps(window)
        half = window // 2
        first = segment * length
        last_copied = (segment + 1) * length + half - 1
        start = self.start_state(last_copied)
        path, _ = self.trace(start, last_copied, first)

        reliability = {word: [DIFFERENCE_MAX, DIFFERENCE_MAX] for word in range(first, first + length)}
        for word in range(last_copied, first, -1):
            competitors = start_competitors(path[word], self.intermediate[word], self.final[word],
                                            self.difference_intermediate[word],
                                            self.difference_final[word])
            for state, difference in competitors:
                self.trace_competitor(state, difference, word, half, first, path, reliability)

        decoded = []
        for word in range(first, first + length):
            bit_0, bit_1 = word_bits(path[word])
            decoded.append((word, (bit_0, bit_1), tuple(reliability[word])))
        return decoded

    def trace_competitor(self, state, difference, word, half, first, path, reliability):
        oldest = max(word - half, first)
        for older in range(word - 1, oldest - 1, -1):
            if state == path[older]:
                return
            path_bits = word_bits(path[older])
            competitor_bits = word_bits(state)
            if older in reliability:
                for j in (0, 1):
                    if path_bits[j] != competitor_bits[j] and difference < reliability[older][j]:
                        reliability[older][j] = difference
            _, state = trace_word(state, self.intermediate[older], self.final[older])


# =============================================================================
# Framing
# =============================================================================

def frame(sync_marks, enable_step=0):
    """Per step (framed, position, restart) and the sync fault count."""
    labels = []
    faults = 0
    framed = False
    position = 0
    for step, mark in enumerate(sync_marks):
        accepted = mark and step >= enable_step
        restart = False
        if framed:
            position = (position + 1) % BLOCK_STEPS
            if accepted and position != 0:
                position = 0
                restart = True
                faults += 1
        elif accepted:
            framed = True
            position = 0
        labels.append((framed, position, restart))
    return labels, faults


def cut_blocks(labels):
    """Blocks as (first step, length, full) from the framing labels."""
    blocks = []
    start = None
    for step, (framed, position, restart) in enumerate(labels):
        if not framed:
            continue
        if position == 0:
            if start is not None:
                blocks.append((start, step - start, False))
            start = step
        if position == BLOCK_STEPS - 1:
            blocks.append((start, step - start + 1, True))
            start = None
    return blocks, start


# =============================================================================
# Parity postprocessor
# =============================================================================

def position_weight(position):
    """x^(127-p) mod x^4+x+1 as a 4-bit value."""
    value = 1
    for _ in range(BLOCK_BITS - 1 - position):
        value <<= 1
        if value & 0x10:
            value ^= 0b10011
    return value


POSITION_WEIGHT = tuple(position_weight(p) for p in range(BLOCK_BITS))


def syndrome(bits):
    value = 0
    for position, bit in enumerate(bits):
        if bit:
            value ^= POSITION_WEIGHT[position]
    return value


def _rank_sets(largest):
    sets = []
    for size in range(1, largest + 1):
        sets.extend(_combinations(LIST_LENGTH, size))
    return sets


def _combinations(count, size, start=0):
    if size == 0:
        return [()]
    result = []
    for first in range(start, count - size + 1):
        for rest in _combinations(count, size - 1, first + 1):
            result.append((first,) + rest)
    return result


FLIP_SETS = {largest: _rank_sets(largest) for largest in range(MAX_FLIPS_RESET + 1)}


def least_reliable(reliabilities):
    """Block positions of the eight smallest (reliability, position) pairs."""
    pairs = sorted((value, position) for position, value in enumerate(reliabilities))
    return [position for _, position in pairs[:LIST_LENGTH]]


def choose_flip_set(bits, reliabilities, max_flips):
    """Positions to invert, or None when the block fails; [] when clean."""
    remainder = syndrome(bits)
    if remainder == 0:
        return []
    if max_flips == 0:
        return None
    entries = least_reliable(reliabilities)
    best_key = None
    best_positions = None
    for ranks in FLIP_SETS[max_flips]:
        if len(ranks) > len(entries):
            continue
        weight = 0
        cost = 0
        for rank in ranks:
            weight ^= POSITION_WEIGHT[entries[rank]]
            cost += reliabilities[entries[rank]]
        if weight != remainder:
            continue
        key = (cost, len(ranks), ranks)
        if best_key is None or key < best_key:
            best_key = key
            best_positions = [entries[rank] for rank in ranks]
    return best_positions


def correct_block(steps, max_flips):
    """steps: list of ((bit_0, bit_1), (rel_0, rel_1)) of one full block."""
    bits = []
    reliabilities = []
    for pair, rel in steps:
        bits.extend(pair)
        reliabilities.extend(rel)
    flips = choose_flip_set(bits, reliabilities, max_flips)
    if flips is None:
        return bits, False, True
    for position in flips:
        bits[position] ^= 1
    return bits, bool(flips), False


# =============================================================================
# Stream
# =============================================================================

def run_stream(stimulus, window=DEFAULT_U, max_flips=MAX_FLIPS_RESET,
               max_flips_changes=None, framing_enable_step=0):
    """Expected early bits, decoded outputs, blocks and totals of one stream.

    stimulus holds (sample_0, sample_1, sync) per step from step 0.
    max_flips_changes maps a block index (forward order) to the value used
    from that block on. Only results that the stimulus determines are given.
    """
    steps = len(stimulus)
    detector = Detector([(s0, s1) for s0, s1, _ in stimulus])
    early = detector.early_bits()

    # decoded segments
    length = segment_steps(window)
    half = window // 2
    decoded = {}
    segment = 0
    while (segment + 1) * length + half - 1 + TRAINING_STEPS < steps:
        for word, pair, rel in detector.decode_segment(segment, window):
            decoded[word] = (pair, rel)
        segment += 1
    decoded_limit = segment * length

    # blocks in forward order
    labels, faults = frame([sync for _, _, sync in stimulus], framing_enable_step)
    blocks, _ = cut_blocks(labels)
    changes = max_flips_changes or {}
    flips_in_use = max_flips
    outputs = []
    block_records = []
    totals = {"blocks": 0, "corrected": 0, "failed": 0}
    for index, (first, count, full) in enumerate(blocks):
        if first + count > decoded_limit:
            break
        flips_in_use = changes.get(index, flips_in_use)
        steps_of_block = [decoded[first + offset] for offset in range(count)]
        if full:
            bits, corrected, failed = correct_block(steps_of_block, flips_in_use)
        else:
            bits = [bit for pair, _ in steps_of_block for bit in pair]
            corrected, failed = False, True
        totals["blocks"] += 1
        totals["corrected"] += int(corrected)
        totals["failed"] += int(failed)
        block_records.append({"first_output": len(outputs), "length": count,
                              "corrected": corrected, "failed": failed,
                              "corrected_total": totals["corrected"],
                              "failed_total": totals["failed"],
                              "max_flips": flips_in_use})
        for offset in range(count):
            step = first + offset
            outputs.append({"step": step,
                            "bits": (bits[2 * offset], bits[2 * offset + 1]),
                            "reliability": steps_of_block[offset][1],
                            "block_start": offset == 0,
                            "corrected": corrected,
                            "failed": failed})

    return {"steps": steps, "early": early, "decoded": outputs, "blocks": block_records,
            "totals": totals, "sync_faults": faults, "labels": labels,
            "decoded_limit": decoded_limit, "detector": detector}
