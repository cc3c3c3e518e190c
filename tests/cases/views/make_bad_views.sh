#!/bin/sh
# Bad copies of the partition's views, one fault each, for the readback.
# usage: make_bad_views.sh VIEWS_DIR OUTPUT_DIR
set -eu
views=$1
output=$2
mkdir -p "$output"

# a layout that reaches 1 um past the abstract's east edge
"$PYTHON_EXE" - "$views/ptg_pipe.gds" "$output/wide.gds" <<'PYTHON'
import sys
import klayout.db
layout = klayout.db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
box = top.bbox()
layer = layout.layer(19, 0)
top.shapes(layer).insert(klayout.db.Box(box.right, 0, box.right + int(1 / layout.dbu), 100))
layout.write(sys.argv[2])
PYTHON

# an abstract without its ground pin
sed '/^  PIN VSS$/,/^  END VSS$/d' "$views/ptg_pipe.lef" > "$output/no_ground.lef"

# a timing model without the rec_ready pin
awk '
  /^    pin\("rec_ready"\) \{/ { skip = 1; depth = 0 }
  skip { depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth == 0) skip = 0; next }
  { print }
' "$views/ptg_pipe_slow.lib" > "$output/no_rec_ready.lib"
cp "$views/ptg_pipe.lef" "$views/ptg_pipe.v" "$output/"

# extracted wires without the first net
awk '
  /^\*D_NET / && !dropped { skip = 1; dropped = 1 }
  skip { if (/^\*END/) skip = 0; next }
  { print }
' "$views/ptg_pipe_slow.spef" > "$output/one_net_less.spef"

# constraints that name a pin the netlist lacks
sed 's/scan_lockup_0\/D/scan_lockup_0\/E/' "$views/ptg_pipe_func_slow.sdc" > "$output/wrong_pin.sdc"

# a netlist with one supply connection left out
sed '0,/\.VDD(VDD),/s///' "$views/ptg_pipe_power.v" > "$output/open_supply.v"

# figures of a fast view that is slower than the slow one
echo "slow 195.2 275.1" > "$output/arcs_slow.txt"
echo "fast 195.2 275.1" > "$output/arcs_fast.txt"
