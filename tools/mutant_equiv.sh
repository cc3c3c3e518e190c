#!/bin/bash
set -euo pipefail

rtl=$1
gate_rtl=$2
work=$3
threads=${THREADS:-2}
wall=${EQUIV_WALL_S:-300}
mutant_edit=${MUTANT_EDIT:-'s/end else if (toggle) begin/end else if (!toggle) begin/'}
top=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$rtl" | head -n 1)

# the checker refuses paths through links and inputs in its own folder
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in" "$work/out"
cp "$rtl" "$work/in/original.v"
cp "$gate_rtl" "$work/in/clock_gate.v"

platform=$FLOW_HOME/platforms/asap7
lib_words=()
liberty=""
for group in INVBUF SIMPLE AO OA SEQ; do
    lib=$(ls $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_2*)
    lib_words+=(--lib "$lib")
    liberty+="${liberty:+, }'$lib'"
done

failed=0
fail() {
    echo "mutant_equiv.sh: $*"
    failed=1
}

# An edit that matches nothing would leave a copy of the original, which
# proves equal for the wrong reason, so each edit must change exactly one line.
variant() {
    local name=$1
    local edit=$2
    sed "$edit" "$rtl" > "$work/in/$name.v"
    local changed
    changed=$(diff "$rtl" "$work/in/$name.v" | grep -c '^>' || true)
    if [ "$changed" -ne 1 ]; then
        fail "$name: the edit changed $changed lines of $rtl, not one"
        return 1
    fi
    diff "$rtl" "$work/in/$name.v" | sed "s/^/$name: /" || true
}

reference() {
    local name=$1
    "${SYNTH:-gatesyn}" ref --top "$top" "${lib_words[@]}" --threads "$threads" \
        --findings "$work/in/$name.findings" -o "$work/in/$name.ref.v" \
        "$work/in/$name.v" "$work/in/clock_gate.v" > "$work/out/$name.ref.log" 2>&1 \
        || { tail -n 5 "$work/out/$name.ref.log"; echo "mutant_equiv.sh: no reference for $name"; exit 1; }
}

netlist() {
    local name=$1
    "${SYNTH:-gatesyn}" --top "$top" "${lib_words[@]}" --threads "$threads" --same-polarity \
        --stages "$work/in/$name.stages" -o "$work/in/$name.net.v" \
        "$work/in/$name.v" "$work/in/clock_gate.v" > "$work/out/$name.synth.log" 2>&1 \
        || { tail -n 5 "$work/out/$name.synth.log"; echo "mutant_equiv.sh: no netlist for $name"; exit 1; }
}

# job NAME GOLDEN CANDIDATE equal|different [KEY: VALUE]..
# Without extra keys both designs start from four cclk ticks with the two
# resets low, which hold the divider and so clear toggle and started whatever
# they powered up as.
job() {
    local name=$1
    local golden=$2
    local candidate=$3
    local expect=$4
    shift 4
    {
        echo "input_paths:"
        echo "  - ['in/$golden.ref.v', 'in/$golden.ref.v.boxes']"
        echo "  - ['in/$candidate.net.v', 'in/$golden.ref.v.boxes']"
        echo "verilog_design1_top: '$top'"
        echo "verilog_design2_top: '$top'"
        echo "liberty_files: [$liberty]"
        echo "coarse_cells: true"
        echo "clock: ['cclk']"
        if [ $# -eq 0 ]; then
            echo "mode: reset"
            echo "reset: {core_rst_n: 0, axi_rst_n: 0}"
            echo "reset_cycles: 4"
        else
            printf '%s\n' "$@"
        fi
        echo "hints: ['in/$candidate.stages']"
        echo "threads: $threads"
        echo "budget_wall_s: $wall"
        echo "report_json: out/$name.json"
        echo "log_file: out/$name.log"
        echo "trace_vcd: out/$name.vcd"
    } > "$work/$name.yaml"

    local status=0
    (cd "$work" && "${EQUIV:-eqcheck}" --config "$name.yaml" > "out/$name.txt" 2>&1) || status=$?
    local verdict
    verdict=$(grep -h 'Verdict:' "$work/out/$name.txt" | sed 's/.*\] Verdict:/Verdict:/' || true)
    echo "$name: ${verdict:-no verdict (exit $status)}"
    if [ "$status" -eq 1 ]; then
        python3 - "$work/out/$name.json" <<'END' || true
import json, sys
report = json.load(open(sys.argv[1]))
witness = report["comparison"]["differences"][0]["witness"]
failing = report["diagnosis"]["failing"][0]
print("    " + report["why"])
print("    inputs %s, registers %s, golden %d, candidate %d" % (witness, failing["leaves"], *failing["values"]))
END
    fi
    case "$expect:$status" in
        equal:0 | different:1) ;;
        *) fail "$name: expected $expect, the checker exited $status" ;;
    esac
}

# variants
variant mutant "$mutant_edit" || true
variant set_always 's/end else if (toggle) begin/end else begin/' || true
variant no_flag 's/assign cfg_load = started \&\& !toggle;/assign cfg_load = !toggle;/' || true
if [ "$failed" -ne 0 ]; then
    exit 1
fi

reference original
for name in mutant set_always no_flag; do
    reference "$name"
    netlist "$name"
done

# The checker takes word cells in the golden alone, so each copy is compared
# as a netlist, and that netlist is first proved equal to its own source.
for name in mutant set_always no_flag; do
    job "$name.self" "$name" "$name" equal
done

# against the original
job mutant original mutant equal
job set_always original set_always equal
job no_flag original no_flag different

# The checker refuses an input that is both the reset and a constant, so the
# case of a divider that stays held is run settled with both resets tied low.
job no_flag.held original no_flag different \
    "mode: settled" "constants: {core_rst_n: 0, axi_rst_n: 0}"

if [ "$failed" -ne 0 ]; then
    echo "mutant_equiv.sh: FAIL, see $work/out"
    exit 1
fi
echo "mutant_equiv.sh: PASS, the mutant and set_always equal $top from reset, no_flag differs"
