#!/bin/bash
set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: $0 rtl OUT [PATCH] | netlist OUT PIPE_NETLIST TOP_NETLIST"
    exit 1
fi
kind=$1
out=$2
simulate=${XPROP_SIM:-tools/xprop.sh}
models="tb/models/fakeregfile_128x64.v tb/models/fakeram_256x128.v"
rm -rf "$out"
mkdir -p "$out"

fail() {
    echo "xprop $kind: FAIL $*"
    exit 1
}

for file in designs/towhee_ptg.json tests/xprop/xprop_tb.sv $models; do
    [ -r "$file" ] || fail "cannot read $file"
done

# kit cells, in the RTL too (clock gates)
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
cell_models=$(ls "$cells"/asap7sc7p5t_*_RVT_TT_*.v 2> /dev/null) || fail "no cell models in $cells"

case $kind in
rtl)
    rtl=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/towhee_ptg.json)
    [ -n "$rtl" ] || fail "no RTL files in designs/towhee_ptg.json"

    # a patch is applied to a copy of the RTL, never to the checkout
    if [ $# -ge 3 ]; then
        mkdir -p "$out/src"
        for file in $rtl; do
            mkdir -p "$out/src/$(dirname "$file")"
            cp "$file" "$out/src/$file"
        done
        patch -s -p1 -d "$out/src" < "$3" || fail "cannot apply $3"
        rtl=$(for file in $rtl; do echo "$out/src/$file"; done)
    fi
    printf '%s\n' $cell_models $rtl $models tests/xprop/xprop_tb.sv > "$out/files.f"
    ;;
netlist)
    [ $# -eq 4 ] || fail "give the partition's and the top's netlists"
    [ -r "$3" ] || fail "cannot read $3"
    [ -r "$4" ] || fail "cannot read $4"
    printf '%s\n' $cell_models > "$out/files.f"

    # The kit has models of its RVT cells only. The LVT and SLVT cells share
    # their function, so run-time copies are made under their names, without
    # the primitives that the RVT files already define.
    mkdir -p "$out/cells"
    for vt in L SL; do
        for file in $cell_models; do
            copy=$out/cells/${vt}_$(basename "$file")
            sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$copy"
            echo "$copy" >> "$out/files.f"
        done
    done
    printf '%s\n' $models "$3" "$4" tests/xprop/xprop_tb.sv >> "$out/files.f"
    ;;
*)
    fail "no kind $kind, give rtl or netlist"
    ;;
esac

status=0
"$simulate" "$out/files.f" "$out/sim.log" "$kind" || status=$?
grep -E '^XPROP (unknown|samples)' "$out/sim.log" || true
verdict=$(grep -E 'XPROP (PASS|FAIL)' "$out/sim.log" | tail -n 1 || true)
if [ $status -ne 0 ] || [[ "$verdict" != "XPROP PASS"* ]]; then
    first=$(grep -m 1 -iE 'error|fatal' "$out/sim.log" || tail -n 1 "$out/sim.log")
    fail "simulator exit $status, first report: $first"
fi
echo "xprop $kind: PASS ${verdict#XPROP PASS: }"
