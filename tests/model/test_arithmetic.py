import numpy as np

from model.sova_model import (
    PATTERNS,
    PREDECESSOR0,
    PREDECESSOR1,
    Decoder,
    Stream,
    best_states,
    compare,
    encode,
    next_state,
    puncture,
    quantise,
    register_exchange,
    reliability,
    trace_back,
)


# ENCODER AND TRELLIS
def test_impulse_response_is_the_generators():
    code = encode([1, 0, 0, 0, 0, 0, 0])
    assert "".join(str(c) for c in code[:, 0]) == format(0o171, "07b")
    assert "".join(str(c) for c in code[:, 1]) == format(0o133, "07b")


def test_predecessors_lead_to_the_state():
    for state in range(64):
        assert next_state(int(PREDECESSOR0[state]), state >> 5) == state
        assert next_state(int(PREDECESSOR1[state]), state >> 5) == state
        assert PREDECESSOR0[state] & 1 == 0 and PREDECESSOR1[state] & 1 == 1


# PUNCTURING AND QUANTISER
def test_pattern_masks():
    assert (PATTERNS["7/8"].period, PATTERNS["7/8"].x, PATTERNS["7/8"].y) == (7, 0x51, 0x2F)
    assert (PATTERNS["3/4"].period, PATTERNS["3/4"].x, PATTERNS["3/4"].y) == (3, 0x5, 0x3)
    for name, pattern in PATTERNS.items():
        numerator, denominator = (int(n) for n in name.split("/"))
        pairs = 70 * pattern.period
        frame = np.zeros(pairs, dtype=bool)
        frame[0] = True
        _, sent = puncture(np.zeros((pairs, 2), dtype=np.uint8), pattern, frame)
        assert len(sent) * numerator == pairs * denominator


def test_quantiser_levels():
    assert list(quantise([1.0, -1.0, 0.0, 3.0, -3.0])) == [0, 15, 8, 0, 15]
    assert list(quantise([1.0 - 0.51 / 7.5, 1.0 - 0.49 / 7.5])) == [1, 0]


# COMPARE
def test_tie_takes_p0():
    for value in (0, 5, 511, 512, 1023):
        assert compare(value, value) == (0, 0)


def test_modulo_compare_across_wrap():
    assert compare(1020, 3) == (0, 7)
    assert compare(3, 1020) == (1, 7)
    assert compare(1023, 0) == (0, 1)
    assert compare(0, 1023) == (1, 1)


def test_delta_saturates_at_63():
    assert compare(0, 62) == (0, 62)
    assert compare(0, 63) == (0, 63)
    assert compare(0, 64) == (0, 63)
    assert compare(0, 511) == (0, 63)
    assert compare(100, 0) == (1, 63)
    # -512 is the one difference without a positive twin, so x1 counts as smaller.
    assert compare(0, 512) == (1, 63)


def test_all_erased_stream_ties_everywhere():
    pairs = 300
    stream = Stream(np.full((pairs, 2), 15, dtype=np.uint8), np.ones((pairs, 2), dtype=bool), np.zeros(pairs, dtype=bool))
    decoder = Decoder(stream)
    assert not decoder.metrics.any() and not decoder.decisions.any() and not decoder.deltas.any()
    assert not decoder.best_states.any()
    assert not decoder.bits.any()
    assert decoder.complete > 0 and not decoder.rel[: decoder.complete].any()


# BEST STATE
def test_best_state_lowest_index_and_wrap():
    metrics = np.full(64, 40)
    metrics[[10, 20]] = 3
    assert best_states(metrics)[0] == 10

    metrics = np.arange(64) + 2
    metrics[7] = 1022
    assert best_states(metrics)[0] == 7

    metrics = np.full(64, 1000)
    metrics[50] = 1023
    metrics[60] = 5
    assert best_states(metrics)[0] == 0


# REGISTER EXCHANGE AND TRACE-BACK
def test_partial_path_gives_the_survivor_state_five_steps_back():
    rng = np.random.default_rng(11)
    decisions = rng.integers(0, 2, (200, 64)).astype(np.uint8)
    paths = register_exchange(decisions)
    for iteration in range(len(paths)):
        for state in range(64):
            survivor = state
            for t in range(5 * iteration + 4, 5 * iteration - 1, -1):
                survivor = ((survivor << 1) & 63) | int(decisions[t, survivor])
            assert survivor == ((state & 1) << 5) | int(paths[iteration, state])


def test_block_schedule_lengths():
    for pairs, decoded in [(99, 0), (100, 5), (149, 5), (150, 55), (649, 505), (650, 555)]:
        iterations = pairs // 5
        assert len(trace_back(np.zeros((iterations, 64), dtype=np.int64), np.zeros(iterations, dtype=np.int64))) == decoded


def test_block_decodes_from_its_own_start():
    # Each block starts from its own best state; a trace from state 63 reads only 1s.
    iterations = 30
    paths = np.zeros((iterations, 64), dtype=np.int64)
    paths[:, 63] = 31
    best = np.zeros(iterations, dtype=np.int64)
    best[29] = 63
    bits = trace_back(paths, best)
    assert len(bits) == 55
    assert not bits[:5].any() and bits[5:].all()


# RELIABILITY
def test_rel_saturates_and_takes_the_minimum():
    positions = 120
    bits = np.zeros(positions, dtype=np.uint8)
    decisions = np.zeros((positions, 64), dtype=np.uint8)
    deltas = np.full((positions, 64), 63, dtype=np.uint8)
    assert (reliability(bits, decisions, deltas) == 63).all()

    deltas[20 + 6, 0] = 5
    decisions[45, 1] = 1
    decisions[44, 3] = 1
    deltas[40 + 6, 0] = 9
    rel = reliability(bits, decisions, deltas)
    expected = np.full(positions, 63)
    expected[20] = 5
    expected[38:41] = 9
    assert list(rel) == list(expected)


def test_rel_window_is_32_positions():
    positions = 200
    bits = np.zeros(positions, dtype=np.uint8)
    decisions = np.zeros((positions, 64), dtype=np.uint8)
    decisions[:, [1, 3, 7, 15, 31, 63]] = 1
    deltas = np.full((positions, 64), 63, dtype=np.uint8)
    deltas[100 + 6, 0] = 4
    rel = reliability(bits, decisions, deltas)
    assert list(np.flatnonzero(rel < 63)) == list(range(100 - 31, 101))
    assert (rel[69:101] == 4).all()
