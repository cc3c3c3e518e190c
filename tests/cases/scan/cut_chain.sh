#!/bin/sh
# usage: cut_chain.sh NETLIST OUT [N]
# ties the scan input of the Nth scan flop in NETLIST to 0 and writes the copy to OUT
set -eu
netlist=$1
out=$2
flop=${3:-1000}

mkdir -p "$(dirname "$out")"
awk -v flop="$flop" '
  /^ SDFH/ { count++ }
  count == flop && !done && /\.SI\(/ {
    sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)")
    done = 1
    print "cut_chain: flop " flop " SI tied low at line " NR > "/dev/stderr"
  }
  { print }
  END { if (!done) exit 1 }
' "$netlist" > "$out"
