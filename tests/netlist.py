"""Structural Verilog netlists, the scan chains in them and the gate-level simulation set-up."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = KIT / "sg13g2_stdcell" / "verilog"
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"
REPOSITORY = Path(__file__).resolve().parent.parent
SIMULATE = REPOSITORY / "tools" / "simulate.sh"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
LATCH = re.compile(r"^sg13g2_dl[lh]\w*$")
TIE_LOW = "sg13g2_tielo"
TIE_HIGH = "sg13g2_tiehi"
# inputs of a spare flop in the order they are judged; a reset is held inactive high
SPARE_INPUTS = ("CLK", "SCE", "D", "SCD", "RESET_B")
ACTIVE_LOW = ("RESET_B",)


class NetlistError(Exception):
    pass


class ChainError(NetlistError):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}

    def net(self, pin):
        nets = self.pins.get(pin)
        return nets[0] if nets and len(nets) == 1 else None


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base]
    size = int(width) if width else 32
    if re.search(r"[xXzZ?]", digits):
        return ["1'bx"] * size
    number = int(digits, radix)
    return [f"1'b{(number >> index) & 1}" for index in range(size - 1, -1, -1)]


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Parser:
    def __init__(self, text, origin):
        self.items = tokens(text)
        self.position = 0
        self.origin = origin

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.items[index] if index < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.origin}: unexpected end of text")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.origin}: expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range_(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        token = self.take()
        if "'" in token:
            return constant_bits(token)
        name = net_name(token)
        if self.peek() == "[" and not token.startswith("\\"):
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token in ("module", "macromodule"):
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(net_name(self.take()))
        if self.peek() == "#":
            raise NetlistError(f"{self.origin}: module {module.name} has parameters")
        if self.peek() == "(":
            self.take("(")
            direction = None
            declared = None
            while self.peek() != ")":
                token = self.take()
                if token in ("input", "output", "inout"):
                    direction = token
                    declared = None
                elif token == "[":
                    self.position -= 1
                    declared = self.range_()
                elif token not in (",", "wire", "reg", "logic", "signed"):
                    name = net_name(token)
                    module.ports.append(name)
                    if direction:
                        module.directions[name] = direction
                    if declared:
                        module.ranges[name] = declared
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                declared = None
                names = []
                while self.peek() != ";":
                    item = self.take()
                    if item == "[":
                        self.position -= 1
                        declared = self.range_()
                    elif item in ("wire", "reg", "logic", "signed"):
                        continue
                    elif item != ",":
                        names.append(net_name(item))
                self.take(";")
                for name in names:
                    if declared:
                        module.ranges[name] = declared
                    if token in ("input", "output", "inout"):
                        module.directions[name] = token
                continue
            if token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.origin}: assign of unequal widths in {module.name}")
                module.assigns += list(zip(left, right))
                continue
            if token in ("specify", "initial", "always", "parameter", "localparam", "timeunit", "timeprecision",
                         "primitive", "table", "function", "task", "generate", "`timescale"):
                raise NetlistError(f"{self.origin}: '{token}' in {module.name} is not structural")
            instance = Instance(token, None)
            if self.peek() == "#":
                raise NetlistError(f"{self.origin}: parameters on an instance of {token}")
            instance.name = net_name(self.take())
            self.take("(")
            while self.peek() != ")":
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take(".")
                pin = self.take()
                self.take("(")
                nets = [] if self.peek() == ")" else self.expression(module)
                self.take(")")
                instance.pins[pin] = nets
            self.take(")")
            self.take(";")
            module.instances.append(instance)


def read_netlist(path):
    path = Path(path)
    if not path.is_file():
        raise NetlistError(f"no netlist {path}")
    return Parser(path.read_text(), str(path)).modules()


def read_library(paths):
    """Pin directions of every cell and macro model: cell -> {pin: direction}."""
    library = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b\s*(\[[^\]]*\])?\s*([^;]*);", match.group(3)):
                for name in declaration.group(3).split(","):
                    name = name.strip()
                    if re.fullmatch(r"\w+", name):
                        pins[name] = declaration.group(1)
            library[match.group(1)] = pins
    return library


def cell_files():
    return [CELL_MODELS / "sg13g2_udp.v", CELL_MODELS / "sg13g2_stdcell.v"]


def sram_files(modules):
    """The kit's SRAM models for the macros that the netlists instantiate."""
    used = {instance.cell for module in modules.values() for instance in module.instances
            if instance.cell.startswith("RM_IHPSG13_")}
    files = []
    for cell in sorted(used):
        model = SRAM_MODELS / f"{cell}.v"
        if not model.is_file():
            raise NetlistError(f"no simulation model for the macro {cell}")
        core = "RM_IHPSG13_1P_core_behavioral_bm_bist.v" if "_1P_" in cell else \
            "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        for path in (SRAM_MODELS / core, model):
            if path not in files:
                files.append(path)
    return files


class Connectivity:
    """The loads of every net of one module, and the cell pin that drives it."""

    def __init__(self, module, library):
        self.loads = {}
        self.drivers = {}
        for port in module.ports:
            if module.directions.get(port) != "input":
                for bit in module.bits(port):
                    self.loads.setdefault(bit, []).append(("port", bit))
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append(("assign", left))
        for instance in module.instances:
            pins = library.get(instance.cell)
            if pins is None:
                raise NetlistError(f"{module.name}: no model gives the pins of {instance.cell} ({instance.name})")
            for pin, nets in instance.pins.items():
                direction = pins.get(pin)
                if direction is None:
                    raise NetlistError(f"{module.name}: {instance.cell} has no pin {pin} ({instance.name})")
                if direction == "output":
                    for net in nets:
                        self.drivers[net] = (instance, pin)
                    continue
                for index, net in enumerate(nets):
                    if not net.startswith("1'b"):
                        self.loads.setdefault(net, []).append(("pin", instance, pin, len(nets) - 1 - index))


def is_scan_flop(instance, library):
    pins = library.get(instance.cell, {})
    return "SCD" in pins and "SCE" in pins


def plain_flops(module):
    """Flip-flops of the kit that have no scan input, which no chain can reach."""
    return [instance.name for instance in module.instances if re.match(r"sg13g2_df", instance.cell)]


def spare_rule(text):
    """PREFIX=REASON of a --spare option."""
    prefix, _, reason = text.partition("=")
    if not prefix.strip() or not reason.strip():
        raise argparse.ArgumentTypeError(f"'{text}' is not PREFIX=REASON")
    return prefix.strip(), reason.strip()


def base_state_fault(instance, library, nets):
    """What keeps a spare flop out of its base state, or None: every input must come from a tie
    cell, the reset from a tie-high cell and the clock, scan enable, data and scan data from a
    tie-low cell, and none of its outputs may have a load."""
    inputs = [pin for pin, direction in library[instance.cell].items() if direction == "input"]
    inputs.sort(key=lambda pin: (SPARE_INPUTS.index(pin) if pin in SPARE_INPUTS else len(SPARE_INPUTS), pin))
    for pin in inputs:
        tie = TIE_HIGH if pin in ACTIVE_LOW else TIE_LOW
        net = instance.net(pin)
        driver = nets.drivers.get(net)
        if driver is None:
            return f"{pin} on {net or 'nothing'}, not a {tie} cell"
        if driver[0].cell != tie:
            return f"{pin} on {net} from {driver[0].name} ({driver[0].cell}), not a {tie} cell"
    for pin, direction in library[instance.cell].items():
        net = instance.net(pin) if direction == "output" else None
        loads = nets.loads.get(net, []) if net else []
        if loads:
            return f"{pin} on {net} with {len(loads)} load" + ("" if len(loads) == 1 else "s")
    return None


def sort_spares(module, library, stray, spares):
    """Splits the scan flops on no chain into the spares of each rule in their base state, the
    spares out of it (name, fault) and the rest."""
    accepted = {prefix: [] for prefix, _ in spares}
    refused = []
    others = []
    nets = Connectivity(module, library) if spares and stray else None
    named = {instance.name: instance for instance in module.instances}
    for name in stray:
        prefix = next((prefix for prefix, _ in spares if name.startswith(prefix)), None)
        if prefix is None:
            others.append(name)
            continue
        fault = base_state_fault(named[name], library, nets)
        if fault:
            refused.append((name, fault))
        else:
            accepted[prefix].append(name)
    return accepted, refused, others


class Chain:
    def __init__(self, index):
        self.index = index
        self.sequence = []
        self.flops = []
        self.latches = []
        self.blocks = []
        self.length = 0
        self.inverted = False
        self.output = None


def trace_chains(module, library, scan_in="scan_in", scan_out="scan_out", blocks=None):
    """Follow every scan_in bit through buffers, inverters, scan data pins, latches and hardened
    blocks to a scan_out bit. blocks maps a module name to its own traced chains."""
    blocks = blocks or {}
    nets = Connectivity(module, library)
    if scan_in not in module.directions or scan_out not in module.directions:
        raise NetlistError(f"{module.name} has no {scan_in} or {scan_out} port")

    def sinks(net, inverted, seen):
        found = []
        if net in seen:
            return found
        seen.add(net)
        for load in nets.loads.get(net, []):
            if load[0] == "port":
                if load[1].startswith(scan_out + "["):
                    found.append(("out", load[1], inverted))
                continue
            if load[0] == "assign":
                found += sinks(load[1], inverted, seen)
                continue
            _, instance, pin, bit = load
            if BUFFER.match(instance.cell) and pin == "A":
                found += sinks(instance.net("X"), inverted, seen)
            elif INVERTER.match(instance.cell) and pin == "A":
                found += sinks(instance.net("Y"), not inverted, seen)
            elif pin == "SCD" and is_scan_flop(instance, library):
                found.append(("flop", instance, inverted))
            elif pin == "D" and LATCH.match(instance.cell):
                found.append(("latch", instance, inverted))
            elif instance.cell in blocks and pin == scan_in:
                found.append(("block", (instance, bit), inverted))
        return found

    chains = []
    on_chain = set()
    for index, start in enumerate(reversed(module.bits(scan_in))):
        chain = Chain(index)
        nets_ahead = [(start, False)]
        visited = set()
        while True:
            found = []
            for net, inverted in nets_ahead:
                if net is not None:
                    found += sinks(net, inverted, set())
            if not found:
                raise ChainError(f"chain {index} stops after {chain.length} flops at "
                                 f"{describe(chain)} without reaching {scan_out}")
            if len(found) > 1:
                names = ", ".join(describe_sink(sink) for sink in found)
                raise ChainError(f"chain {index} forks after {chain.length} flops into {names}")
            kind, item, inverted = found[0]
            key = (kind, id(item[0]) if kind == "block" else id(item), item[1] if kind == "block" else None)
            if key in visited:
                raise ChainError(f"chain {index} loops back at {describe_sink(found[0])}")
            visited.add(key)
            if kind == "out":
                chain.output = item
                chain.inverted = inverted
                break
            if kind == "flop":
                if id(item) in on_chain:
                    raise ChainError(f"flop {item.name} lies on two chains")
                on_chain.add(id(item))
                chain.sequence.append(("flop", item.name))
                chain.flops.append(item.name)
                chain.length += 1
                outputs = [("Q", False), ("Q_N", True)]
                nets_ahead = [(item.net(pin), inverted != flip) for pin, flip in outputs if pin in item.pins]
            elif kind == "latch":
                chain.sequence.append(("latch", item.name))
                chain.latches.append(item.name)
                nets_ahead = [(item.net("Q"), inverted)]
            else:
                instance, bit = item
                inner = blocks[instance.cell][bit]
                chain.sequence.append(("block", instance.name))
                chain.blocks.append((instance.name, bit, inner.length))
                chain.length += inner.length
                chain.latches += [f"{instance.name}/{name}" for name in inner.latches]
                inverted = inverted != inner.inverted
                out_bit = int(inner.output[len(scan_out) + 1:-1])
                nets_ahead = [(instance.pins[scan_out][len(instance.pins[scan_out]) - 1 - out_bit], inverted)]
        chains.append(chain)

    stray = [instance.name for instance in module.instances
             if is_scan_flop(instance, library) and id(instance) not in on_chain]
    return chains, stray


def describe(chain):
    if chain.flops:
        return f"flop {chain.flops[-1]}"
    if chain.blocks:
        return f"block {chain.blocks[-1][0]}"
    return "its scan input"


def describe_sink(sink):
    kind, item, _ = sink
    if kind == "out":
        return f"port {item}"
    if kind == "block":
        return f"block {item[0].name} bit {item[1]}"
    return f"{kind} {item.name}"


def check_chains(level, netlists, library, spares=()):
    """Trace the chains of the level; returns (modules, chains, problems, accepted). spares holds
    (prefix, reason) rules for flops that may stay off the chains in their base state, and
    accepted has (module, prefix, reason, flops) for each rule and module."""
    problems = []
    accepted = []
    blocks = {}
    modules = {}
    for path in netlists:
        modules.update(read_netlist(path))
    top_name = {"slice": "edh_slice", "top": "edh_top"}[level]
    if top_name not in modules:
        raise NetlistError(f"no module {top_name} in {', '.join(map(str, netlists))}")
    if level == "top":
        if "edh_slice" not in modules:
            raise NetlistError("the top needs the slice netlist for its hardened blocks")
        library = dict(library)
        slice_module = modules["edh_slice"]
        library["edh_slice"] = {port: slice_module.directions[port] for port in slice_module.ports}
        slice_chains, stray = trace_chains(slice_module, library)
        problems += off_chain_problems(slice_module, library, stray, spares, accepted)
        blocks["edh_slice"] = {chain.index: chain for chain in slice_chains}
    chains, stray = trace_chains(modules[top_name], library, blocks=blocks)
    problems += off_chain_problems(modules[top_name], library, stray, spares, accepted)
    expected = {"slice": 4, "top": 20}[level]
    if len(chains) != expected:
        problems.append(f"{len(chains)} chains, {expected} expected")
    for chain in chains:
        if chain.output != f"scan_out[{chain.index}]":
            problems.append(f"chain {chain.index} ends at {chain.output}")
        if chain.length == 0:
            problems.append(f"chain {chain.index} holds no flop")
    return modules, chains, problems, accepted


def off_chain_problems(module, library, stray, spares, accepted):
    spare_flops, refused, others = sort_spares(module, library, stray, spares)
    accepted += [(module.name, prefix, reason, spare_flops[prefix]) for prefix, reason in spares]
    problems = []
    if others:
        problems.append(f"{module.name}: {len(others)} scan flops on no chain, first {others[0]}")
    if refused:
        name, fault = refused[0]
        problems.append(f"{module.name}: {len(refused)} spare flops on no chain out of their base state, "
                        f"first {name} ({fault})")
    plain = plain_flops(module)
    if plain:
        problems.append(f"{module.name}: {len(plain)} flip-flops without scan, first {plain[0]}")
    return problems


def register_delay_models(folder, delay):
    """A copy of the kit's cell models in which the flip-flops and latches drive their outputs
    after a small delay, so that clock buffers of unequal depth cannot race their data in a
    simulation that has no other delay."""
    source = (CELL_MODELS / "sg13g2_stdcell.v").read_text()
    changed = 0
    output = []
    sequential = False
    for line in source.splitlines(keepends=True):
        start = re.match(r"\s*module\s+(\w+)", line)
        if start:
            sequential = re.match(r"sg13g2_(s?df|dl[lh])", start.group(1)) is not None
        if sequential:
            driven = re.match(r"(\s*)(buf|not)\s*\((Q|Q_N)\s*,", line)
            if driven:
                line = line.replace(driven.group(2), f"{driven.group(2)} #({delay})", 1)
                changed += 1
        output.append(line)
    if changed == 0:
        raise NetlistError("the cell models have no register output to delay")
    folder.mkdir(parents=True, exist_ok=True)
    target = folder / "sg13g2_stdcell_registers_delayed.v"
    target.write_text("".join(output))
    return [CELL_MODELS / "sg13g2_udp.v", target]


def simulate(folder, files, top, log, timeout, plusargs=(), timescale=None):
    """Compile and run the bench with the simulator's wrapper; returns its exit status. The
    timescale applies to files that set none."""
    listing = folder / "files.f"
    listing.write_text("".join(f"{path}\n" for path in files))
    environment = dict(os.environ)
    if timescale:
        environment["SIMULATION_TIMESCALE"] = timescale
    with open(log, "w") as stream:
        try:
            result = subprocess.run([str(SIMULATE), str(listing), top, *plusargs], cwd=folder, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=timeout, env=environment)
        except subprocess.TimeoutExpired:
            print(f"simulation: no end after {timeout} s, see {log}", file=sys.stderr)
            return None
        except OSError as error:
            print(f"simulation: {error}", file=sys.stderr)
            return None
    return result.returncode


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def instance_text(text, name):
    """Start and end of the statement that instantiates name."""
    pattern = re.compile(r"^[ \t]*[A-Za-z_]\w*\s+" + re.escape(verilog_name(name)) + r"\s*\(", re.M)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        raise NetlistError(f"{len(found)} instances named {name}")
    end = text.index(");", found[0].end())
    return found[0].start(), end + 2


def pin_text(text, name, pin):
    """Start and end of the expression connected to one pin of an instance."""
    start, end = instance_text(text, name)
    match = re.compile(r"\." + pin + r"\s*\(\s*").search(text, start, end)
    if not match:
        raise NetlistError(f"{name} has no connection of {pin}")
    position = match.end()
    if text[position] == "\\":
        while not text[position].isspace():
            position += 1
    close = text.index(")", position)
    if close > end:
        raise NetlistError(f"the connection of {name}.{pin} is unreadable")
    return match.end(), close


def connect(text, name, pin, expression):
    start, end = pin_text(text, name, pin)
    return text[:start] + expression + text[end:]


def add_tie(text, module, cell, output, net):
    """A tie cell and its net, declared right behind the header of module."""
    header = re.search(r"^module\s+" + re.escape(module) + r"\b", text, re.M)
    if not header:
        raise NetlistError(f"no module {module}")
    end = text.index(");", header.end()) + 2
    addition = f"\n wire {net};\n {cell} {net}_cell (.{output}({net}));"
    return text[:end] + addition + text[end:]


def find_register(module, library, name):
    """The scan flop of an RTL register name, with or without the suffix that synthesis adds."""
    found = [instance for instance in module.instances if is_scan_flop(instance, library)
             and (instance.name == name or instance.name.startswith(name + "$"))]
    if len(found) != 1:
        raise NetlistError(f"{len(found)} registers of {module.name} match {name}")
    return found[0]


def catch(main):
    """Runs main; a crash counts as a run that could not be made (exit 2), never as a failed check."""
    try:
        return main()
    except NetlistError as error:
        print(f"{Path(sys.argv[0]).stem}: {error}", file=sys.stderr)
        return 2
    except Exception:
        import traceback
        traceback.print_exc()
        return 2
