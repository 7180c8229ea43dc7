#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_output_ports.py NETLIST TOP OUTPUT PORT...")
    netlist, top, output, ports = sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])
    text = open(netlist).read()
    start = re.search(r"^module\s+" + re.escape(top) + r"\s*\(", text, re.M)
    if not start:
        sys.exit(f"drop_output_ports: no module {top} in {netlist}")
    end = text.index(");", start.end())
    names = [name.strip() for name in text[start.end():end].split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"drop_output_ports: {top} has no port {' '.join(sorted(missing))}")
    kept = ", ".join(name for name in names if name not in ports)
    body = text[end:]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", r"\1wire\2", body,
                              count=1, flags=re.M)
        if count != 1:
            sys.exit(f"drop_output_ports: no output declaration of {port}")
    open(output, "w").write(text[:start.end()] + kept + body)


main()
