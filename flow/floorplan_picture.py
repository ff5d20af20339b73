import os
import re

import numpy
import klayout.db as db
import klayout.lay as lay

# klayout -zz -r flow/floorplan_picture.py -rd def_file=... -rd image=... [-rd mark=spare_]
# mark=PREFIX draws one marker for each group of instances named PREFIX<number>_..., at the group's mean place
def_file = globals().get("def_file", "")
image = globals().get("image", "")
bin_size = float(globals().get("bin", "2"))
image_width = int(globals().get("width", "1100"))
mark = globals().get("mark", "")

lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
lef_files = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram_256x128.lef", "fakeram7_64x256.lef"]

bands = [
    (0.00, "#ffffb2", "under 20%"),
    (0.20, "#fecc5c", "20 to 40%"),
    (0.40, "#fd8d3c", "40 to 60%"),
    (0.60, "#f03b20", "60 to 80%"),
    (0.80, "#bd0026", "over 80%"),
]
macro_fill = "#c9d6e8"
macro_frame = "#1f3a68"
label_color = "#10213f"
frame_color = "#000000"
empty_color = "#ffffff"
marker_fill = "#00c8ff"
marker_frame = "#002a5c"
marker_size = 3.0

if not def_file or not image:
    raise ValueError("def_file and image must be given with -rd")
if not os.path.isfile(def_file):
    raise FileNotFoundError(f"no DEF: {def_file}")

# masters and sites
masters = {}
sites = {}
for name in lef_files:
    path = os.path.join(lef_dir, name)
    if not os.path.isfile(path):
        raise FileNotFoundError(f"no LEF: {path}")
    kind = None
    current = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "PROPERTYDEFINITIONS" and kind is None:
            kind = current = words[0]
        elif words[0] in ("MACRO", "SITE") and len(words) > 1 and kind is None:
            kind, current = words[0], words[1]
            if kind == "MACRO":
                masters[current] = {"class": "", "size": None}
        elif words[0] == "CLASS" and kind == "MACRO" and current in masters:
            masters[current]["class"] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "SIZE" and current is not None and len(words) >= 4:
            size = (float(words[1]), float(words[3]))
            if kind == "MACRO":
                masters[current]["size"] = size
            else:
                sites[current] = size
        elif words[0] == "END" and len(words) > 1 and words[1] == current:
            kind = current = None

# die, rows and components
placement = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
units = 1000.0
die = None
rows = []
components = []
declared = None
statement = ""
in_components = False
with open(def_file) as source:
    for line in source:
        words = line.split()
        if not in_components:
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                points = [float(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = points[0::2], points[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                rows.append(words)
            elif words[0] == "COMPONENTS":
                declared = int(words[1])
                in_components = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        statement += line
        if ";" not in line:
            continue
        tokens = statement.split()
        found = placement.search(statement)
        statement = ""
        if len(tokens) < 3 or tokens[0] != "-":
            continue
        if found is None:
            raise ValueError(f"component {tokens[1]} is not placed")
        components.append((tokens[1], tokens[2], int(found.group(1)), int(found.group(2)), found.group(3)))

if die is None:
    raise ValueError(f"no DIEAREA in {def_file}")
if not components:
    raise ValueError(f"no components in {def_file}")
if declared != len(components):
    raise ValueError(f"{def_file} declares {declared} components and holds {len(components)}")
die = tuple(value / units for value in die)

unknown = sorted({master for _, master, _, _, _ in components if masters.get(master, {}).get("size") is None})
if unknown:
    raise ValueError(f"unknown masters: {' '.join(unknown[:10])}")


def footprint(master, x, y, orientation):
    width, height = masters[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units, y / units, x / units + width, y / units + height


cells = []
macros = []
for name, master, x, y, orientation in components:
    kind = masters[master]["class"]
    if kind.startswith("BLOCK"):
        macros.append((name, footprint(master, x, y, orientation)))
    elif kind not in ("CORE SPACER", "CORE WELLTAP"):
        cells.append(footprint(master, x, y, orientation))
if not cells:
    raise ValueError(f"no standard cells in {def_file}")

# marked groups
groups = {}
if mark:
    member = re.compile(re.escape(mark) + r"(\d+)_")
    for name, master, x, y, orientation in components:
        found = member.match(name.replace("\\", ""))
        if found:
            x0, y0, x1, y1 = footprint(master, x, y, orientation)
            groups.setdefault(int(found.group(1)), []).append(((x0 + x1) / 2, (y0 + y1) / 2))
    if not groups:
        raise ValueError(f"no instances named {mark}<number>_ in {def_file}")

row_boxes = []
for words in rows:
    width, height = sites[words[2]]
    x, y = float(words[3]) / units, float(words[4]) / units
    count_x, count_y = int(words[7]), int(words[9])
    step_x, step_y = float(words[11]) / units, float(words[12]) / units
    row_width = count_x * step_x if count_x > 1 else width
    row_height = count_y * step_y if count_y > 1 else height
    row_boxes.append((x, y, x + row_width, y + row_height))
if not row_boxes:
    raise ValueError(f"no rows in {def_file}")

# area per bin
columns = int(numpy.ceil((die[2] - die[0]) / bin_size))
lines = int(numpy.ceil((die[3] - die[1]) / bin_size))


def binned(boxes):
    boxes = numpy.array(boxes, dtype=float)
    grid = numpy.zeros((lines, columns))
    pieces = []
    for low, high, count, origin in ((boxes[:, 0], boxes[:, 2], columns, die[0]),
                                     (boxes[:, 1], boxes[:, 3], lines, die[1])):
        low, high = low - origin, high - origin
        first = numpy.floor(low / bin_size).astype(int)
        steps = int(numpy.max(numpy.ceil((high - low) / bin_size))) + 1
        axis = []
        for step in range(steps):
            index = first + step
            overlap = numpy.minimum(high, (index + 1) * bin_size) - numpy.maximum(low, index * bin_size)
            axis.append((numpy.clip(index, 0, count - 1), numpy.clip(overlap, 0, None)))
        pieces.append(axis)
    for column, width in pieces[0]:
        for line, height in pieces[1]:
            numpy.add.at(grid, (line, column), width * height)
    return grid


cell_area = binned(cells)
row_area = binned(row_boxes)
density = numpy.where(row_area > 0.25 * bin_size * bin_size, cell_area / numpy.maximum(row_area, 1e-9), numpy.nan)

# layout
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


def box(x0, y0, x1, y1):
    return db.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000))


placeable = db.Region()
for row in row_boxes:
    placeable.insert(box(*row))
placeable.merge()

macro_region = db.Region()
for _, outline in macros:
    macro_region.insert(box(*outline))

for index, (low, _, _) in enumerate(bands):
    high = bands[index + 1][0] if index + 1 < len(bands) else numpy.inf
    region = db.Region()
    for line, column in zip(*numpy.nonzero((density >= low) & (density < high))):
        x = die[0] + column * bin_size
        y = die[1] + line * bin_size
        region.insert(box(x, y, x + bin_size, y + bin_size))
    region = (region & placeable) - macro_region
    top.shapes(layer(f"band{index}")).insert(region.merged())

top.shapes(layer("macro")).insert(macro_region)
outline = db.Region(box(*die)) - db.Region(box(die[0] + 0.4, die[1] + 0.4, die[2] - 0.4, die[3] - 0.4))
top.shapes(layer("frame")).insert(outline)


def label(name, string, size, x, y, rotate=False, align=db.HAlign.HAlignCenter):
    # the stroke font (text-font 2 below) draws one pixel wide, so each text is drawn three times a pixel apart
    # to read at small size
    pixel = (die[2] - die[0]) / image_width
    for dx, dy in ((0, 0), (pixel, 0), (0, pixel)):
        text = db.DText(string, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(x + dx, y + dy)))
        text.size = size
        text.halign = align
        text.valign = db.VAlign.VAlignCenter
        top.shapes(layer(name)).insert(text)


# macro labels from the wrapper instance, u_front.u_bin_a0.u_ram giving u_bin_a0
for name, (x0, y0, x1, y1) in macros:
    parts = [part for part in re.split(r"[./]", name.replace("\\", "")) if part]
    if len(parts) > 1 and parts[-1] == "u_ram":
        parts.pop()
    string = parts[-1] if parts else name
    width, height = x1 - x0, y1 - y0
    rotate = height > width
    size = min(7.0, 0.45 * min(width, height), 0.9 * max(width, height) / (0.85 * len(string)))
    label("label", string, size, (x0 + x1) / 2, (y0 + y1) / 2, rotate)

# legend under the die
# a text marks its origin with a dot, so legend texts start and end on a swatch frame, padded by a space
legend_size = 4.2
character = 0.85 * legend_size
swatch = 5.0
legend_top = die[1] - 4.0
legend_bottom = legend_top - swatch
legend_middle = legend_bottom + swatch / 2
heading = f"cell density in {bin_size:g} um bins "
x = die[0] + character * len(heading)
label("legend", heading, legend_size, x, legend_middle, align=db.HAlign.HAlignRight)
entries = [(f"band{index}", name) for index, (_, _, name) in enumerate(bands)] + [("macro", "macro")]
for name, string in entries:
    swatch_box = box(x, legend_bottom, x + swatch, legend_top)
    top.shapes(layer(name)).insert(swatch_box)
    top.shapes(layer("frame")).insert(db.Region(swatch_box) - db.Region(swatch_box.enlarged(-150)))
    label("legend", f" {string}", legend_size, x + swatch, legend_middle, align=db.HAlign.HAlignLeft)
    x += swatch + character * (len(string) + 1) + 5.0

# group markers and their legend line
if groups:
    for number, places in sorted(groups.items()):
        x, y = numpy.mean(places, axis=0)
        half = marker_size / 2
        top.shapes(layer("marker")).insert(box(x - half, y - half, x + half, y + half))
    legend_top = legend_bottom - 3.0
    legend_bottom = legend_top - swatch
    legend_middle = legend_bottom + swatch / 2
    x = die[0] + character * len(heading)
    top.shapes(layer("marker")).insert(box(x, legend_bottom, x + swatch, legend_top))
    string = f" {mark.strip('_')} group: {len(groups)} groups of {mark}NN_* cells, marked at their mean place"
    label("legend", string, legend_size, x + swatch, legend_middle, align=db.HAlign.HAlignLeft)

# view
view = lay.LayoutView()
view.set_config("background-color", empty_color)
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, False)
view.clear_layers()


def show(name, fill, frame, width=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[name]).layer}/0@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = 0
    node.width = width
    view.insert_layer(view.end_layers(), node)


for index, (_, color, _) in enumerate(bands):
    show(f"band{index}", color, color)
show("macro", macro_fill, macro_frame, 2)
show("frame", frame_color, frame_color)
show("label", label_color, label_color)
show("legend", frame_color, frame_color)
if groups:
    show("marker", marker_fill, marker_frame, 2)
view.max_hier()

margin = 2.0
target = db.DBox(die[0] - margin, legend_bottom - margin, die[2] + margin, die[3] + margin)
image_height = round(image_width * target.height() / target.width())
if os.path.exists(image):
    os.remove(image)
view.save_image_with_options(image, image_width, image_height, 0, 1, 0, target, False)
if not os.path.isfile(image) or os.path.getsize(image) == 0:
    raise RuntimeError(f"no picture written: {image}")
print(f"floorplan picture: {len(cells)} cells of {numpy.sum(cell_area):.0f} um2, {len(macros)} macros, "
      f"{numpy.sum(cell_area) / numpy.sum(row_area):.1%} of the rows, {image}")
if groups:
    print(f"floorplan picture: {len(groups)} groups of {mark} marked, "
          f"{sum(len(places) for places in groups.values())} cells")
