import numpy as np

from model.sova_model import PATTERNS, Decoder, pattern_mismatch, transmit


def marks(pairs, positions):
    frame = np.zeros(pairs, dtype=bool)
    frame[positions] = True
    return frame


# MONITOR
def test_monitor_counts_injected_errors():
    rng = np.random.default_rng(71)
    pattern = PATTERNS["3/4"]
    bits = rng.integers(0, 2, 4000)
    stream = transmit(bits, pattern, marks(4000, list(range(0, 4000, 72))), None, rng)

    # One flipped code bit every 37 pairs from pair 3 on, both bits of some pairs that send two.
    # Values at erased places are changed too and must not count.
    injected = np.zeros(stream.erase.shape, dtype=bool)
    for pair in range(3, 4000, 37):
        sent = np.flatnonzero(~stream.erase[pair])
        chosen = sent if len(sent) == 2 and rng.random() < 0.5 else [rng.choice(sent)]
        injected[pair, chosen] = True
    stream.soft[injected] = 15 - stream.soft[injected]
    stream.soft[stream.erase] = rng.integers(0, 16, stream.erase.sum())

    decoder = Decoder(stream)
    count = decoder.complete
    expected = injected[:count].copy()
    expected[:6] = False
    assert np.array_equal(decoder.bits[:count], bits[:count])
    assert np.array_equal(decoder.errors[:count].astype(bool), expected)
    assert expected.sum() > 100 and (expected.sum(axis=1) == 2).sum() >= 5


def test_monitor_is_quiet_on_a_clean_stream():
    rng = np.random.default_rng(72)
    bits = rng.integers(0, 2, 2000)
    stream = transmit(bits, PATTERNS["7/8"], marks(2000, [0]), None, rng)
    decoder = Decoder(stream)
    assert not decoder.errors.any()


# PATTERN CHECK
def test_pattern_check_counts_corrupted_pairs():
    rng = np.random.default_rng(73)
    pattern = PATTERNS["5/6"]
    frame = marks(3000, [40, 333, 334, 1000, 1001, 1777])
    stream = transmit(rng.integers(0, 2, 3000), pattern, frame, 3.0, rng)
    assert not pattern_mismatch(stream, pattern).any()

    # Pairs before the first frame mark are not checked, and a pair with both flags wrong
    # counts once.
    before = rng.choice(40, 5, replace=False)
    after = np.sort(rng.choice(np.arange(40, 3000), 25, replace=False))
    for pair in np.concatenate([before, after]):
        columns = [0, 1] if pair % 3 == 0 else [int(rng.integers(0, 2))]
        stream.erase[pair, columns] = ~stream.erase[pair, columns]
    assert list(np.flatnonzero(pattern_mismatch(stream, pattern))) == list(after)


def test_pattern_check_restarts_at_every_mark():
    # The stream restarts its pattern only at pair 0, the check also at pair 101, and 101 is
    # 2 modulo 3, so every pair from 101 on is out of step. All three 3/4 positions differ.
    rng = np.random.default_rng(74)
    pattern = PATTERNS["3/4"]
    stream = transmit(rng.integers(0, 2, 600), pattern, marks(600, [0]), None, rng)
    stream.frame = marks(600, [0, 101])
    assert list(np.flatnonzero(pattern_mismatch(stream, pattern))) == list(range(101, 600))
