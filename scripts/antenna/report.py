# ============================================================================
# report.py
# Antenna report of the strict deck, by gate and instance
# ============================================================================

import argparse
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]

# Every category that the deck writes, so that a run cut short is seen
CATEGORIES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
              + [f"Ant.{rule}_{layer}" for layer in METALS for rule in "be"]
              + [f"Ant.{rule}_{layer}" for layer in VIAS for rule in "df"])
RATIO_TAGS = dict([(f"Ant.b_{layer}", tag) for layer, tag in zip(METALS, METAL_SUMS)]
                  + [(f"Ant.d_{layer}", tag) for layer, tag in zip(VIAS, VIA_SUMS)])


def fail(message):
    print(f"antenna {arguments.level}: FAIL, {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--instances", required=True)
parser.add_argument("--limit", type=float, required=True)
parser.add_argument("--stand", type=float, required=True)
arguments = parser.parse_args()

try:
    root = ElementTree.parse(arguments.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"report {arguments.report} unreadable: {error}")
found = [category.findtext("name") for category in root.iter("category")]
missing = [name for name in CATEGORIES if name not in found]
if missing:
    fail(f"report lacks {', '.join(missing)}")

# Instance outlines: name, master, x0, y0, x1, y1 (um)
outlines = []
with open(arguments.instances) as stream:
    for line in stream:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"unparsed instance line: {line.strip()}")
        outlines.append((fields[0], fields[1], *map(float, fields[2:])))
if not outlines:
    fail("no instances")

# The smallest outline round a point, so a cell inside a macro's outline is
# never taken for the macro
def owner(x, y):
    best = None
    for name, master, x0, y0, x1, y1 in outlines:
        if x0 <= x <= x1 and y0 <= y <= y1:
            area = (x1 - x0) * (y1 - y0)
            if best is None or area < best[0]:
                best = (area, name, master)
    return (best[1], best[2]) if best else ("(none)", "")


# Gates by instance and net, with their worst ratio and first layer over
gates = {}
others = []
for item in root.find("items"):
    category = item.findtext("category", "").strip("'")
    values = [value.text or "" for value in item.iter("value")]
    polygon = next((value for value in values if value.startswith("polygon: ")), None)
    if polygon is None:
        fail(f"{category} item without a polygon")
    points = [tuple(map(float, point.split(","))) for point in polygon[len("polygon: ("):-1].split(";")]
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    if category not in RATIO_TAGS:
        others.append((category, x, y))
        continue
    tags = {}
    for value in values:
        if value.startswith("[#"):
            tag, _, number = value[2:].partition("] float: ")
            tags[tag] = float(number)
    tag = RATIO_TAGS[category]
    if tag not in tags:
        fail(f"{category} item at ({x:.2f}, {y:.2f}) without {tag}")
    rule = category.split("_")[0]
    # The ratios per layer are the net's, so they tell the nets of one instance apart
    layers = tuple(sorted((name, number) for name, number in tags.items() if not name.startswith("sum_")))
    signature = (rule, owner(x, y), layers)
    layer = category.split("_", 1)[1]
    ratio = tags[tag]
    if signature not in gates:
        gates[signature] = {"layer": layer, "ratio": ratio, "x": x, "y": y}
    elif ratio > gates[signature]["ratio"]:
        gates[signature]["ratio"] = ratio

# Results, worst first
faults = 0
standing = 0
for signature, gate in sorted(gates.items(), key=lambda entry: -entry[1]["ratio"]):
    rule, (name, master), _ = signature
    metal = rule == "Ant.b"
    stands = metal and gate["ratio"] <= arguments.stand
    if stands:
        standing += 1
    else:
        faults += 1
    print(f"antenna {arguments.level}: {'stands' if stands else 'fault'} {rule} {name} ({master}) "
          f"at ({gate['x']:.2f}, {gate['y']:.2f}): {gate['ratio']:.0f} from {gate['layer']}")
for category, x, y in others:
    faults += 1
    name, master = owner(x, y)
    print(f"antenna {arguments.level}: fault {category} {name} ({master}) at ({x:.2f}, {y:.2f})")

summary = (f"{len(gates) + len(others)} gates over the rule ({standing} at most {arguments.stand:.0f} "
           f"against {arguments.limit:.0f}, which stand)")
if faults:
    fail(f"{faults} faults, {summary}")
print(f"antenna {arguments.level}: pass, {summary}")
