# ============================================================================
# ir_maps.py
# Static IR drop maps from the sign-off's voltage files
# ============================================================================
# klayout -zz -r scripts/ir_maps.py -rd top=DIR -rd lane=DIR -rd output=DIR,
# with optional -rd run=NAME, -rd scale=1.25 and -rd width=600 (pixels)

import csv
import json
import math
import os
import re
import sys

import pya

SUPPLY_VOLTS = 1.2
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Top-level net, the lane's net behind it, and whether it is a ground.
# Lanes 0 and 1 take their VDD pins from VDD, lanes 2 and 3 from VDD_SW.
RAILS = [
    ("VDD",    "VDD", False),
    ("VDD_SW", "VDD", False),
    ("VSS",    "VSS", True),
]

# Low to high drop
COLOURS = [(0.00, (40, 40, 150)), (0.25, (30, 140, 230)), (0.50, (60, 200, 90)),
           (0.75, (250, 220, 40)), (1.00, (220, 30, 30))]
NO_CELLS = (205, 205, 205)


def fail(message):
    print("ir map: FAIL, " + message)
    sys.exit(1)


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"no -rd {name}=... given")
    return value


def read_report(folder, level):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"no sign-off report at {path}")
    with open(path) as stream:
        report = json.load(stream)
    # The top's figures come from its own run or from its ECO's
    if report.get("name") not in (level, level + "_eco"):
        fail(f"{path} reports {report.get('name')}, not {level}")
    figures = report.get("figures", {})
    for key in ("die_width_um", "die_height_um"):
        if key not in figures:
            fail(f"{path} has no figure {key}")
    items = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        items[item["name"]] = item["text"]
    if not items:
        fail(f"{path} has no ir items, so its run did not reach the ir check")
    return figures, items


# Drops in mV, one per instance terminal, at the power of the sign-off run
def read_drops(path, ground):
    if not os.path.isfile(path):
        fail(f"no voltage file {path}")
    points = []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        if next(rows, None) != HEADER:
            fail(f"{path} does not start with the header {','.join(HEADER)}")
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != len(HEADER):
                    raise ValueError
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                fail(f"{path} line {number} is not read: {','.join(row)}")
            drop = volts if ground else SUPPLY_VOLTS - volts
            points.append((row[0], x, y, 1000.0 * drop))
    if not points:
        fail(f"{path} holds no voltage")
    return points


# The rail's own share of the workload's power, from the solver's report
def read_rail_power(path):
    if not os.path.isfile(path):
        fail(f"no solver log {path}")
    with open(path) as stream:
        found = re.search(r"^Total power\s*:\s*(\S+) W$", stream.read(), re.MULTILINE)
    if not found:
        fail(f"{path} reports no total power")
    return 1000.0 * float(found.group(1))


def colour(value, low, high):
    share = 0.0 if high <= low else (value - low) / (high - low)
    for (start, first), (end, second) in zip(COLOURS, COLOURS[1:]):
        if share <= end:
            weight = (share - start) / (end - start)
            return tuple(round(a + weight * (b - a)) for a, b in zip(first, second))
    return COLOURS[-1][1]


def add_text(cell, layer, text, x, y):
    label = pya.DText(text, pya.DTrans(pya.DVector(x, y)))
    label.valign = pya.VAlign.VAlignCenter
    cell.shapes(layer).insert(label)


top_folder = setting("top")
lane_folder = setting("lane")
output = setting("output")
run = setting("run", "")
scale = float(setting("scale", "1.25"))
width = int(setting("width", "600"))

top_figures, top_items = read_report(top_folder, "guthrie_pdu")
lane_figures, lane_items = read_report(lane_folder, "pdu_lane")
die_width = top_figures["die_width_um"]
die_height = top_figures["die_height_um"]
lane_width = lane_figures["die_width_um"]
lane_height = lane_figures["die_height_um"]
os.makedirs(output, exist_ok=True)

for rail, lane_net, ground in RAILS:

    # ------------------------------------------------------------------------
    # Points of both levels
    # ------------------------------------------------------------------------

    # The top reports each lane as one terminal at the lane's centre. Lanes
    # are placed R0, so the lane's own map is shifted to the lane's corner
    # and added to the drop at its pins, as the summed figure adds them.
    lane_points = read_drops(os.path.join(lane_folder, "ir", f"{lane_net}.voltage.csv"), ground)
    points = []
    lanes = []
    for instance, x, y, drop in read_drops(os.path.join(top_folder, "ir", f"{rail}.voltage.csv"), ground):
        if re.fullmatch(r"u_lane\d", instance):
            lanes.append(instance)
            left, bottom = x - lane_width / 2, y - lane_height / 2
            for name, lane_x, lane_y, lane_drop in lane_points:
                points.append((f"{instance}/{name}", left + lane_x, bottom + lane_y, drop + lane_drop))
        else:
            points.append((instance, x, y, drop))
    if not lanes:
        fail(f"the top's {rail} file holds no lane, so the lanes' share is missing")
    points = [(name, x, y, scale * drop) for name, x, y, drop in points]

    # ------------------------------------------------------------------------
    # Raster, worst drop per pixel
    # ------------------------------------------------------------------------

    pixel = die_width / width
    height = math.ceil(die_height / pixel)
    grid = [None] * (width * height)
    for _, x, y, drop in points:
        column = min(max(int(x / pixel), 0), width - 1)
        row = min(max(int(y / pixel), 0), height - 1)
        index = row * width + column
        if grid[index] is None or drop > grid[index]:
            grid[index] = drop
    # Cell rows are 3.78 um apart and wide cells span pixels, so a pixel
    # between two filled ones was missed by rounding and takes the worse
    for step in (width, 1):
        for index in range(width, width * (height - 1)):
            before, after = grid[index - step], grid[index + step]
            if grid[index] is None and before is not None and after is not None:
                grid[index] = max(before, after)
    low = min(value for value in grid if value is not None)
    high = max(value for value in grid if value is not None)
    worst = max(points, key=lambda point: point[3])

    red, green, blue = [], [], []
    for value in grid:
        shade = NO_CELLS if value is None else colour(value, low, high)
        red.append(float(shade[0]))
        green.append(float(shade[1]))
        blue.append(float(shade[2]))

    # ------------------------------------------------------------------------
    # Picture
    # ------------------------------------------------------------------------

    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    layout = view.cellview(view.create_layout(True)).layout()
    cell = layout.create_cell("ir_map")
    frame = layout.layer(1, 0)
    label = layout.layer(2, 0)
    view.active_cellview().cell = cell

    image = pya.Image(width, height, red, green, blue)
    image.min_value, image.max_value = 0.0, 255.0
    image.trans = pya.DCplxTrans(pixel, 0, False, pya.DVector(0, 0))
    view.insert_image(image)
    cell.shapes(frame).insert(pya.DBox(0, 0, die_width, die_height))

    # Worst point
    size = 4 * pixel
    _, worst_x, worst_y, worst_drop = worst
    cell.shapes(frame).insert(pya.DBox(worst_x - size, worst_y - size, worst_x + size, worst_y + size))

    # Legend
    bar_left, bar_width = 64 * pixel, 200 * pixel
    steps = [colour(step, 0, 255) for step in range(256)]
    bar = pya.Image(256, 8, *[[float(shade[channel]) for shade in steps] * 8 for channel in range(3)])
    bar.min_value, bar.max_value = 0.0, 255.0
    bar.trans = pya.DCplxTrans(bar_width / 256, 0, False, pya.DVector(bar_left, -38 * pixel))
    view.insert_image(bar)
    rail_mw = read_rail_power(os.path.join(top_folder, "ir", f"{rail}.log"))
    title = f"{rail} static drop at {scale:g} x the workload's {rail_mw:.2f} mW"
    add_text(cell, label, f"{title}, {run} sign-off" if run else title, 0, -12 * pixel)
    add_text(cell, label, f"{low:.2f} mV", 0, -34 * pixel)
    add_text(cell, label, f"{high:.2f} mV, {100 * high / (1000 * SUPPLY_VOLTS):.3f}% at the square",
             bar_left + bar_width + 8 * pixel, -34 * pixel)

    view.add_missing_layers()
    # A text's origin is drawn in its layer's frame colour
    for node in view.each_layer():
        node.frame_color = 0xffffff if node.source_layer == 2 else 0x000000
        node.dither_pattern = 1
    view.max_hier()
    path = os.path.join(output, f"ir_{rail}.png")
    target = pya.DBox(-4 * pixel, -50 * pixel, die_width + 4 * pixel, die_height + 4 * pixel)
    view.save_image_with_options(path, width + 8, height + 54, 0, 1, 0, target, False)

    top_text = top_items.get(f"drop/{rail}", "no sign-off item")
    lane_text = lane_items.get(f"drop/{lane_net}", "no sign-off item")
    print(f"ir map {rail:7s} worst {worst_drop:.2f} mV ({100 * worst_drop / (1000 * SUPPLY_VOLTS):.3f}%) "
          f"at {scale:g} x, {worst[0]} ({worst_x:.2f}, {worst_y:.2f}), lanes {' '.join(sorted(lanes))}")
    print(f"ir map {rail:7s} sign-off top: {top_text}")
    print(f"ir map {rail:7s} sign-off lane: {lane_text}")
    print(f"ir map {rail:7s} wrote {path}")
