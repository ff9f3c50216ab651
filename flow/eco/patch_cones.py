#!/usr/bin/env python3
"""Compare the fan-in cones of two synthesized netlists of one design and write the patch that
turns the layout of the first into the second, as Tcl data for the layout edit.

usage: patch_cones.py --old OLD.v --new NEW.v --lef LEF ... --liberty LIB ... --tcl OUT.tcl --report OUT.json

Registers and blocks pair by instance name. A register or block input, or an output port, counts as
changed unless its cone has the same structure in both netlists, or reaches the same registers,
blocks, ports and constants and agrees with the old one on 16,384 random patterns. Buffers and
inverter pairs count as wire. Changed and new sinks have their cones copied from the new netlist."""

import argparse
import hashlib
import json
import random
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tests"))
import netlist  # noqa: E402

TOP = "edh_top"
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
PATTERNS = 1 << 14
ALL = (1 << PATTERNS) - 1
IGNORED_PORTS = ("scan_out",)


class PatchError(Exception):
    pass


def read_lef_pins(paths):
    """Pin directions of every cell and macro: cell -> {pin bit: direction}."""
    cells = {}
    for path in paths:
        current = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                current = cells.setdefault(words[1], {})
            elif words[0] == "PIN" and current is not None and len(words) == 2:
                pin = words[1]
                current[pin] = None
            elif words[0] == "DIRECTION" and pin is not None:
                current[pin] = words[1].lower()
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
    return cells


def read_liberty_kinds(paths):
    """Sequential cells (flip-flops, latches, clock gates), the clock pins of every cell and the
    output functions of the others."""
    sequential = set()
    clock_pins = {}
    functions = {}
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*pin\s*\(\s*"?([\w$\[\]]+)"?\s*\)')
    for path in paths:
        cell = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            match = cell_pattern.match(line)
            if match:
                cell = match.group(1)
                clock_pins.setdefault(cell, set())
                continue
            if cell is None:
                continue
            match = pin_pattern.match(line)
            if match:
                pin = match.group(1)
                continue
            stripped = line.strip()
            if re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", stripped) or \
                    stripped.startswith("clock_gating_integrated_cell"):
                sequential.add(cell)
            if pin is not None and re.match(r'clock\s*:\s*"?true"?', stripped):
                clock_pins[cell].add(pin)
            match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
            if pin is not None and match:
                functions.setdefault(cell, {})[pin] = evaluator(match.group(1))
    return sequential, clock_pins, functions


def evaluator(function):
    """A Liberty function as a Python function of pin values, on all patterns at once."""
    text = re.sub(r"[A-Za-z_]\w*", lambda match: f"values[{match.group(0)!r}]", function)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1\b", "ALL", text)
    return eval(f"lambda values: ({text}) & ALL")


class Design:
    def __init__(self, path, pins, sequential, clock_pins, functions):
        modules = netlist.read_netlist(path)
        if TOP not in modules:
            raise PatchError(f"{path}: no module {TOP}")
        self.module = modules[TOP]
        self.path = path
        self.pins = pins
        self.sequential = sequential
        self.clock_pins = clock_pins
        self.functions = functions
        self.values = {}
        self.instances = {}
        self.drivers = {}
        self.alias = {}
        self.digests = {}
        for left, right in self.module.assigns:
            self.alias[left] = right
        for port in self.module.ports:
            if self.module.directions.get(port) == "input":
                for bit in self.module.bits(port):
                    self.drivers[bit] = ("port", bit)
        for instance in self.module.instances:
            if instance.cell not in pins:
                raise PatchError(f"{path}: no LEF gives the pins of {instance.cell} ({instance.name})")
            if instance.name in self.instances:
                raise PatchError(f"{path}: two instances named {instance.name}")
            self.instances[instance.name] = instance
            for bit, net in self.pin_bits(instance):
                if self.direction(instance, bit) == "output" and not net.startswith("1'b"):
                    if net in self.drivers:
                        raise PatchError(f"{path}: net {net} has two drivers")
                    self.drivers[net] = ("pin", instance, bit)

    def pin_bits(self, instance):
        """(pin bit, net) of every connected pin; buses are [width-1:0], most significant first."""
        found = []
        cell_pins = self.pins[instance.cell]
        for pin, nets in instance.pins.items():
            if len(nets) == 1 and pin in cell_pins:
                found.append((pin, nets[0]))
                continue
            for index, net in enumerate(nets):
                bit = f"{pin}[{len(nets) - 1 - index}]"
                if bit not in cell_pins:
                    raise PatchError(f"{self.path}: {instance.cell} has no pin {bit} ({instance.name})")
                found.append((bit, net))
        return found

    def direction(self, instance, bit):
        direction = self.pins[instance.cell].get(bit)
        if direction is None:
            raise PatchError(f"{self.path}: {instance.cell} has no pin {bit} ({instance.name})")
        return direction

    def is_boundary(self, instance):
        return instance.cell in self.sequential or not instance.cell.startswith("sg13g2_")

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def source(self, net):
        """What drives a net: constant, port, a boundary cell's output pin, or a gate."""
        net = self.resolve(net)
        if net.startswith("1'b"):
            return ("const", net[3:])
        driver = self.drivers.get(net)
        if driver is None:
            return ("undriven", net)
        if driver[0] == "port":
            return driver
        instance, bit = driver[1], driver[2]
        if self.is_boundary(instance):
            return ("cell", instance.name, bit)
        return ("gate", instance, bit)

    def digest(self, net):
        """Structural signature of a net's cone, without gate or net names."""
        net = self.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.digests:
                stack.pop()
                continue
            source = self.source(current)
            if source[0] != "gate":
                self.digests[current] = hashlib.sha1(repr(source).encode()).hexdigest()
                stack.pop()
                continue
            instance, output = source[1], source[2]
            inputs = sorted((bit, self.resolve(pin_net)) for bit, pin_net in self.pin_bits(instance)
                            if self.direction(instance, bit) != "output")
            missing = [pin_net for _, pin_net in inputs if pin_net not in self.digests]
            if missing:
                if len(stack) > 100000:
                    raise PatchError(f"{self.path}: a combinational loop through {instance.name}")
                stack.extend(missing)
                continue
            if BUFFER.match(instance.cell):
                self.digests[current] = self.digests[inputs[0][1]]
            elif INVERTER.match(instance.cell):
                inverted = self.digests[inputs[0][1]]
                self.digests[current] = inverted[1:] if inverted.startswith("~") else "~" + inverted
            else:
                text = repr((instance.cell, output, [(bit, self.digests[pin_net]) for bit, pin_net in inputs]))
                self.digests[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.digests[net]

    def value(self, net):
        """The net on random patterns of the boundary, the same in both netlists for one name."""
        net = self.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.source(current)
            if source[0] == "const":
                self.values[current] = ALL if source[1] == "1" else 0
            elif source[0] != "gate":
                seed = int(hashlib.sha1(repr(source).encode()).hexdigest(), 16)
                self.values[current] = random.Random(seed).getrandbits(PATTERNS)
            if source[0] != "gate":
                stack.pop()
                continue
            instance, output = source[1], source[2]
            inputs = {bit: self.resolve(pin_net) for bit, pin_net in self.pin_bits(instance)
                      if self.direction(instance, bit) != "output"}
            missing = [pin_net for pin_net in inputs.values() if pin_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get(instance.cell, {}).get(output)
            if function is None:
                raise PatchError(f"{self.path}: no function for {instance.cell} {output}")
            self.values[current] = function({bit: self.values[pin_net] for bit, pin_net in inputs.items()})
            stack.pop()
        return self.values[net]

    def support(self, net):
        """Names of the boundary that a net's cone reaches."""
        found = set()
        stack = [self.resolve(net)]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.source(current)
            if source[0] != "gate":
                found.add(source)
                continue
            for bit, pin_net in self.pin_bits(source[1]):
                if self.direction(source[1], bit) != "output":
                    stack.append(self.resolve(pin_net))
        return found

    def sinks(self):
        """Every input bit of a boundary cell and every output port bit, with the net that feeds it."""
        found = {}
        for instance in self.instances.values():
            if not self.is_boundary(instance):
                continue
            for bit, net in self.pin_bits(instance):
                if self.direction(instance, bit) == "input":
                    found[("pin", instance.name, bit)] = net
        for port in self.module.ports:
            if self.module.directions.get(port) == "output" and port not in IGNORED_PORTS:
                for bit in self.module.bits(port):
                    found[("port", bit, "")] = bit
        return found

    def cone(self, net, cells, nets):
        """Gates of a net's cone up to its boundary, and every net on the way."""
        stack = [self.resolve(net)]
        while stack:
            current = stack.pop()
            if current in nets:
                continue
            nets.add(current)
            source = self.source(current)
            if source[0] == "gate":
                instance = source[1]
                cells[instance.name] = instance
                for bit, pin_net in self.pin_bits(instance):
                    if self.direction(instance, bit) != "output":
                        stack.append(self.resolve(pin_net))


def tcl_word(text):
    text = str(text)
    if text and re.fullmatch(r"[\w.:/-]+", text):
        return text
    if any(character in text for character in "{}\\"):
        raise PatchError(f"cannot quote {text!r} for Tcl")
    return "{" + text + "}"


def tcl_list(items):
    return " ".join(tcl_word(item) if not isinstance(item, (list, tuple)) else "{" + tcl_list(item) + "}"
                    for item in items)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    pins = read_lef_pins(arguments.lef)
    sequential, clock_pins, functions = read_liberty_kinds(arguments.liberty)
    old = Design(arguments.old, pins, sequential, clock_pins, functions)
    new = Design(arguments.new, pins, sequential, clock_pins, functions)

    old_sinks = old.sinks()
    new_sinks = new.sinks()

    # boundary cells that come, go or change kind
    added = sorted(name for name, instance in new.instances.items()
                   if new.is_boundary(instance) and name not in old.instances)
    removed = sorted(name for name, instance in old.instances.items()
                     if old.is_boundary(instance) and name not in new.instances)
    for name in sorted(set(old.instances) & set(new.instances)):
        old_cell, new_cell = old.instances[name].cell, new.instances[name].cell
        if old.is_boundary(old.instances[name]) and old_cell != new_cell:
            raise PatchError(f"{name} is {old_cell} in the old netlist and {new_cell} in the new one")
    for name in added + removed:
        instance = new.instances.get(name) or old.instances[name]
        if instance.cell not in sequential or not any(pin == "D" for pin in pins[instance.cell]):
            raise PatchError(f"{name} ({instance.cell}) is added or removed, and only flip-flops can be")

    # Sinks whose cone differs. A cone that synthesis built anew counts as the same if it reaches
    # the same boundary and agrees on every random pattern; equivalence proves the result.
    changed = []
    restructured = 0
    for key, net in sorted(new_sinks.items()):
        kind, name, bit = key
        if kind == "pin" and name in added:
            continue
        if key not in old_sinks:
            raise PatchError(f"{name} {bit} is new on a cell that both netlists hold")
        if new.digest(net) == old.digest(old_sinks[key]):
            continue
        if new.value(net) == old.value(old_sinks[key]) and new.support(net) == old.support(old_sinks[key]):
            restructured += 1
            continue
        if kind == "pin" and bit in clock_pins.get(new.instances[name].cell, set()):
            raise PatchError(f"the clock of {name} changes, and the clock tree must stay")
        changed.append((kind, name, bit, net))

    # A new register takes the clock and reset of a present register with the same cones there.
    classes = {}
    for name, instance in new.instances.items():
        if name in added or name not in old.instances or instance.cell not in sequential:
            continue
        if "D" not in pins[instance.cell]:
            continue
        classes.setdefault(register_class(new, instance), []).append(name)
    new_registers = []
    class_names = {}
    for name in added:
        instance = new.instances[name]
        key = register_class(new, instance)
        if key not in classes:
            raise PatchError(f"no present register has the clock and reset of the new {name}")
        class_names.setdefault(key, f"class{len(class_names)}")
        connections = {}
        for bit, net in new.pin_bits(instance):
            if bit in clock_pins.get(instance.cell, set()) or bit.startswith(("RESET", "SET")):
                continue
            connections[bit] = net
            if new.direction(instance, bit) == "input":
                changed.append(("pin", name, bit, net))
        new_registers.append((name, instance.cell, class_names[key], connections))

    # gates and nets to copy
    cells = {}
    nets = set()
    for _, _, _, net in changed:
        new.cone(net, cells, nets)
    for _, _, _, connections in new_registers:
        for bit, net in connections.items():
            nets.add(new.resolve(net))

    net_ids = {}
    net_lines = []
    new_outputs = {new.resolve(net): name for name, _, _, connections in new_registers
                   for bit, net in connections.items() if bit.startswith("Q")}
    for net in sorted(nets):
        identifier = f"eco_net_{len(net_ids)}"
        net_ids[net] = identifier
        source = new.source(net)
        if source[0] == "gate" or net in new_outputs:
            net_lines.append((identifier, "new", net))
        elif source[0] == "cell":
            net_lines.append((identifier, "pin", source[1], source[2]))
        elif source[0] == "port":
            net_lines.append((identifier, "port", source[1]))
        elif source[0] == "const":
            net_lines.append((identifier, "const", source[1]))
        else:
            raise PatchError(f"the new cone reaches the undriven net {net}")
        if source[0] == "cell" and source[1] in removed:
            raise PatchError(f"the new cone reaches the removed register {source[1]}")

    cell_lines = []
    for index, name in enumerate(sorted(cells)):
        instance = cells[name]
        connections = []
        for bit, net in new.pin_bits(instance):
            connections += [bit, net_ids[new.resolve(net)]]
        cell_lines.append((f"eco_cell_{index}", instance.cell, connections, name))

    register_lines = [(name, cell, key, [item for bit, net in sorted(connections.items())
                                         for item in (bit, net_ids[new.resolve(net)])])
                      for name, cell, key, connections in new_registers]
    sink_lines = [(kind, name, bit, net_ids[new.resolve(net)]) for kind, name, bit, net in changed
                  if name not in added]
    class_lines = [(class_names[key], sorted(classes[key])) for key in class_names]

    with open(arguments.tcl, "w") as out:
        out.write(f"set eco_nets {{{tcl_list(net_lines)}}}\n")
        out.write(f"set eco_cells {{{tcl_list(cell_lines)}}}\n")
        out.write(f"set eco_registers {{{tcl_list(register_lines)}}}\n")
        out.write(f"set eco_classes {{{tcl_list(class_lines)}}}\n")
        out.write(f"set eco_sinks {{{tcl_list(sink_lines)}}}\n")
        out.write(f"set eco_removed {{{tcl_list(removed)}}}\n")

    changed_registers = sorted({name for kind, name, _, _ in changed
                                if kind == "pin" and name not in added and new.instances[name].cell in sequential})
    report = {
        "old": arguments.old,
        "new": arguments.new,
        "registers_added": added,
        "registers_removed": removed,
        "registers_changed": changed_registers,
        "sinks_changed": [f"{name}/{bit}" if kind == "pin" else name for kind, name, bit, _ in changed],
        "sinks_restructured": restructured,
        "gates_copied": len(cells),
        "nets": len(net_lines),
    }
    Path(arguments.report).write_text(json.dumps(report, indent=2) + "\n")
    print(f"cones: {len(added)} registers added, {len(removed)} removed, {len(changed_registers)} changed, "
          f"{len(changed)} sinks rewired, {len(cells)} gates copied, {restructured} sinks alike in function")


def register_class(design, instance):
    key = []
    for bit, net in sorted(design.pin_bits(instance)):
        if bit in design.clock_pins.get(instance.cell, set()) or bit.startswith(("RESET", "SET")):
            key.append((bit, design.digest(net)))
    return tuple(key)


if __name__ == "__main__":
    try:
        main()
    except (PatchError, netlist.NetlistError) as error:
        print(f"cones: {error}", file=sys.stderr)
        sys.exit(1)
