"""Input buffer against the source contract, by exhaustive search of the acceptance rule."""

import re
from fractions import Fraction
from pathlib import Path

import pytest

PACKAGE = Path(__file__).resolve().parents[2] / "rtl" / "sova_pkg.sv"

PATTERNS = {
    "1/2": ("11", "11"),
    "2/3": ("11", "10"),
    "3/4": ("110", "101"),
    "5/6": ("11010", "10101"),
    "7/8": ("1000101", "1111010"),
}


def package_constant(name):
    match = re.search(rf"localparam int {name} = (\d+);", PACKAGE.read_text())
    assert match, f"{name} not found in {PACKAGE}"
    return int(match.group(1))


def iter_cycles(npair):
    return 32 // npair + 4


# ACCEPTANCE RULE
# w: pairs waiting, g: cycles since the last start (at most I), start: an iteration starts at
# this edge. The recurrence is the one of the interface specification, section Overrun.
def step(state, valid, iteration, buffer):
    waiting, age, start = state
    accepted = valid and waiting < buffer
    waiting = waiting + accepted - (5 if start else 0)
    age = 1 if start else min(age + 1, iteration)
    start = waiting >= 5 and age == iteration
    return (waiting, age, start), accepted


# CONTRACT
# excess is the largest count minus 5n/I over the windows that end at this edge, so the contract
# of 5n/I + burst pairs in any n cycles holds while excess stays at or below the burst.
def most_waiting(npair, burst, buffer):
    iteration = iter_cycles(npair)
    rate = Fraction(5, iteration)
    first = ((0, iteration, False), Fraction(0))
    seen = {first}
    frontier = [first]
    most = 0
    while frontier:
        state, excess = frontier.pop()
        for valid in (False, True):
            new_excess = int(valid) - rate + max(excess, Fraction(0))
            if new_excess > burst:
                continue
            new_state, accepted = step(state, valid, iteration, buffer)
            assert accepted == valid, "a pair within the contract was dropped"
            most = max(most, new_state[0])
            key = (new_state, max(new_excess, Fraction(0)))
            if key not in seen:
                seen.add(key)
                frontier.append(key)
    return most


def depunctured_times(x_mask, y_mask, pairs, phase):
    period = len(x_mask)
    bits = [int(x_mask[i]) + int(y_mask[i]) for i in range(period)]
    spacing = Fraction(4 * period, sum(bits))
    times = []
    sent = 0
    for index in range(pairs):
        sent += bits[index % period]
        cycle = int((sent - 1) * spacing + phase)
        if times:
            cycle = max(cycle, times[-1] + 1)
        times.append(cycle)
    return times


def burst_of(times, rate):
    worst = Fraction(0)
    for first in range(len(times)):
        for last in range(first, min(first + 64, len(times))):
            worst = max(worst, (last - first + 1) - rate * (times[last] - times[first] + 1))
    return worst


@pytest.mark.parametrize("npair", [2, 4])
def test_contract_never_fills_buffer(npair):
    buffer = package_constant("IN_BUFFER_PAIRS")
    burst = package_constant("SOURCE_BURST")
    assert most_waiting(npair, burst, buffer) == 4 + burst
    assert 4 + burst < buffer


def test_search_finds_a_drop_beyond_the_contract():
    with pytest.raises(AssertionError, match="dropped"):
        most_waiting(2, burst=7, buffer=package_constant("IN_BUFFER_PAIRS"))


@pytest.mark.parametrize("rate", sorted(PATTERNS))
@pytest.mark.parametrize("phase", [Fraction(step, 4) for step in range(16)])
def test_depunctured_stream_keeps_contract(rate, phase):
    x_mask, y_mask = PATTERNS[rate]
    times = depunctured_times(x_mask, y_mask, 400, phase)
    assert times[-1] - times[0] >= 4 * (len(times) - 1) - 4
    assert burst_of(times, Fraction(1, 4)) <= Fraction(3, 2)
    assert burst_of(times, Fraction(1, 4)) <= package_constant("SOURCE_BURST")


def test_npair_is_set_once():
    assert package_constant("NPAIR") in (2, 4)
    for path in (PACKAGE.parent).glob("*.sv"):
        for line in path.read_text().splitlines():
            if "parameter int NPAIR" in line:
                assert "sova_pkg::NPAIR" in line, f"{path.name}: {line.strip()}"
