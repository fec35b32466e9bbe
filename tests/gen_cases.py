#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.sova_model import (  # noqa: E402
    PATTERNS,
    SOFT_MAX,
    Decoder,
    Stream,
    encode,
    pattern_mismatch,
    transmit,
)

CASES_DIR = Path(__file__).resolve().parent / "cases"

# NOISY STREAMS, one per standard rate
NOISY = {
    "r12": ("1/2", 2.0),
    "r23": ("2/3", 2.25),
    "r34": ("3/4", 3.0),
    "r56": ("5/6", 3.5),
    "r78": ("7/8", 3.75),
}


def marks_every(pairs, spacing):
    frame = np.zeros(pairs, dtype=bool)
    frame[::spacing] = True
    return frame


def marks_at(pairs, positions):
    frame = np.zeros(pairs, dtype=bool)
    frame[list(positions)] = True
    return frame


def channel_errors(stream, bits, state=0):
    """Code-bit errors on the transmitted places, counted before any flag is corrupted."""
    hard = stream.soft >> 3
    return int(np.sum(~stream.erase & (hard != encode(bits, state))))


# CASES
def clean12():
    rng = np.random.default_rng(1201)
    pattern = PATTERNS["1/2"]
    bits = rng.integers(0, 2, 2000)
    stream = transmit(bits, pattern, marks_at(2000, [0]), None, rng)
    return pattern, bits, stream, channel_errors(stream, bits)


def noisy(name):
    rate, ebn0 = NOISY[name]
    rng = np.random.default_rng(1000 + list(NOISY).index(name))
    pattern = PATTERNS[rate]
    bits = rng.integers(0, 2, 11000)
    stream = transmit(bits, pattern, marks_every(11000, 24 * pattern.period), ebn0, rng)
    return pattern, bits, stream, channel_errors(stream, bits)


def work():
    # The stream is cut from a longer one, so the encoder does not start in state 0.
    rng = np.random.default_rng(4900)
    pattern = PATTERNS["7/8"]
    bits = rng.integers(0, 2, 12500)
    state = int(rng.integers(1, 64))
    stream = transmit(bits, pattern, marks_every(12500, 7 * pattern.period), 4.0, rng, state)
    return pattern, bits, stream, channel_errors(stream, bits, state)


def frames():
    rng = np.random.default_rng(3400)
    pattern = PATTERNS["3/4"]
    bits = rng.integers(0, 2, 3000)
    frame = marks_at(3000, [0, 100, 101, 250, 777, 2001])
    stream = transmit(bits, pattern, frame, 4.0, rng)
    errors = channel_errors(stream, bits)

    # Five flipped erasure flags. Pairs 37 and 2950 lose an erasure, so their fill value is decoded.
    for pair, column in [(37, 0), (101, 1), (640, 0), (1500, 1), (2950, 0)]:
        stream.erase[pair, column] = ~stream.erase[pair, column]
    return pattern, bits, stream, errors


def corrupt():
    rng = np.random.default_rng(1500)
    pattern = PATTERNS["1/2"]
    bits = rng.integers(0, 2, 1500)
    frame = marks_every(1500, 24)
    stream = transmit(bits, pattern, frame, 3.0, rng)
    errors = channel_errors(stream, bits)
    pairs = np.sort(rng.choice(np.arange(1, 1500), 40, replace=False))
    columns = rng.integers(0, 2, 40)
    stream.erase[pairs, columns] = True
    stream.soft[pairs, columns] = rng.integers(0, SOFT_MAX + 1, 40)
    return pattern, bits, stream, errors


def extreme():
    rng = np.random.default_rng(2000)
    pattern = PATTERNS["1/2"]

    # Input sections: zeros, ones, long runs, random, weak random, random
    runs = []
    while sum(len(run) for run in runs) < 600:
        runs.append(np.full(int(rng.integers(10, 80)), rng.integers(0, 2)))
    bits = np.concatenate([
        np.zeros(300, dtype=np.int64),
        np.ones(300, dtype=np.int64),
        np.concatenate(runs)[:600],
        rng.integers(0, 2, 300),
        rng.integers(0, 2, 300),
        rng.integers(0, 2, 200),
    ])
    code = encode(bits)

    # Saturated values with hard errors, a dense burst in the long runs, none in the zeros
    flips = rng.random(code.shape) < 0.03
    flips[:300] = False
    flips[700:760] |= rng.random((60, 2)) < 0.25
    soft = np.where(code ^ flips, SOFT_MAX, 0).astype(np.uint8)

    # Weak stretch: only 7 and 8, so many compares tie
    weak = slice(1500, 1800)
    weak_flips = rng.random(code[weak].shape) < 0.1
    soft[weak] = np.where(code[weak] ^ weak_flips, 8, 7)

    stream = Stream(soft, np.zeros(code.shape, dtype=bool), marks_every(2000, 24))
    return pattern, bits, stream, channel_errors(stream, bits)


CASES = {
    "clean12": clean12,
    **{name: (lambda name=name: noisy(name)) for name in NOISY},
    "work": work,
    "frames": frames,
    "corrupt": corrupt,
    "extreme": extreme,
}


# FILES
def case_words(pattern, bits, stream, channel_errors):
    decoder = Decoder(stream)
    mismatch = pattern_mismatch(stream, pattern)
    soft = stream.soft.astype(np.int64)
    erase = stream.erase.astype(np.int64)
    pairs = (
        (mismatch.astype(np.int64) << 11)
        | (stream.frame.astype(np.int64) << 10)
        | (erase[:, 1] << 9)
        | (erase[:, 0] << 8)
        | (soft[:, 1] << 4)
        | soft[:, 0]
    )

    complete = decoder.complete
    errors = decoder.errors[:complete].astype(np.int64)
    outputs = (
        (errors[:, 1] << 9)
        | (errors[:, 0] << 8)
        | (stream.frame[:complete].astype(np.int64) << 7)
        | (decoder.bits[:complete].astype(np.int64) << 6)
        | decoder.rel[:complete]
    )

    decoder_errors = int(np.sum(decoder.bits[:complete] != bits[:complete]))
    meta = [len(stream), complete, pattern.period, pattern.x, pattern.y, channel_errors, decoder_errors, 0]
    return pairs, outputs, meta


def write_words(path, words, digits):
    path.write_text("".join(f"{int(word):0{digits}x}\n" for word in words))


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases of sova_dec.")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("names", nargs="*", default=list(CASES))
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for name in args.names:
        pairs, outputs, meta = case_words(*CASES[name]())
        write_words(args.out / f"{name}.pairs.hex", pairs, 3)
        write_words(args.out / f"{name}.bits.hex", outputs, 3)
        write_words(args.out / f"{name}.meta.hex", meta, 8)
        print(f"{name:8s} pairs {meta[0]:6d}  bits {meta[1]:6d}  channel errors {meta[5]:5d}  "
              f"decoder errors {meta[6]:4d}  mismatches {int(np.sum(pairs >> 11))}")


if __name__ == "__main__":
    main()
