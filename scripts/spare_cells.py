#!/usr/bin/env python3
"""Spare cells of a routed level: counts by kind, fixed places, the distance
from each register to its nearest cluster, and the spares that a change has
taken, read from the level's DEF."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_(\d+)_(\w+?)(?:_(\d+))?$")
REGISTER = re.compile(r"^(SDF|DFF)")
CLUSTER_KINDS = {"flop": 2, "nand2": 2, "nor2": 2, "inv": 2, "aoi21": 1, "oai21": 1, "ao22": 1,
                 "xor2": 1, "buf": 1, "tiehi": 1, "tielo": 1}


def fail(text):
    print(f"FAIL spare_cells: {text}")
    sys.exit(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if not text.rstrip().endswith("END DESIGN"):
        fail(f"{path}: no END DESIGN at its end, truncated?")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path}: no UNITS DISTANCE")
    scale = int(units[1])

    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    for entry in section[1].split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            fail(f"{path}: component line not understood: {entry[:80]}")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", match[3])
        if not place:
            fail(f"{path}: {match[1]} is not placed")
        name = match[1].replace("\\", "")
        components[name] = (match[2], place[1], int(place[2]) / scale, int(place[3]) / scale)

    pins = defaultdict(dict)
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not section:
        fail(f"{path}: no NETS section")
    for entry in re.split(r";\s*\n", section[1]):
        match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if not match:
            continue
        net = match[1].replace("\\", "")
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match[2].split("+")[0]):
            if inst != "PIN":
                pins[inst.replace("\\", "")][pin] = net
    return components, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--limit-um", type=float, default=30.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    components, pins = read_def(args.def_path)
    clusters = defaultdict(list)
    for name, (master, status, x, y) in components.items():
        match = SPARE.match(name)
        if match:
            clusters[match[1]].append((match[2], name, master, status, x, y))
    if not clusters:
        fail(f"{args.def_path}: no spare cells")

    lines = []
    faults = []
    kinds = Counter()
    centres = {}
    for cluster, cells in sorted(clusters.items()):
        counts = Counter(kind for kind, *_ in cells)
        kinds.update(counts)
        if dict(counts) != CLUSTER_KINDS:
            faults.append(f"cluster {cluster} holds {dict(counts)}")
        for kind, name, master, status, x, y in cells:
            if status != "FIXED":
                faults.append(f"{name} is {status}, not FIXED")
        centres[cluster] = (sum(cell[4] for cell in cells) / len(cells), sum(cell[5] for cell in cells) / len(cells))

    # A spare is taken once an input leaves its cluster's tie nets, or a flop's D does
    taken = []
    for cluster, cells in sorted(clusters.items()):
        ties = {f"spare_{cluster}_low", f"spare_{cluster}_high"}
        for kind, name, master, status, x, y in cells:
            if kind in ("tiehi", "tielo"):
                continue
            inputs = {"D": pins[name].get("D")} if kind == "flop" else \
                {pin: net for pin, net in pins[name].items() if pin not in ("Y", "QN")}
            if not inputs:
                faults.append(f"{name} has no input on a net")
            elif any(net not in ties for net in inputs.values()):
                taken.append((name, master, x, y, inputs))

    distances = []
    for name, (master, status, x, y) in components.items():
        if REGISTER.match(master) and not SPARE.match(name):
            distances.append(min(math.hypot(x - cx, y - cy) for cx, cy in centres.values()))
    if not distances:
        fail(f"{args.def_path}: no registers")
    distances.sort()
    far = sum(1 for distance in distances if distance > args.limit_um)
    if far:
        faults.append(f"{far} registers lie more than {args.limit_um:g} um from every cluster")

    standard = sum(1 for master, *_ in components.values()
                   if not re.match(r"^(TAPCELL|FILLER|DECAP|fakeram|helm_slice)", master))
    spares = sum(kinds.values())
    lines.append(f"database    {args.def_path}")
    lines.append(f"clusters    {len(clusters)}, {spares} cells, {100.0 * spares / standard:.2f}% of {standard} standard cells")
    lines.append("kinds       " + ", ".join(f"{kind} {kinds[kind]}" for kind in CLUSTER_KINDS))
    lines.append(f"registers   {len(distances)}: nearest cluster median {distances[len(distances) // 2]:.1f} um, "
                 f"worst {distances[-1]:.1f} um, {far} beyond {args.limit_um:g} um")
    lines.append(f"taken       {len(taken)}")
    for name, master, x, y, inputs in taken:
        lines.append(f"  {name:22s} {master:22s} ({x:.2f}, {y:.2f}) um  " +
                     " ".join(f"{pin}={net}" for pin, net in sorted(inputs.items())))
    for fault in faults:
        lines.append(f"fault       {fault}")
    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        fail(f"{len(faults)} faults, see {args.out}")
    print("PASS spare_cells")


if __name__ == "__main__":
    main()
