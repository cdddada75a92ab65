# ============================================================================
# unit_picture.py : makes the routed top's picture, cells coloured by unit
# ============================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--partition-def", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1600)
arguments = parser.parse_args()

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# The first pattern that matches an instance name gives its unit. Cells of no
# unit (repeaters, hold buffers, ties, scan lockup latches) are drawn grey.
units = [
    ("histogram datapath",        0x2b6cb0, [r"^u_cal_histogram/"]),
    ("engine",                    0xc53030, [r"^u_cal_engine/(?!u_divider/)"]),
    ("engine divider",            0xf4a09c, [r"^u_cal_engine/u_divider/"]),
    ("lane selector",             0x2f855a, [r"^u_cal_lane_select/"]),
    ("ring node and registers",   0x805ad5, [r"^u_ring_node/", r"^u_cal_regs/", r"^u_core_reset/", r"^u_ring_reset/"]),
    ("clock muxes and trunks",    0xdd6b20, [r"^u_clock_mux", r"^trunk_", r"^clkbuf_", r"^clkload", r"^sram_clock", r"^ring_delay"]),
    ("port buffers",              0x8b5a2b, [r"^input\d", r"^output\d"]),
    ("repeaters, hold buffers, ties", 0xb8b8b8, [r".*"]),
]
skipped = re.compile(r"^(FILLER|TAP_|DECAP)")

# ----------------------------------------------------------------------------
# Cell sizes from the LEF files
# ----------------------------------------------------------------------------

sizes = {}
for path in arguments.lef:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
if not sizes:
    sys.exit("FAIL no MACRO sizes in the LEF files")

# ----------------------------------------------------------------------------
# Components from the DEF files
# ----------------------------------------------------------------------------

component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path):
    scale = 1000.0
    die = None
    components = []
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / scale for value in numbers]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    name, cell, x, y, orient = match.groups()
                    components.append((name.replace("\\", ""), cell, float(x) / scale, float(y) / scale, orient))
    if die is None or not components:
        sys.exit(f"FAIL no die area or no placed components in {path}")
    return die, components


def footprint(cell, x, y, orient):
    if cell not in sizes:
        sys.exit(f"FAIL no LEF size for {cell}")
    width, height = sizes[cell]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


die, top_components = read_def(arguments.def_file)
_, partition_components = read_def(arguments.partition_def)

# ----------------------------------------------------------------------------
# Layout of coloured shapes
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("greiz_cdp_units")
unit_layers = [layout.layer(index + 1, 0) for index in range(len(units))]
partition_layer = layout.layer(20, 0)
macro_layer = layout.layer(21, 0)
frame_layer = layout.layer(22, 0)
text_layer = layout.layer(23, 0)
die_box = db.DBox(die[0], die[1], die[2], die[3])
top.shapes(frame_layer).insert(die_box)

# Clock and port buffer cells are drawn at least 1.2 um wide, so that the
# few of them still show at the picture's scale of about 2 px/um.
enlarged = {index for index, (text, _, _) in enumerate(units) if text in ("clock muxes and trunks", "port buffers")}
smallest = 1.2
counts = [0] * len(units)
partitions = []
histogram_banks = []
for name, cell, x, y, orient in top_components:
    if skipped.match(name) or skipped.match(cell):
        continue
    box = footprint(cell, x, y, orient)
    if cell == "cdp_channel":
        if orient != "N":
            sys.exit(f"FAIL {name} is not placed in R0")
        partitions.append((name, box))
        top.shapes(partition_layer).insert(box)
        continue
    if cell.startswith("fakeram"):
        histogram_banks.append((name, box))
        top.shapes(macro_layer).insert(box)
        continue
    for index, (_, _, patterns) in enumerate(units):
        if any(re.match(pattern, name) for pattern in patterns):
            if index in enlarged and box.width() < smallest:
                box = box.enlarged((smallest - box.width()) / 2.0, (smallest - box.height()) / 2.0)
            top.shapes(unit_layers[index]).insert(box)
            counts[index] += 1
            break

if len(partitions) != 4 or len(histogram_banks) != 4:
    sys.exit(f"FAIL expected 4 partitions and 4 histogram banks, found {len(partitions)} and {len(histogram_banks)}")

# The correction banks stand inside each partition, which is placed in R0.
correction_banks = [entry for entry in partition_components if entry[1].startswith("fakeram")]
for name, box in partitions:
    for _, cell, x, y, orient in correction_banks:
        top.shapes(macro_layer).insert(footprint(cell, box.left + x, box.bottom + y, orient))

# ----------------------------------------------------------------------------
# Labels and legend
# ----------------------------------------------------------------------------

text_height = 4.0


def label(text, x, y, halign=db.HAlign.HAlignCenter):
    shape = db.DText(text, db.DTrans(x, y))
    shape.halign = halign
    shape.valign = db.VAlign.VAlignCenter
    shape.size = text_height
    top.shapes(text_layer).insert(shape)


for name, box in sorted(partitions):
    number = name[-1]
    label(f"P{number}", box.center().x, box.center().y + 8.0)
for name, box in histogram_banks:
    bank = re.search(r"u_bank(\d)", name).group(1)
    label(f"H{bank}", box.center().x, box.center().y)

label("ISP outputs (north)", die_box.center().x, die_box.top + 6.0)
label("column bus (south)", die_box.center().x, die_box.bottom - 6.0)
label("west: clocks, resets, ring in", die_box.left + 1.0, die_box.top + 6.0, db.HAlign.HAlignLeft)
label("east: ring out, scan out", die_box.right - 1.0, die_box.top + 6.0, db.HAlign.HAlignRight)

# Legend in three rows of three under the die
legend = [(layer, f"{text} ({count})") for (text, _, _), layer, count in zip(units, unit_layers, counts)]
legend.append((macro_layer, "SRAM macros (256x128 H0 to H3, 256x32 in the partitions)"))
legend.append((partition_layer, "partitions P0 to P3 (cdp_channel, hardened)"))
columns = 3
column_width = (die_box.width() - 20.0) / columns
row_height = 8.0
legend_top = die_box.bottom - 16.0
for index, (layer, text) in enumerate(legend):
    column = index % columns
    row = index // columns
    x = die_box.left + 10.0 + column * column_width
    y = legend_top - row * row_height
    swatch = db.DBox(x, y - 2.5, x + 8.0, y + 2.5)
    top.shapes(layer).insert(swatch)
    label(text, x + 11.0, y, db.HAlign.HAlignLeft)
legend_bottom = legend_top - (len(legend) - 1) // columns * row_height - 6.0

# ----------------------------------------------------------------------------
# Rendering
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", str(text_height))
view.clear_layers()


def show(layer_index, fill, frame, dither, width=1):
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(layer_index)
    properties.source = f"{info.layer}/{info.datatype}@1"
    if fill is not None:
        properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


# Drawn from the back: partitions, macros, cells, frame, labels
show(partition_layer, 0xf2f2f2, 0x202020, 0, 2)
show(macro_layer, 0xd0d0d0, 0x202020, 0, 2)
for layer_index, (_, color, _) in zip(unit_layers, units):
    show(layer_index, color, color, 0)
show(frame_layer, None, 0x202020, 1, 2)
show(text_layer, 0x000000, 0x000000, 0)

margin = 16.0
region = db.DBox(die_box.left - margin, legend_bottom, die_box.right + margin, die_box.top + 12.0)
height = int(round(arguments.width * region.height() / region.width()))
view.zoom_box(region)
view.save_image(arguments.out, arguments.width, height)
print(f"wrote {arguments.out} ({arguments.width} x {height} px), " +
      ", ".join(f"{text} {count}" for (text, _, _), count in zip(units, counts)))
