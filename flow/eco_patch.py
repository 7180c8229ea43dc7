#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import OUTPUT_PINS, add_ports, is_register, plain, tcl_word

# The cells of a patch netlist as records for the layout's ECO stage. A binding file ties each port of the patch to
# the released layout: inputs to a register's value, a pin's net, a port, a shared reset or a register's released
# next state; outputs to a register's next state or to a view that takes over some loads of a released signal.
# Registers of the patch take the names that the patched design's synthesis gives them.
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
INVERTER = "sg13g2_inv_1"


def parse(path):
    text = open(path).read()
    ports = {}
    for match in PORT.finditer(text):
        add_ports(ports, *match.groups())
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        pins = {}
        for pin in PIN.finditer(body):
            if pin.group(2):
                pins[pin.group(1)] = plain(pin.group(2))
        cells[plain(name)] = {"master": master, "pins": pins}
    return ports, cells


def stores_complement(name):
    # A register that resets to 1 is built from a resetting flop that holds its complement.
    return re.search(r"\$_DFFE?_[PN][PN]1", name) is not None


def base_name(name):
    return name.split("$", 1)[0]


def expand(text, value):
    return re.sub(r"\{([^}]*)\}", lambda match: str(eval(match.group(1), {}, {"i": value})), text)


def read_binding(path):
    entries = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].split()
        if not line:
            continue
        if len(line) < 3:
            sys.exit(f"{path}:{number}: a binding needs a port, a range and a kind")
        port, span, kind, *args = line
        if span == "-":
            values = [None]
        else:
            low, high = span.split(":")
            values = range(int(low), int(high) + 1)
        for value in values:
            words = [expand(word, value) if value is not None else word for word in [port, *args]]
            entries.append((words[0], kind, words[1:], f"{path}:{number}"))
    return entries


def tcl(value):
    if isinstance(value, (list, tuple)):
        return tcl_word(" ".join(tcl(item) for item in value))
    return tcl_word(str(value))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="synthesized patch netlist")
    parser.add_argument("--binding", required=True)
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched design")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--remove", action="append", default=[], help="released register that the patch replaces")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    ports, patch = parse(args.patch)
    layout_ports, layout = parse(args.layout)
    _, patched = parse(args.patched)

    # Brackets in a pattern are bus indices, not character classes.
    def instance(pattern, where):
        literal = pattern.replace("[", "[[]").replace("]", "[]]").replace("[[[]]", "[[]")
        found = [name for name in layout if fnmatch.fnmatchcase(name, literal)]
        if len(found) != 1:
            sys.exit(f"{where}: {pattern} matches {len(found)} cells of the layout")
        return found[0]

    # Patch registers take their names in the patched design.
    patched_registers = {}
    for name, cell in patched.items():
        if is_register(cell["master"]):
            patched_registers.setdefault(base_name(name), []).append(name)
    register_names = {}
    for name, cell in patch.items():
        if is_register(cell["master"]):
            found = patched_registers.get(base_name(name), [])
            if len(found) != 1:
                sys.exit(f"patch register {name} has {len(found)} namesakes in the patched design")
            if found[0] in layout:
                sys.exit(f"patch register {found[0]} is already in the layout")
            if stores_complement(found[0]) != stores_complement(name):
                sys.exit(f"patch register {name} and {found[0]} differ in polarity")
            register_names[name] = found[0]

    records = []
    views = []
    inverters = 0

    def inverted(reference, where):
        nonlocal inverters
        inverters += 1
        net = f"{args.prefix}inverted_{inverters}"
        records.append(["logic", f"{args.prefix}inverter_{inverters}", INVERTER, ["A", reference, "Y", ["new", net]]])
        return ["new", net]

    # Inputs and outputs of the patch.
    inputs = {}
    outputs = {}
    for port, kind, words, where in read_binding(args.binding):
        if port not in ports:
            sys.exit(f"{where}: the patch has no port {port}")
        direction = ports[port]
        if direction == "input":
            if port in inputs:
                sys.exit(f"{where}: input {port} is bound twice")
            if kind == "register":
                name = instance(words[0], where)
                reference = ["register", name, "Q"]
                inputs[port] = inverted(reference, where) if stores_complement(name) else reference
            elif kind == "pin":
                inputs[port] = ["register", instance(words[0], where), words[1]]
            elif kind == "port":
                if words[0] not in layout_ports:
                    sys.exit(f"{where}: the layout has no port {words[0]}")
                inputs[port] = ["port", words[0]]
            elif kind == "shared":
                inputs[port] = ["shared", instance(words[0], where), words[1]]
            elif kind == "released_next_state":
                name = instance(words[0], where)
                if stores_complement(name):
                    sys.exit(f"{where}: {name} holds its complement; its next state is not bound")
                inputs[port] = ["released_next_state", name]
            else:
                sys.exit(f"{where}: unknown input kind {kind}")
        else:
            net = args.prefix + "port_" + port
            if kind == "next_state":
                name = instance(words[0], where)
                if stores_complement(name):
                    sys.exit(f"{where}: {name} holds its complement; its next state is not bound")
                outputs.setdefault(port, []).append(("next_state", name))
            elif kind in ("view", "view_pin"):
                if kind == "view":
                    source, pin = instance(words[0], where), "Q"
                    rest = words[1:]
                    invert = stores_complement(source)
                else:
                    source, pin = instance(words[0], where), words[1]
                    rest = words[2:]
                    invert = False
                include, exclude, mode = [], [], None
                for word in rest:
                    if word in ("include", "exclude"):
                        mode = word
                    elif mode == "include":
                        include.append(word)
                    elif mode == "exclude":
                        exclude.append(word)
                    else:
                        sys.exit(f"{where}: a view lists include and exclude patterns")
                outputs.setdefault(port, []).append(("view", source, pin, include or ["*"], exclude, invert))
            else:
                sys.exit(f"{where}: unknown output kind {kind}")
    for port, direction in ports.items():
        if direction == "input" and port not in inputs:
            sys.exit(f"input {port} of the patch is not bound")
        if direction == "output" and port not in outputs:
            sys.exit(f"output {port} of the patch is not bound")

    # Each output port's net is a new net; a register's next state takes it over, and a view gives it, or its
    # inverse, to the loads that it names.
    drivers = {}
    for name, cell in patch.items():
        for pin, net in cell["pins"].items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)

    def net_reference(net):
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            sys.exit(f"the patch drives a constant net {net} directly; give it a tie cell")
        if net in ports and ports[net] == "input":
            return inputs[net]
        return ["new", args.prefix + net]

    next_states = {}
    for port, uses in outputs.items():
        if port not in drivers:
            sys.exit(f"output {port} of the patch has no driving cell")
        for use in uses:
            if use[0] == "next_state":
                next_states.setdefault(port, []).append(use[1])
            else:
                _, source, pin, include, exclude, invert = use
                net = ["new", args.prefix + port]
                if invert:
                    net = inverted(net, port)
                views.append([net[1], source, pin, include, exclude])

    for name, cell in sorted(patch.items()):
        pins = []
        for pin, net in sorted(cell["pins"].items()):
            if pin in OUTPUT_PINS:
                targets = next_states.get(net, [])
                if len(targets) > 1:
                    sys.exit(f"output {net} of the patch is bound to several next states")
                if targets:
                    pins += [pin, ["next_state", targets[0], args.prefix + net]]
                else:
                    pins += [pin, ["new", args.prefix + net]]
            else:
                pins += [pin, net_reference(net)]
        if is_register(cell["master"]):
            records.append(["register", register_names[name], cell["master"], pins])
        else:
            records.append(["logic", args.prefix + name, cell["master"], pins])

    removals = []
    for pattern in args.remove:
        name = instance(pattern, "--remove")
        if not is_register(layout[name]["master"]):
            sys.exit(f"{name} is not a register")
        removals.append(name)

    with open(args.output, "w") as output:
        output.write("# Written by flow/eco_patch.py from the patch and its binding; not edited by hand.\n")
        output.write("set eco_cells {\n")
        for kind, name, master, pins in records:
            output.write(f"  {{{kind} {tcl_word(name)} {master} {{{' '.join(tcl(value) for value in pins)}}}}}\n")
        output.write("}\n")
        output.write("set eco_views {\n")
        for net, source, pin, include, exclude in views:
            output.write(f"  {{{tcl_word(net)} {tcl_word(source)} {pin} {tcl(include)} {tcl(exclude)}}}\n")
        output.write("}\n")
        output.write("set eco_removals {\n")
        for name in removals:
            output.write(f"  {tcl_word(name)}\n")
        output.write("}\n")
    registers = sum(1 for record in records if record[0] == "register")
    print(f"{len(records)} cells, {registers} of them registers; {len(views)} views; {len(removals)} removals")


if __name__ == "__main__":
    main()
