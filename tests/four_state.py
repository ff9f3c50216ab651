#!/usr/bin/env python3
"""Run a gate-level netlist from an unknown state through its resets and check that every
control output is known from the release of rst_n on.

usage: four_state.py --level slice|top --out FOLDER NETLIST [NETLIST ...]
The top needs the slice netlist beside its own, for the hardened slice instances."""

import argparse
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

TOPS = {"slice": "edh_slice", "top": "edh_top"}
DATA_OUTPUTS = {"slice": ("res_data", "scan_out"), "top": ("host_data", "pt_out", "scan_out")}
IDLE_HIGH = ("host_ready", "res_ready")
CORE_PERIOD = 8.0
PT_PERIOD = 10.0
PT_OFFSET = 1.7


def bench(module, level, unknown_cycles, core_reset, pt_reset, cycles, control, data):
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        size = len(module.bits(port))
        if direction == "output":
            expression = port
        elif port in ("clk_core", "clk_half", "clk_pt", "rst_n", "rst_pt_n"):
            expression = port
        elif port in IDLE_HIGH:
            expression = "1'b1"
        else:
            expression = f"{size}'d0"
        connections.append(f"    .{port}({expression})")
    outputs = "\n".join(f"  wire [{len(module.bits(port)) - 1}:0] {port};"
                        for port in module.ports if module.directions[port] == "output")
    joined = ",\n".join(connections)
    half = CORE_PERIOD / 2

    # The slice gets clk_half as the top makes it: a pulse of clk_core every other cycle from a
    # counter that the reset clears, so it stops while rst_n is low.
    divided = ""
    if level == "slice":
        divided = """
  reg half_phase;
  reg half_enable;
  always @(posedge clk_core or negedge rst_n)
    if (!rst_n) half_phase <= 1'b0;
    else half_phase <= !half_phase;
  always @(clk_core or half_phase)
    if (!clk_core) half_enable = half_phase;
  assign clk_half = clk_core & half_enable;
"""
    clock_half = "  wire clk_half;\n" if level == "slice" else ""
    clock_pt = f"""  reg clk_pt = 1'b0;
  initial #{PT_OFFSET} forever #{PT_PERIOD / 2} clk_pt = !clk_pt;
""" if "clk_pt" in module.ports else ""
    rst_pt = "  reg rst_pt_n = 1'b1;\n" if "rst_pt_n" in module.ports else ""

    # Both resets fall 1 ns after a falling edge of clk_core, away from every clock edge, and
    # each is held for exactly its minimum.
    assert_time = unknown_cycles * CORE_PERIOD + 1.0
    pt_steps = ""
    if "rst_pt_n" in module.ports:
        pt_steps = f"""
  initial begin
    #{assert_time} rst_pt_n = 1'b0;
    #{pt_reset} rst_pt_n = 1'b1;
  end
"""
    return f"""`timescale 1ns/10ps
module four_state_bench;
  reg clk_core = 1'b0;
  reg rst_n = 1'b1;
{clock_half}{clock_pt}{rst_pt}{outputs}
  wire [{len(control) - 1}:0] control = {{{", ".join(control)}}};
  wire [{len(data) - 1}:0] data = {{{", ".join(data)}}};
  integer sample;
  integer record;
{divided}
  initial forever #{half} clk_core = !clk_core;

  {module.name} dut (
{joined}
  );
{pt_steps}
  initial begin
    $timeformat(-9, 1, "", 1);
    record = $fopen("control.txt", "w");
    #{assert_time - 0.5} $fdisplay(record, "before %b", control);
    #0.5 rst_n = 1'b0;
    #{core_reset} rst_n = 1'b1;
    $fdisplay(record, "release %0t", $realtime);
    for (sample = 0; sample < {cycles}; sample = sample + 1) begin
      @(negedge clk_core);
      $fdisplay(record, "%0t %b", $realtime, control);
    end
    $fdisplay(record, "data %b", data);
    $fclose(record);
    $display("bench: %0d cycles after the release done", {cycles});
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", choices=sorted(TOPS), required=True)
    parser.add_argument("--out", type=Path, required=True, help="folder for the bench, the run and its log")
    parser.add_argument("--cycles", type=int, default=600, help="clk_core cycles checked after the release")
    parser.add_argument("--unknown-cycles", type=int, default=4,
                        help="clk_core cycles run from the unknown state before the resets fall")
    parser.add_argument("--core-reset", type=float, default=64.0, help="rst_n low time in ns")
    parser.add_argument("--pt-reset", type=float, default=20.0, help="rst_pt_n low time in ns")
    parser.add_argument("--register-delay", type=float, default=0.1,
                        help="output delay of the register models in ns, 0 for the kit's models as they are")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds the simulation may take")
    parser.add_argument("netlists", nargs="+", type=Path)
    arguments = parser.parse_args()

    start = time.monotonic()
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    modules = {}
    for path in arguments.netlists:
        modules.update(netlist.read_netlist(path))
    name = TOPS[arguments.level]
    if name not in modules:
        raise netlist.NetlistError(f"no module {name} in the netlists")
    if arguments.level == "top" and "edh_slice" not in modules:
        raise netlist.NetlistError("the top needs the slice netlist for its hardened blocks")
    module = modules[name]

    # every output that carries no pure data is a control output
    outputs = [port for port in module.ports if module.directions[port] == "output"]
    control_ports = [port for port in outputs if port not in DATA_OUTPUTS[arguments.level]]
    data_ports = [port for port in outputs if port in DATA_OUTPUTS[arguments.level]]
    control = [bit for port in control_ports for bit in module.bits(port)]
    data = [bit for port in data_ports for bit in module.bits(port)]
    print(f"four_state: control outputs {', '.join(control_ports)} ({len(control)} bits)")

    (out / "four_state_bench.sv").write_text(bench(module, arguments.level, arguments.unknown_cycles,
                                                   arguments.core_reset, arguments.pt_reset, arguments.cycles,
                                                   control, data))
    (out / "control.txt").unlink(missing_ok=True)
    if arguments.register_delay > 0:
        cells = netlist.register_delay_models(out, arguments.register_delay)
    else:
        cells = netlist.cell_files()
    files = cells + netlist.sram_files(modules) + [path.resolve() for path in arguments.netlists] + \
        [out / "four_state_bench.sv"]
    log = out / "simulation.log"
    status = netlist.simulate(out, files, "four_state_bench", log, arguments.timeout)
    if status != 0 or "after the release done" not in log.read_text(errors="replace"):
        print(f"four_state: the simulation did not finish (exit {status}), see {log}", file=sys.stderr)
        return 2

    # samples at each falling edge of clk_core from the release on
    lines = (out / "control.txt").read_text().splitlines()
    samples = [line.split() for line in lines if line and line[0].isdigit()]
    if len(samples) != arguments.cycles or any(len(fields) != 2 or len(fields[1]) != len(control)
                                               for fields in samples):
        print(f"four_state: control.txt is incomplete or unreadable ({len(samples)} samples)", file=sys.stderr)
        return 2
    release = next((line.split()[1] for line in lines if line.startswith("release ")), "?")
    before = next((line.split()[1] for line in lines if line.startswith("before ")), "")
    unknown_before = sum(1 for value in before.lower() if value not in "01")
    unknown = {}
    for moment, bits in samples:
        for bit, value in zip(control, bits.lower()):
            if value not in "01":
                unknown.setdefault(bit, [moment, 0])[1] += 1
    final = next((line.split()[1] for line in lines if line.startswith("data ")), "")
    unknown_data = sum(1 for value in final.lower() if value not in "01")

    print(f"four_state: {unknown_before} of {len(control)} control bits unknown just before the resets")
    print(f"four_state: rst_n released at {release} ns, {len(samples)} samples of clk_core after it")
    for bit in control:
        if bit in unknown:
            moment, count = unknown[bit]
            print(f"four_state: {bit} unknown in {count} samples, first at {moment}")
    last = dict(zip(control, samples[-1][1]))
    print("four_state: last sample " + ", ".join(f"{bit}={value}" for bit, value in last.items()))
    print(f"four_state: data outputs {', '.join(data_ports)}: {unknown_data} of {len(data)} bits unknown "
          f"at the end (not checked)")
    elapsed = time.monotonic() - start
    verdict = "PASS" if not unknown else f"FAIL: {len(unknown)} control bits unknown after the release"
    print(f"four_state: {arguments.level}, {elapsed:.0f} s: {verdict}")
    return 1 if unknown else 0


if __name__ == "__main__":
    sys.exit(netlist.catch(main))
