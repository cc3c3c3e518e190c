#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
from collections import Counter, defaultdict

import numpy as np


class PictureError(Exception):
    pass


def fail(message):
    raise PictureError(message)


# inputs

def read_settings(path):
    if not os.path.isfile(path):
        fail(f"missing settings {path}")
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.*)$", line)
            if match:
                values[match.group(1)] = match.group(2).strip().strip("{}").split()
    setting(values, "picture_groups", path)
    return values


def setting(values, name, path):
    if name not in values:
        fail(f"{path} has no {name}")
    return values[name][0]


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing LEF {path}")
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = words[1]
                elif master and words[0] == "CLASS" and master not in classes:
                    classes[master] = " ".join(words[1:]).rstrip(" ;")
                elif master and words[0] == "SIZE" and len(words) >= 4:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return sizes, classes


PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path, skip_masters):
    if not os.path.isfile(path):
        fail(f"missing DEF {path}")
    units = None
    die = None
    components = []
    skipped = 0
    nets = []
    section = None
    pending = ""
    net = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                continue

            if section == "components":
                if line.startswith("END COMPONENTS"):
                    section = None
                    continue
                pending += line
                if not line.rstrip().endswith(";"):
                    continue
                text, pending = pending, ""
                words = text.split(None, 3)
                if words[2] in skip_masters:
                    skipped += 1
                    continue
                placement = PLACEMENT.search(text)
                if not placement:
                    fail(f"{path}: component {words[1]} is not placed")
                x, y, orient = placement.groups()
                components.append((words[1], words[2], int(x), int(y), orient))
                continue

            if section == "nets":
                if line.startswith("END NETS"):
                    break
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    net = []
                    nets.append(net)
                    stripped = stripped[2:].split(None, 1)[1] if len(stripped.split()) > 2 else ""
                elif net is None or not stripped.startswith("("):
                    net = None if stripped.startswith("+") or stripped.startswith("NEW") else net
                    continue
                head = stripped.split("+", 1)[0]
                for instance, pin in CONNECTION.findall(head):
                    if instance != "PIN":
                        net.append((instance, pin))
                if "+" in stripped or stripped.rstrip().endswith(";"):
                    net = None

    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    if not components:
        fail(f"{path} has no placed components")
    return units, die, components, skipped, nets


# units

ANONYMOUS = re.compile(r"^_\d+_$")
NOT_SIGNAL_PINS = {"SI", "SE", "CLK", "GCLK", "ENA"}
CONE_NET_LIMIT = 24


def group_label(pattern):
    if "reset" in pattern:
        return "resets"
    if pattern.endswith(".*"):
        return pattern[:-2]
    return pattern.rstrip("*") + "0..3"


def seed_units(components, patterns, where):
    labels = []
    for pattern in patterns:
        label = group_label(pattern)
        if label not in labels:
            labels.append(label)
    unit_of = {}
    found = Counter()
    for name, *_ in components:
        plain = name.replace("\\", "")
        for pattern in patterns:
            if fnmatch.fnmatchcase(plain, pattern):
                label = group_label(pattern)
                unit_of[name] = label
                found[label] += 1
                break
    for label in labels:
        if not found[label]:
            fail(f"no cell of unit {label} in {where}")
    return labels, unit_of, found


def attribute_logic(components, unit_of, nets):
    # Scan, clock and enable pins are left out, and so are nets that fan out
    # widely, because they tie every unit together.
    members = defaultdict(list)
    for index, net in enumerate(nets):
        instances = {instance for instance, pin in net if pin not in NOT_SIGNAL_PINS}
        if 1 < len(instances) <= CONE_NET_LIMIT:
            for instance in instances:
                members[instance].append(index)
    signal_nets = [[instance for instance, pin in net if pin not in NOT_SIGNAL_PINS] for net in nets]

    label = dict(unit_of)
    frontier = [name for name, master, *_ in components if name not in label and members.get(name)]
    while frontier:
        assigned = {}
        for name in frontier:
            votes = Counter()
            for index in members[name]:
                for other in signal_nets[index]:
                    if other != name and other in label:
                        votes[label[other]] += 1
            if votes:
                assigned[name] = max(sorted(votes), key=votes.get)
        if not assigned:
            break
        label.update(assigned)
        frontier = [name for name in frontier if name not in assigned]

    return {name: unit for name, unit in label.items()
            if name not in unit_of and ANONYMOUS.match(name)}


# geometry

def footprint(size, orient):
    width, height = size
    return (height, width) if orient in ("W", "E", "FW", "FE") else (width, height)


def place_in_block(rect, block_size, origin, orient):
    x0, y0, x1, y1 = rect
    width, height = block_size
    if orient in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orient in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    if orient not in ("N", "S", "FN", "FS"):
        fail(f"partition orientation {orient} is not drawn")
    return (x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1])


# colours

BACKGROUND = (255, 255, 255)
DIE = (238, 238, 232)
NEUTRAL = (150, 150, 150)
MACRO_FILL = (205, 214, 226)
MACRO_EDGE = (40, 55, 80)
OUTLINE = (20, 20, 20)
STRIP_EDGE = (120, 40, 120)

UNIT_COLOURS = {
    "u_capture": (31, 119, 180),
    "u_dedup": (255, 127, 14),
    "u_record": (44, 160, 44),
    "u_fifo": (148, 103, 189),
    "u_ctrl": (214, 39, 40),
    "u_queue0..3": (23, 190, 207),
    "u_arbiter": (140, 86, 75),
    "u_assembly": (227, 119, 194),
    "u_axil": (188, 189, 34),
    "u_aclk_gen": (0, 0, 110),
    "resets": (0, 0, 0),
}


PNG_EXCLUDED = "date,time,bKGD,cHRM,gAMA,iCCP,sRGB,pHYs"


def pale(colour, share=0.45):
    return tuple(round(value * share + 255 * (1 - share)) for value in colour)


# drawing

def draw_box(image, box, colour, width=1):
    x0, y0, x1, y1 = box
    image[y0:y0 + width, x0:x1] = colour
    image[y1 - width:y1, x0:x1] = colour
    image[y0:y1, x0:x0 + width] = colour
    image[y0:y1, x1 - width:x1] = colour


def draw_dashed(image, box, colour, dash=6, width=2):
    x0, y0, x1, y1 = box
    for x in range(x0, x1, 2 * dash):
        image[y0:y0 + width, x:min(x + dash, x1)] = colour
        image[y1 - width:y1, x:min(x + dash, x1)] = colour
    for y in range(y0, y1, 2 * dash):
        image[y:min(y + dash, y1), x0:x0 + width] = colour
        image[y:min(y + dash, y1), x1 - width:x1] = colour


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--pipe-def", required=True)
    parser.add_argument("--top-settings", required=True)
    parser.add_argument("--pipe-settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--limit", type=int, default=250000)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--font", default="DejaVu-Sans")
    arguments = parser.parse_args()

    magick = shutil.which("magick")
    if not magick:
        fail("ImageMagick's magick is not installed")
    fonts = subprocess.run([magick, "-list", "font"], capture_output=True, text=True).stdout
    if f"Font: {arguments.font}\n" not in fonts:
        fail(f"ImageMagick has no font {arguments.font}")

    top_settings = read_settings(arguments.top_settings)
    pipe_settings = read_settings(arguments.pipe_settings)
    sizes, classes = read_lef_sizes(arguments.lef)
    skip = {master for master, kind in classes.items() if kind.startswith("CORE SPACER") or kind.startswith("CORE WELLTAP")}

    # partition
    pipe_units, pipe_die, pipe_cells, pipe_skipped, pipe_nets = read_def(arguments.pipe_def, skip)
    pipe_labels, pipe_named, pipe_found = seed_units(pipe_cells, pipe_settings["picture_groups"], arguments.pipe_def)
    pipe_logic = attribute_logic(pipe_cells, pipe_named, pipe_nets)

    # top
    top_units, top_die, top_cells, top_skipped, top_nets = read_def(arguments.top_def, skip)
    if top_units != pipe_units:
        fail(f"DEF units differ, {top_units} and {pipe_units}")
    dbu = float(top_units)
    block_master = setting(top_settings, "block_master", arguments.top_settings)
    top_cells_own = [cell for cell in top_cells if cell[1] != block_master]
    partitions = sorted(cell for cell in top_cells if cell[1] == block_master)
    if not partitions:
        fail(f"{arguments.top_def} has no instance of {block_master}")
    top_labels, top_named, top_found = seed_units(top_cells_own, top_settings["picture_groups"], arguments.top_def)
    top_logic = attribute_logic(top_cells_own, top_named, top_nets)

    for name, master, *_ in pipe_cells + top_cells:
        if master not in sizes:
            fail(f"master {master} of {name} has no size in the LEFs")
    macro_masters = {master for master, kind in classes.items() if kind.startswith("BLOCK")} - {block_master}

    # rectangles in top microns
    rectangles = []
    macros = []

    def add(name, master, box, named, logic):
        if master in macro_masters:
            macros.append((box, name))
        elif name in named:
            rectangles.append((box, named[name], False))
        elif name in logic:
            rectangles.append((box, logic[name], True))
        else:
            rectangles.append((box, None, False))

    block_size = sizes[block_master]
    outlines = []
    for name, master, x, y, orient in partitions:
        origin = (x / dbu, y / dbu)
        outline = place_in_block((0, 0, *block_size), block_size, origin, orient)
        outlines.append((name, outline))
        for cell, cell_master, cx, cy, cell_orient in pipe_cells:
            width, height = footprint(sizes[cell_master], cell_orient)
            box = place_in_block((cx / dbu, cy / dbu, cx / dbu + width, cy / dbu + height), block_size, origin, orient)
            add(cell, cell_master, box, pipe_named, pipe_logic)

    for name, master, x, y, orient in top_cells_own:
        width, height = footprint(sizes[master], orient)
        add(name, master, (x / dbu, y / dbu, x / dbu + width, y / dbu + height), top_named, top_logic)

    # pin strip, from the top of the queue macros and their halo to the core's top edge
    core_margin = float(setting(top_settings, "core_margin", arguments.top_settings))
    halo = float(setting(top_settings, "macro_halo", arguments.top_settings))
    queue_macros = [box for box, name in macros if name.startswith("u_queue")]
    if not queue_macros:
        fail(f"{arguments.top_def} has no queue macros")
    ram_top = max(box[3] for box in queue_macros)
    die_um = tuple(value / dbu for value in top_die)
    strip = (die_um[0] + core_margin, ram_top + halo, die_um[2] - core_margin, die_um[3] - core_margin)

    # raster, drawn five times finer and reduced by area
    labels = pipe_labels + top_labels
    for label in labels:
        if label not in UNIT_COLOURS:
            fail(f"no colour for unit {label}")
    keys = ["die", None] + labels + [(label, "logic") for label in labels]
    index_of = {key: index for index, key in enumerate(keys)}
    palette = [DIE, NEUTRAL] + [UNIT_COLOURS[label] for label in labels] + [pale(UNIT_COLOURS[label]) for label in labels]
    palette = np.array(palette, dtype=np.float64)

    margin = 12
    fine = 5
    scale = (arguments.width - 2 * margin) / (die_um[2] - die_um[0])
    fine_scale = scale * fine
    fine_width = int(np.ceil((die_um[2] - die_um[0]) * fine_scale))
    fine_height = int(np.ceil((die_um[3] - die_um[1]) * fine_scale))
    fine_width += -fine_width % fine
    fine_height += -fine_height % fine
    raster = np.full((fine_height, fine_width), index_of["die"], dtype=np.uint8)

    def fine_box(box):
        x0 = int(np.floor((box[0] - die_um[0]) * fine_scale))
        x1 = int(np.floor((box[2] - die_um[0]) * fine_scale))
        y0 = int(np.floor((die_um[3] - box[3]) * fine_scale))
        y1 = int(np.floor((die_um[3] - box[1]) * fine_scale))
        x0, y0 = max(x0, 0), max(y0, 0)
        return x0, y0, max(x1, x0 + 1), max(y1, y0 + 1)

    for box, unit, logic in rectangles:
        x0, y0, x1, y1 = fine_box(box)
        raster[y0:y1, x0:x1] = index_of[(unit, "logic") if logic else unit]

    height, width = fine_height // fine, fine_width // fine
    blocks = raster.reshape(height, fine, width, fine).transpose(0, 2, 1, 3).reshape(height, width, fine * fine)
    counts = np.zeros((height, width, len(keys)), dtype=np.float64)
    for index in range(len(keys)):
        counts[:, :, index] = (blocks == index).sum(axis=2)

    # Sparse cells would fade into the die colour if blended by area, so the
    # cells' own colours are mixed and drawn at full strength where they cover
    # at least a quarter of the pixel.
    cover = counts[:, :, 1:].sum(axis=2)
    cell_colour = (counts[:, :, 1:, None] * palette[None, None, 1:]).sum(axis=2) / np.maximum(cover, 1)[:, :, None]
    strength = np.clip(cover / (fine * fine / 4.0), 0, 1)[:, :, None]
    die_image = cell_colour * strength + palette[index_of["die"]] * (1 - strength)

    def pixel_box(box):
        return tuple(int(round(value / fine)) for value in fine_box(box))

    # macros and outlines
    for box, name in macros:
        x0, y0, x1, y1 = pixel_box(box)
        die_image[y0:y1, x0:x1] = MACRO_FILL
        draw_box(die_image, (x0, y0, x1, y1), MACRO_EDGE)
    for name, outline in outlines:
        draw_box(die_image, pixel_box(outline), OUTLINE, 2)
    strip_box = pixel_box(strip)
    draw_dashed(die_image, strip_box, STRIP_EDGE)
    draw_box(die_image, (0, 0, width, height), OUTLINE)

    # canvas with the legend below the die
    row_height = 22
    swatch = 14
    column_width = (arguments.width - 2 * margin) // 4
    legend_top = margin + height + 14
    unit_rows = max(-(-len(pipe_labels) // 2), -(-len(top_labels) // 2))
    canvas_height = legend_top + (unit_rows + 3) * row_height + margin
    canvas = np.empty((canvas_height, arguments.width, 3), dtype=np.float64)
    canvas[:] = BACKGROUND
    canvas[margin:margin + height, margin:margin + width] = die_image
    texts = []

    def text(x, y, words, size=13, under=None):
        texts.append((x, y, size, under, words))

    text(margin, legend_top, "Partition units, in every u_pipe", 14)
    text(margin + 2 * column_width, legend_top, "Top units", 14)
    for first, group in ((0, pipe_labels), (2, top_labels)):
        for order, label in enumerate(group):
            row, column = divmod(order, 2)
            x = margin + (first + column) * column_width
            y = legend_top + (row + 1) * row_height + 2
            canvas[y:y + swatch, x:x + swatch // 2] = UNIT_COLOURS[label]
            canvas[y:y + swatch, x + swatch // 2:x + swatch] = pale(UNIT_COLOURS[label])
            draw_box(canvas, (x, y, x + swatch, y + swatch), OUTLINE)
            text(x + swatch + 6, y - 1, label)

    y = legend_top + (unit_rows + 1) * row_height + 6
    x = margin
    canvas[y:y + swatch, x:x + swatch] = NEUTRAL
    draw_box(canvas, (x, y, x + swatch, y + swatch), OUTLINE)
    text(x + swatch + 6, y - 1, "buffers, clock tree, repair")
    x = margin + column_width
    canvas[y:y + swatch, x:x + swatch] = MACRO_FILL
    draw_box(canvas, (x, y, x + swatch, y + swatch), MACRO_EDGE)
    text(x + swatch + 6, y - 1, "macros")
    x = margin + 2 * column_width
    draw_box(canvas, (x, y, x + swatch, y + swatch), OUTLINE, 2)
    text(x + swatch + 6, y - 1, "partition outline")
    x = margin + 3 * column_width
    draw_dashed(canvas, (x, y, x + 2 * swatch, y + swatch), STRIP_EDGE, dash=4)
    text(x + 2 * swatch + 6, y - 1, "pin strip")
    text(margin, y + row_height,
         "Dark: cells named in the unit (registers, clock gates). Light: unnamed logic given the unit "
         "of the cells on its nets. Fillers and taps not drawn.", 12)

    # labels on the die
    for name, outline in outlines:
        x0, y0, x1, y1 = pixel_box(outline)
        text(margin + x0 + 5, margin + y0 + 4, name, 14, "white")
    for queue in sorted({name.split(".")[0] for box, name in macros if name.startswith("u_queue")}):
        boxes = [pixel_box(box) for box, name in macros if name.startswith(queue + ".")]
        left = min(box[0] for box in boxes)
        right = max(box[2] for box in boxes)
        top = min(box[1] for box in boxes)
        centre = (left + right) // 2
        text(margin + centre - 30, margin + top + 6, queue, 13, "white")
        text(margin + centre - 22, margin + top + 26, "SRAMs", 13, "white")

    # picture
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    raw = arguments.output + ".ppm"
    with open(raw, "wb") as handle:
        handle.write(b"P6 %d %d 255\n" % (arguments.width, canvas_height))
        handle.write(np.clip(np.rint(canvas), 0, 255).astype(np.uint8).tobytes())
    command = [magick, raw, "-font", arguments.font, "-gravity", "NorthWest", "-fill", "black"]
    for x, y, size, under, words in texts:
        command += ["-pointsize", str(size), "-undercolor", under or "none", "-annotate", f"+{x}+{y}", words]
    command += ["-dither", "None", "-colors", "64", "-set", "comment", "generated by scripts/floorplan_picture.py",
                "-define", f"png:exclude-chunks={PNG_EXCLUDED}", f"PNG8:{arguments.output}"]
    result = subprocess.run(command, capture_output=True, text=True)
    os.remove(raw)
    if result.returncode != 0 or result.stderr.strip():
        fail(f"ImageMagick: {result.stderr.strip() or result.returncode}")

    written = os.path.getsize(arguments.output)
    if written > arguments.limit:
        os.remove(arguments.output)
        fail(f"{arguments.output} has {written} bytes, over the limit of {arguments.limit}")

    print(f"floorplan_picture: partition cells {len(pipe_cells)} (fillers and taps {pipe_skipped}), "
          f"named {sum(pipe_found.values())}, logic by nets {len(pipe_logic)}")
    print(f"floorplan_picture: top cells {len(top_cells_own)} (fillers and taps {top_skipped}), "
          f"named {sum(top_found.values())}, logic by nets {len(top_logic)}")
    print(f"floorplan_picture: {len(partitions)} partitions, {len(macros)} macros")
    print(f"floorplan_picture: PASS {arguments.output} {arguments.width}x{canvas_height}, {written} bytes")


if __name__ == "__main__":
    try:
        main()
    except PictureError as error:
        print(f"floorplan_picture: FAIL {error}", file=sys.stderr)
        sys.exit(1)
