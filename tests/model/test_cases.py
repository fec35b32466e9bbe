import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

from model.sova_model import Decoder, Pattern, Stream, pattern_mismatch

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
NAMES = ["clean12", "r12", "r23", "r34", "r56", "r78", "work", "frames", "corrupt", "extreme"]


def read_words(path):
    return np.array([int(line, 16) for line in path.read_text().split()], dtype=np.int64)


@pytest.fixture(scope="module")
def regenerated(tmp_path_factory):
    folder = tmp_path_factory.mktemp("cases")
    subprocess.run([sys.executable, str(ROOT / "tests" / "gen_cases.py"), "--out", str(folder)], check=True, capture_output=True)
    return folder


def test_committed_cases_are_current(regenerated):
    committed = sorted(path.name for path in CASES.glob("*.hex"))
    assert committed == sorted(f"{name}.{kind}.hex" for name in NAMES for kind in ("pairs", "bits", "meta"))
    for name in committed:
        assert (CASES / name).read_bytes() == (regenerated / name).read_bytes(), name
    assert sum((CASES / name).stat().st_size for name in committed) < 2_000_000


@pytest.mark.parametrize("name", NAMES)
def test_case_decodes_to_its_bits(name):
    pairs = read_words(CASES / f"{name}.pairs.hex")
    bits = read_words(CASES / f"{name}.bits.hex")
    meta = read_words(CASES / f"{name}.meta.hex")
    assert len(meta) == 8 and meta[0] == len(pairs) and meta[1] == len(bits) and meta[7] == 0

    soft = np.stack([pairs & 15, (pairs >> 4) & 15], axis=1).astype(np.uint8)
    erase = np.stack([(pairs >> 8) & 1, (pairs >> 9) & 1], axis=1).astype(bool)
    stream = Stream(soft, erase, ((pairs >> 10) & 1).astype(bool))
    pattern = Pattern(int(meta[2]), int(meta[3]), int(meta[4]))
    assert np.array_equal((pairs >> 11) & 1, pattern_mismatch(stream, pattern))

    decoder = Decoder(stream)
    count = decoder.complete
    assert count == len(bits)
    assert np.array_equal(bits & 63, decoder.rel[:count])
    assert np.array_equal((bits >> 6) & 1, decoder.bits[:count])
    assert np.array_equal((bits >> 7) & 1, stream.frame[:count])
    assert np.array_equal((bits >> 8) & 1, decoder.errors[:count, 0])
    assert np.array_equal((bits >> 9) & 1, decoder.errors[:count, 1])
    assert not (bits[:6] >> 8).any()


def test_case_mismatch_counts():
    expected = {"frames": 5, "corrupt": 40}
    for name in NAMES:
        pairs = read_words(CASES / f"{name}.pairs.hex")
        assert ((pairs >> 11) & 1).sum() == expected.get(name, 0), name
