#!/usr/bin/env python3
# ============================================================================
# fit_model.py
# Timing model fitted to flat timing
# ============================================================================

# write_timing_model leaves the derates out of its check arcs, gives each
# input scalar constraints and each output one clock-to-output arc, from its
# latest path, which min analysis uses too. This script takes that model and
# both sides' slack per port and edge without drivers (the model
# instantiated with its derates set to 1.0; flat timing on both levels'
# netlists and extracted parasitics): each input at every transition of the
# flat slacks, each output at the constraints' load. It writes the model
# that gives flat timing's slack there:
#   - each setup and hold constraint becomes a table over the input's
#     transition, each point the written value moved by the model's slack
#     less flat timing's at that transition, for that port and edge;
#   - each clock-to-output arc moves the same way for setup, and a second
#     arc, moved by the hold slacks, is added for min analysis. The timer
#     keeps one arc per pin pair, role and condition, and drops an
#     unconditional arc where a conditional one applies, so the late arc
#     holds when scan_en is low and the early arc when test_mode is low.
#     Both hold in func and sw_off, and with the pins unknown; in shift
#     neither does, and shift is timed from the netlist;
#   - output transitions and the load tables' shape stay as written.
# The model check then times it with the constraints' drivers and loads,
# which the fit did not use. An arc with a path on one side only, a port
# with paths but no arc, and a pin with arcs to two clocks are faults, and
# nothing is written.

import argparse
import math
import re
import sys

FITTED = {"setup_rising": "max", "hold_rising": "min", "rising_edge": "max"}
# Constraint tables over the input's transition
TEMPLATE = "views_transition"

# Pin low for the late and the early clock-to-output arc
ARC_PINS = {"max": "scan_en", "min": "test_mode"}
VALUE_GROUPS = {"rise_constraint": "rise", "fall_constraint": "fall",
                "cell_rise": "rise", "cell_fall": "fall"}


def read_slacks(path):
    """Port -> (direction, {label: {(bound, edge): slack}}), where the label
    is an input's transition or '-' for an output"""
    rows = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if len(words) != 7 or words[1] not in ("input", "output") \
                    or (words[1] == "output") != (words[2] == "-"):
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            values = [float(word) for word in words[3:]]
            keys = [("max", "rise"), ("max", "fall"), ("min", "rise"), ("min", "fall")]
            rows.setdefault(words[0], (words[1], {}))[1][words[2]] = dict(zip(keys, values))
    return rows


NUMBER = r"[-+]?\d+\.?\d*(?:[eE][-+]?\d+)?"


def shift_values(text, offset):
    """Every number inside values(...) moved by offset"""
    def shift_list(match):
        numbers = re.sub(NUMBER, lambda number: f"{float(number.group(0)) + offset:.5f}", match.group(1))
        return f"values({numbers})"
    shifted, count = re.subn(r"values\((.*?)\)", shift_list, text, flags=re.S)
    if count != 1:
        raise ValueError(f"{count} values statements in one table")
    return shifted


def transition_table(text, offsets):
    """A scalar constraint as a table over the input's transition, its value
    moved by each transition's offset"""
    opening = re.match(r"(\s*)(\w+)\(scalar\)\s*\{", text)
    values = re.findall(r'values\(\s*"(' + NUMBER + r')"\s*\)', text)
    if not opening or len(values) != 1:
        raise ValueError(f"constraint is not a scalar: '{text.strip()[:60]}'")
    indent, name = opening.groups()
    indent = indent.lstrip("\n")
    value = float(values[0])
    index = ", ".join(f"{transition:.5f}" for transition, _ in offsets)
    moved = ", ".join(f"{value + offset:.5f}" for _, offset in offsets)
    return (f'{indent}{name}({TEMPLATE}) {{\n{indent}  index_1("{index}");\n'
            f'{indent}  values("{moved}");\n{indent}}}\n')


def conditional(lines, pin):
    """The timing group with a when condition after its timing_type"""
    for index, line in enumerate(lines):
        if re.match(r"\s*timing_type\s*:", line):
            indent = line[:len(line) - len(line.lstrip())]
            return lines[:index + 1] + [f'{indent}when : "!{pin}";\n'] + lines[index + 1:]
    raise ValueError("clock-to-output arc without timing_type")


def split_groups(lines, start):
    """Index past the group that opens on lines[start]"""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index + 1
    raise ValueError(f"group at line {start + 1} does not close")


class Fit:
    def __init__(self, model, flat):
        self.model = model
        self.flat = flat
        self.transitions = sorted({label for _, labels in flat.values() for label in labels if label != "-"},
                                  key=float)
        self.faults = []
        self.offsets = []
        self.arcs = {}

    def offset(self, pin, label, bound, edge, for_min_arc=False):
        for side, rows in (("model", self.model), ("flat", self.flat)):
            if label not in rows.get(pin, (None, {}))[1]:
                self.faults.append(f"{pin} {label}: no slack on the {side} side")
                return None
        ours = self.model[pin][1][label][(bound, edge)]
        theirs = self.flat[pin][1][label][(bound, edge)]
        if math.isinf(ours) and math.isinf(theirs):
            return None
        if math.isinf(ours) or math.isinf(theirs):
            self.faults.append(f"{pin} {label} {bound} {edge}: a path on the "
                               f"{'flat' if math.isinf(ours) else 'model'} side only")
            return None
        # Setup and hold constraints and the setup arc move by the model's
        # slack less flat timing's; the min arc by the reverse
        value = theirs - ours if for_min_arc else ours - theirs
        self.offsets.append((abs(value), f"{pin} {bound} {edge}" + ("" if label == "-" else f" at {label}"), value))
        return value

    def timing_group(self, pin, lines):
        text = "".join(lines)
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", text)
        related = re.search(r'related_pin\s*:\s*"([^"]+)"\s*;', text)
        kind = kind.group(1) if kind else "combinational"
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            return lines
        if kind not in FITTED:
            self.faults.append(f"{pin}: arc of type {kind} is not fitted")
            return lines
        self.arcs.setdefault(pin, set()).add(related.group(1) if related else "")
        if len(self.arcs[pin]) > 1:
            self.faults.append(f"{pin}: arcs to {' and '.join(sorted(self.arcs[pin]))}")
        fitted = self.shift(pin, lines, FITTED[kind], False)
        if kind != "rising_edge":
            return fitted
        early = self.shift(pin, lines, "min", True)
        return conditional(fitted, ARC_PINS["max"]) + conditional(early, ARC_PINS["min"])

    def shift(self, pin, lines, bound, for_min_arc):
        result = []
        index = 1
        result.append(lines[0])
        while index < len(lines):
            opening = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{", lines[index])
            if opening and opening.group(1) in VALUE_GROUPS:
                end = split_groups(lines, index)
                table = "".join(lines[index:end])
                edge = VALUE_GROUPS[opening.group(1)]
                if self.model.get(pin, ("output",))[0] == "output":
                    value = self.offset(pin, "-", bound, edge, for_min_arc)
                    result.append(table if value is None else shift_values(table, value))
                else:
                    offsets = [(float(label), self.offset(pin, label, bound, edge))
                               for label in self.transitions]
                    if all(value is None for _, value in offsets):
                        result.append(table)
                    elif any(value is None for _, value in offsets):
                        self.faults.append(f"{pin} {bound} {edge}: paths at some transitions only")
                        result.append(table)
                    else:
                        result.append(transition_table(table, offsets))
                index = end
            else:
                result.append(lines[index])
                index += 1
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("written", help="write_timing_model's Liberty")
    parser.add_argument("model_slacks", help="slack per port and edge through that model")
    parser.add_argument("flat_slacks", help="slack per port and edge in flat timing")
    parser.add_argument("output")
    parser.add_argument("--label", required=True)
    arguments = parser.parse_args()
    label = arguments.label

    try:
        fit = Fit(read_slacks(arguments.model_slacks), read_slacks(arguments.flat_slacks))
        with open(arguments.written) as stream:
            lines = stream.readlines()
    except (OSError, ValueError) as error:
        print(f"views fit {label}: FAIL, {error}")
        return 1

    output = []
    pin = None
    index = 0
    try:
        while index < len(lines):
            line = lines[index]
            named = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
            if named:
                pin = named.group(1)
            if re.match(r"\s*timing\(\)\s*\{", line):
                end = split_groups(lines, index)
                output.extend(fit.timing_group(pin, lines[index:end]))
                index = end
                continue
            if re.match(r"\s*cell\s*\(", line):
                index_1 = ", ".join(f"{float(label):.5f}" for label in fit.transitions)
                output.append(f"  lu_table_template({TEMPLATE}) {{\n    variable_1 : constrained_pin_transition;\n"
                              f'    index_1("{index_1}");\n  }}\n')
            if re.match(r'\s*comment\s*:\s*"";', line):
                line = line.replace('""', '"write_timing_model arcs fitted to flat timing by fit_model.py, '
                                          'derates included, clock-to-output arcs late when scan_en and early when test_mode is low"')
            output.append(line)
            index += 1
    except ValueError as error:
        print(f"views fit {label}: FAIL, {error}")
        return 1

    for condition in ARC_PINS.values():
        if not any(re.match(rf'\s*pin\("{condition}"\)', line) for line in lines):
            fit.faults.append(f"no pin {condition} for the clock-to-output arcs' conditions")

    # Every port with a path in flat timing has an arc
    if len(fit.transitions) < 2:
        fit.faults.append(f"{len(fit.transitions)} input transitions in the flat slacks")
    for pin, (direction, labels) in sorted(fit.flat.items()):
        if pin not in fit.arcs and any(math.isfinite(value) for slacks in labels.values()
                                       for value in slacks.values()):
            fit.faults.append(f"{pin}: paths in flat timing and no arc in the model")

    if fit.faults:
        print(f"views fit {label}: FAIL, {len(fit.faults)} faults: " + "; ".join(fit.faults[:40]))
        return 1
    with open(arguments.output, "w") as stream:
        stream.writelines(output)
    fit.offsets.sort(reverse=True)
    worst = ", ".join(f"{name} {value:+.3f}" for _, name, value in fit.offsets[:5])
    print(f"views fit {label}: {len(fit.offsets)} tables moved on {len(fit.arcs)} pins, largest: {worst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
