import numpy as np
import pytest

from model.sova_model import PATTERNS, Decoder, ReferenceViterbi, Stream, encode, transmit


def random_stream(rate, pairs, ebn0_db, seed, state=0):
    rng = np.random.default_rng(seed)
    bits = rng.integers(0, 2, pairs)
    frame = np.zeros(pairs, dtype=bool)
    frame[0] = True
    return bits, transmit(bits, PATTERNS[rate], frame, ebn0_db, rng, state)


def short_traces(decoder, reference):
    """The reference's own trace of every block, from the same best state at depth 96."""
    bits = np.zeros(len(decoder.bits), dtype=np.uint8)
    for block in range(1, (len(decoder.bits) + 45) // 50 + 1):
        time = 50 * block + 50
        start = reference.best_state(time)
        assert start == decoder.best_states[10 * block + 9]
        oldest = max(0, 50 * block - 95)
        bits[oldest : 50 * block - 45] = reference.trace(time, start, oldest)[: 50 * block - 45 - oldest]
    return bits


# NOISELESS
@pytest.mark.parametrize("rate, state", [("1/2", 0), ("7/8", 0), ("3/4", 45)])
def test_noiseless_stream_decodes_exactly(rate, state):
    bits, stream = random_stream(rate, 3000, None, 21, state)
    decoder = Decoder(stream)
    reference = ReferenceViterbi(stream.soft, stream.erase).decode()
    assert len(decoder.bits) == 2905
    assert np.array_equal(decoder.bits, reference[: len(decoder.bits)])
    assert np.array_equal(decoder.bits, bits[: len(decoder.bits)])


# The testbench's overrun run expects exactly this of the accepted pairs it sends.
@pytest.mark.parametrize("seed", [51, 52, 53])
def test_saturated_code_word_decodes_with_full_reliability(seed):
    rng = np.random.default_rng(seed)
    pairs = int(rng.integers(1500, 3000))
    bits = rng.integers(0, 2, pairs)
    code = encode(bits)
    stream = Stream(np.where(code, 15, 0).astype(np.uint8), np.zeros(code.shape, dtype=bool), rng.random(pairs) < 0.125)
    decoder = Decoder(stream)
    count = decoder.complete
    assert np.array_equal(decoder.bits[:count], bits[:count])
    assert np.all(decoder.rel[:count] == 63)
    assert not decoder.errors[:count].any()


# NOISY
@pytest.mark.parametrize("rate, ebn0_db, limit", [("1/2", 4.0, 2), ("7/8", 4.0, 60)])
def test_noisy_stream_differs_only_by_trace_depth(rate, ebn0_db, limit):
    bits, stream = random_stream(rate, 20000, ebn0_db, 33)
    decoder = Decoder(stream)
    reference = ReferenceViterbi(stream.soft, stream.erase)
    long = reference.decode()[: len(decoder.bits)]
    short = short_traces(decoder, reference)

    # Every difference from the whole-stream trace must come from a block whose depth-96 trace
    # leaves the long trace, and the decoder must equal that trace bit for bit.
    differences = decoder.bits != long
    assert not np.any(differences & (short == long))
    assert np.array_equal(decoder.bits, short)
    assert differences.sum() <= limit


# METRICS
def saturated_stream(pairs, flip_rate, seed):
    rng = np.random.default_rng(seed)
    code = encode(rng.integers(0, 2, pairs))
    flips = rng.random(code.shape) < flip_rate
    soft = np.where(code ^ flips, 15, 0).astype(np.uint8)
    return Stream(soft, np.zeros(code.shape, dtype=bool), np.zeros(pairs, dtype=bool))


@pytest.mark.parametrize("case", ["noisy", "saturated", "punctured"])
def test_modulo_metrics_match_unbounded_metrics(case):
    if case == "noisy":
        stream = random_stream("1/2", 10000, 1.5, 44)[1]
    elif case == "saturated":
        stream = saturated_stream(10000, 0.06, 45)
    else:
        stream = random_stream("7/8", 10000, 3.0, 46)[1]
    decoder = Decoder(stream)
    reference = ReferenceViterbi(stream.soft, stream.erase)

    spread = reference.metrics.max(axis=1) - reference.metrics.min(axis=1)
    assert spread.max() <= 180
    assert reference.metrics.min(axis=1)[-1] > 2 * 1024
    assert np.array_equal(decoder.metrics, reference.metrics % 1024)
    assert np.array_equal(decoder.decisions, reference.predecessors & 1)
