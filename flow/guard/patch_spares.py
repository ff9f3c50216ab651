#!/usr/bin/env python3
"""Work out a metal-only change: the gates that turn a routed netlist into a resynthesized one,
built on the nets that the routed netlist already holds and written in the spare cell types.

usage: patch_spares.py --old ROUTED.v --new NEW.v --lef LEF ... --liberty LIB ... --tcl OUT.tcl --report OUT.json

Registers pair by name. A register input whose function differs is rebuilt from the new
netlist's cone, which stops at any net whose function, on 16,384 random patterns of the
registers, ports and blocks, equals a net of the routed netlist or its complement."""

import argparse
import hashlib
import importlib.util
import json
import random
import sys
from pathlib import Path

sys.dont_write_bytecode = True
CONES = Path(__file__).resolve().parents[1] / "eco" / "patch_cones.py"
spec = importlib.util.spec_from_file_location("patch_cones", CONES)
cones = importlib.util.module_from_spec(spec)
spec.loader.exec_module(cones)

SPARE_PREFIX = "spare_"
# lockup latches of the scan chains, which synthesis never sees
INSERTED_PREFIX = "top_scan_"

# spare cell types and the pins of each, output last
SPARES = {
    "sg13g2_inv_1": ("A", "Y"),
    "sg13g2_nand2_1": ("A", "B", "Y"),
    "sg13g2_nor2_1": ("A", "B", "Y"),
    "sg13g2_a21oi_1": ("A1", "A2", "B1", "Y"),
    "sg13g2_o21ai_1": ("A1", "A2", "B1", "Y"),
    "sg13g2_a22oi_1": ("A1", "A2", "B1", "B2", "Y"),
    "sg13g2_xor2_1": ("A", "B", "X"),
    "sg13g2_mux2_1": ("A0", "A1", "S", "X"),
    "sg13g2_buf_4": ("A", "X"),
}

# other cell types in spare types: (cell, {pin: input or internal index}) in order; the last
# entry drives the output, and an internal index names the output of an earlier entry
DECOMPOSE = {
    "sg13g2_inv_2": [("sg13g2_inv_1", {"A": "A"})],
    "sg13g2_inv_4": [("sg13g2_inv_1", {"A": "A"})],
    "sg13g2_nand2_2": [("sg13g2_nand2_1", {"A": "A", "B": "B"})],
    "sg13g2_nor2_2": [("sg13g2_nor2_1", {"A": "A", "B": "B"})],
    "sg13g2_xnor2_1": [("sg13g2_xor2_1", {"A": "A", "B": "B"}), ("sg13g2_inv_1", {"A": 0})],
    "sg13g2_and2_1": [("sg13g2_nand2_1", {"A": "A", "B": "B"}), ("sg13g2_inv_1", {"A": 0})],
    "sg13g2_or2_1": [("sg13g2_nor2_1", {"A": "A", "B": "B"}), ("sg13g2_inv_1", {"A": 0})],
    "sg13g2_nand2b_1": [("sg13g2_inv_1", {"A": "A_N"}), ("sg13g2_nand2_1", {"A": 0, "B": "B"})],
    "sg13g2_nor2b_1": [("sg13g2_inv_1", {"A": "B_N"}), ("sg13g2_nor2_1", {"A": "A", "B": 0})],
    "sg13g2_a21o_1": [("sg13g2_a21oi_1", {"A1": "A1", "A2": "A2", "B1": "B1"}), ("sg13g2_inv_1", {"A": 0})],
    "sg13g2_o21a_1": [("sg13g2_o21ai_1", {"A1": "A1", "A2": "A2", "B1": "B1"}), ("sg13g2_inv_1", {"A": 0})],
    "sg13g2_nand3_1": [("sg13g2_nand2_1", {"A": "A", "B": "B"}), ("sg13g2_inv_1", {"A": 0}),
                       ("sg13g2_nand2_1", {"A": 1, "B": "C"})],
    "sg13g2_nor3_1": [("sg13g2_nor2_1", {"A": "A", "B": "B"}), ("sg13g2_inv_1", {"A": 0}),
                      ("sg13g2_nor2_1", {"A": 1, "B": "C"})],
    "sg13g2_nand3b_1": [("sg13g2_nand2_1", {"A": "B", "B": "C"}), ("sg13g2_nor2_1", {"A": "A_N", "B": 0}),
                        ("sg13g2_inv_1", {"A": 1})],
    "sg13g2_nand4_1": [("sg13g2_nand2_1", {"A": "A", "B": "B"}), ("sg13g2_nand2_1", {"A": "C", "B": "D"}),
                       ("sg13g2_nor2_1", {"A": 0, "B": 1}), ("sg13g2_inv_1", {"A": 2})],
    "sg13g2_nor4_1": [("sg13g2_nor2_1", {"A": "A", "B": "B"}), ("sg13g2_nor2_1", {"A": "C", "B": "D"}),
                      ("sg13g2_nand2_1", {"A": 0, "B": 1}), ("sg13g2_inv_1", {"A": 2})],
    "sg13g2_a221oi_1": [("sg13g2_a22oi_1", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"}),
                        ("sg13g2_inv_1", {"A": 0}), ("sg13g2_nor2_1", {"A": 1, "B": "C1"})],
}


class SpareError(Exception):
    pass


class Design(cones.Design):
    """A third of the patterns hold each register, port and block bit at 1 with a probability of
    1/16, and a third at 15/16, so that wide compares and long AND terms take both values."""

    def __init__(self, *arguments):
        super().__init__(*arguments)
        for net in self.drivers:
            source = self.source(net)
            if source[0] in ("port", "cell"):
                seed = int(hashlib.sha1(repr(source).encode()).hexdigest(), 16)
                self.values[net] = biased(random.Random(seed))


def biased(generator):
    third = cones.PATTERNS // 3
    rest = cones.PATTERNS - 2 * third
    low = generator.getrandbits(third)
    for _ in range(3):
        low &= generator.getrandbits(third)
    high = generator.getrandbits(third)
    for _ in range(3):
        high |= generator.getrandbits(third)
    return generator.getrandbits(rest) | (low << rest) | (high << (rest + third))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    pins = cones.read_lef_pins(arguments.lef)
    sequential, clock_pins, functions = cones.read_liberty_kinds(arguments.liberty)
    old = Design(arguments.old, pins, sequential, clock_pins, functions)
    new = Design(arguments.new, pins, sequential, clock_pins, functions)

    # registers of the new netlist that the routed one lacks, and spares that the new one holds
    new_registers = sorted(name for name, instance in new.instances.items()
                           if instance.cell in sequential and name not in old.instances)
    for name in sorted(set(old.instances) & set(new.instances)):
        if old.instances[name].cell in sequential and new.instances[name].cell not in sequential:
            raise SpareError(f"{name} is a register only in the routed netlist")
    gone = sorted(name for name, instance in old.instances.items()
                  if instance.cell in sequential and name not in new.instances
                  and not name.startswith((SPARE_PREFIX, INSERTED_PREFIX)) and "D" in pins[instance.cell])
    if gone:
        raise SpareError(f"registers of the routed netlist that the new one lacks: {', '.join(gone[:5])}")
    for name in new_registers:
        if new.instances[name].cell != "sg13g2_dfrbpq_1":
            raise SpareError(f"the new register {name} is {new.instances[name].cell}, and the spares are scan flip-flops with reset")

    # the function of every net of the routed netlist, with its complement
    known = {}
    for net in sorted(old.drivers):
        source = old.source(net)
        if source[0] == "gate" and source[1].name.startswith(SPARE_PREFIX):
            continue
        if source[0] == "cell" and source[1].startswith(SPARE_PREFIX):
            continue
        value = old.value(net)
        known.setdefault(value, []).append(net)
    complements = {value ^ cones.ALL: nets for value, nets in known.items()}

    def reaches_new(net):
        return any(source[0] == "cell" and source[1] in new_registers for source in new.support(net))

    def matching(candidates, net):
        support = new.support(net)
        found = [candidate for candidate in candidates if old.support(candidate) == support]
        return found[:8]

    # register inputs and output ports whose function changes
    old_sinks = old.sinks()
    changed = []
    for key, net in sorted(new.sinks().items()):
        kind, name, bit = key
        if kind == "pin" and name in new_registers:
            continue
        if key not in old_sinks:
            raise SpareError(f"{name} {bit} is an input only in the new netlist")
        # Random patterns rarely hit a narrow term such as a 12-bit compare, so a cone that
        # reaches a new register counts as changed whatever its value.
        if new.value(net) != old.value(old_sinks[key]) or reaches_new(net):
            if kind == "pin" and bit in clock_pins.get(new.instances[name].cell, set()):
                raise SpareError(f"the clock of {name} changes, and the clock tree must stay")
            changed.append((kind, name, bit, net))

    gates = []
    refs = {}

    def emit(cell, inputs):
        if cell == "sg13g2_inv_1" and inputs["A"][0] == "gate":
            driver = next(gate for gate in gates if gate["id"] == inputs["A"][1])
            if driver["cell"] == "sg13g2_inv_1":
                return driver["inputs"]["A"]
        gates.append({"id": f"guard_net_{len(gates)}", "cell": cell, "inputs": inputs})
        return ["gate", gates[-1]["id"]]

    def realize(net):
        net = new.resolve(net)
        if net in refs:
            return refs[net]
        value = new.value(net)
        source = new.source(net)
        if source[0] == "cell" and source[1] in new_registers:
            ref = ["register", source[1], source[2]]
        elif value in known and matching(known[value], net):
            ref = ["old", matching(known[value], net)]
        elif value in complements and matching(complements[value], net):
            ref = emit("sg13g2_inv_1", {"A": ["old", matching(complements[value], net)]})
        elif source[0] == "gate":
            instance, output = source[1], source[2]
            inputs = {bit: realize(pin_net) for bit, pin_net in new.pin_bits(instance)
                      if new.direction(instance, bit) != "output"}
            if cones.BUFFER.match(instance.cell):
                ref = next(iter(inputs.values()))
            elif instance.cell in SPARES:
                ref = emit(instance.cell, inputs)
            elif instance.cell in DECOMPOSE:
                inner = []
                for cell, wiring in DECOMPOSE[instance.cell]:
                    inner.append(emit(cell, {pin: inner[item] if isinstance(item, int) else inputs[item]
                                             for pin, item in wiring.items()}))
                ref = inner[-1]
            else:
                raise SpareError(f"{instance.name} ({instance.cell}) has no form in spare cell types")
        else:
            raise SpareError(f"the new cone reaches {source}, which the routed netlist lacks")
        refs[net] = ref
        return ref

    sinks = []
    for kind, name, bit, net in changed:
        sinks.append({"kind": kind, "name": name, "pin": bit, "ref": realize(net)})
    registers = []
    for name in new_registers:
        instance = new.instances[name]
        connections = {bit: realize(net) for bit, net in new.pin_bits(instance)
                       if new.direction(instance, bit) == "input"
                       and bit not in clock_pins.get(instance.cell, set()) and not bit.startswith("RESET")}
        partners = sorted(other for other, candidate in new.instances.items()
                          if other in old.instances and candidate.cell in sequential and "D" in pins[candidate.cell]
                          and cones.register_class(new, candidate) == cones.register_class(new, instance))
        if not partners:
            raise SpareError(f"no present register has the clock and reset of the new {name}")
        registers.append({"name": name, "inputs": connections, "partners": partners})

    # gates left without a load by the inverter pairs taken out
    used = set()
    pending = [sink["ref"] for sink in sinks] + [ref for register in registers for ref in register["inputs"].values()]
    while pending:
        ref = pending.pop()
        if ref[0] == "gate" and ref[1] not in used:
            used.add(ref[1])
            gate = next(gate for gate in gates if gate["id"] == ref[1])
            pending.extend(gate["inputs"].values())
    gates = [gate for gate in gates if gate["id"] in used]

    def tcl(item):
        if isinstance(item, dict):
            return "{" + " ".join(f"{cones.tcl_word(key)} {tcl(value)}" for key, value in item.items()) + "}"
        if isinstance(item, list):
            return "{" + " ".join(tcl(value) for value in item) + "}"
        return cones.tcl_word(item)

    with open(arguments.tcl, "w") as out:
        out.write(f"set guard_gates {tcl(gates)}\n")
        out.write(f"set guard_registers {tcl(registers)}\n")
        out.write(f"set guard_sinks {tcl(sinks)}\n")

    counts = {}
    for gate in gates:
        counts[gate["cell"]] = counts.get(gate["cell"], 0) + 1
    report = {
        "old": arguments.old,
        "new": arguments.new,
        "registers_added": new_registers,
        "sinks_changed": [f"{name}/{bit}" if kind == "pin" else name for kind, name, bit, _ in changed],
        "gates": counts,
        "gate_list": gates,
        "registers": registers,
        "sinks": sinks,
    }
    Path(arguments.report).write_text(json.dumps(report, indent=2) + "\n")
    print(f"patch: {len(new_registers)} registers added, {len(changed)} sinks changed, "
          f"{len(gates)} spare gates ({', '.join(f'{count} {cell}' for cell, count in sorted(counts.items()))})")


if __name__ == "__main__":
    try:
        main()
    except (SpareError, cones.PatchError, cones.netlist.NetlistError) as error:
        print(f"patch: {error}", file=sys.stderr)
        sys.exit(1)
