#!/usr/bin/env python3

import argparse
import pathlib
import sys

BUTTERFLIES = 32
STAGES = 5
SIZES = (4, 2)
FIRST_CYCLE = 2          # stage 0 starts two cycles after the start cycle
PAIR_LEAD = 2            # a stage loads its step pair two cycles before its first butterfly


def iter_cycles(npair):
    return BUTTERFLIES // npair + 4


def parents(j):
    low = (2 * j) % BUTTERFLIES
    return (low, low + 1)


def children(j):
    return (j >> 1, (j >> 1) | 16)


# SCHEDULE

def build_schedule(npair):
    """Cycle of every butterfly, counted from the start cycle of its iteration.

    Stage 0 runs in natural order. Each later stage takes, in every cycle, the
    NPAIR butterflies with the earliest deadline among those whose inputs are
    ready. Deadlines run backward from stage 0 of the next iteration.
    """
    period = iter_cycles(npair)
    time = {}
    for cycle in range(BUTTERFLIES // npair):
        for lane in range(npair):
            time[(0, npair * cycle + lane)] = FIRST_CYCLE + cycle

    deadline = {}
    for j in range(BUTTERFLIES):
        deadline[(4, j)] = min(time[(0, c)] + period - 1 for c in children(j))
    for stage in (3, 2, 1):
        for j in range(BUTTERFLIES):
            deadline[(stage, j)] = min(deadline[(stage + 1, c)] - 1 for c in children(j))

    for stage in range(1, STAGES):
        ready = {j: max(time[(stage - 1, p)] for p in parents(j)) + 1 for j in range(BUTTERFLIES)}
        left = set(range(BUTTERFLIES))
        cycle = min(ready.values())
        while left:
            candidates = sorted((j for j in left if ready[j] <= cycle), key=lambda j: (deadline[(stage, j)], j))
            for j in candidates[:npair]:
                time[(stage, j)] = cycle
                left.discard(j)
            cycle += 1

    order = {}
    for stage in range(STAGES):
        for j in range(BUTTERFLIES):
            order.setdefault((stage, time[(stage, j)]), []).append(j)
    for key in order:
        order[key].sort()
    return time, order


def check_schedule(npair, time, order):
    period = iter_cycles(npair)
    errors = []
    for stage in range(STAGES):
        cycles = [time[(stage, j)] for j in range(BUTTERFLIES)]
        if max(cycles) - min(cycles) + 1 > period:
            errors.append(f"stage {stage} spans more than {period} cycles")
        for cycle in set(cycles):
            if len(order[(stage, cycle)]) > npair:
                errors.append(f"stage {stage} cycle {cycle} holds more than {npair} butterflies")
    for stage in range(STAGES):
        source = (stage - 1) % STAGES
        wrap = period if stage == 0 else 0
        for j in range(BUTTERFLIES):
            for p in parents(j):
                if time[(stage, j)] + wrap <= time[(source, p)]:
                    errors.append(f"stage {stage} butterfly {j} is before its input {p}")
    first = min(time[(0, j)] for j in range(BUTTERFLIES))
    last = max(time[(0, j)] for j in range(BUTTERFLIES))
    if first != FIRST_CYCLE or last >= period:
        errors.append("stage 0 must work on the iteration of the latest start only")
    for stage in range(1, STAGES):
        if min(time[(stage, j)] for j in range(BUTTERFLIES)) < FIRST_CYCLE + 1:
            errors.append(f"stage {stage} starts before its step pair can be loaded")
    return errors


# NETWORKS

def lane_map(npair, order):
    place = {}
    for (stage, cycle), group in order.items():
        for lane, j in enumerate(group):
            place[(stage, j)] = (cycle, lane)
    return place


def transfers(npair, order):
    """Every metric that crosses a link, with both ends.

    The metric of state x leaves stage s from lane lp, side x >> 5, at cycle P
    and enters stage s+1 at lane lc, input x & 1, at cycle C. It is read from
    the delay chain of (s, lp, x >> 5) at delay C - P.
    """
    period = iter_cycles(npair)
    place = lane_map(npair, order)
    moves = []
    for stage in range(STAGES):
        consumer = (stage + 1) % STAGES
        wrap = period if consumer == 0 else 0
        for state in range(2 * BUTTERFLIES):
            produce_cycle, produce_lane = place[(stage, state % BUTTERFLIES)]
            consume_cycle, consume_lane = place[(consumer, state >> 1)]
            consume_cycle += wrap
            delay = consume_cycle - produce_cycle
            assert 1 <= delay <= 2 * period
            moves.append(dict(stage=stage, consumer=consumer, produce_lane=produce_lane, side=state >> 5,
                              consume_lane=consume_lane, entry=state & 1, phase=consume_cycle % period,
                              delay=delay))
    return moves


def build_networks(npair, order):
    """Delay chains per producer lane and side, and taps per consumer input."""
    moves = transfers(npair, order)
    chains = {}
    taps = {}
    for m in moves:
        key = (m["stage"], m["produce_lane"], m["side"])
        chains[key] = max(chains.get(key, 0), m["delay"])
        taps.setdefault((m["consumer"], m["consume_lane"], m["entry"]), set()).add(
            (m["produce_lane"], m["side"], m["delay"]))
    taps = {key: sorted(value) for key, value in taps.items()}
    use = {}
    for m in moves:
        tap = (m["produce_lane"], m["side"], m["delay"])
        index = taps[(m["consumer"], m["consume_lane"], m["entry"])].index(tap)
        use[(m["consumer"], m["phase"], m["consume_lane"], m["entry"])] = index
    return chains, taps, use


def survivor_map(orders):
    """Row r holds the states of the r-th group of 8 states that leave stage 4.

    At NPAIR = 2 two cycles fill a row, so the map is the same at both sizes
    when the NPAIR = 2 order is the NPAIR = 4 order split in halves.
    """
    maps = {}
    for npair, order in orders.items():
        cycles = sorted(c for (s, c) in order if s == 4)
        rows = []
        for row in range(8):
            slots = []
            for part in range(4 // npair):
                group = order[(4, cycles[row * (4 // npair) + part])]
                for j in group:
                    slots.extend([j, j + 32])
            rows.append(slots)
        maps[npair] = rows
    return maps


# OUTPUT

FIELD = 6                # table field width, all ones stands for -1


def flatten(values):
    if isinstance(values, list):
        return [x for v in values for x in flatten(v)]
    return [values]


def sv_table(name, values, group):
    """Packed table listed in index order, so that entry i of n is name[FIELD * (n - 1 - i) +: FIELD]."""
    fields = [f"{FIELD}'d{(1 << FIELD) - 1 if v < 0 else v}" for v in flatten(values)]
    assert all(v < (1 << FIELD) - 1 for v in flatten(values))
    # Rows of one group each, split in halves where a group is too long for one line.
    while group > 10 and group % 2 == 0:
        group //= 2
    lines = [f"  localparam logic [{FIELD * len(fields) - 1}:0] {name} = {{"]
    for start in range(0, len(fields), group):
        tail = "," if start + group < len(fields) else ""
        lines.append("    " + ", ".join(fields[start:start + group]) + tail)
    lines.append("  };")
    return "\n".join(lines)


def tables(npair, time, order):
    period = iter_cycles(npair)
    chains, taps, use = build_networks(npair, order)
    first = {s: min(time[(s, j)] for j in range(BUTTERFLIES)) for s in range(STAGES)}
    last = {s: max(time[(s, j)] for j in range(BUTTERFLIES)) for s in range(STAGES)}

    butterfly = []
    for stage in range(STAGES):
        rows = []
        for phase in range(period):
            relative = [r for r in range(first[stage], last[stage] + 1) if r % period == phase]
            group = order.get((stage, relative[0]), []) if relative else []
            rows.append(group if group else [-1] * npair)
        butterfly.append(rows)

    tap_count = [[[len(taps[(s, l, e)]) for e in range(2)] for l in range(npair)] for s in range(STAGES)]
    tap_lane = [[[[taps[(s, l, e)][t][0] if t < len(taps[(s, l, e)]) else 0 for t in range(2)]
                  for e in range(2)] for l in range(npair)] for s in range(STAGES)]
    tap_side = [[[[taps[(s, l, e)][t][1] if t < len(taps[(s, l, e)]) else 0 for t in range(2)]
                    for e in range(2)] for l in range(npair)] for s in range(STAGES)]
    tap_delay = [[[[taps[(s, l, e)][t][2] if t < len(taps[(s, l, e)]) else 1 for t in range(2)]
                   for e in range(2)] for l in range(npair)] for s in range(STAGES)]
    tap_use = [[[[use.get((s, p, l, e), -1) for e in range(2)] for l in range(npair)]
                for p in range(period)] for s in range(STAGES)]
    chain = [[[chains[(s, l, o)] for o in range(2)] for l in range(npair)] for s in range(STAGES)]
    pair_load = [(first[s] - PAIR_LEAD) % period for s in range(STAGES)]

    # Phase 0 is the start cycle, before its start edge, so its work still
    # belongs to the iteration of the latest start edge.
    older = []
    for stage in range(STAGES):
        flags = []
        for phase in range(period):
            here = phase if phase else period
            relative = [r for r in range(first[stage], last[stage] + 1) if r % period == phase]
            flags.append(1 if relative and relative[0] >= here + period else 0)
        older.append(flags)

    stage4_cycles = sorted(c for (s, c) in order if s == 4)
    row = [-1] * period
    part = [0] * period
    for index, cycle in enumerate(stage4_cycles):
        row[cycle % period] = index // (4 // npair)
        part[cycle % period] = index % (4 // npair)
    return dict(butterfly=butterfly, older=older, tap_count=tap_count, tap_lane=tap_lane,
                tap_side=tap_side, tap_delay=tap_delay, tap_use=tap_use, chain=chain,
                pair_load=pair_load, row=row, part=part, first=first, last=last)


def generate(schedules):
    lines = []
    put = lines.append
    put("// Schedule and switch-and-delay tables of the ACS array, generated by rtl/sova_acs_pkg.py.")
    put("package sova_acs_pkg;")
    put("")
    put("  // Do not edit: run python3 rtl/sova_acs_pkg.py from the repository root.")
    put("")
    put(f"  localparam int FIELD_W = {FIELD};")
    put("")
    for npair in SIZES:
        time, order = schedules[npair]
        t = tables(npair, time, order)
        period = iter_cycles(npair)
        put(f"  // NPAIR = {npair}, {period} CYCLES")
        put(sv_table(f"BUTTERFLY_{npair}", t["butterfly"], npair))
        put(sv_table(f"OLDER_{npair}", t["older"], period))
        put(sv_table(f"TAP_COUNT_{npair}", t["tap_count"], 2 * npair))
        put(sv_table(f"TAP_LANE_{npair}", t["tap_lane"], 4 * npair))
        put(sv_table(f"TAP_SIDE_{npair}", t["tap_side"], 4 * npair))
        put(sv_table(f"TAP_DELAY_{npair}", t["tap_delay"], 4 * npair))
        put(sv_table(f"TAP_USE_{npair}", t["tap_use"], 2 * npair))
        put(sv_table(f"CHAIN_{npair}", t["chain"], 2 * npair))
        put(sv_table(f"PAIR_LOAD_{npair}", t["pair_load"], 5))
        put(sv_table(f"FIRST_{npair}", [t["first"][s] % period for s in range(STAGES)], 5))
        put(sv_table(f"LAST_{npair}", [t["last"][s] % period for s in range(STAGES)], 5))
        put(sv_table(f"ROW_{npair}", t["row"], period))
        put(sv_table(f"PART_{npair}", t["part"], period))
        put("")
    # Each accessor gives the shape of its table, outermost index first.
    accessors = [
        ("butterfly", ["stage", "phase", "lane"], lambda n: [5, iter_cycles(n), n]),
        ("older", ["stage", "phase"], lambda n: [5, iter_cycles(n)]),
        ("tap_count", ["stage", "lane", "entry"], lambda n: [5, n, 2]),
        ("tap_lane", ["stage", "lane", "entry", "tap"], lambda n: [5, n, 2, 2]),
        ("tap_side", ["stage", "lane", "entry", "tap"], lambda n: [5, n, 2, 2]),
        ("tap_delay", ["stage", "lane", "entry", "tap"], lambda n: [5, n, 2, 2]),
        ("tap_use", ["stage", "phase", "lane", "entry"], lambda n: [5, iter_cycles(n), n, 2]),
        ("chain_length", ["stage", "lane", "side"], lambda n: [5, n, 2]),
        ("pair_load", ["stage"], lambda n: [5]),
        ("first_phase", ["stage"], lambda n: [5]),
        ("last_phase", ["stage"], lambda n: [5]),
        ("row_at", ["phase"], lambda n: [iter_cycles(n)]),
        ("part_at", ["phase"], lambda n: [iter_cycles(n)]),
    ]
    table_names = {"chain_length": "CHAIN", "first_phase": "FIRST", "last_phase": "LAST", "row_at": "ROW",
                   "part_at": "PART"}
    put("  // ACCESS BY SIZE")
    put("  function automatic int field(input logic [FIELD_W-1:0] value);")
    put("    return &value ? -1 : int'(value);")
    put("  endfunction")
    put("")
    for name, indices, shape in accessors:
        table = table_names.get(name, name.upper())
        arguments = ", ".join(f"input int {index}" for index in indices)
        put(f"  function automatic int {name}(input int npair, {arguments});")
        for npair in (2, 4):
            sizes = shape(npair)
            position = indices[0]
            for index, size in zip(indices[1:], sizes[1:]):
                position = f"({position}) * {size} + {index}" if " " in position else f"{position} * {size} + {index}"
            count = 1
            for size in sizes:
                count *= size
            select = f"{table}_{npair}[FIELD_W * ({count - 1} - ({position})) +: FIELD_W]"
            if npair == 2:
                put("    if (npair == 2)")
                put(f"      return field({select});")
            else:
                put(f"    return field({select});")
        put("  endfunction")
        put("")
    put("  // The row map is a fixed permutation of the state bits, so these also serve at run time.")
    put("  function automatic int surv_state(input int row, input int slot);")
    put("    return ((slot & 1) << 5) | ((row & 3) << 3) | (slot & 6) | ((row >> 2) & 1);")
    put("  endfunction")
    put("")
    put("  function automatic int surv_row_of(input int state);")
    put("    return ((state & 1) << 2) | ((state >> 3) & 3);")
    put("  endfunction")
    put("")
    put("  function automatic int surv_slot_of(input int state);")
    put("    return (state & 6) | ((state >> 5) & 1);")
    put("  endfunction")
    put("")
    put("endpackage")
    return "\n".join(lines) + "\n"


def rst_table(order):
    cycles = sorted({c for (_, c) in order})
    header = ["cycle"] + [f"stage {s}" for s in range(STAGES)]
    body = []
    for cycle in cycles:
        row = [str(cycle)]
        for stage in range(STAGES):
            group = order.get((stage, cycle))
            row.append(" ".join(str(j) for j in group) if group else "")
        body.append(row)
    widths = [max(len(r[i]) for r in body + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    for row in body:
        out.append("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    out.append(rule)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(
        description="Write rtl/sova_acs_pkg.sv, the schedule and network tables of the ACS array.")
    parser.add_argument("--check", action="store_true", help="compare with the committed package")
    parser.add_argument("--table", action="store_true", help="print the schedules as tables")
    args = parser.parse_args()

    schedules = {}
    failed = False
    for npair in SIZES:
        time, order = build_schedule(npair)
        errors = check_schedule(npair, time, order)
        for error in errors:
            print(f"NPAIR {npair}: {error}")
        failed |= bool(errors)
        schedules[npair] = (time, order)
        chains, taps, _ = build_networks(npair, order)
        registers = sum(chains.values())
        fan_in = max(len(v) for v in taps.values())
        if fan_in > 2:
            print(f"NPAIR {npair}: sova_acs_link takes at most two taps per input")
            failed = True
        print(f"NPAIR {npair}: iteration {iter_cycles(npair)} cycles, {registers} chain registers, "
              f"at most {fan_in} taps per input")
    maps = survivor_map({n: schedules[n][1] for n in schedules})
    if maps[2] != maps[4]:
        print("survivor rows differ between NPAIR 4 and 2")
        failed = True
    for row in range(8):
        for slot in range(8):
            state = maps[4][row][slot]
            closed = ((slot & 1) << 5) | ((row & 3) << 3) | (slot & 6) | ((row >> 2) & 1)
            row_of = ((state & 1) << 2) | ((state >> 3) & 3)
            slot_of = (state & 6) | ((state >> 5) & 1)
            if state != closed or row_of != row or slot_of != slot:
                print(f"survivor row {row} slot {slot} holds state {state}, not the closed form")
                failed = True
    if failed:
        sys.exit(1)

    if args.table:
        for npair in SIZES:
            print(rst_table(schedules[npair][1]))

    path = pathlib.Path(__file__).with_name("sova_acs_pkg.sv")
    text = generate(schedules)
    if args.check:
        if path.read_text() != text:
            print(f"{path} is out of date")
            sys.exit(1)
        print(f"{path} is up to date")
    else:
        path.write_text(text)


if __name__ == "__main__":
    main()
