#!/usr/bin/env python3
"""Scan shift simulation of a placed, stitched netlist: writes the testbench, then judges its output."""

import argparse
import json
import random
import re
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


def read_chains(path):
    """{chain: (length, invert at scan_out)} from a chain order file."""
    chains = {}
    positions = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"(\d+) (\d+) (\S+) ([01])", line.strip())
        if not match:
            fail(f"{path}:{number}: cannot parse '{line}'")
        chain, position, name, invert = int(match[1]), int(match[2]), match[3], int(match[4])
        if position != positions.get(chain, 0):
            fail(f"{path}:{number}: chain {chain} position {position} out of order")
        positions[chain] = position + 1
        if name.startswith("scan_out"):
            if name != f"scan_out[{chain}]":
                fail(f"{path}:{number}: chain {chain} ends at {name}")
            # The file marks each stage by the parity of its position, and QN inverts once more
            if invert != position % 2:
                fail(f"{path}:{number}: invert {invert} at position {position}")
            chains[chain] = (position, invert)
    open_chains = sorted(set(positions) - set(chains))
    if open_chains:
        fail(f"{path}: chains {open_chains} have no scan_out line")
    if not chains:
        fail(f"{path}: no chain")
    return chains


def read_ports(netlist, top):
    """[(direction, name, width)] of module top, in declaration order."""
    try:
        text = Path(netlist).read_text()
    except OSError as error:
        fail(f"cannot read {netlist}: {error}")
    match = re.search(rf"^module {re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"no module {top} in {netlist}")
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", match[2], re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        if msb and int(lsb) != 0:
            fail(f"{top}: port range [{msb}:{lsb}] does not end at 0")
        for name in names.split(","):
            ports.append((direction, name.strip(), width))
    if not ports:
        fail(f"no ports parsed for {top} in {netlist}")
    return ports


def bench(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Chain plan: own chains, then chains that pass through a block
    plan = {}
    for chain, (length, invert) in read_chains(args.chains).items():
        plan[chain] = {"length": length, "invert": invert, "source": args.chains}
    for entry in args.through or []:
        match = re.fullmatch(r"(\d+)=(.+):(\d+)", entry)
        if not match:
            fail(f"--through {entry}: want CHAIN=FILE:BLOCK_CHAIN")
        chain, path, inner = int(match[1]), match[2], int(match[3])
        block = read_chains(path)
        if inner not in block:
            fail(f"{path} has no chain {inner}")
        if chain in plan:
            fail(f"chain {chain} is both the level's own and a block's")
        length, invert = block[inner]
        plan[chain] = {"length": length, "invert": invert, "source": f"{path} chain {inner}"}

    ports = read_ports(args.netlist, args.top)
    port_names = {name: (direction, width) for direction, name, width in ports}
    for name in ["scan_in", "scan_out"] + args.clock + [hold.split("=")[0] for hold in args.hold]:
        if name not in port_names:
            fail(f"{args.top} has no port {name}")
    width = port_names["scan_in"][1]
    if port_names["scan_out"][1] != width:
        fail("scan_in and scan_out differ in width")
    missing = sorted(set(range(width)) - set(plan))
    if missing:
        fail(f"chains {missing} of {width} have no length")
    extra = sorted(set(plan) - set(range(width)))
    if extra:
        fail(f"chains {extra} have no scan port")

    # Fill every chain with known bits, then flush it
    longest = max(entry["length"] for entry in plan.values())
    cycles = 2 * longest + 16
    generator = random.Random(args.seed)
    for chain in sorted(plan):
        plan[chain]["pattern"] = "".join(generator.choice("01") for _ in range(cycles))

    holds = dict(hold.split("=") for hold in args.hold)
    lines = ["`timescale 1ns/1ps", "module scan_tb;"]
    for direction, name, bits in ports:
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} [{bits - 1}:0] {name};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    for chain in sorted(plan):
        lines.append(f"  localparam bit [0:CYCLES-1] PATTERN_{chain} = {cycles}'b{plan[chain]['pattern']};")
        lines.append(f"  string observed_{chain} = \"\";")
    connections = ",\n".join(f"    .{name}({name})" for _, name, _ in ports)
    lines.append(f"  {args.top} dut (\n{connections}\n  );")
    lines.append("  initial begin")
    for direction, name, bits in ports:
        if direction == "input":
            lines.append(f"    {name} = '0;")
    for name, value in holds.items():
        lines.append(f"    {name} = {value};")
    for clock in args.clock:
        lines.append(f"    {clock} = 0;")
    lines.append("    #10;")
    lines.append("    for (int k = 0; k < CYCLES; k++) begin")
    for chain in sorted(plan):
        lines.append(f"      scan_in[{chain}] = PATTERN_{chain}[k];")
    lines.append("      #5;")
    lines.extend(f"      {clock} = 1;" for clock in args.clock)
    lines.append("      #5;")
    lines.extend(f"      {clock} = 0;" for clock in args.clock)
    for chain in sorted(plan):
        lines.append(f"      observed_{chain} = {{observed_{chain}, scan_out[{chain}] ? \"1\" : \"0\"}};")
    lines.append("    end")
    for chain in sorted(plan):
        lines.append(f"    $display(\"OUT {chain} %s\", observed_{chain});")
    lines.append("    $display(\"SCAN DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    (out / "scan_tb.sv").write_text("\n".join(lines) + "\n")

    (out / "plan.json").write_text(json.dumps(
        {"top": args.top, "cycles": cycles, "netlist": args.netlist, "chains": plan}, indent=1))
    print(f"scan_shift: {len(plan)} chains, longest {longest}, {cycles} shift cycles, bench in {out}")


def judge(args):
    try:
        plan = json.loads(Path(args.plan).read_text())
        log = Path(args.log).read_text()
    except (OSError, ValueError) as error:
        fail(f"cannot read the plan or the log: {error}")
    if not re.search(r"^SCAN DONE$", log, re.M):
        fail(f"{args.log} has no SCAN DONE line: the simulation did not finish")
    observed = dict(re.findall(r"^OUT (\d+) ([01]+)$", log, re.M))
    cycles = plan["cycles"]
    faults = 0
    rows = []
    for chain in sorted(plan["chains"], key=int):
        entry = plan["chains"][chain]
        length, invert, pattern = entry["length"], entry["invert"], entry["pattern"]
        seen = observed.get(chain)
        if seen is None or len(seen) != cycles:
            rows.append(f"chain {chain:>2}: no output")
            faults += 1
            continue

        # Bit j goes in at edge j + 1 and is at scan_out after edge j + delay; sample k follows edge k + 1
        def matches(delay, flip):
            start = max(delay - 1, 0)
            return all(int(seen[k]) == int(pattern[k + 1 - delay]) ^ flip for k in range(start, cycles))

        compared = cycles - length + 1
        if matches(length, invert):
            rows.append(f"chain {chain:>2}: {length} flops, invert {invert}, {compared} bits out as shifted in")
            continue
        faults += 1
        found = [(delay, flip) for delay in range(1, cycles // 2) for flip in (0, 1) if matches(delay, flip)]
        if found:
            delay, flip = found[0]
            rows.append(f"chain {chain:>2}: expected {length} flops and invert {invert}, "
                        f"shifts as {delay} flops with invert {flip}")
        else:
            wrong = sum(int(seen[k]) != int(pattern[k + 1 - length]) ^ invert for k in range(length - 1, cycles))
            rows.append(f"chain {chain:>2}: expected {length} flops and invert {invert}, "
                        f"{wrong} of {compared} bits wrong and no shift register fits")
    for row in rows:
        print(row)
    if faults:
        print(f"FAIL scan_shift {plan['top']}: {faults} of {len(plan['chains'])} chains")
        sys.exit(1)
    print(f"PASS scan_shift {plan['top']}: {len(plan['chains'])} chains shift through {cycles} cycles")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    bench_parser = commands.add_parser("bench")
    bench_parser.add_argument("--top", required=True)
    bench_parser.add_argument("--netlist", required=True, help="the level's netlist, for its ports")
    bench_parser.add_argument("--chains", required=True)
    bench_parser.add_argument("--through", action="append",
                              help="CHAIN=FILE:BLOCK_CHAIN, a chain that runs through a block's chain")
    bench_parser.add_argument("--clock", action="append", required=True)
    bench_parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held through the shift")
    bench_parser.add_argument("--seed", type=int, default=1)
    bench_parser.add_argument("--out", required=True)
    judge_parser = commands.add_parser("judge")
    judge_parser.add_argument("--plan", required=True)
    judge_parser.add_argument("--log", required=True)
    args = parser.parse_args()
    if args.command == "bench":
        bench(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()
