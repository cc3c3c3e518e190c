import re
import sys

import klayout.db


def fail(level, text):
    sys.exit(f"readback: gds {level} FAIL {text}")


def main():
    if len(sys.argv) not in (4, 6):
        sys.exit("usage: views_gds.py LEVEL GDS LEF [BLOCK PLACEMENTS]")
    level, gds, lef = sys.argv[1:4]

    with open(lef) as channel:
        text = channel.read()
    size = re.search(rf"\n\s*MACRO {re.escape(level)}\n(?:.*\n)*?\s*SIZE (\S+) BY (\S+) ;", text)
    if not size:
        fail(level, f"{lef} gives no SIZE of {level}")
    width, height = float(size.group(1)), float(size.group(2))

    layout = klayout.db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        fail(level, f"the top cells are {tops}, not {level}")
    top = layout.cell(level)

    # The layout's extent must be the abstract's, to the database unit.
    box = top.dbbox()
    unit = layout.dbu
    expected = klayout.db.DBox(0, 0, width, height)
    if any(abs(got - want) > unit / 2 for got, want in zip(
            (box.left, box.bottom, box.right, box.top),
            (expected.left, expected.bottom, expected.right, expected.top))):
        fail(level, f"the bounding box {box} differs from the LEF size {width} x {height} um")

    placements = ""
    if len(sys.argv) == 6:
        block, wanted = sys.argv[4], int(sys.argv[5])
        if not layout.has_cell(block):
            fail(level, f"no cell {block}")
        index = layout.cell(block).cell_index()
        count = sum(instance.size() for instance in top.each_inst() if instance.cell_index == index)
        if count != wanted:
            fail(level, f"{count} placements of {block}, not {wanted}")
        placements = f", {count} placements of {block}"

    print(f"readback: gds {level} top cell {level}, bounding box {box.width():.3f} x {box.height():.3f} um"
          f" equal to the LEF size, {layout.cells()} cells{placements}")


main()
