#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

PERIOD_NS = 40.0                 # shift clock, 25 MHz
PARTITION = "sync_channel"
PARTITION_INSTANCES = ["u_channel0", "u_channel1", "u_channel2", "u_channel3"]
PARTITION_CHAINS = 8
TOP_CHAINS = 12                  # partition N's chains follow as top bits 8N+12 to 8N+19


# INPUTS
def read_chains(path):
    """Chain files hold one flop a line: chain, position, clock, instance."""
    chains = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                sys.exit(f"{path}:{number}: unreadable chain line: {line.strip()}")
            chain, position, clock, instance = int(fields[0]), int(fields[1]), fields[2], fields[3]
            chains.setdefault(chain, {"clock": clock, "flops": {}})
            if position in chains[chain]["flops"]:
                sys.exit(f"{path}:{number}: chain {chain} has position {position} twice")
            chains[chain]["flops"][position] = instance
    if not chains:
        sys.exit(f"{path}: no chains")
    for chain, entry in chains.items():
        positions = sorted(entry["flops"])
        if positions != list(range(len(positions))):
            sys.exit(f"{path}: chain {chain} has gaps in its positions")
        entry["flops"] = [entry["flops"][position] for position in positions]
    return chains


def read_netlist(path):
    """Modules of a netlist: their ports and the cell of each instance."""
    modules = {}
    current = None
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*module\s+(\S+)\s*\(", line)
            if match:
                current = {"ports": [], "cells": {}}
                modules[match.group(1)] = current
                continue
            if current is None:
                continue
            match = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", line)
            if match:
                width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 0
                current["ports"].append((match.group(1), match.group(4), width))
                continue
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                current["cells"][match.group(2).lstrip("\\")] = match.group(1)
    if not modules:
        sys.exit(f"{path}: no module")
    return modules


def escaped(name):
    return f"\\{name} "


# BENCH
def bench(arguments):
    modules = {}
    for netlist in arguments.netlist:
        modules.update(read_netlist(netlist))
    if arguments.top not in modules:
        sys.exit(f"no module {arguments.top} in {' '.join(arguments.netlist)}")

    # Every chain of the level, with the scan bit that feeds it and each flop's path below the bench.
    chains = []
    own = read_chains(arguments.chains)
    for chain in sorted(own):
        chains.append({"bit": chain, "name": f"chain {chain}", "clock": own[chain]["clock"],
                       "flops": [("dut", flop, modules[arguments.top]["cells"].get(flop)) for flop in own[chain]["flops"]]})
    if arguments.top != PARTITION:
        if PARTITION not in modules:
            sys.exit(f"the top needs the {PARTITION} netlist")
        inner = read_chains(arguments.partition_chains)
        for index, instance in enumerate(PARTITION_INSTANCES):
            for chain in sorted(inner):
                chains.append({"bit": TOP_CHAINS + PARTITION_CHAINS * index + chain,
                               "name": f"{instance} chain {chain}",
                               "clock": inner[chain]["clock"].replace("clk_smp", f"clk_smp{index}"),
                               "flops": [(f"dut.{instance}", flop, modules[PARTITION]["cells"].get(flop))
                                         for flop in inner[chain]["flops"]]})
    missing = [f"{scope}.{flop}" for chain in chains for scope, flop, cell in chain["flops"] if cell is None]
    if missing:
        sys.exit(f"{len(missing)} chain flops are not in the netlist, first {missing[0]}")

    library = cell_models.read_library(arguments.liberty)
    os.makedirs(arguments.output, exist_ok=True)
    cell_models.write_models(library, os.path.join(arguments.output, "cells.v"))
    async_pins = {name: cell_models.async_pins(body) for name, body in library.items()}

    ports = modules[arguments.top]["ports"]
    scan_width = [width for direction, name, width in ports if name == "scan_in"]
    if not scan_width or scan_width[0] != len(chains):
        sys.exit(f"{arguments.top} has {scan_width} scan inputs for {len(chains)} chains")
    longest = max(len(chain["flops"]) for chain in chains)
    flush = longest + 4
    shifts = longest + 8

    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;", ""]
    lines.append(f"  localparam int CHAINS = {len(chains)};")
    lines.append(f"  localparam int FLUSH = {flush};")
    lines.append(f"  localparam int SHIFTS = {shifts};")
    lengths = [0] * len(chains)
    for chain in chains:
        lengths[chain["bit"]] = len(chain["flops"])
    lines.append(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};")
    lines += ["", "  logic clock = 1'b0;", "  logic [CHAINS-1:0] scan_in = '0;", "  wire [CHAINS-1:0] scan_out;", ""]
    lines.append(f"  always #{PERIOD_NS / 2:g} clock = ~clock;")
    lines.append("")

    # Clocks run together, resets are held released, test mode and shift are on; other inputs are held low.
    connections = []
    for direction, name, width in ports:
        if name == "scan_in":
            connections.append(f"    .{name}(scan_in)")
        elif name == "scan_out":
            connections.append(f"    .{name}(scan_out)")
        elif direction == "output":
            connections.append(f"    .{name}()")
        elif name.startswith("clk_"):
            connections.append(f"    .{name}(clock)")
        elif name.startswith("rst_") or name in ("test_mode", "scan_en"):
            connections.append(f"    .{name}(1'b1)")
        else:
            connections.append(f"    .{name}({max(width, 1)}'d0)")
    lines.append(f"  {arguments.top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    # RESET PINS
    # Each chain's flops must see their resets released in every cycle.
    for chain in chains:
        terms = []
        for scope, flop, cell in chain["flops"]:
            for pin, inactive in async_pins.get(cell, []):
                terms.append(f"{scope}.{escaped(flop)}.{pin} === 1'b{inactive}")
        value = " && ".join(terms) if terms else "1'b1"
        lines.append(f"  wire released_{chain['bit']} = {value};")
    lines.append("  wire [CHAINS-1:0] released = {" + ", ".join(f"released_{bit}" for bit in reversed(range(len(chains)))) + "};")
    lines.append("")

    lines += [
        "  int first_one [CHAINS];",
        "  int mismatches [CHAINS];",
        "  int reset_cycles [CHAINS];",
        "  int wrong [CHAINS];",
        "",
        "  function automatic logic expected_out(int chain, int shifted);",
        "    if (shifted < LENGTH[chain]) return 1'b0;",
        "    return ((shifted - LENGTH[chain]) % 2 == 0) ? 1'b1 : 1'b0;",
        "  endfunction",
        "",
        "  // FLUSH, THEN 1010... FROM THE FIRST BIT",
        "  initial begin",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      first_one[c] = -1;",
        "      mismatches[c] = 0;",
        "      reset_cycles[c] = 0;",
        "      wrong[c] = 0;",
        "    end",
        "    for (int cycle = 0; cycle < FLUSH + SHIFTS; cycle++) begin",
        "      scan_in = (cycle < FLUSH || (cycle - FLUSH) % 2 == 1) ? '0 : '1;",
        "      @(posedge clock);",
        "      @(negedge clock);",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        if (released[c] !== 1'b1) reset_cycles[c]++;",
        "        if (cycle + 1 >= FLUSH) begin",
        "          if (first_one[c] < 0 && scan_out[c] === 1'b1) first_one[c] = cycle + 1 - FLUSH;",
        "          if (scan_out[c] !== expected_out(c, cycle + 1 - FLUSH)) mismatches[c]++;",
        "        end",
        "      end",
        "    end",
        "",
        "    // STATE OF EVERY FLOP",
        "    // The flop at position p holds the bit shifted in SHIFTS - 1 - p shifts ago.",
    ]
    for chain in chains:
        for position, (scope, flop, cell) in enumerate(chain["flops"]):
            bit = 1 if (shifts - 1 - position) % 2 == 0 else 0
            lines.append(f"    if ({scope}.{escaped(flop)}.Q !== 1'b{bit}) wrong[{chain['bit']}]++;")
    lines += [
        "",
        "    for (int c = 0; c < CHAINS; c++) begin",
        '      $display("CHAIN %0d length %0d first_one %0d mismatches %0d wrong_flops %0d reset_cycles %0d",',
        "               c, LENGTH[c], first_one[c], mismatches[c], wrong[c], reset_cycles[c]);",
        "    end",
        '    $display("SCAN SHIFT DONE %0d CHAINS %0d CYCLES", CHAINS, FLUSH + SHIFTS);',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(os.path.join(arguments.output, "scan_shift_bench.sv"), "w") as file:
        file.write("\n".join(lines) + "\n")

    with open(os.path.join(arguments.output, "files.f"), "w") as file:
        for path in [os.path.join(arguments.output, "cells.v")] + arguments.model + arguments.netlist:
            file.write(os.path.abspath(path) + "\n")
        file.write(os.path.abspath(os.path.join(arguments.output, "scan_shift_bench.sv")) + "\n")

    with open(os.path.join(arguments.output, "chains.tsv"), "w") as file:
        for chain in sorted(chains, key=lambda entry: entry["bit"]):
            file.write(f"{chain['bit']}\t{chain['name']}\t{chain['clock']}\t{len(chain['flops'])}\n")
    print(f"bench of {len(chains)} chains, {sum(lengths)} flops, {flush + shifts} cycles in {arguments.output}")


# VERDICT
def judge(arguments):
    chains = {}
    with open(os.path.join(arguments.output, "chains.tsv")) as file:
        for line in file:
            bit, name, clock, length = line.rstrip("\n").split("\t")
            chains[int(bit)] = (name, clock, int(length))
    results = {}
    done = False
    if os.path.exists(arguments.log):
        with open(arguments.log) as file:
            for line in file:
                match = re.search(r"CHAIN (\d+) length (\d+) first_one (-?\d+) mismatches (\d+) "
                                  r"wrong_flops (\d+) reset_cycles (\d+)", line)
                if match:
                    results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
                if re.search(r"SCAN SHIFT DONE (\d+) CHAINS", line):
                    done = True
    failed = 0
    passed = 0
    for bit in sorted(chains):
        name, clock, length = chains[bit]
        label = f"scan bit {bit:2d} {name} ({clock}, {length} flops)"
        if bit not in results:
            print(f"FAIL  {label}: no result")
            failed += 1
            continue
        _, first_one, mismatches, wrong, resets = results[bit]
        faults = []
        if first_one != length:
            faults.append(f"pattern out after {first_one} shifts" if first_one >= 0 else "pattern never out")
        if mismatches:
            faults.append(f"{mismatches} wrong bits at scan_out")
        if wrong:
            faults.append(f"{wrong} flops out of order")
        if resets:
            faults.append(f"a reset in {resets} cycles")
        if faults:
            print(f"FAIL  {label}: {', '.join(faults)}")
            failed += 1
        else:
            print(f"ok    {label}: 1010 pattern out after {length} shifts, every flop in place, no reset")
            passed += 1
    if not done:
        print(f"FAIL  the simulation did not finish, see {arguments.log}")
        failed += 1
    if arguments.status != 0:
        print(f"FAIL  the simulator ended with status {arguments.status}")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("bench")
    step.add_argument("--top", required=True)
    step.add_argument("--netlist", action="append", required=True)
    step.add_argument("--chains", required=True)
    step.add_argument("--partition-chains")
    step.add_argument("--liberty", required=True)
    step.add_argument("--model", action="append", default=[], help="macro models, read in place")
    step.add_argument("--output", required=True)
    step = steps.add_parser("judge")
    step.add_argument("--output", required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--status", type=int, default=0)
    arguments = parser.parse_args()
    bench(arguments) if arguments.step == "bench" else judge(arguments)


if __name__ == "__main__":
    main()
