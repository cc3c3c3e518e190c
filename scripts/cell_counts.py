#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys

LEVELS = ("ptg_pipe", "towhee_ptg")
STAGES = (("synthesized", "{build}/{level}/synth.v"),
          ("placed", "{build}/{level}/3_3_detail_place.def"),
          ("final", "{build}/{level}/final.def"))
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BLOCKS = re.compile(r"^(fakeram_|fakeregfile_|ptg_pipe$)")
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def fail(message):
    print(f"cell_counts: FAIL {message}")
    sys.exit(1)


def count_def(path):
    counts = {"cells": 0, "physical": 0, "blocks": 0}
    inside = False
    declared = None
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside or not line.lstrip().startswith("- "):
                continue
            master = line.split()[2]
            if PHYSICAL.match(master):
                counts["physical"] += 1
            elif BLOCKS.match(master):
                counts["blocks"] += 1
            elif CELL.search(master):
                counts["cells"] += 1
            else:
                fail(f"{path}: unknown master {master}")
    if declared is None:
        fail(f"{path}: no COMPONENTS section")
    if sum(counts.values()) != declared:
        fail(f"{path}: {sum(counts.values())} components read of {declared}")
    return counts


def count_netlist(path):
    counts = {"cells": 0, "physical": 0, "blocks": 0}
    instance = re.compile(r"^\s*(\S+)\s+(\S+)\s*\(")
    with open(path) as text:
        for line in text:
            match = instance.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            master = match.group(1)
            if BLOCKS.match(master):
                counts["blocks"] += 1
            elif CELL.search(master):
                counts["cells"] += 1
            elif PHYSICAL.match(master):
                counts["physical"] += 1
    if counts["cells"] == 0:
        fail(f"{path}: no standard cell found")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--output", required=True)
    parser.add_argument("--file", action="append", default=[], metavar="LEVEL:STAGE=PATH",
                        help="read this file in place of the build's")
    args = parser.parse_args()
    replaced = dict(item.split("=", 1) for item in args.file)

    table = {}
    for level in LEVELS:
        for stage, pattern in STAGES:
            path = replaced.get(f"{level}:{stage}", pattern.format(build=args.build, level=level))
            try:
                counts = count_netlist(path) if path.endswith(".v") else count_def(path)
            except OSError as error:
                fail(f"cannot read {path}: {error.strerror}")
            table[level, stage] = (counts, path)

    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True,
                            text=True).stdout.strip() or "unknown"
    lines = [f"standard cells without taps, fillers, macros and partitions, checkout {commit}",
             f"{'level':12} {'stage':12} {'cells':>8} {'macros':>7}  file"]
    for level in LEVELS:
        for stage, _ in STAGES:
            counts, path = table[level, stage]
            lines.append(f"{level:12} {stage:12} {counts['cells']:8d} {counts['blocks']:7d}  {path}")
    for stage, _ in STAGES:
        total = table["towhee_ptg", stage][0]["cells"] + 4 * table["ptg_pipe", stage][0]["cells"]
        lines.append(f"{'block':12} {stage:12} {total:8d}          top and four partitions")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"cell_counts: PASS {args.output}")


if __name__ == "__main__":
    main()
