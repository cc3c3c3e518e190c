#!/usr/bin/env python3
"""Counts the cells that each step of the top's layout adds after synthesis.

Reads the lists that scripts/added_cells.tcl writes for each stage database
(the synthesized stage first), and writes a table of the cells that each
stage added and removed, by the step's reason (from the name that the step
gives its cells) and by the net group that they sit on (from what lies at the
two ends of the traced net).
"""
import argparse
import collections
import re
import subprocess
import sys

# the step's reason, from the prefix of the cell's own name
REASONS = (
    (r"^(input|output)\d+$", "port buffer"),
    (r"^scan_in_buffer\d+$|^scan_out_\d+_buffer$", "scan port buffer"),
    (r"^(scan_lockup|scan_gate)", "scan lockup and gate"),
    (r"^max_length\d+$", "wire length"),
    (r"^load_slew\d+$", "slew"),
    (r"^max_cap\d+$", "capacitance"),
    (r"^(split|fanout)\d+$", "fanout"),
    (r"^rebuffer\d+$", "rebuffering"),
    (r"^remap\d+$", "remapping"),
    (r"^hold\d+$", "hold"),
    (r"^(clkbuf|clkload|cts_)", "clock tree"),
    (r"^(cclk|aclk|pclk)\w*_(delay|pair|partitions|trunk|trim|root)", "clock tree"),
    (r"^(cclk|aclk|pclk)_(pair|partitions|trunk)\d*$", "clock tree"),
)

UNITS = {
    "u_queue": "queue logic", "u_assembly": "assembly", "u_arbiter": "arbiter",
    "u_axil": "ptg_axil", "u_aclk_gen": "ptg_aclk_gen",
}
RESETS = re.compile(r"^u_(core|axi|pipe)_reset")


def fail(message):
    print(f"added_cells: FAIL {message}")
    sys.exit(1)


def reason_of(name, stage):
    leaf = re.split(r"[./]", name)[-1]
    for pattern, reason in REASONS:
        if re.search(pattern, leaf):
            if reason == "rebuffering" and stage.startswith("3_1"):
                return "placement's repair"
            if reason in ("rebuffering",) and stage.startswith("4_2"):
                return "setup repair"
            return reason
    return None


def read_list(path):
    rows = {}
    try:
        with open(path) as text:
            for number, line in enumerate(text, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    fail(f"unparsed line {number} in {path}")
                name, master, area, source, sinks, _ = fields
                rows[name] = (master, float(area), source, sinks)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows:
        fail(f"{path} lists no cell")
    return rows


def units_of_flat_cells(synthesized, edges_path):
    """Gives each flattened cell the unit that most of its neighbours have,
    starting from the cells that keep their unit's name."""
    unit = {name: row[3] for name, row in synthesized.items() if row[3] != "top"}
    neighbours = {}
    try:
        with open(edges_path) as text:
            for number, line in enumerate(text, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 2:
                    fail(f"unparsed line {number} in {edges_path}")
                neighbours[fields[0]] = [n for n in fields[1].split(",") if n]
    except OSError as error:
        fail(f"cannot read {edges_path}: {error.strerror}")
    for _ in range(40):
        changed = 0
        for name, others in neighbours.items():
            if name in unit:
                continue
            votes = collections.Counter(unit[o] for o in others if o in unit and unit[o] != "top")
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                changed += 1
        if not changed:
            break
    return unit


def resolve(kind, unit):
    if kind.startswith("cell:"):
        return unit.get(kind[5:], "top")
    return kind


def group_of(source, sinks):
    """Names the net group from the traced source and sinks."""
    ends = {source} | set(sinks)
    if source == "capture":
        return "capture ports to partition pins"
    if source in ("pclk", "cclk") or ends & {"pclk"}:
        return "clock ports"
    if source == "scan" or (sinks and set(sinks) <= {"scan"}):
        return "scan"
    if "egress" in ends:
        return "egress"
    if "axi" in ends:
        return "AXI ports"
    if "partition_settings" in ends:
        return "settings and status to and from the partitions"
    if source == "queue_ram":
        return "queue read data to the beat multiplexer"
    if "queue_ram" in sinks:
        return "queue write data and addresses"
    if source == "partition":
        return "partition outputs"
    if "partition" in sinks:
        return "partition inputs"
    if source in ("pipe_reset", "core_reset") or RESETS.match(source) or any(RESETS.match(s) for s in sinks):
        return "resets"
    named = [UNITS.get(s, s) for s in sorted(ends) if s not in ("none", "tie")]
    if source == "tie":
        return "tie cells"
    if len(set(named)) == 1:
        return f"{named[0]} registers to their logic"
    return " and ".join(dict.fromkeys(named)) or "unconnected"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lists", required=True, help="folder of the stage lists")
    parser.add_argument("--stages", nargs="+", required=True, help="synthesized stage first")
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", type=int, default=12, help="net groups shown a step")
    args = parser.parse_args()

    lists = {stage: read_list(f"{args.lists}/{stage}.tsv") for stage in args.stages}
    first = lists[args.stages[0]]
    unit = units_of_flat_cells(first, f"{args.lists}/{args.stages[0]}.tsv.edges")
    flat = sum(1 for row in first.values() if row[3] == "top")
    placed = sum(1 for name, row in first.items() if row[3] == "top" and name in unit)

    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True,
                            text=True).stdout.strip() or "unknown"
    lines = [f"cells that each stage of the top adds after synthesis, checkout {commit}",
             f"standard cells without taps, fillers, macros and partitions; {placed} of {flat} "
             "flattened synthesized cells given a unit by their neighbours", ""]
    lines.append(f"{'stage':20} {'cells':>7} {'added':>7} {'removed':>8} {'area um2':>9}")
    for previous, stage in zip([None] + args.stages, args.stages):
        rows = lists[stage]
        area = sum(row[1] for row in rows.values())
        if previous is None:
            lines.append(f"{stage:20} {len(rows):7d} {'':>7} {'':>8} {area:9.1f}")
            continue
        before = lists[previous]
        added = [n for n in rows if n not in before]
        removed = [n for n in before if n not in rows]
        lines.append(f"{stage:20} {len(rows):7d} {len(added):7d} {len(removed):8d} {area:9.1f}")

    unknown = []
    for previous, stage in zip(args.stages, args.stages[1:]):
        rows, before = lists[stage], lists[previous]
        added = [n for n in rows if n not in before]
        removed = [n for n in before if n not in rows]
        lines += ["", f"{stage}: {len(added)} added, {len(removed)} removed"]
        by_reason = collections.Counter()
        by_group = collections.Counter()
        area_reason = collections.Counter()
        for name in added:
            master, area, source, sinks = rows[name]
            reason = reason_of(name, stage)
            base = re.match(r"^(.*)_\d+$", name)
            if reason is None and master.startswith("TIE"):
                reason = "tie cells"
            if reason is None and base and base.group(1) in first:
                reason = "cloning"
            if reason is None:
                if source == "synthesized":
                    reason = "synthesized name"
                else:
                    unknown.append(f"{stage} {name}")
                    continue
            group = group_of(resolve(source, unit),
                             [resolve(s, unit) for s in sinks.split(",") if s and s != "-"])
            by_reason[reason] += 1
            area_reason[reason] += area
            by_group[reason, group] += 1
        for reason, count in by_reason.most_common():
            lines.append(f"  + {count:6d} {area_reason[reason]:8.1f} um2  {reason}")
            groups = [(g, c) for (r, g), c in by_group.items() if r == reason]
            groups.sort(key=lambda item: -item[1])
            for group, count in groups[:args.top]:
                lines.append(f"      {count:6d}  {group}")
            rest = sum(c for _, c in groups[args.top:])
            if rest:
                lines.append(f"      {rest:6d}  {len(groups) - args.top} other groups")
        removed_reason = collections.Counter()
        for name in removed:
            reason = reason_of(name, previous) or "synthesized or renamed"
            removed_reason[reason] += 1
        for reason, count in removed_reason.most_common():
            lines.append(f"  - {count:6d}           {reason}")
    if unknown:
        fail(f"{len(unknown)} added cells with a name of no known step, first {unknown[0]}")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"added_cells: PASS {args.output}")


if __name__ == "__main__":
    main()
