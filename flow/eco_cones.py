#!/usr/bin/env python3
import argparse
import re
import sys

# The cells of a functional ECO as a Tcl list for the layout's ECO stage. Each new register of the patched netlist
# comes with its fan-in cone, back to the released registers and the ports. The additive terms of a changed register
# come from a netlist of their own, whose ports are bound by --bind.
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(.+);$")


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def add_ports(ports, direction, _, high, low, names):
    for name in names.split(","):
        name = plain(name)
        if high is None:
            ports[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction


def parse(path):
    ports = {}
    cells = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            line = line.rstrip()
            match = PORT.match(line)
            if match and current is None:
                add_ports(ports, *match.groups())
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "wire", "input", "output"):
                current = plain(match.group(2))
                cells[current] = {"master": match.group(1), "pins": {}}
                continue
            match = PIN.match(line)
            if match and current is not None:
                net = match.group(2).strip()
                if net:
                    cells[current]["pins"][match.group(1)] = plain(net)
                continue
            if line.strip() == ");":
                current = None
    return ports, cells


def is_register(master):
    return re.match(r"sg13g2_s?df", master) is not None


def drivers(cells):
    driven = {}
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if pin in OUTPUT_PINS:
                driven[net] = (name, pin)
    return driven


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--terms", required=True)
    parser.add_argument("--terms-register", required=True,
                        help="register pattern with %%d for the bit, whose D the terms take over")
    parser.add_argument("--bind", action="append", default=[],
                        help="PORT=NET of the patched netlist, for each input port of the terms")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    _, released = parse(args.released)
    ports, patched = parse(args.patched)
    released_registers = {name for name, cell in released.items() if is_register(cell["master"])}
    new_registers = sorted(name for name, cell in patched.items()
                           if is_register(cell["master"]) and name not in released_registers)
    lost = sorted(name for name in released_registers if name not in patched)
    if lost:
        sys.exit(f"registers of the release are missing from the patched netlist: {' '.join(lost[:5])}")
    if not new_registers:
        sys.exit("the patched netlist has no new register")
    driven = drivers(patched)

    # A reset net that also reaches released registers is taken from one of them, so that its synchronizer's test
    # bypass is not copied.
    shared = {}
    for name, cell in patched.items():
        if name in released_registers:
            net = cell["pins"].get("RESET_B")
            if net is not None and net not in ports:
                shared.setdefault(net, name)

    # A net is new inside the cone, or refers to a released register's output or to a port.
    def reference(net):
        if net in ports:
            return ["port", net]
        if net in shared:
            return ["shared", shared[net], "RESET_B"]
        if net not in driven:
            sys.exit(f"net {net} of the patched netlist has no driver")
        name, pin = driven[net]
        if is_register(patched[name]["master"]) and name in released_registers:
            return ["register", name, pin]
        return ["new", args.prefix + net]

    copied = {}
    pending = list(new_registers)
    while pending:
        name = pending.pop()
        if name in copied:
            continue
        cell = patched[name]
        copied[name] = cell
        for pin, net in cell["pins"].items():
            if pin in OUTPUT_PINS or net in ports or net in shared:
                continue
            source, _ = driven.get(net, (None, None))
            if source is None:
                sys.exit(f"net {net} of the patched netlist has no driver")
            if is_register(patched[source]["master"]) and source in released_registers:
                continue
            pending.append(source)

    # The terms' netlist: inputs bound to nets of the patched netlist or to the released next state, outputs to
    # new nets that take over each register's D.
    term_ports, terms = parse(args.terms)
    binding = {}
    for item in args.bind:
        port, net = item.split("=", 1)
        binding[port] = net
    term_driven = drivers(terms)
    width = sum(1 for port in term_ports if port.startswith("data["))
    if width == 0:
        sys.exit("the terms' netlist has no data output")
    records = []
    for name in sorted(copied):
        cell = copied[name]
        pins = []
        for pin, net in sorted(cell["pins"].items()):
            if pin in OUTPUT_PINS:
                pins += [pin, ["new", args.prefix + net]]
            else:
                pins += [pin, reference(net)]
        kind = "register" if is_register(cell["master"]) else "logic"
        records.append([kind, name if kind == "register" else args.prefix + name, cell["master"], pins])
    for name in sorted(terms):
        cell = terms[name]
        pins = []
        for pin, net in sorted(cell["pins"].items()):
            if pin in OUTPUT_PINS:
                if net in term_ports:
                    bit = int(re.match(r"data\[(\d+)\]", net).group(1))
                    pins += [pin, ["next_state", args.terms_register % bit, args.prefix + "next_" + net]]
                else:
                    pins += [pin, ["new", args.prefix + "terms_" + net]]
            elif net in term_ports:
                match = re.match(r"released_data\[(\d+)\]", net)
                if match:
                    pins += [pin, ["released_next_state", args.terms_register % int(match.group(1))]]
                elif net in binding:
                    pins += [pin, reference(binding[net])]
                else:
                    sys.exit(f"terms port {net} is not bound")
            elif net in term_driven:
                pins += [pin, ["new", args.prefix + "terms_" + net]]
            else:
                sys.exit(f"terms net {net} has no driver")
        records.append(["logic", args.prefix + "terms_" + name, cell["master"], pins])

    with open(args.output, "w") as output:
        output.write("# Written by flow/eco_cones.py from the patched and released netlists; not edited by hand.\n")
        output.write("set eco_cells {\n")
        for kind, name, master, pins in records:
            words = " ".join(tcl_word(" ".join(tcl_word(part) for part in value)) if isinstance(value, list)
                             else tcl_word(value) for value in pins)
            output.write(f"  {{{kind} {tcl_word(name)} {master} {{{words}}}}}\n")
        output.write("}\n")
    registers = sum(1 for record in records if record[0] == "register")
    print(f"{len(records)} cells, {registers} of them new registers, {len(records) - registers} logic")


if __name__ == "__main__":
    main()
