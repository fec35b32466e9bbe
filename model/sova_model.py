from dataclasses import dataclass
from typing import NamedTuple

import numpy as np

# CODE AND TRELLIS
STATES = 64
GENERATOR0 = 0o171
GENERATOR1 = 0o133
SOFT_MAX = 15
METRIC_MODULUS = 1024
DELTA_MAX = 63
REL_MAX = 63

# SCHEDULE
ITERATION_STEPS = 5
BLOCK_ITERATIONS = 10
TRACE_ITERATIONS = 19           # partial paths read before the first decoded iteration
WINDOW = 32
MEMORY = 6                      # state bits, so step r+6 decides bit r


def parity(value):
    return bin(value).count("1") & 1


def next_state(state, bit):
    return (bit << 5) | (state >> 1)


def code_bits(state, bit):
    register = (bit << 6) | state
    return parity(register & GENERATOR0), parity(register & GENERATOR1)


def encode(bits, state=0):
    code = np.zeros((len(bits), 2), dtype=np.uint8)
    for k, bit in enumerate(bits):
        code[k] = code_bits(state, int(bit))
        state = next_state(state, int(bit))
    return code


# PUNCTURING
@dataclass(frozen=True)
class Pattern:
    period: int
    x: int                      # bit i set: c0 of position i is transmitted
    y: int                      # bit i set: c1 of position i is transmitted

    @classmethod
    def from_strings(cls, x, y):
        return cls(len(x), sum(int(c) << i for i, c in enumerate(x)), sum(int(c) << i for i, c in enumerate(y)))

    @property
    def rate(self):
        return self.period / (bin(self.x).count("1") + bin(self.y).count("1"))

    def transmit_mask(self, positions):
        positions = np.asarray(positions)
        return np.stack([(self.x >> positions) & 1, (self.y >> positions) & 1], axis=1).astype(bool)


PATTERNS = {
    "1/2": Pattern.from_strings("1", "1"),
    "2/3": Pattern.from_strings("10", "11"),
    "3/4": Pattern.from_strings("101", "110"),
    "5/6": Pattern.from_strings("10101", "11010"),
    "7/8": Pattern.from_strings("1000101", "1111010"),
}


def pattern_positions(frame, period):
    """Position counter that restarts at every frame mark; pairs before the first mark count from 0."""
    positions = np.zeros(len(frame), dtype=np.int64)
    position = 0
    for k, mark in enumerate(frame):
        if mark:
            position = 0
        positions[k] = position
        position = (position + 1) % period
    return positions


def puncture(code, pattern, frame):
    """Return the transmit mask (pairs x 2) and the transmitted code bits in channel order."""
    mask = pattern.transmit_mask(pattern_positions(frame, pattern.period))
    return mask, np.asarray(code)[mask]


def depuncture(values, mask, fill):
    """Put channel values back into pairs; punctured places are erased and hold the fill values."""
    soft = np.array(fill, dtype=np.uint8).reshape(mask.shape)
    soft[mask] = values
    return soft, ~mask


# CHANNEL
def noise_sigma(ebn0_db, rate):
    return np.sqrt(1.0 / (2.0 * rate * 10.0 ** (ebn0_db / 10.0)))


def quantise(y):
    return np.clip(np.floor(7.5 * (1.0 - np.asarray(y)) + 0.5), 0, SOFT_MAX).astype(np.uint8)


def channel(bits, ebn0_db, rate, rng):
    """BPSK over AWGN (code bit 0 sent as +1), quantised to 4-bit soft values."""
    x = 1.0 - 2.0 * np.asarray(bits, dtype=np.float64)
    return quantise(x + noise_sigma(ebn0_db, rate) * rng.standard_normal(x.shape))


# STREAM
@dataclass
class Stream:
    soft: np.ndarray            # pairs x 2, 0..15
    erase: np.ndarray           # pairs x 2, bool
    frame: np.ndarray           # pairs, bool

    def __len__(self):
        return len(self.frame)


def transmit(bits, pattern, frame, ebn0_db, rng, state=0):
    """Encode, puncture, send (noiseless when ebn0_db is None) and depuncture with random fill."""
    mask, sent = puncture(encode(bits, state), pattern, frame)
    if ebn0_db is None:
        values = quantise(1.0 - 2.0 * sent)
    else:
        values = channel(sent, ebn0_db, pattern.rate, rng)
    soft, erase = depuncture(values, mask, rng.integers(0, SOFT_MAX + 1, mask.shape))
    return Stream(soft, erase, np.asarray(frame, dtype=bool))


def pattern_mismatch(stream, pattern):
    """Per pair: the erasure flags differ from the pattern, counted from the first frame mark on."""
    expected = ~pattern.transmit_mask(pattern_positions(stream.frame, pattern.period))
    armed = np.cumsum(stream.frame) > 0
    return armed & np.any(stream.erase != expected, axis=1)


# DECODER TABLES
STATE_INDEX = np.arange(STATES)
PREDECESSOR0 = (2 * STATE_INDEX) & (STATES - 1)
PREDECESSOR1 = PREDECESSOR0 | 1
INPUT_BIT = STATE_INDEX >> 5
BRANCH_CODE0 = np.array([2 * a + b for a, b in (code_bits(int(p), int(u)) for p, u in zip(PREDECESSOR0, INPUT_BIT))])
BRANCH_CODE1 = np.array([2 * a + b for a, b in (code_bits(int(p), int(u)) for p, u in zip(PREDECESSOR1, INPUT_BIT))])
PARITY = np.array([parity(value) for value in range(128)], dtype=np.uint8)


def signed10(value):
    value = np.asarray(value) & (METRIC_MODULUS - 1)
    return np.where(value >= METRIC_MODULUS // 2, value - METRIC_MODULUS, value)


def compare(x0, x1):
    """Decision (1 when x1 is strictly smaller, modulo 1024) and saturated metric difference."""
    difference = signed10(np.asarray(x1) - np.asarray(x0))
    return (difference < 0).astype(np.uint8), np.minimum(np.abs(difference), DELTA_MAX).astype(np.uint8)


def branch_metrics(stream):
    """Branch metric of every pair for the four code words c0 c1 = 00, 01, 10, 11."""
    soft = stream.soft.astype(np.int64)
    distance_to_0 = np.where(stream.erase, 0, soft)
    distance_to_1 = np.where(stream.erase, 0, SOFT_MAX - soft)
    metrics = np.empty((len(stream), 4), dtype=np.int64)
    for word in range(4):
        c0, c1 = word >> 1, word & 1
        metrics[:, word] = (distance_to_1 if c0 else distance_to_0)[:, 0] + (distance_to_1 if c1 else distance_to_0)[:, 1]
    return metrics


def ml_states(bits, times):
    """m_t = {u_t-1 .. u_t-6} for every t in times (t >= 6)."""
    times = np.asarray(times)
    states = np.zeros(len(times), dtype=np.int64)
    for bit in range(MEMORY):
        states |= bits[times - 1 - bit].astype(np.int64) << (5 - bit)
    return states


# ACS
def add_compare_select(branch):
    """Metrics (steps+1 rows), decisions and metric differences of every step."""
    steps = len(branch)
    branch0 = branch[:, BRANCH_CODE0]
    branch1 = branch[:, BRANCH_CODE1]
    metrics = np.zeros((steps + 1, STATES), dtype=np.int64)
    decisions = np.zeros((steps, STATES), dtype=np.uint8)
    deltas = np.zeros((steps, STATES), dtype=np.uint8)
    metric = metrics[0]
    for t in range(steps):
        x0 = (metric[PREDECESSOR0] + branch0[t]) & (METRIC_MODULUS - 1)
        x1 = (metric[PREDECESSOR1] + branch1[t]) & (METRIC_MODULUS - 1)
        decisions[t], deltas[t] = compare(x0, x1)
        metric = np.where(decisions[t], x1, x0)
        metrics[t + 1] = metric
    return metrics, decisions, deltas


# REGISTER EXCHANGE
def register_exchange(decisions):
    """Partial path of every state at the end of every complete iteration, newest decision in bit 4."""
    iterations = len(decisions) // ITERATION_STEPS
    decisions = decisions[: iterations * ITERATION_STEPS].reshape(iterations, ITERATION_STEPS, STATES)
    paths = np.zeros((iterations, STATES), dtype=np.int64)
    for step in range(ITERATION_STEPS):
        decision = decisions[:, step, :].astype(np.int64)
        predecessor = PREDECESSOR0[None, :] | decision
        paths = (decision << step) | np.take_along_axis(paths, predecessor, axis=1)
    return paths


def best_states(metrics):
    """Lowest-index state of smallest metric in every row, under the modulo compare."""
    # Metrics relative to state 0 order exactly as the modulo compare does while the spread
    # stays below 512, and argmin returns the lowest index among equal metrics.
    metrics = np.atleast_2d(metrics)
    return np.argmin(signed10(metrics - metrics[:, :1]), axis=1)


# TRACE-BACK
def trace_back(partial_paths, best):
    """Hard decisions u_0 .. u_50q-46 of blocks 1 .. q, the last block whose iteration is in."""
    blocks = max(0, (len(partial_paths) - BLOCK_ITERATIONS) // BLOCK_ITERATIONS)
    bits = np.zeros(max(0, BLOCK_ITERATIONS * ITERATION_STEPS * blocks - 45), dtype=np.uint8)
    for block in range(1, blocks + 1):
        newest = BLOCK_ITERATIONS * block + BLOCK_ITERATIONS - 1
        state = int(best[newest])
        for iteration in range(newest, newest - TRACE_ITERATIONS, -1):
            state = ((state & 1) << 5) | int(partial_paths[iteration, state])
        for iteration in range(newest - TRACE_ITERATIONS, newest - TRACE_ITERATIONS - BLOCK_ITERATIONS, -1):
            for offset in range(ITERATION_STEPS):
                bits[ITERATION_STEPS * iteration + offset] = (state >> (offset + 1)) & 1
            if iteration == 0:
                break
            state = ((state & 1) << 5) | int(partial_paths[iteration, state])
    return bits


# PATH COMPARE
def reliability(bits, decisions, deltas):
    """rel_j for every decoded bit; final only for j up to 37 bits before the last decoded bit."""
    rel = np.full(len(bits), REL_MAX, dtype=np.uint8)
    origin = np.arange(max(0, len(bits) - MEMORY))
    values = deltas[origin + MEMORY, ml_states(bits, origin + MEMORY + 1)]
    competitor = ml_states(bits, origin + MEMORY) ^ 1
    for back in range(min(WINDOW, len(origin))):
        if back:
            origin, values, competitor = origin[1:], values[1:], competitor[1:]
            competitor = ((competitor << 1) & (STATES - 1)) | decisions[origin + MEMORY - back, competitor]
        position = origin - back
        differs = (competitor & 1) != bits[position]
        rel[position[differs]] = np.minimum(rel[position[differs]], values[differs])
    return rel


# MONITOR
def monitor(bits, stream):
    """Channel errors of c0 and c1 of every decoded bit k >= 6, 0 below."""
    errors = np.zeros((len(bits), 2), dtype=np.uint8)
    if len(bits) <= MEMORY:
        return errors
    k = np.arange(MEMORY, len(bits))
    register = (bits[k].astype(np.int64) << 6) | ml_states(bits, k)
    expected = np.stack([PARITY[register & GENERATOR0], PARITY[register & GENERATOR1]], axis=1)
    errors[k] = ~stream.erase[k] & ((stream.soft[k] >> 3) != expected)
    return errors


# DECODER
class Output(NamedTuple):
    bit: int
    rel: int
    frame: int
    err0: int
    err1: int


class Decoder:
    def __init__(self, stream):
        self.stream = stream
        self.metrics, self.decisions, self.deltas = add_compare_select(branch_metrics(stream))
        self.partial_paths = register_exchange(self.decisions)
        self.best_states = best_states(self.metrics[ITERATION_STEPS::ITERATION_STEPS][: len(self.partial_paths)])
        self.bits = trace_back(self.partial_paths, self.best_states)
        self.rel = reliability(self.bits, self.decisions, self.deltas)
        self.errors = monitor(self.bits, stream)

        # rel_j needs u up to j+37, so the last 37 decoded bits are not yet final.
        self.complete = max(0, len(self.bits) - (WINDOW - 1) - MEMORY)

    def outputs(self):
        return [
            Output(int(self.bits[k]), int(self.rel[k]), int(self.stream.frame[k]), int(self.errors[k, 0]), int(self.errors[k, 1]))
            for k in range(self.complete)
        ]


def decode(stream):
    """Every output position that is final for this stream: (bit, rel, frame, err0, err1)."""
    return Decoder(stream).outputs()


# REFERENCE VITERBI
class ReferenceViterbi:
    """Textbook soft-decision Viterbi with unbounded metrics and stored predecessors.

    States are shift-register contents, newest bit first. Ties keep the predecessor whose oldest
    bit is 0, and the best state is the lowest index among equal metrics, as in the decoder.
    """

    TAPS = [[int(c) for c in format(g, "07b")] for g in (0o171, 0o133)]

    def __init__(self, soft, erase):
        soft = np.asarray(soft, dtype=np.int64)
        erase = np.asarray(erase, dtype=bool)
        self.length = len(soft)

        register_of = lambda state, bit: [bit] + [(state >> (5 - i)) & 1 for i in range(6)]
        index_of = lambda register: sum(b << (5 - i) for i, b in enumerate(register[:6]))
        entries = {state: [] for state in range(64)}
        for old in range(64):
            for bit in (0, 1):
                register = register_of(old, bit)
                expected = [sum(t * r for t, r in zip(taps, register)) % 2 for taps in self.TAPS]
                entries[index_of(register)].append((register[6], old, expected))
        sources = np.zeros((64, 2), dtype=np.int64)
        expected = np.zeros((64, 2, 2), dtype=np.int64)
        for state, items in entries.items():
            for slot, (_, old, bits) in enumerate(sorted(items)):
                sources[state, slot] = old
                expected[state, slot] = bits

        cost = np.where(erase[:, None, None, :], 0, np.abs(soft[:, None, None, :] - 15 * expected[None, :, :, :])).sum(axis=3)
        self.metrics = np.zeros((self.length + 1, 64), dtype=np.int64)
        self.predecessors = np.zeros((self.length, 64), dtype=np.int64)
        for t in range(self.length):
            candidates = self.metrics[t][sources] + cost[t]
            take_second = candidates[:, 1] < candidates[:, 0]
            self.metrics[t + 1] = np.where(take_second, candidates[:, 1], candidates[:, 0])
            self.predecessors[t] = np.where(take_second, sources[:, 1], sources[:, 0])

    def best_state(self, time):
        return int(np.argmin(self.metrics[time]))

    def trace(self, time, state, oldest=0):
        """Input bits of steps oldest .. time-1 on the survivor of state at time."""
        bits = np.zeros(time - oldest, dtype=np.uint8)
        for t in range(time - 1, oldest - 1, -1):
            bits[t - oldest] = state >> 5
            state = int(self.predecessors[t, state])
        return bits

    def decode(self):
        return self.trace(self.length, self.best_state(self.length))
