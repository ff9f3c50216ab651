#!/usr/bin/env python3
"""Run the extra benches of a sign-off configuration on the final gate-level netlists.

usage: extra_gates.py --config signoff/NAME.toml [--sources DIR] --out FOLDER NETLIST [NETLIST ...]

Exit 0 when every run passes, 1 when a run fails its bench, 2 when a run could not be
made or judged."""

import argparse
import json
import re
import sys
import time
import tomllib
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

PASS_LINE = "BENCH PASS"
BENCH_FAILURES = re.compile(r"^(BENCH FAIL|ERROR at )")
SIMULATOR_FAILURES = netlist.REPOSITORY / "tools" / "simulate_failures.txt"
SOURCE_FOLDERS = ("rtl", "model", "tb")
SRAM_PREFIX = "RM_IHPSG13_"


def rebase(path, sources):
    """A source file of the configuration, taken from another copy of the sources if one is given."""
    path = Path(path)
    if sources is None:
        return path if path.is_absolute() else netlist.REPOSITORY / path
    parts = path.parts
    for index, part in enumerate(parts):
        if part in SOURCE_FOLDERS:
            return sources / Path(*parts[index:])
    raise netlist.NetlistError(f"{path} lies in none of the source folders {', '.join(SOURCE_FOLDERS)}")


def existing(path):
    if not path.is_file():
        raise netlist.NetlistError(f"no file {path}")
    return path


def packages(design, sources):
    """The design's files that declare a package, which the benches import."""
    found = []
    for name in design["files"]:
        path = existing(rebase(name, sources))
        if re.search(r"^\s*package\s+\w+", path.read_text(errors="replace"), re.M):
            found.append(path)
    return found


def run_name(top, plusargs):
    words = re.sub(r"[^A-Za-z0-9]+", "_", " ".join(plusargs)).strip("_")
    return f"{top}_{words}" if words else top


def judge(status, log, patterns):
    """(verdict, exit code, lines worth printing) of one run."""
    if status is None:
        return "no result (time-out, or the simulator did not start)", 2, []
    if not log.is_file():
        return "no log", 2, []
    lines = log.read_text(errors="replace").splitlines()
    failures = [line for line in lines if BENCH_FAILURES.match(line) or any(pattern.search(line) for pattern in patterns)]
    if failures:
        return "FAIL", 1, failures[:3]
    passed = [index for index, line in enumerate(lines) if line.strip() == PASS_LINE]
    if passed and status == 0:
        summary = [line for line in lines[:passed[0]] if line.strip()][-1:]
        return "PASS", 0, summary
    tail = [line for line in lines if line.strip()][-3:]
    if passed:
        return f"unparsed (exit {status} after the pass line)", 2, tail
    return f"no pass line (exit {status})", 2, tail


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--config", type=Path, required=True, help="sign-off configuration with [[extra_bench]] entries")
    parser.add_argument("--sources", type=Path, help="source folder the benches and packages are taken from")
    parser.add_argument("--out", type=Path, required=True, help="folder for the runs and their logs")
    parser.add_argument("--register-delay", type=float, default=0.1,
                        help="output delay of the register models in ns, 0 for the kit's models as they are")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds each simulation may take")
    parser.add_argument("netlists", nargs="+", type=Path)
    arguments = parser.parse_args()

    start = time.monotonic()
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    sources = arguments.sources.resolve() if arguments.sources else None

    # configuration, design and benches
    with open(existing(arguments.config.resolve()), "rb") as stream:
        config = tomllib.load(stream)
    benches = config.get("extra_bench", [])
    if not benches:
        raise netlist.NetlistError(f"{arguments.config} has no [[extra_bench]] entry")
    design = json.loads(existing(netlist.REPOSITORY / config["design"]).read_text())
    imported = packages(design, sources)

    # netlists and models
    modules = {}
    for path in arguments.netlists:
        modules.update(netlist.read_netlist(path))
    blocks = [name for name in [design["top"]] + design.get("macros", []) if not name.startswith(SRAM_PREFIX)]
    missing = [name for name in blocks if name not in modules]
    if missing:
        raise netlist.NetlistError(f"no module {', '.join(missing)} in the netlists")
    if arguments.register_delay > 0:
        cells = netlist.register_delay_models(out, arguments.register_delay)
    else:
        cells = netlist.cell_files()
    models = cells + netlist.sram_files(modules) + [path.resolve() for path in arguments.netlists]
    patterns = [re.compile(line) for line in existing(SIMULATOR_FAILURES).read_text().splitlines() if line.strip()]

    print(f"extra_gates: {config.get('name', arguments.config.stem)}, {len(benches)} extra benches, "
          f"netlists {', '.join(str(path) for path in arguments.netlists)}")
    print(f"extra_gates: sources {sources or 'as the configuration names them'}")

    # one simulation for each run of each bench
    worst = 0
    for bench in benches:
        files = imported + [existing(rebase(name, sources)) for name in bench["files"]]
        for words in bench.get("plusargs") or [""]:
            plusargs = words.split()
            name = run_name(bench["top"], plusargs)
            folder = out / name
            folder.mkdir(parents=True, exist_ok=True)
            log = folder / "simulation.log"
            log.unlink(missing_ok=True)
            began = time.monotonic()
            status = netlist.simulate(folder, files + models, bench["top"], log, arguments.timeout,
                                      plusargs, bench.get("timescale"))
            verdict, code, lines = judge(status, log, patterns)
            print(f"extra_gates: {bench['top']} {' '.join(plusargs)}: {verdict} in {time.monotonic() - began:.0f} s")
            for line in lines:
                print(f"extra_gates:   {line}")
            worst = max(worst, code)

    elapsed = time.monotonic() - start
    verdict = {0: "PASS", 1: "FAIL", 2: "FAIL: a run could not be made or judged"}[worst]
    print(f"extra_gates: {elapsed:.0f} s: {verdict}")
    return worst


if __name__ == "__main__":
    sys.exit(netlist.catch(main))
