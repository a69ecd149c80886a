#!/usr/bin/env python3
"""Buffers and inverters of a routed level by purpose, and its hold-buffer chains by their endpoints."""

import argparse
import collections
import gzip
import re
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL buffer_census: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        if str(path).endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        return Path(path).read_text()
    except (OSError, EOFError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")


def plain(name):
    return name.replace("\\", "")


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


# Liberty

# Comments and strings are matched whole, so that no brace inside them counts
LIBERTY_TOKEN = re.compile(
    r'/\*.*?\*/|"(?:[^"\\]|\\.)*"'
    r'|(\w+)\s*\(([^(){};"]*|"[^"]*")\)\s*\{|(\{)|(\})'
    r'|\b(area|direction|function)\s*:\s*([^;\n]+?)\s*(?:;|\n)',
    re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.directions = {}
        self.functions = {}
        self.sequential = False

    def direction(self, pin):
        return self.directions.get(pin) or self.directions.get(bus_name(pin))

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def single_function(self):
        """'buffer' or 'inverter' for a one-input, one-output cell that only passes or inverts its input."""
        inputs, outputs = self.inputs(), self.outputs()
        if self.sequential or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = re.sub(r"[\s()\"]", "", self.functions.get(outputs[0], ""))
        if function == inputs[0]:
            return "buffer"
        if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return "inverter"
        return None


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        stack = []
        cell = None
        found = 0
        for match in LIBERTY_TOKEN.finditer(text):
            group, argument, bare_open, close, attribute, value = match.groups()
            if group:
                names = [part.strip().strip('"') for part in argument.split(",")]
                stack.append((group, names))
                if group == "cell":
                    cell = Cell(names[0])
                    cells[cell.name] = cell
                    found += 1
                elif group in ("ff", "latch", "statetable") and cell:
                    cell.sequential = True
            elif bare_open:
                stack.append(("", []))
            elif close:
                if not stack:
                    fail(f"{path}: unbalanced braces near offset {match.start()}")
                group, _ = stack.pop()
                if group == "cell":
                    cell = None
            elif attribute and cell and stack:
                value = value.strip().strip('"')
                group, names = stack[-1]
                if attribute == "area" and group == "cell":
                    cell.area = float(value)
                elif attribute == "direction" and group in ("pin", "bus", "bundle"):
                    for name in names:
                        cell.directions[name] = value
                elif attribute == "function" and group == "pin":
                    for name in names:
                        cell.functions[name] = value
        if stack:
            fail(f"{path}: file ends inside a group, truncated?")
        if found == 0:
            fail(f"{path}: no cell in this Liberty file")
    return cells


# DEF

def def_section(lines, name, path):
    """(first line index after the header, declared count, end index) of a DEF section."""
    start = None
    for index, line in enumerate(lines):
        if start is None:
            match = re.match(rf"{name}\s+(\d+)\s*;", line)
            if match:
                start, count = index + 1, int(match[1])
        elif line.startswith(f"END {name}"):
            return start, count, index
    if start is None:
        fail(f"{path}: no {name} section")
    fail(f"{path}: {name} section has no END, truncated?")


def read_def(path):
    text = read_text(path)
    lines = text.splitlines()
    if not any(line.strip() == "END DESIGN" for line in lines[-20:]):
        fail(f"{path}: no END DESIGN at its end, truncated?")
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    if not design:
        fail(f"{path}: no DESIGN line")

    # Components
    components = {}
    start, count, end = def_section(lines, "COMPONENTS", path)
    entry = ""
    for number in range(start, end):
        entry += " " + lines[number].strip()
        if not entry.rstrip().endswith(";"):
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not match:
            fail(f"{path}:{number + 1}: cannot parse component '{entry.strip()[:80]}'")
        components[plain(match[1])] = match[2]
        entry = ""
    if entry.strip() or len(components) != count:
        fail(f"{path}: COMPONENTS declares {count} and holds {len(components)}")

    # Ports
    ports = {}
    start, count, end = def_section(lines, "PINS", path)
    found = 0
    for number in range(start, end):
        line = lines[number].strip()
        if not line.startswith("- "):
            continue
        found += 1
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", line)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", line)
        if not match or not direction:
            fail(f"{path}:{number + 1}: cannot parse pin '{line[:80]}'")
        if "+ SPECIAL" not in line:
            ports[plain(match[1])] = direction[1].lower()
    if found != count:
        fail(f"{path}: PINS declares {count} and holds {found}")

    # Connections: each net's pairs up to its first '+' or ';'
    nets = {}
    start, count, end = def_section(lines, "NETS", path)
    name = None
    open_connections = False
    found = 0
    for number in range(start, end):
        line = lines[number].strip()
        if line.startswith("- "):
            if name is not None:
                fail(f"{path}:{number + 1}: net {name} has no ';'")
            parts = line.split(None, 2)
            if len(parts) < 2:
                fail(f"{path}:{number + 1}: cannot parse net '{line[:80]}'")
            name = plain(parts[1])
            nets[name] = []
            found += 1
            line = parts[2] if len(parts) > 2 else ""
            open_connections = True
        elif name is None:
            if line:
                fail(f"{path}:{number + 1}: line outside a net '{line[:80]}'")
            continue
        if open_connections:
            cut = re.search(r"(^|\s)\+|;", line)
            for first, second in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line[:cut.start()] if cut else line):
                nets[name].append((plain(first), plain(second)))
            if cut:
                open_connections = False
        if line.endswith(";"):
            name = None
    if name is not None or found != count:
        fail(f"{path}: NETS declares {count} and holds {found} complete nets")
    return design[1], components, ports, nets


# Verilog

VERILOG_WORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)


def read_instances(path):
    """{instance: (master, {pin: net})} of a flat netlist."""
    text = read_text(path)
    if "endmodule" not in text:
        fail(f"{path}: no endmodule, truncated?")
    instances = {}
    for match in VERILOG_INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in VERILOG_WORDS:
            continue
        pins = {pin: plain(net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^(),]*?)\s*\)", body)}
        instances[plain(name).strip()] = (master, pins)
    if not instances:
        fail(f"{path}: no instance")
    return instances


# Power

def read_power(path):
    """{instance: total W} from a per-instance power table with a header line."""
    lines = read_text(path).splitlines()
    if not lines:
        fail(f"{path}: empty")
    header = lines[0].split("\t")
    if "instance" not in header or "total_w" not in header:
        fail(f"{path}:1: no instance and total_w columns")
    name, total = header.index("instance"), header.index("total_w")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            power[fields[name]] = float(fields[total])
        except (IndexError, ValueError):
            fail(f"{path}:{number}: cannot parse '{line[:80]}'")
    return power


# Purposes

PURPOSES = [
    ("port", "port buffers"),
    ("repeater", "bus repeaters"),
    ("repair", "repair buffers"),
    ("hold", "hold buffers"),
    ("clock", "clock buffers"),
    ("flop_inverter", "inverters after flops"),
    ("inverter", "other inverters"),
    ("other", "other"),
]

NAME_PURPOSES = [
    (re.compile(r"hold\d+$"), "hold"),
    (re.compile(r"bus_repeater\d+$"), "repeater"),
    (re.compile(r"clkbuf_"), "clock"),
    (re.compile(r"(input|output)\d+$"), "port"),
    (re.compile(r"(rebuffer|load_slew|max_cap|max_length|max_fanout)\d+$"), "repair"),
]


ENDPOINT_NAMES = {
    "port": "port buffer",
    "repeater": "bus repeater",
    "repair": "repair buffer",
    "clock": "clock buffer",
    "flop_inverter": "flop inverter",
    "inverter": "inverter",
    "other": "other buffer",
}


def delay_cell(master):
    return master.startswith("HB")


def standard_cell(master):
    return "_ASAP7_" in master


def purpose_of(name, master, kind, flop_driven):
    # A hold repair that resizes a buffer to a delay cell keeps the buffer's old name
    if delay_cell(master):
        return "hold"
    for pattern, purpose in NAME_PURPOSES:
        if pattern.match(name):
            return purpose
    if kind == "inverter":
        return "flop_inverter" if flop_driven else "inverter"
    return "other"


class Level:
    def __init__(self, components, ports, nets, cells, logical):
        self.components = components
        self.ports = ports
        self.cells = cells
        self.logical = logical
        self.net_pins = {}
        self.pin_net = collections.defaultdict(dict)
        for net, pins in nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    continue
                if instance not in components:
                    fail(f"net {net} reaches {instance}, which is not a component")
                self.pin_net[instance][pin] = net
            self.net_pins[net] = pins

    def direction(self, instance, pin):
        if instance == "PIN":
            # An input port drives its net into the level
            return "output" if self.ports.get(pin) == "input" else "input"
        return self.cells[self.components[instance]].direction(pin)

    def pins(self, net, direction):
        return [(instance, pin) for instance, pin in self.net_pins.get(net, [])
                if self.direction(instance, pin) == direction]

    def drivers(self, net):
        return self.pins(net, "output")

    def loads(self, net):
        return self.pins(net, "input")

    def input_net(self, instance):
        cell = self.cells[self.components[instance]]
        return self.pin_net[instance].get(cell.inputs()[0])

    def output_net(self, instance):
        cell = self.cells[self.components[instance]]
        return self.pin_net[instance].get(cell.outputs()[0])


def flop_behind(level, net, seen=0):
    """True when the net is driven by a flop's QN, directly or through buffers."""
    for instance, pin in level.drivers(net):
        if instance == "PIN":
            continue
        cell = level.cells[level.components[instance]]
        if cell.sequential and pin.startswith("QN"):
            return True
        if cell.single_function() == "buffer" and seen < 64:
            return flop_behind(level, level.input_net(instance), seen + 1)
    return False


def census(level):
    purposes = {}
    for name in level.logical:
        master = level.components[name]
        kind = level.cells[master].single_function()
        if kind is None and not delay_cell(master):
            continue
        flop_driven = kind == "inverter" and flop_behind(level, level.input_net(name))
        purposes[name] = purpose_of(name, master, kind, flop_driven)
    return purposes


# Hold chains

def ports_beyond(level, purposes, net, upstream):
    """Bus names of the ports that a net reaches, directly or across hold buffers."""
    names = set()
    stack = [net]
    while stack:
        net = stack.pop()
        for instance, pin in level.net_pins.get(net, []):
            if instance == "PIN":
                names.add(bus_name(pin))
            elif purposes.get(instance) == "hold":
                facing = level.output_net(instance) if upstream else level.input_net(instance)
                if facing == net:
                    stack.append(level.input_net(instance) if upstream else level.output_net(instance))
    return names


def endpoint(level, purposes, instance, pin):
    """(label, bus) of the cell that a hold chain starts or ends at; port buffers name their port."""
    if instance == "PIN":
        return f"port {bus_name(pin)}", bus_name(pin)
    master = level.components[instance]
    cell = level.cells[master]
    purpose = purposes.get(instance)
    if purpose == "port":
        # An input buffer's port is on its input side, an output buffer's on its output side
        upstream = bool(re.match(r"input\d", instance))
        net = level.input_net(instance) if upstream else level.output_net(instance)
        names = sorted(ports_beyond(level, purposes, net, upstream))
        if len(names) == 1:
            return f"port buffer ({names[0]})", names[0]
        return "port buffer", None
    if purpose:
        return ENDPOINT_NAMES[purpose], None
    if not standard_cell(master):
        return f"{master} {bus_name(pin)}", bus_name(pin)
    if cell.sequential:
        flop = "scan flop" if cell.direction("SI") else "flop"
        return (flop if cell.direction(pin) == "output" else f"{flop} {pin}"), None
    return "logic", None


def hold_chains(level, purposes):
    holds = {name for name, purpose in purposes.items() if purpose == "hold"}
    chains = []
    for root in sorted(holds):
        drivers = level.drivers(level.input_net(root))
        if len(drivers) > 1:
            fail(f"the input net of {root} has {len(drivers)} drivers")
        if drivers and drivers[0][0] in holds:
            continue
        start = endpoint(level, purposes, *drivers[0]) if drivers else ("undriven", None)
        members = 0
        ends = set()
        stack = [root]
        while stack:
            buffer = stack.pop()
            members += 1
            for instance, pin in level.loads(level.output_net(buffer)):
                if instance in holds:
                    stack.append(instance)
                else:
                    ends.add(endpoint(level, purposes, instance, pin))
        chains.append((start, tuple(sorted(ends)) or (("unloaded", None),), members))
    if sum(members for _, _, members in chains) != len(holds):
        fail("hold buffers in chains do not add up, a loop of hold buffers?")
    return chains


def chain_group(start, ends):
    if start[0] == "scan flop" and all(end[0].startswith("scan flop ") for end in ends):
        return "between two scan flops"
    sides = [side for side in (start, *ends) if side[1]]
    buses = {bus for _, bus in sides}
    if len(buses) != 1:
        return "other"
    if any(label.startswith("port") for label, _ in sides):
        return buses.pop()
    # Macro pins alone, such as an SRAM's inputs, keep their macro's name
    return sides[0][0]


# Synthesis

def synthesis_counts(instances, cells):
    drivers = {}
    for name, (master, pins) in instances.items():
        cell = cells.get(master)
        if cell is None:
            fail(f"synthesized netlist: no Liberty view of {master} ({name})")
        for pin, net in pins.items():
            if cell.direction(pin) == "output":
                drivers[net] = (cell, pin, pins)

    def flop_driven(net):
        for _ in range(64):
            if net not in drivers:
                return False
            cell, pin, pins = drivers[net]
            if cell.sequential:
                return pin.startswith("QN")
            if cell.single_function() != "buffer":
                return False
            net = pins.get(cell.inputs()[0])
        return False

    counts = collections.Counter(cells=len(instances))
    for name, (master, pins) in instances.items():
        cell = cells[master]
        kind = "delay" if delay_cell(master) else cell.single_function()
        if kind == "inverter" and flop_driven(pins.get(cell.inputs()[0])):
            kind = "flop_inverter"
        if kind:
            counts[kind] += 1
    return counts


# Report

def report(design, level, purposes, chains, synthesized, listed, power):
    out = []
    physical = len(level.components) - len(level.logical)
    macros = [name for name in level.logical if not standard_cell(level.components[name])]
    standard = len(level.logical) - len(macros)
    out.append(f"{design}: {standard} standard cells, {len(macros)} macros, "
               f"{physical} physical-only cells (taps, filler, decap)")
    out.append("")

    count = collections.Counter(purposes.values())
    area = collections.Counter()
    for name, purpose in purposes.items():
        cell = level.cells[level.components[name]]
        if cell.area is None:
            fail(f"the Liberty view of {cell.name} gives no area")
        area[purpose] += cell.area
    watts = collections.Counter()
    if power is not None:
        for name, purpose in purposes.items():
            if name not in power:
                fail(f"the power table has no line for {name}")
            watts[purpose] += power[name] * 1e3
    power_title = f"{'power mW':>10}" if power is not None else ""
    out.append(f"{'purpose':<26}{'cells':>7}{'share':>8}{'area um2':>11}{power_title}")
    for purpose, title in PURPOSES:
        share = 100.0 * count[purpose] / standard
        power_value = f"{watts[purpose]:>10.3f}" if power is not None else ""
        out.append(f"{title:<26}{count[purpose]:>7}{share:>7.1f}%{area[purpose]:>11.2f}{power_value}")
    total = sum(count.values())
    power_value = f"{sum(watts.values()):>10.3f}" if power is not None else ""
    out.append(f"{'buffers and inverters':<26}{total:>7}{100.0 * total / standard:>7.1f}%"
               f"{sum(area.values()):>11.2f}{power_value}")
    rest = standard - total
    out.append(f"{'other standard cells':<26}{rest:>7}{100.0 * rest / standard:>7.1f}%")
    out.append("")
    out.append(f"Synthesis: {synthesized['buffer']} buffers, {synthesized['delay']} delay cells, "
               f"{synthesized['flop_inverter']} inverters after flops, {synthesized['inverter']} other inverters, "
               f"of {synthesized['cells']} instances")
    out.append("")

    masters = collections.Counter((purposes[name], level.components[name]) for name in purposes)
    out.append("By master")
    for purpose, title in PURPOSES:
        entries = sorted(((master, number) for (group, master), number in masters.items() if group == purpose),
                         key=lambda entry: -entry[1])
        if entries:
            out.append(f"  {title}: " + ", ".join(f"{master} {number}" for master, number in entries))
    renamed = sorted(name for name, purpose in purposes.items()
                     if purpose == "hold" and not re.match(r"hold\d", name))
    if renamed:
        prefixes = collections.Counter(re.sub(r"\d+$", "", name) for name in renamed)
        out.append("  delay cells under other names: "
                   + ", ".join(f"{prefix} {number}" for prefix, number in sorted(prefixes.items())))
    others = sorted(name for name, purpose in purposes.items() if purpose == "other")
    if others:
        out.append("  other, by name: " + ", ".join(f"{name} ({level.components[name]})" for name in others))
    out.append("")

    groups = collections.Counter()
    chain_counts = collections.Counter()
    detail = collections.Counter()
    detail_chains = collections.Counter()
    for start, ends, members in chains:
        group = chain_group(start, ends)
        groups[group] += members
        chain_counts[group] += 1
        key = f"{start[0]} -> {' + '.join(end[0] for end in ends)}"
        detail[key] += members
        detail_chains[key] += 1
    out.append(f"Hold chains: {len(chains)} chains of {sum(groups.values())} hold buffers")
    out.append(f"{'group':<28}{'buffers':>9}{'chains':>8}")
    for group, number in sorted(groups.items(), key=lambda entry: (entry[0] == "other", -entry[1])):
        out.append(f"{group:<28}{number:>9}{chain_counts[group]:>8}")
    out.append("")
    out.append("By endpoints (first cell that is not a hold buffer, port buffers seen through to their port)")
    out.append(f"{'buffers':>8}{'chains':>8}  driver -> loads")
    shown = sorted(detail.items(), key=lambda entry: -entry[1])
    for key, number in shown[:listed]:
        out.append(f"{number:>8}{detail_chains[key]:>8}  {key}")
    if len(shown) > listed:
        left = sum(number for _, number in shown[listed:])
        chains_left = sum(detail_chains[key] for key, _ in shown[listed:])
        out.append(f"{left:>8}{chains_left:>8}  {len(shown) - listed} more endpoint pairs")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file of standard cells or macros")
    parser.add_argument("--power", help="per-instance power table of the level (instance, total_w columns)")
    parser.add_argument("--out", help="report file, else standard output")
    parser.add_argument("--listed", type=int, default=25, help="endpoint pairs listed")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    design, components, ports, nets = read_def(args.def_file)
    routed = read_instances(args.netlist)
    missing = sorted({master for master, _ in routed.values()} - set(cells))
    if missing:
        fail(f"no Liberty view of {', '.join(missing[:5])}")

    # The netlist names every cell but taps, filler and decap
    logical = [name for name in components if name in routed]
    mismatched = [name for name in logical if routed[name][0] != components[name]]
    unplaced = sorted(set(routed) - set(components))
    if mismatched or unplaced:
        fail(f"{args.netlist} does not match {args.def_file}: {len(unplaced)} instances not placed, "
             f"{len(mismatched)} of other masters, e.g. {(unplaced + mismatched)[:3]}")

    level = Level(components, ports, nets, cells, logical)
    stray = [name for name in set(components) - set(logical) if name in level.pin_net]
    if stray:
        fail(f"{len(stray)} components with signal nets are missing from {args.netlist}, e.g. {sorted(stray)[:3]}")

    purposes = census(level)
    if not purposes:
        fail(f"{args.def_file}: no buffer or inverter found")
    chains = hold_chains(level, purposes)
    synthesized = synthesis_counts(read_instances(args.synth), cells)
    if not synthesized["buffer"] + synthesized["inverter"] + synthesized["flop_inverter"]:
        fail(f"{args.synth}: no buffer or inverter found")

    power = read_power(args.power) if args.power else None
    text = report(design, level, purposes, chains, synthesized, args.listed, power)
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
