#!/usr/bin/env python3
"""Verilog simulation models of the cells that netlists use, from their Liberty functions."""

import argparse
import gzip
import re
import sys
from pathlib import Path

# Cells without logic, which no Liberty describes
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class ModelError(Exception):
    pass


def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


def cell_groups(paths, wanted):
    """{cell: text of its group} for the wanted cells, the first library that has one wins."""
    found = {}
    for path in paths:
        try:
            with open_text(path) as stream:
                text = stream.read()
        except OSError as error:
            raise ModelError(f"cannot read {path}: {error}")
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text, re.M):
            name = match[1]
            if name not in wanted or name in found:
                continue
            depth = 0
            for index in range(match.end() - 1, len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        found[name] = text[match.end():index]
                        break
            else:
                raise ModelError(f"{path}: cell {name} has no closing brace")
    return found


def subgroups(text, kind):
    """[(arguments, body)] of the groups of one kind directly or deeper inside text."""
    result = []
    for match in re.finditer(rf"\b{kind}\s*\(([^)]*)\)\s*\{{", text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    result.append((match[1].replace('"', "").strip(), text[match.end():index]))
                    break
    return result


def top_attributes(body):
    """Simple attributes of a group, its own subgroups left out."""
    flat = []
    depth = 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            flat.append(character)
    attributes = {}
    for name, value in re.findall(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;\n]+)\s*;", "".join(flat)):
        attributes[name] = value.strip().strip('"')
    return attributes


def expression(text, names):
    """A Liberty function as a Verilog expression over names."""
    tokens = re.findall(r"\s+|[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
    if "".join(tokens) != text:
        raise ModelError(f"cannot read function '{text}'")
    tokens = [token for token in tokens if token.strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            return f"~{primary()}"
        if token == "(":
            inner = either()
            if take() != ")":
                raise ModelError(f"unbalanced '{text}'")
            value = f"({inner})"
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif token is not None and re.fullmatch(r"[A-Za-z_][\w\[\]]*", token):
            if token not in names:
                raise ModelError(f"'{token}' in '{text}' is no pin or state")
            value = token
        else:
            raise ModelError(f"unexpected '{token}' in '{text}'")
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def both():
        # A space between two operands is an AND too
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"{value} & {primary()}"
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value = f"{value} ^ {both()}"
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"{value} | {exclusive()}"
        return value

    result = either()
    if position != len(tokens):
        raise ModelError(f"trailing tokens in '{text}'")
    return result


def model(name, group):
    """Verilog module text of one cell."""
    pins = {}
    for pin_name, body in subgroups(group, "pin"):
        attributes = top_attributes(body)
        if "three_state" in attributes or "x_function" in attributes:
            raise ModelError(f"{name}.{pin_name} has a three-state or X function")
        pins[pin_name] = attributes
    direction = {pin: attributes.get("direction") for pin, attributes in pins.items()}
    inputs = [pin for pin in pins if direction[pin] == "input"]
    outputs = [pin for pin in pins if direction[pin] == "output"]
    if not outputs:
        raise ModelError(f"{name} has no output pin")
    ports = inputs + outputs
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    names = set(ports)
    cell = top_attributes(group)

    flops = subgroups(group, "ff")
    latches = subgroups(group, "latch")
    tables = subgroups(group, "statetable")
    if len(flops) + len(latches) + (1 if tables else 0) > 1:
        raise ModelError(f"{name} has more than one state group")

    if "clock_gating_integrated_cell" in cell:
        # Precontrol gate: enable and test pin are latched while the clock is low
        if cell["clock_gating_integrated_cell"] != "latch_posedge_precontrol":
            raise ModelError(f"{name}: clock gate kind {cell['clock_gating_integrated_cell']}")
        role = {}
        for pin, attributes in pins.items():
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if attributes.get(key) == "true":
                    role[key] = pin
        if len(role) != 4:
            raise ModelError(f"{name}: clock gate pins {role}")
        clock = role["clock_gate_clock_pin"]
        lines += ["  reg state;",
                  f"  always @* if (!{clock}) state <= "
                  f"{role['clock_gate_enable_pin']} | {role['clock_gate_test_pin']};",
                  f"  assign {role['clock_gate_out_pin']} = {clock} & state;"]
        outputs = []
    elif tables:
        raise ModelError(f"{name} has a state table that is not a clock gate")
    elif flops:
        # Nonblocking updates keep a flop behind a clock gate or buffer from taking
        # its neighbour's new value in the same step. The kit's primitive models
        # lost two stages of a slice chain that way in Verilator.
        variables, body = flops[0]
        state, inverse = [part.strip() for part in variables.split(",")]
        attributes = top_attributes(body)
        names |= {state, inverse}
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};"]
        clocked = attributes.get("clocked_on")
        if not clocked or "next_state" not in attributes:
            raise ModelError(f"{name}: ff without clocked_on or next_state")
        events = ["posedge clocked_on"]
        lines.append(f"  wire clocked_on = {expression(clocked, names)};")
        branches = []
        for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if key in attributes:
                lines.append(f"  wire {key} = {expression(attributes[key], names)};")
                events.append(f"posedge {key}")
                branches.append((key, value))
        lines.append(f"  always @({' or '.join(events)})")
        if len(branches) == 2:
            both = {"L": "1'b0", "H": "1'b1"}.get(attributes.get("clear_preset_var1"))
            if both is None:
                raise ModelError(f"{name}: clear and preset together give {attributes.get('clear_preset_var1')}")
            lines.append(f"    if (clear && preset) {state} <= {both};")
            lines.append("    else")
        for key, value in branches:
            lines.append(f"    if ({key}) {state} <= {value};")
            lines.append("    else")
        lines.append(f"    {state} <= {expression(attributes['next_state'], names)};")
    elif latches:
        variables, body = latches[0]
        state, inverse = [part.strip() for part in variables.split(",")]
        attributes = top_attributes(body)
        names |= {state, inverse}
        if "enable" not in attributes or "data_in" not in attributes or "clear" in attributes or "preset" in attributes:
            raise ModelError(f"{name}: latch other than enable and data_in")
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  always @* if ({expression(attributes['enable'], names)}) "
                  f"{state} <= {expression(attributes['data_in'], names)};"]

    for pin in outputs:
        function = pins[pin].get("function")
        if function is None:
            raise ModelError(f"{name}.{pin} has no function")
        lines.append(f"  assign {pin} = {expression(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines)


def used_cells(netlists):
    """Cells instantiated in the netlists, by a simple look at instance lines."""
    cells = set()
    modules = set()
    for path in netlists:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise ModelError(f"cannot read {path}: {error}")
        modules |= set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        cells |= set(re.findall(r"^\s*(\w+)\s+(?:\\\S+|[\w$]+)\s*\(", text, re.M))
    cells -= {"module", "input", "output", "wire", "assign"}
    return cells - modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--skip", action="append", default=[], help="modules that come from elsewhere (macros)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        wanted = used_cells(args.netlist) - set(args.skip)
        groups = cell_groups(args.liberty, wanted)
        texts = ["`timescale 1ps/1ps"]
        physical = []
        for name in sorted(wanted):
            if name in groups:
                texts.append(model(name, groups[name]))
            elif PHYSICAL.match(name):
                texts.append(f"module {name};\nendmodule")
                physical.append(name)
            else:
                raise ModelError(f"no Liberty cell {name}")
    except ModelError as error:
        print(f"FAIL liberty_models: {error}")
        sys.exit(1)
    Path(args.out).write_text("\n\n".join(texts) + "\n")
    print(f"liberty_models: {len(groups)} cells from Liberty, {len(physical)} without logic, in {args.out}")


if __name__ == "__main__":
    main()
