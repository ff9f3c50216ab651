#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a gate-level netlist and check each bit
that comes out.

usage: scan_shift.py --level slice|top [--spare PREFIX=REASON ...] --out FOLDER NETLIST [NETLIST ...]
The top needs the slice netlist beside its own, for the hardened slice instances.

A scan flop off the chains fails the check, unless a --spare rule names it by prefix and it is
in its base state: the reset from a tie-high cell, the clock, scan enable, data and scan data
from a tie-low cell, and no load on any output."""

import argparse
import random
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

SCAN_CLOCKS = {"slice": ("clk_core", "clk_half"), "top": ("clk_core", "clk_pt")}
HELD_HIGH = ("scan_en", "test_mode", "rst_n", "rst_pt_n")
TOPS = {"slice": "edh_slice", "top": "edh_top"}
PERIOD = 40


def bench(module, width, cycles, level):
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        size = len(module.bits(port))
        if port == "scan_in":
            expression = "scan_in"
        elif port == "scan_out":
            expression = "scan_out"
        elif direction == "output":
            expression = ""
        elif port in SCAN_CLOCKS[level]:
            expression = "scan_clock"
        elif port in HELD_HIGH:
            expression = "1'b1"
        else:
            expression = f"{size}'d0"
        connections.append(f"    .{port}({expression})")
    joined = ",\n".join(connections)
    return f"""`timescale 1ns/10ps
module scan_shift_bench;
  reg scan_clock = 1'b0;
  reg [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer record;

  {module.name} dut (
{joined}
  );

  // scan_in changes with the clock low, scan_out is read just ahead of the next rising edge
  initial begin
    $readmemb("pattern.txt", pattern);
    record = $fopen("scan_out.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #{PERIOD // 4} scan_clock = 1'b1;
      #{PERIOD // 2} scan_clock = 1'b0;
      #{PERIOD // 4} $fdisplay(record, "%0d %b", cycle, scan_out);
    end
    $fclose(record);
    $display("bench: %0d shift cycles done", {cycles});
    $finish;
  end
endmodule
"""


def compare(chains, pattern, record, width):
    """Errors per chain; each bit leaves a chain of length L at the sample L - 1 cycles after it entered."""
    results = []
    for chain in chains:
        errors = []
        checked = 0
        for cycle in range(chain.length - 1, len(pattern)):
            entered = pattern[cycle - chain.length + 1][chain.index]
            expected = entered ^ int(chain.inverted)
            got = record[cycle][width - 1 - chain.index]
            checked += 1
            if got not in "01" or int(got) != expected:
                errors.append((cycle, expected, got))
        results.append((chain, checked, errors))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", choices=sorted(TOPS), required=True)
    parser.add_argument("--out", type=Path, required=True, help="folder for the bench, the run and its log")
    parser.add_argument("--cycles", type=int, help="shift cycles (twice the longest chain and 32 more if not given)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spare", type=netlist.spare_rule, action="append", default=[], metavar="PREFIX=REASON",
                        help="spare flops that may stay off the chains in their base state, and why")
    parser.add_argument("--register-delay", type=float, default=0.1,
                        help="output delay of the register models in ns, 0 for the kit's models as they are")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds the simulation may take")
    parser.add_argument("netlists", nargs="+", type=Path)
    arguments = parser.parse_args()

    start = time.monotonic()
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    # chains from the netlist
    try:
        library = netlist.read_library(netlist.cell_files() + sorted(netlist.SRAM_MODELS.glob("RM_IHPSG13_*_bist.v")))
        modules, chains, problems, accepted = netlist.check_chains(arguments.level, arguments.netlists, library,
                                                                   arguments.spare)
    except netlist.ChainError as error:
        print(f"scan_shift: FAIL: {error}")
        return 1
    for chain in chains:
        latches = len(chain.latches)
        notes = [f"{chain.length} flops", f"{latches} lockup latch" + ("" if latches == 1 else "es")]
        if chain.inverted:
            notes.append("inverted")
        notes += [f"through {name}[{bit}]" for name, bit, _ in chain.blocks]
        print(f"scan_shift: chain {chain.index:2d} to {chain.output}: {', '.join(notes)}")
    for module_name, prefix, reason, flops in accepted:
        print(f"scan_shift: {module_name}: {len(flops)} spare flops {prefix}* off the chains accepted: {reason}")
    if problems:
        for problem in problems:
            print(f"scan_shift: FAIL: {problem}")
        return 1

    # pattern and bench
    width = len(chains)
    longest = max(chain.length for chain in chains)
    cycles = arguments.cycles or 2 * longest + 32
    if cycles <= 2 * longest:
        print(f"scan_shift: {cycles} cycles do not cover twice the longest chain ({longest})", file=sys.stderr)
        return 2
    draw = random.Random(arguments.seed)
    pattern = [[draw.getrandbits(1) for _ in range(width)] for _ in range(cycles)]
    (out / "pattern.txt").write_text("".join("".join(str(bit) for bit in reversed(word)) + "\n" for word in pattern))
    (out / "scan_shift_bench.sv").write_text(bench(modules[TOPS[arguments.level]], width, cycles, arguments.level))
    (out / "scan_out.txt").unlink(missing_ok=True)

    # simulation
    if arguments.register_delay > 0:
        cells = netlist.register_delay_models(out, arguments.register_delay)
    else:
        cells = netlist.cell_files()
    files = cells + netlist.sram_files(modules) + [path.resolve() for path in arguments.netlists] + \
            [out / "scan_shift_bench.sv"]
    log = out / "simulation.log"
    status = netlist.simulate(out, files, "scan_shift_bench", log, arguments.timeout)
    if status != 0 or "shift cycles done" not in log.read_text(errors="replace"):
        print(f"scan_shift: the simulation did not finish (exit {status}), see {log}", file=sys.stderr)
        return 2

    # comparison
    record = {}
    for line in (out / "scan_out.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) != 2 or len(fields[1]) != width:
            print(f"scan_shift: unreadable line in scan_out.txt: {line!r}", file=sys.stderr)
            return 2
        record[int(fields[0])] = fields[1].lower()
    if sorted(record) != list(range(cycles)):
        print(f"scan_shift: scan_out.txt holds {len(record)} of {cycles} cycles", file=sys.stderr)
        return 2
    failed = 0
    for chain, checked, errors in compare(chains, pattern, record, width):
        line = f"scan_shift: chain {chain.index:2d} length {chain.length:4d}: {checked} bits checked, {len(errors)} wrong"
        if errors:
            unknown = sum(1 for _, _, got in errors if got not in "01")
            cycle, expected, got = errors[0]
            line += f" ({unknown} unknown), first at cycle {cycle}: expected {expected}, got {got}"
            failed += 1
        print(line)
    elapsed = time.monotonic() - start
    verdict = "PASS" if not failed else f"FAIL: {failed} of {width} chains"
    print(f"scan_shift: {arguments.level}, {cycles} cycles, {elapsed:.0f} s: {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(netlist.catch(main))
