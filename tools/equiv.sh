#!/bin/bash
set -euo pipefail

top=$1
files=$2
netlist=$3
stages=$4
work=$5
shift 5
clock_names=("$@")
platform=$FLOW_HOME/platforms/asap7
threads=${THREADS:-4}
wall=${EQUIV_WALL_S:-1500}

# the checker refuses paths through links and inputs in its own folder
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in" "$work/out"

libs=()
for vt in RVT LVT SLVT; do
    for group in INVBUF SIMPLE AO OA SEQ; do
        libs+=("$(ls $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*)")
    done
done
libs+=("$platform/lib/NLDM/fakeregfile_128x64.lib" "$platform/lib/NLDM/fakeram_256x128.lib")

# reference without the scan outputs, which only the layout drives
lib_words=()
for lib in "${libs[@]}"; do
    lib_words+=(--lib "$lib")
done
"${SYNTH:-gatesyn}" ref --top "$top" "${lib_words[@]}" --remove-port scan_out --threads "$threads" \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $(cat "$files")

python3 "$(dirname "$0")/drop_ports.py" scan_out < "$netlist" > "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# An x in the reference may take any value only where the findings show one.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
    golden_x=dont_care
    echo "equiv.sh: the reference holds x, so golden_x is dont_care"
fi

clocks=$(python3 -c 'import sys; print(", ".join(repr(c) for c in sys.argv[1:]))' "${clock_names[@]}")
liberty=$(python3 -c 'import sys; print(", ".join(repr(l) for l in sys.argv[1:]))' "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liberty]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall
report_json: out/report.json
log_file: out/equiv.log
EOF

cd "$work"
status=0
"${EQUIV:-eqcheck}" --config job.yaml > out/stdout.txt 2>&1 || status=$?
tail -n 20 out/stdout.txt
if [ "$status" -ne 0 ]; then
    echo "equiv.sh: $top is not proved equal to its RTL (exit $status)"
    exit 1
fi
echo "equiv.sh: $top proved equal to its RTL"
