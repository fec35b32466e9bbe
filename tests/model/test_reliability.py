import numpy as np
import pytest

from model.sova_model import PATTERNS, Decoder, transmit


def random_stream(rate, pairs, ebn0_db, seed):
    rng = np.random.default_rng(seed)
    bits = rng.integers(0, 2, pairs)
    frame = np.zeros(pairs, dtype=bool)
    frame[0] = True
    return bits, transmit(bits, PATTERNS[rate], frame, ebn0_db, rng)


def ml_state(bits, time):
    return sum(int(bits[time - 1 - bit]) << (5 - bit) for bit in range(6))


# DEFINITION
def literal_reliability(bits, decisions, deltas, count):
    rel = [63] * count
    for r in range(count + 31):
        value = int(deltas[r + 6, ml_state(bits, r + 7)])
        competitor = ml_state(bits, r + 6) ^ 1
        for back in range(32):
            if r - back < 0:
                break
            if back:
                competitor = ((competitor << 1) & 63) | int(decisions[r + 6 - back, competitor])
            if r - back < count and competitor & 1 != bits[r - back]:
                rel[r - back] = min(rel[r - back], value)
    return rel


def segment_sweep(bits, decisions, deltas, count):
    """Whole segments of 16 positions, rows a+46 down to a, as the path-compare unit works."""
    rel = [63] * count
    for start in range(0, count - 15, 16):
        traces = []
        for row in range(start + 46, start - 1, -1):
            traces = [(((state << 1) & 63) | int(decisions[row + 6, state]), value, age + 1) for state, value, age in traces if age < 31]
            traces.append((ml_state(bits, row + 6) ^ 1, int(deltas[row + 6, ml_state(bits, row + 7)]), 0))
            if row < start + 16:
                for state, value, _ in traces:
                    if state & 1 != bits[row]:
                        rel[row] = min(rel[row], value)
    return rel


@pytest.mark.parametrize("rate, ebn0_db", [("1/2", 2.0), ("7/8", 4.0)])
def test_reliability_follows_the_definition(rate, ebn0_db):
    _, stream = random_stream(rate, 3000, ebn0_db, 61)
    decoder = Decoder(stream)
    count = decoder.complete
    rel = list(decoder.rel[:count])
    assert rel == literal_reliability(decoder.bits, decoder.decisions, decoder.deltas, count)
    swept = segment_sweep(decoder.bits, decoder.decisions, decoder.deltas, count)
    assert rel[: count // 16 * 16] == swept[: count // 16 * 16]
    assert min(rel) < 10 and len(set(rel)) > 10


# STATISTICS
def test_low_reliability_marks_the_errors():
    bits, stream = random_stream("1/2", 50000, 3.0, 51)
    decoder = Decoder(stream)
    count = decoder.complete
    errors = decoder.bits[:count] != bits[:count]
    rel = decoder.rel[:count]

    # At 3 dB the decoder makes a few tens of errors in 50,000 bits. Most must carry rel <= 10,
    # and bits with rel <= 8 must be wrong at least 100 times as often as bits with rel >= 30.
    assert errors.sum() >= 20
    assert errors[rel <= 10].sum() >= 0.7 * errors.sum()
    low = errors[rel <= 8].mean()
    high = (errors[rel >= 30].sum() + 1) / (rel >= 30).sum()
    assert (rel >= 30).sum() > 0.9 * count
    assert low >= 0.2
    assert low >= 100 * high


@pytest.mark.parametrize("rate, levels", [("1/2", [1.0, 2.0, 3.0, 4.0]), ("7/8", [3.0, 4.0, 5.0, 6.0])])
def test_mean_reliability_grows_with_ebn0(rate, levels):
    means = []
    for ebn0_db in levels:
        _, stream = random_stream(rate, 10000, ebn0_db, 52)
        decoder = Decoder(stream)
        means.append(decoder.rel[: decoder.complete].mean())
    assert all(later > earlier + 1.0 for earlier, later in zip(means, means[1:]))
