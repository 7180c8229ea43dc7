#!/usr/bin/env python3
import argparse
import re
import sys


def liberty_pins(path, cell):
    """Signal pins of a cell in a Liberty file, as {name: direction}, buses bit by bit."""
    with open(path) as file:
        text = file.read()
    start = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text)
    if not start:
        raise ValueError(f"{path} has no cell {cell}")
    pins = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text[start.end():]):
        pins[match.group(1)] = match.group(2)
    if not pins:
        raise ValueError(f"{path}: cell {cell} has no pins")
    return pins


def ports(pins):
    """Ports in order of name, buses gathered: (name, direction, msb, lsb or None)."""
    buses = {}
    for name, direction in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            bus = buses.setdefault(match.group(1), [direction, []])
            if bus[0] != direction:
                raise ValueError(f"bus {match.group(1)} mixes directions")
            bus[1].append(int(match.group(2)))
        else:
            buses[name] = [direction, None]
    result = []
    for name in sorted(buses):
        direction, bits = buses[name]
        if bits is None:
            result.append((name, direction, None, None))
        else:
            if sorted(bits) != list(range(min(bits), max(bits) + 1)):
                raise ValueError(f"bus {name} has gaps")
            result.append((name, direction, max(bits), min(bits)))
    return result


def main():
    parser = argparse.ArgumentParser(description="Writes a netlist that instantiates a block as u_level, port to port.")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        listed = ports(liberty_pins(arguments.liberty, arguments.cell))
    except (OSError, ValueError) as error:
        sys.exit(f"context_netlist: {error}")

    lines = [f"module {arguments.top} ({', '.join(name for name, *_ in listed)});"]
    for name, direction, msb, lsb in listed:
        if direction not in ("input", "output", "inout"):
            sys.exit(f"context_netlist: pin {name} has direction {direction}")
        width = "" if msb is None else f"[{msb}:{lsb}] "
        lines.append(f"  {direction} {width}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name, *_ in listed)
    lines.append(f"  {arguments.cell} u_level (\n{connections}\n  );")
    lines.append("endmodule")
    with open(arguments.output, "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
