#!/usr/bin/env python3
import argparse
import re
import sys


# LIBERTY
TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_group(items, at):
    """Parses the body of a group from 'at' up to its closing brace."""
    body = []
    while at < len(items) and items[at] != "}":
        name = items[at]
        at += 1
        if items[at] == ":":
            value = items[at + 1]
            at += 2
            if at < len(items) and items[at] == ";":
                at += 1
            body.append(("attribute", name, value.strip('"')))
            continue
        if items[at] != "(":
            raise ValueError(f"unexpected token after {name}: {items[at]}")
        arguments = []
        at += 1
        while items[at] != ")":
            if items[at] != ",":
                arguments.append(items[at].strip('"'))
            at += 1
        at += 1
        if at < len(items) and items[at] == "{":
            inner, at = parse_group(items, at + 1)
            body.append(("group", name, arguments, inner))
            at += 1
        else:
            if at < len(items) and items[at] == ";":
                at += 1
            body.append(("complex", name, arguments))
    return body, at


def attribute(body, name, default=None):
    for entry in body:
        if entry[0] == "attribute" and entry[1] == name:
            return entry[2]
    return default


def groups(body, name):
    return [entry for entry in body if entry[0] == "group" and entry[1] == name]


# FUNCTIONS
# Liberty writes NOT as a leading ! or a trailing ', AND as *, & or a
# space, OR as + or |, and XOR as ^.
def expression(text):
    parts = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    position = [0]

    def peek():
        return parts[position[0]] if position[0] < len(parts) else None

    def take():
        position[0] += 1
        return parts[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return f"~{primary()}"
        if token == "(":
            inner = either()
            if take() != ")":
                raise ValueError(f"unbalanced function: {text}")
            value = f"({inner})"
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif re.match(r"[A-Za-z_]", token):
            value = token
        else:
            raise ValueError(f"unreadable function: {text}")
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def product():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"{value} & {primary()}"
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = f"{value} ^ {product()}"
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"{value} | {exclusive()}"
        return value

    result = either()
    if peek() is not None:
        raise ValueError(f"unreadable function: {text}")
    return result


# MODELS
def model(name, body):
    pins = {}
    for _, _, arguments, inner in groups(body, "pin"):
        for pin in arguments:
            pins[pin] = inner
    ports = [pin for pin, inner in pins.items() if attribute(inner, "direction") in ("input", "output", "inout")]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {attribute(pins[pin], 'direction')} {pin};")

    registers = groups(body, "ff")
    latches = groups(body, "latch")
    if registers:
        state, inverse = registers[0][2]
        group = registers[0][3]
        clear = attribute(group, "clear")
        preset = attribute(group, "preset")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  wire clock_value = {expression(attribute(group, 'clocked_on'))};")
        events = ["posedge clock_value"]
        if clear:
            lines.append(f"  wire clear_value = {expression(clear)};")
            events.append("posedge clear_value")
        if preset:
            lines.append(f"  wire preset_value = {expression(preset)};")
            events.append("posedge preset_value")
        lines.append(f"  always @({' or '.join(events)}) begin")
        branch = "if"
        both = attribute(group, "clear_preset_var1")
        if clear and preset and both in ("H", "L"):
            lines.append(f"    if (clear_value && preset_value) {state} <= 1'b{1 if both == 'H' else 0};")
            branch = "else if"
        if clear:
            lines.append(f"    {branch} (clear_value) {state} <= 1'b0;")
            branch = "else if"
        if preset:
            lines.append(f"    {branch} (preset_value) {state} <= 1'b1;")
            branch = "else if"
        next_state = expression(attribute(group, "next_state"))
        lines.append(f"    {'else ' if branch != 'if' else ''}{state} <= {next_state};")
        lines.append("  end")
    elif latches:
        state, inverse = latches[0][2]
        group = latches[0][3]
        clear = attribute(group, "clear")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append("  always @(*) begin")
        if clear:
            lines.append(f"    if ({expression(clear)}) {state} <= 1'b0;")
            lines.append(f"    else if ({expression(attribute(group, 'enable'))}) {state} <= {expression(attribute(group, 'data_in'))};")
        else:
            lines.append(f"    if ({expression(attribute(group, 'enable'))}) {state} <= {expression(attribute(group, 'data_in'))};")
        lines.append("  end")
    elif attribute(body, "clock_gating_integrated_cell"):
        # The enable and test pins open the gate, and the latch holds them while the clock is high.
        clock = [pin for pin, inner in pins.items() if attribute(inner, "clock_gate_clock_pin") == "true"]
        enables = [pin for pin, inner in pins.items()
                   if attribute(inner, "clock_gate_enable_pin") == "true" or attribute(inner, "clock_gate_test_pin") == "true"]
        internal = [pin for pin, inner in pins.items() if attribute(inner, "direction") == "internal"]
        if len(clock) != 1 or not enables or len(internal) != 1:
            raise ValueError(f"{name}: clock gate pins not understood")
        lines.append(f"  reg {internal[0]};")
        lines.append(f"  always @(*) if (!{clock[0]}) {internal[0]} <= {' | '.join(enables)};")

    for pin in ports:
        inner = pins[pin]
        if attribute(inner, "direction") != "output":
            continue
        function = attribute(inner, "function") or attribute(inner, "state_function")
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        value = expression(function)
        disable = attribute(inner, "three_state")
        if disable:
            value = f"({expression(disable)}) ? 1'bz : ({value})"
        lines.append(f"  assign {pin} = {value};")
    lines.append("endmodule")
    return "\n".join(lines)


def read_library(path):
    with open(path) as file:
        items = tokens(file.read())
    body, _ = parse_group(items, 0)
    library = groups(body, "library")
    if len(library) != 1:
        sys.exit(f"{path}: no library group")
    cells = {names[0]: inner for _, _, names, inner in groups(library[0][3], "cell")}
    if not cells:
        sys.exit(f"{path}: no cells")
    return cells


def write_models(cells, path):
    with open(path, "w") as file:
        file.write("`timescale 1ns/1ps\n")
        for name, body in cells.items():
            file.write(model(name, body) + "\n\n")


def async_pins(body):
    """Clear and preset pins of a register, each with its inactive level."""
    pins = []
    for _, _, _, group in groups(body, "ff") + groups(body, "latch"):
        for kind in ("clear", "preset"):
            text = attribute(group, kind)
            if text is None:
                continue
            text = text.replace(" ", "")
            match = re.fullmatch(r"(\w+)'|!(\w+)", text)
            if match:
                pins.append((match.group(1) or match.group(2), 1))
            elif re.fullmatch(r"\w+", text):
                pins.append((text, 0))
            else:
                raise ValueError(f"{kind} '{text}' is not a single pin")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("output")
    arguments = parser.parse_args()
    cells = read_library(arguments.liberty)
    write_models(cells, arguments.output)
    print(f"{len(cells)} cell models written to {arguments.output}")


if __name__ == "__main__":
    main()
