import fnmatch
import sys

import pya

# variables given by klayout -rd
technology_file = globals()["technology"]
def_file = globals()["def_file"]
lef_files = globals()["lefs"].split()
gds_files = globals()["gds_files"].split()
allow_empty = globals().get("allow_empty", "").split()
output = globals()["output"]

technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The reader leaves the cells as their LEF abstracts. They are emptied, and
# their drawn layout is taken from the GDS files.
macros = set()
for name in lef_files:
    with open(name) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macros.add(words[1])
used = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name in macros:
        cell.clear()
        used.add(cell.name)
for name in gds_files:
    layout.read(name)

# a cell that is still empty has no drawn layout
missing = []
for name in sorted(used):
    cell = layout.cell(name)
    if cell.is_empty() and not any(fnmatch.fnmatch(name, pattern) for pattern in allow_empty):
        missing.append(name)
if missing:
    print("no GDS for " + ", ".join(missing))
    sys.exit(1)

extra = [cell.name for cell in layout.top_cells() if cell.name != top.name]
save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(output, save)
print("wrote %s with %d cells below %s; unused cells from the libraries: %d" % (
    output, len(used), top.name, len(extra)))
