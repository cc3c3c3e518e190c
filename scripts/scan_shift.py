#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TESTS = ROOT / "tests" / "scan"
LIB_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
LIB_GROUPS = ["AO", "OA", "INVBUF", "SIMPLE", "SEQ"]
VT = ["RVT", "LVT", "SLVT"]
MARGIN = 64
BUILD_TIMEOUT = 1800
RUN_TIMEOUT = 900


def fail(message):
    print(f"scan-shift: FAIL: {message}")
    sys.exit(1)


def run(command, timeout, log):
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s (log {log})")
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{command[0]} exited with {result.returncode} (log {log})")


def need(path):
    if not Path(path).is_file():
        fail(f"missing file {path}")
    return Path(path)


# chain lengths count flops only, because a lockup latch adds no shift
def chain_lengths(path, pipe_lengths=None):
    lengths = {}
    for line in need(path).read_text().splitlines():
        if not line.strip():
            continue
        match = re.match(r"chain (\d+): (.*)$", line)
        if not match:
            fail(f"unparsed line in {path}: {line!r}")
        index, body = int(match.group(1)), match.group(2)
        total = sum(int(n) for n in re.findall(r"(\d+) [a-z]+(?: flops)?", body.split(", then")[0]))
        sub = re.search(r"then (\w+) chain (\d+)", body)
        if sub:
            if pipe_lengths is None:
                fail(f"{path} refers to a partition chain but no partition chain list was given")
            total += pipe_lengths[int(sub.group(2))]
        lengths[index] = total
    if sorted(lengths) != list(range(len(lengths))) or not lengths:
        fail(f"{path} does not list chains 0..n-1")
    return lengths


def used_cells(netlists):
    cells = set()
    for netlist in netlists:
        cells |= set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", netlist.read_text(), re.M))
    return sorted(cells)


def cell_models(cells, work):
    hand = set(re.findall(r"^(?:`CLOCK_GATE\(|module )(\w+)", need(TESTS / "extra_cells.v").read_text(), re.M))
    from_liberty = [c for c in cells if c not in hand]
    libs = []
    for group in LIB_GROUPS:
        for vt in VT:
            found = sorted(LIB_DIR.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if not found:
                fail(f"no {group} {vt} TT Liberty in {LIB_DIR}")
            libs.append(found[-1])
    models = work / "liberty_cells.v"
    script = "".join(f"read_liberty -ignore_redef -ignore_miss_func {lib}; " for lib in libs)
    script += f"select {' '.join(from_liberty)}; write_verilog -noattr -selected {models}"
    run(["yosys", "-q", "-p", script], 600, work / "yosys.log")
    written = set(re.findall(r"^module (\w+)\(", models.read_text(), re.M))
    missing = [c for c in from_liberty if c not in written]
    if missing:
        fail(f"no model for {' '.join(missing)}")
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", choices=["ptg_pipe", "towhee_ptg"], default="ptg_pipe")
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--pipe-netlist", type=Path)
    parser.add_argument("--name")
    args = parser.parse_args()

    build = ROOT / "build"
    pipe_dir = build / "ptg_pipe"
    netlist = need(args.netlist or build / args.design / "final.v")
    pipe_lengths = chain_lengths(pipe_dir / "scan_chains.txt")
    if args.design == "ptg_pipe":
        lengths = pipe_lengths
        netlists = [netlist]
    else:
        lengths = chain_lengths(build / "towhee_ptg" / "scan_chains.txt", pipe_lengths)
        netlists = [netlist, need(args.pipe_netlist or pipe_dir / "final.v")]
    macros = [need(ROOT / "tb/models/fakeregfile_128x64.v"), need(ROOT / "tb/models/fakeram_256x128.v")]

    work = build / "scan" / (args.name or args.design)
    work.mkdir(parents=True, exist_ok=True)
    cycles = max(lengths.values()) + MARGIN
    dump = work / "shift.txt"
    if dump.exists():
        dump.unlink()

    # build
    models = cell_models(used_cells(netlists), work)
    defines = [f"+define+CHAINS={len(lengths)}", f"+define+CYCLES={cycles}", f'+define+DUMP="{dump}"']
    if args.design == "towhee_ptg":
        defines.append("+define+TOP_LEVEL")
    run(["verilator", "--binary", "--timing", "-j", "4", "--build-jobs", "4",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING", "-Wno-MULTIDRIVEN",
         "-CFLAGS", "-O1", "--top-module", "scan_tb", "--Mdir", str(work / "obj"),
         *defines, str(TESTS / "scan_tb.sv"), str(TESTS / "extra_cells.v"), str(models),
         *map(str, macros), *map(str, netlists)],
        BUILD_TIMEOUT, work / "build.log")

    # shift
    run([str(work / "obj" / "Vscan_tb")], RUN_TIMEOUT, work / "run.log")
    rows = [line.split() for line in need(dump).read_text().splitlines()]
    if len(rows) != cycles:
        fail(f"{dump} holds {len(rows)} of {cycles} cycles")
    sent = [int(row[1], 16) for row in rows]
    seen = [int(row[2], 16) for row in rows]

    # check
    misses = 0
    for chain, length in sorted(lengths.items()):
        bits_in = [(word >> chain) & 1 for word in sent]
        bits_out = [(word >> chain) & 1 for word in seen]
        parity = length % 2
        good = all(bits_out[c] == bits_in[c - length] ^ parity for c in range(length, cycles))
        if good:
            print(f"chain {chain}: length {length}, PASS")
            continue
        misses += 1
        found = [(shift, p) for shift in range(1, cycles - 32) for p in (0, 1)
                 if all(bits_out[c] == bits_in[c - shift] ^ p for c in range(shift, cycles))]
        where = ", ".join(f"{s} shifts{' inverted' if p else ''}" for s, p in found)
        print(f"chain {chain}: length {length}, FAIL (pattern {'seen after ' + where if where else 'not seen at any shift'})")
    print(f"scan-shift: {args.name or args.design}: {len(lengths) - misses} of {len(lengths)} chains pass")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
