#!/usr/bin/env python3
"""Clock tree figures of the flat timing runs against the specification's limits."""
import argparse
import itertools
import sys

SLICE_SKEW_NS = 0.5
BLOCK_SKEW_NS = 0.8
INSERTION_NS = 5.1
CROSSING_MATCH_NS = 0.4
PORT_MATCH_NS = 0.15

FUNCTIONAL = ("clk_core", "clk_half", "clk_qtr", "clk_pt")
RELATED = ("clk_core", "clk_half", "clk_qtr")
SLICE_PORTS = ("clk_core", "clk_half")


class InputError(Exception):
    pass


class Run:
    def __init__(self, path):
        self.path = path
        self.meta = {}
        self.slack = {}
        self.arrival = {}
        self.ports = {}
        self.crossings = {}
        self.crossing_counts = {}
        self.gating = {}


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{path}:{line_number}: '{text}' is not a number")


def read_run(path):
    run = Run(path)
    ended = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    widths = {"meta": 3, "slack": 7, "arrival": 8, "port": 6, "crossing": 6, "crossings": 6, "gating": 6, "end": 1}
    for line_number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind not in widths:
            raise InputError(f"{path}:{line_number}: unknown record '{kind}'")
        if len(fields) < widths[kind]:
            raise InputError(f"{path}:{line_number}: {kind} record with {len(fields)} fields")
        if ended:
            raise InputError(f"{path}:{line_number}: record after the end")
        if kind == "meta":
            run.meta[fields[1]] = fields[2:]
        elif kind == "slack":
            check, launch, capture, value = fields[1:5]
            value = None if value == "none" else number(value, path, line_number)
            run.slack[(check, launch, capture)] = (value, fields[5], fields[6])
        elif kind == "arrival":
            clock, owner, cell_kind, pin = fields[1:5]
            late = number(fields[6], path, line_number)
            early = number(fields[7], path, line_number)
            run.arrival.setdefault(clock, {})[pin] = (owner, cell_kind, late, early)
        elif kind == "port":
            slice_name, port, clock = fields[1:4]
            run.ports[(slice_name, port, clock)] = (number(fields[4], path, line_number),
                                                    number(fields[5], path, line_number))
        elif kind == "crossing":
            launch, capture, start, end = fields[1:5]
            run.crossings.setdefault((launch, capture), []).append(
                (start, end, number(fields[5], path, line_number)))
        elif kind == "crossings":
            pairs, ends, missed = (int(number(field, path, line_number)) for field in fields[3:6])
            if missed:
                raise InputError(f"{path}:{line_number}: {missed} of {ends} crossing ends from {fields[1]} "
                                 f"to {fields[2]} have no register pair")
            run.crossing_counts[(fields[1], fields[2])] = pairs
        elif kind == "gating":
            level, check, value = fields[1:4]
            value = None if value == "none" else number(value, path, line_number)
            run.gating[(level, check)] = (value, fields[4], fields[5])
        else:
            ended = True
    if not ended:
        raise InputError(f"{path}: no end record, so the run did not finish")
    for key in ("mode", "corner", "slices", "clocks"):
        if not run.meta.get(key):
            raise InputError(f"{path}: no '{key}' in the header")
    run.mode = run.meta["mode"][0]
    run.corner = run.meta["corner"][0]
    run.slices = run.meta["slices"]
    run.clocks = run.meta["clocks"]
    check_complete(run)
    return run


def check_complete(run):
    path = run.path
    for launch, capture in itertools.product(run.clocks, repeat=2):
        for check in ("setup", "hold"):
            if (check, launch, capture) not in run.slack:
                raise InputError(f"{path}: no {check} slack from {launch} to {capture}")
    for clock in run.clocks:
        if not run.arrival.get(clock):
            raise InputError(f"{path}: no clock arrival for {clock}")
    for slice_name in run.slices:
        if not any(owner == slice_name for pins in run.arrival.values() for owner, *_ in pins.values()):
            raise InputError(f"{path}: no register of {slice_name}")
    if run.mode != "func":
        return
    missing = [clock for clock in FUNCTIONAL if clock not in run.clocks]
    if missing:
        raise InputError(f"{path}: functional clocks {', '.join(missing)} are not defined")
    for clock in FUNCTIONAL:
        if not registers_of(run, clock):
            raise InputError(f"{path}: no register or memory of {clock}, so its insertion delay can't be judged")
    for slice_name, port in itertools.product(run.slices, SLICE_PORTS):
        if (slice_name, port, port) not in run.ports:
            raise InputError(f"{path}: no {port} arrival at {slice_name}/{port}")
    for launch, capture in itertools.permutations(RELATED, 2):
        if (launch, capture) not in run.crossing_counts:
            raise InputError(f"{path}: crossings from {launch} to {capture} were not searched")
        found = len(run.crossings.get((launch, capture), []))
        if found != run.crossing_counts[(launch, capture)]:
            raise InputError(f"{path}: {found} crossing pairs from {launch} to {capture}, "
                             f"{run.crossing_counts[(launch, capture)]} announced")
        for start, end, _ in run.crossings.get((launch, capture), []):
            if start not in run.arrival[launch] or end not in run.arrival[capture]:
                raise InputError(f"{path}: crossing {start} to {end} has a pin without clock arrival")


def read_runs(paths, modes, corners):
    runs = {}
    for path in paths:
        run = read_run(path)
        if (run.mode, run.corner) in runs:
            raise InputError(f"{path}: a second run of {run.mode} at {run.corner}")
        runs[(run.mode, run.corner)] = run
    for mode, corner in itertools.product(modes, corners):
        if (mode, corner) not in runs:
            raise InputError(f"no run of mode {mode} at corner {corner}")
    return runs


def spread(pins):
    """Spread of the arrivals, late against late and early against early, whichever is larger."""
    if not pins:
        return None
    worst = None
    for column, name in ((2, "late"), (3, "early")):
        low = min(pins, key=lambda pin: pins[pin][column])
        high = max(pins, key=lambda pin: pins[pin][column])
        value = pins[high][column] - pins[low][column]
        if worst is None or value > worst[0]:
            worst = (value, name, low, high)
    return worst


def insertion(pins):
    if not pins:
        return None
    pin = max(pins, key=lambda name: pins[name][2])
    return pins[pin][2], pin


def at_gate(run, capture, end):
    return run.arrival[capture][end][1] == "gate"


def crossing_match(run, launch, capture, gates=False):
    """Largest launch less capture latency over the timed register pairs, late and early alike, or over the
    pairs that end at a clock gate's enable."""
    worst = None
    for start, end, _ in run.crossings.get((launch, capture), []):
        if at_gate(run, capture, end) != gates:
            continue
        for column in (2, 3):
            difference = run.arrival[launch][start][column] - run.arrival[capture][end][column]
            if worst is None or abs(difference) > abs(worst[0]):
                worst = (difference, start, end)
    return worst


def port_arrival(run, slice_name, port):
    """A functional port's own clock, or in another mode the first clock that reaches the port."""
    clocks = [port] if run.mode == "func" else run.clocks
    found = [run.ports[(slice_name, port, clock)] for clock in clocks if (slice_name, port, clock) in run.ports]
    return found[0] if found else None


def registers_of(run, clock, owner=None):
    return {pin: values for pin, values in run.arrival.get(clock, {}).items()
            if owner in (None, values[0]) and values[1] != "gate"}


def report(runs, modes, corners):
    lines = []
    failures = 0

    def judge(label, value, limit, detail, checked=True):
        nonlocal failures
        if value is None:
            lines.append(f"  {label:<44} none")
            return
        if not checked:
            verdict = "info"
        elif abs(value) <= limit:
            verdict = "pass"
        else:
            verdict = "FAIL"
            failures += 1
        lines.append(f"  {label:<44} {value:7.3f} ns  limit {limit:.2f}  {verdict}  {detail}")

    for mode, corner in itertools.product(modes, corners):
        run = runs[(mode, corner)]
        functional = mode == "func"
        lines.append(f"{mode} at {corner} ({run.path})")
        clocks = [clock for clock in run.clocks if clock in FUNCTIONAL] if functional else run.clocks

        for clock in clocks:
            for slice_name in run.slices:
                found = spread(registers_of(run, clock, slice_name))
                if found:
                    value, side, low, high = found
                    judge(f"skew {clock} in {slice_name}", value, SLICE_SKEW_NS, f"{side}, {low} to {high}")
            found = spread(registers_of(run, clock))
            value, side, low, high = found
            judge(f"skew {clock} across the block", value, BLOCK_SKEW_NS, f"{side}, {low} to {high}")
            without_memories = {pin: values for pin, values in registers_of(run, clock).items()
                                if values[1] != "memory"}
            if without_memories and len(without_memories) < len(registers_of(run, clock)):
                value, side, low, high = spread(without_memories)
                judge(f"skew {clock} across the block, no memories", value, BLOCK_SKEW_NS,
                      f"{side}, {low} to {high}", checked=False)

        if functional:
            for clock in clocks:
                for slice_name in run.slices:
                    found = insertion(registers_of(run, clock, slice_name))
                    if found:
                        judge(f"insertion {clock} at {slice_name}", found[0], INSERTION_NS, found[1])
                found = insertion(registers_of(run, clock, "top"))
                if found:
                    judge(f"insertion {clock} at the top", found[0], INSERTION_NS, found[1])

            # The match binds the registers. A gate's clock pin lies ahead of its leaves by its own subtree, so
            # a crossing into a gate's enable is shown with its worst setup slack, and timing judges it.
            for launch, capture in itertools.permutations(RELATED, 2):
                pairs = run.crossings.get((launch, capture), [])
                gated = [pair for pair in pairs if at_gate(run, capture, pair[1])]
                found = crossing_match(run, launch, capture)
                label = f"match {launch} to {capture} ({len(pairs) - len(gated)} pairs)"
                if found:
                    judge(label, found[0], CROSSING_MATCH_NS, f"{found[1]} to {found[2]}")
                else:
                    judge(label, None, CROSSING_MATCH_NS, "")
                if gated:
                    found = crossing_match(run, launch, capture, gates=True)
                    slack = min(pair[2] for pair in gated)
                    judge(f"match {launch} to {capture} at gates ({len(gated)} pairs)", found[0],
                          CROSSING_MATCH_NS, f"{found[1]} to {found[2]}, setup slack {slack:.3f} ns", checked=False)

        # Sign-off times the clock gating checks with the rest, so they are shown here by level.
        for (level, check), (value, start, end) in sorted(run.gating.items()):
            shown = "none" if value is None else f"{value:7.3f} ns"
            lines.append(f"  {'clock gating ' + check + ' at the ' + level:<44} {shown}  info  {start} to {end}")

        # The budget at the slice's clock ports is what its functional constraints assume, so in another mode the
        # difference is only shown.
        for slice_name in run.slices:
            core = port_arrival(run, slice_name, "clk_core")
            half = port_arrival(run, slice_name, "clk_half")
            if core is None or half is None:
                continue
            late = half[0] - core[0]
            early = half[1] - core[1]
            value = late if abs(late) >= abs(early) else early
            judge(f"ports clk_half less clk_core at {slice_name}", value, PORT_MATCH_NS,
                  f"late {core[0]:.3f} and {half[0]:.3f}, early {core[1]:.3f} and {half[1]:.3f}",
                  checked=functional)
        lines.append("")

    lines.append(f"clock report: {failures} over the limit")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="TSV files of the flat timing runs")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--out", help="copy of the report")
    arguments = parser.parse_args()
    try:
        runs = read_runs(arguments.runs, arguments.modes, arguments.corners)
    except InputError as error:
        print(f"clock report: {error}", file=sys.stderr)
        return 2
    lines, failures = report(runs, arguments.modes, arguments.corners)
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
