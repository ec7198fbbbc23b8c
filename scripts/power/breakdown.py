#!/usr/bin/env python3
# ============================================================================
# breakdown.py
# Workload power by unit and register group, registers and clock tree together
# ============================================================================
#
# Reads the sign-off command's power of each instance (power/instances.tsv of
# a level's sign-off run) and the level's final netlist. The clock network is
# traced from the clock ports through buffers, inverters and clock gates to
# its sinks: register clock pins and macro clock pins. Each register belongs
# to a group (its name less the bit index and the flow's suffix) and a unit
# (the group's hierarchy). The power of each buffer and gate of the network
# is shared among the sinks below it, and each sink's share goes to its
# group. Optionally the workload's activity (scripts/power/activity.py)
# gives each group's changing edges and its gate's open edges.
#
# usage: breakdown.py --instances instances.tsv --netlist final.v
#                     [--activity groups.tsv] [--clocks clk,pclk]
#                     --units UNITS.tsv --groups GROUPS.tsv [--depth 2]
#                     [--spare-groups N]
#
# Every flop and clock gate of the netlist must have a power row, and every
# clock sink must be reached from a clock port, or nothing is written. Spare
# flops (spare_g<GG>_sdf<k>) are the exception: their clock pins are held by
# a tie, so they are counted by spare group instead, and every group must
# hold its two flops (--spare-groups gives the planned number of groups).

import argparse
import collections
import csv
import re
import sys

BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)\w*$")
GATE = re.compile(r"sg13g2_s?lgcp\w*$")
FLOP = re.compile(r"sg13g2_s?df\w*$|sg13g2_dl[hl]\w*$")
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "clk"}
FLOW_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
BIT = re.compile(r"\[\d+\]$")
SPARE = re.compile(r"spare_g(\d\d)_")
SPARE_FLOP = re.compile(r"spare_g(\d\d)_sdf(\d+)$")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")


def fail(message):
    print("breakdown: " + message, file=sys.stderr)
    sys.exit(1)


def read_netlist(path):
    """Instances of the one module in a flat netlist: name -> (cell, pins)"""
    text = open(path).read()
    # Tokens: escaped names end at white space
    body = text[text.index(");") + 2:]
    instances = {}
    pattern = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    for match in pattern.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        pins = {}
        for p in pin.finditer(connections):
            net = (p.group(2) or "").strip()
            pins[p.group(1)] = net.lstrip("\\")
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        fail("no instance read from " + path)
    return instances


def group_of(instance):
    """Register group and unit of a flop's instance name"""
    if SPARE.match(instance):
        return "spare flops", "(spares)"
    name = FLOW_SUFFIX.sub("", instance)
    name = BIT.sub("", name)
    unit = name.rsplit(".", 1)[0] if "." in name else "(top)"
    return name, unit


def unit_key(unit, depth):
    """A unit's first levels of hierarchy, generate blocks left out"""
    return ".".join([part for part in unit.split(".") if "[" not in part][:depth]) or unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity")
    parser.add_argument("--clocks", default="clk,pclk")
    parser.add_argument("--units", required=True)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--depth", type=int, default=2)
    parser.add_argument("--spare-groups", type=int)
    args = parser.parse_args()

    power = {}
    with open(args.instances) as f:
        for row in csv.DictReader(f, delimiter="\t"):
            power[row["instance"]] = (row["cell"], float(row["total_w"]) * 1e3)
    if not power:
        fail("no rows in " + args.instances)

    instances = read_netlist(args.netlist)

    # Loads of each net
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin_name, net in pins.items():
            if net:
                loads[net].append((name, cell, pin_name))

    # Trace the clock network from the ports
    clock_cells = {}        # buffer or gate -> list of children (cells or sinks)
    sinks = {}              # (instance, pin) -> kind
    roots = []
    seen = set()

    def output_of(cell, pins):
        for out in ("X", "Y", "GCLK"):
            if out in pins:
                return pins[out]
        return None

    def trace(net, parent):
        for name, cell, pin_name in loads.get(net, []):
            if BUFFER.match(cell) and pin_name == "A" or GATE.match(cell) and pin_name == "CLK":
                if name in seen:
                    continue
                seen.add(name)
                clock_cells[name] = []
                parent.append(("cell", name))
                trace(output_of(cell, instances[name][1]), clock_cells[name])
            elif pin_name in CLOCK_PINS:
                kind = "register" if FLOP.match(cell) else "macro"
                sinks[(name, pin_name)] = kind
                parent.append(("sink", name))

    for port in args.clocks.split(","):
        top = []
        trace(port, top)
        roots.append((port, top))

    # Registers and gates: every one must be clocked and have a power row,
    # but a spare flop's clock pin is on a tie
    tie_nets = set()
    for name, (cell, pins) in instances.items():
        if TIE.match(cell):
            tie_nets.update(net for net in pins.values() if net)
    spare_flops = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        if FLOP.match(cell) or GATE.match(cell):
            if name not in power:
                fail("no power row for " + name)
            if FLOP.match(cell) and not any((name, p) in sinks for p in CLOCK_PINS):
                spare = SPARE_FLOP.match(name)
                if not spare or pins.get("CLK") not in tie_nets:
                    fail("register " + name + " is not reached from a clock port")
                spare_flops[spare.group(1)].append(name)

    # Spare flops against the planned groups, two a group
    for group, flops in sorted(spare_flops.items()):
        if len(flops) != 2:
            fail("spare group %s holds %d flops, not 2" % (group, len(flops)))
    if args.spare_groups is not None and len(spare_flops) != args.spare_groups:
        fail("%d spare groups with flops, %d planned" % (len(spare_flops), args.spare_groups))

    # Sinks below each clock cell, counted by group; macro pins as one group
    def sink_group(name):
        if FLOP.match(instances[name][0]):
            return group_of(name)
        return ("macro clock pins", "(macros)")

    below = {}

    def count(children):
        total = collections.Counter()
        for kind, name in children:
            if kind == "sink":
                total[sink_group(name)] += 1
            else:
                if name not in below:
                    below[name] = count(clock_cells[name])
                total.update(below[name])
        return total

    for port, top in roots:
        count(top)

    groups = collections.defaultdict(lambda: {"registers": 0, "flop_mw": 0.0, "tree_mw": 0.0, "gated": False})
    for name, (cell, pins) in instances.items():
        if FLOP.match(cell):
            group, unit = group_of(name)
            g = groups[(group, unit)]
            g["registers"] += 1
            g["flop_mw"] += power[name][1]
    # Tree power shared by sinks
    tree_total = 0.0
    for name, counter in below.items():
        mw = power.get(name, (None, 0.0))[1]
        tree_total += mw
        n = sum(counter.values())
        if n == 0:
            continue
        for key, k in counter.items():
            groups[key]["tree_mw"] += mw * k / n
    # Gated: the register's clock passes a gate
    gated_cells = set()

    def mark(children, gated):
        for kind, name in children:
            if kind == "cell":
                inner = gated or bool(GATE.match(instances[name][0]))
                mark(clock_cells[name], inner)
            elif gated and FLOP.match(instances[name][0]):
                gated_cells.add(name)

    for port, top in roots:
        mark(top, False)
    for name in gated_cells:
        groups[group_of(name)]["gated"] = True

    activity = {}
    if args.activity:
        with open(args.activity) as f:
            rows = csv.DictReader((line for line in f if not line.startswith("#")), delimiter="\t")
            for row in rows:
                if row["kind"] == "register":
                    path = row["instance"] if row["instance"] != "-" else ""
                    activity[(path + "." if path else "") + row["name"]] = float(row["change_pct"])

    with open(args.groups, "w") as out:
        out.write("# Workload power by register group: generated by scripts/power/breakdown.py\n")
        out.write("group\tunit\tregisters\tgated\tchange_pct\tflop_mw\ttree_mw\ttotal_mw\n")
        for (group, unit), g in sorted(groups.items(), key=lambda item: -(item[1]["flop_mw"] + item[1]["tree_mw"])):
            change = activity.get(group)
            out.write("%s\t%s\t%d\t%s\t%s\t%.3f\t%.3f\t%.3f\n" % (
                group, unit, g["registers"], "yes" if g["gated"] else "no",
                "-" if change is None else "%.2f" % change,
                g["flop_mw"], g["tree_mw"], g["flop_mw"] + g["tree_mw"]))

    units = collections.defaultdict(lambda: {"registers": 0, "gated": 0, "flop_mw": 0.0, "tree_mw": 0.0})
    for (group, unit), g in groups.items():
        key = unit_key(unit, args.depth)
        u = units[key]
        u["registers"] += g["registers"]
        u["gated"] += g["registers"] if g["gated"] else 0
        u["flop_mw"] += g["flop_mw"]
        u["tree_mw"] += g["tree_mw"]
    # Other cells by unit, from the instance's hierarchy
    other = collections.Counter()
    for name, (cell, mw) in power.items():
        if name in instances and (FLOP.match(cell) or name in below):
            continue
        if cell.startswith("RM_") or cell == "pdu_lane":
            other[("(macros)", "macro")] += mw
            continue
        if SPARE.match(name):
            unit = "(spares)"
        else:
            unit = name.rsplit(".", 1)[0] if "." in name else "(logic, by name)"
        other[(unit_key(unit, args.depth), "logic")] += mw
    with open(args.units, "w") as out:
        out.write("# Workload power by unit: generated by scripts/power/breakdown.py\n")
        out.write("unit\tregisters\tgated_registers\tflop_mw\ttree_mw\tlogic_mw\ttotal_mw\n")
        keys = set(units) | {k for k, _ in other}
        for key in sorted(keys, key=lambda k: -(units[k]["flop_mw"] + units[k]["tree_mw"] + other[(k, "logic")] + other[(k, "macro")])):
            u = units[key]
            logic = other[(key, "logic")] + other[(key, "macro")]
            out.write("%s\t%d\t%d\t%.3f\t%.3f\t%.3f\t%.3f\n" % (
                key, u["registers"], u["gated"], u["flop_mw"], u["tree_mw"], logic,
                u["flop_mw"] + u["tree_mw"] + logic))
    print("breakdown: %d registers in %d groups, %d clock cells (%.2f mW), %d sinks, %d spare flops in %d spare groups" % (
        sum(g["registers"] for g in groups.values()), len(groups), len(below), tree_total, len(sinks),
        sum(len(flops) for flops in spare_flops.values()), len(spare_flops)))


if __name__ == "__main__":
    main()
