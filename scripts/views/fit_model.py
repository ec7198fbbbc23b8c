#!/usr/bin/env python3
# ============================================================================
# fit_model.py
# Timing model fitted to flat timing
# ============================================================================

# write_timing_model leaves the derates out of its check arcs, gives each
# input scalar constraints and each output one clock-to-output arc, from its
# latest path, which min analysis uses too, and none of its arcs depends on
# the clock's transition at the block's pin. This script takes that model
# and both sides' slack per port and edge with no driver on any input (the
# model instantiated with its derates set to 1.0; flat timing on both
# levels' netlists and extracted parasitics), each row labelled with the
# input's transition (- for an output) and the clock ports' transition:
# every input at every data transition and the first clock transition, and
# at a reference data transition and every clock transition; every output
# at the constraints' load and every clock transition. It writes the model
# that gives flat timing's slack at those points:
#   - each setup and hold constraint becomes a table over the input's and
#     the clock's transition. Each point is the written value moved by the
#     model's slack less flat timing's at that data transition (first clock
#     transition), plus the change of that difference from the first clock
#     transition at the reference data transition;
#   - each clock-to-output arc becomes a table over the clock's transition
#     and the load, each row the written load table moved in the same way
#     for setup, and a second arc, moved by the hold slacks, is added for
#     min analysis. The timer keeps one arc per pin pair, role and
#     condition, and drops an unconditional arc where a conditional one
#     applies, so the late arc holds when scan_en is low and the early arc
#     when test_mode is low. Both hold in func and sw_off, and with the pins
#     unknown; in shift neither does, and shift is timed from the netlist;
#   - output transitions and the load tables' shape stay as written.
# The model check then times it with the constraints' drivers and loads,
# which the fit did not use. A pin with arcs to two clocks (rst_n, which
# resets both clock domains) is fitted arc by arc from the slacks of the
# paths that each clock captures, the rows PIN@CLOCK. An arc with a path on
# one side only, a port with paths but no arc, and a pin with arcs to two
# clocks but no rows by clock are faults, and nothing is written.

import argparse
import math
import re
import sys

FITTED = {"setup_rising": "max", "hold_rising": "min", "rising_edge": "max"}
VALUE_GROUPS = {"rise_constraint": "rise", "fall_constraint": "fall",
                "cell_rise": "rise", "cell_fall": "fall"}

# Templates of the fitted tables
CONSTRAINT_TEMPLATE = "views_constraint"
OUTPUT_TEMPLATE = "views_clock_load"

# Pin low for the late and the early clock-to-output arc
ARC_PINS = {"max": "scan_en", "min": "test_mode"}

NUMBER = r"[-+]?\d+\.?\d*(?:[eE][-+]?\d+)?"


def read_slacks(path):
    """Port -> (direction, {(data transition or '-', clock transition):
    {(bound, edge): slack}})"""
    rows = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            label = words[2].split(":") if len(words) == 7 else []
            if len(words) != 7 or words[1] not in ("input", "output") or len(label) != 2 \
                    or (words[1] == "output") != (label[0] == "-"):
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            values = [float(word) for word in words[3:]]
            keys = [("max", "rise"), ("max", "fall"), ("min", "rise"), ("min", "fall")]
            rows.setdefault(words[0], (words[1], {}))[1][tuple(label)] = dict(zip(keys, values))
    return rows


def table_values(text):
    """The numbers of a table's index_1 and values statements"""
    index = re.search(r'index_1\(\s*"([^"]*)"\s*\)', text)
    values = re.search(r"values\((.*?)\)", text, flags=re.S)
    if not values:
        raise ValueError(f"table without values: '{text.strip()[:60]}'")
    numbers = [float(number) for number in re.findall(NUMBER, values.group(1))]
    return ([float(number) for number in re.findall(NUMBER, index.group(1))] if index else None), numbers


def format_table(text, template, index_1, index_2, rows):
    """A table group named as in text, on the template, with one values row
    per index_1 point"""
    opening = re.match(r"(\s*)(\w+)\(", text)
    indent, name = opening.groups()
    indent = indent.lstrip("\n")
    numbers = lambda values: ", ".join(f"{value:.5f}" for value in values)
    body = f",\\\n{indent}         ".join(f'"{numbers(row)}"' for row in rows)
    return (f"{indent}{name}({template}) {{\n"
            f'{indent}  index_1("{numbers(index_1)}");\n'
            f'{indent}  index_2("{numbers(index_2)}");\n'
            f"{indent}  values({body});\n{indent}}}\n")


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
        labels = {label for _, rows in flat.values() for label in rows}
        self.clocks = sorted({clock for _, clock in labels}, key=float)
        data = [(data, clock) for data, clock in labels if data != "-"]
        self.transitions = sorted({data for data, clock in data if clock == self.clocks[0]}, key=float)
        references = {data for data, clock in data if clock != self.clocks[0]}
        self.reference = references.pop() if len(references) == 1 else None
        self.faults = []
        self.offsets = []
        self.arcs = {}
        self.clocks_of = {}

    def read_clocks(self, lines):
        """The related clocks of each pin's fitted arcs"""
        pin = None
        for line in lines:
            named = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
            if named:
                pin = named.group(1)
            related = re.match(r'\s*related_pin\s*:\s*"([^"]+)"\s*;', line)
            if related and pin is not None:
                self.clocks_of.setdefault(pin, set()).add(related.group(1))

    def offset(self, pin, label, bound, edge, for_min_arc):
        """The model's slack less flat timing's (the reverse for the early
        clock-to-output arc), None where neither side has a path"""
        for side, rows in (("model", self.model), ("flat", self.flat)):
            if label not in rows.get(pin, (None, {}))[1]:
                self.faults.append(f"{pin} {':'.join(label)}: no slack on the {side} side")
                return None
        ours = self.model[pin][1][label][(bound, edge)]
        theirs = self.flat[pin][1][label][(bound, edge)]
        if math.isinf(ours) and math.isinf(theirs):
            return None
        if math.isinf(ours) or math.isinf(theirs):
            self.faults.append(f"{pin} {':'.join(label)} {bound} {edge}: a path on the "
                               f"{'flat' if math.isinf(ours) else 'model'} side only")
            return None
        value = theirs - ours if for_min_arc else ours - theirs
        self.offsets.append((abs(value), f"{pin} {bound} {edge} at {':'.join(label)}", value))
        return value

    def offsets_for(self, pin, labels, bound, edge, for_min_arc=False):
        """Offsets at every label, or None where no label has a path"""
        values = [self.offset(pin, label, bound, edge, for_min_arc) for label in labels]
        if all(value is None for value in values):
            return None
        if any(value is None for value in values):
            self.faults.append(f"{pin} {bound} {edge}: paths at some transitions only")
            return None
        return values

    def constraint(self, pin, table, bound, edge):
        index, values = table_values(table)
        if index is not None or len(values) != 1:
            raise ValueError(f"{pin}: constraint is not a scalar")
        base = self.offsets_for(pin, [(data, self.clocks[0]) for data in self.transitions], bound, edge)
        clock = self.offsets_for(pin, [(self.reference, clock) for clock in self.clocks], bound, edge)
        if base is None or clock is None:
            return table
        rows = [[values[0] + data + change - clock[0] for change in clock] for data in base]
        return format_table(table, CONSTRAINT_TEMPLATE, [float(data) for data in self.transitions],
                            [float(clock) for clock in self.clocks], rows)

    def clock_to_output(self, pin, table, bound, edge, for_min_arc):
        index, values = table_values(table)
        if index is None or len(index) != len(values):
            raise ValueError(f"{pin}: clock-to-output arc is not a table over the load")
        clock = self.offsets_for(pin, [("-", clock) for clock in self.clocks], bound, edge, for_min_arc)
        if clock is None:
            return table
        rows = [[value + change for value in values] for change in clock]
        return format_table(table, OUTPUT_TEMPLATE, [float(clock) for clock in self.clocks], index, rows)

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
        clock = related.group(1) if related else ""
        self.arcs.setdefault(pin, set()).add(clock)
        key = pin
        if len(self.clocks_of.get(pin, ())) > 1:
            key = f"{pin}@{clock}"
            if key not in self.flat or key not in self.model:
                self.faults.append(f"{pin}: arcs to {' and '.join(sorted(self.clocks_of[pin]))}, "
                                   f"and no slacks by clock")
                return lines
        fitted = self.tables(key, lines, FITTED[kind], False)
        if kind != "rising_edge":
            return fitted
        early = self.tables(key, lines, "min", True)
        return conditional(fitted, ARC_PINS["max"]) + conditional(early, ARC_PINS["min"])

    def tables(self, pin, lines, bound, for_min_arc):
        result = [lines[0]]
        index = 1
        while index < len(lines):
            opening = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{", lines[index])
            if opening and opening.group(1) in VALUE_GROUPS:
                end = split_groups(lines, index)
                table = "".join(lines[index:end])
                edge = VALUE_GROUPS[opening.group(1)]
                if opening.group(1).startswith("cell_"):
                    result.append(self.clock_to_output(pin, table, bound, edge, for_min_arc))
                else:
                    result.append(self.constraint(pin, table, bound, edge))
                index = end
            else:
                result.append(lines[index])
                index += 1
        return result


def templates(fit):
    numbers = lambda values: ", ".join(f"{float(value):.5f}" for value in values)
    return (f"  lu_table_template({CONSTRAINT_TEMPLATE}) {{\n"
            f"    variable_1 : constrained_pin_transition;\n"
            f"    variable_2 : related_pin_transition;\n"
            f'    index_1("{numbers(fit.transitions)}");\n'
            f'    index_2("{numbers(fit.clocks)}");\n  }}\n'
            f"  lu_table_template({OUTPUT_TEMPLATE}) {{\n"
            f"    variable_1 : input_net_transition;\n"
            f"    variable_2 : total_output_net_capacitance;\n"
            f'    index_1("{numbers(fit.clocks)}");\n'
            f'    index_2("0.00100, 0.10000");\n  }}\n')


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
        fit.read_clocks(lines)
    except (OSError, ValueError) as error:
        print(f"views fit {label}: FAIL, {error}")
        return 1
    if len(fit.transitions) < 2 or len(fit.clocks) < 2 or fit.reference not in fit.transitions:
        print(f"views fit {label}: FAIL, the flat slacks hold {len(fit.transitions)} data transitions, "
              f"{len(fit.clocks)} clock transitions and reference {fit.reference}")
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
                output.append(templates(fit))
            if re.match(r'\s*comment\s*:\s*"";', line):
                line = line.replace('""', '"write_timing_model arcs fitted to flat timing by fit_model.py, '
                                          'derates included, clock-to-output arcs late when scan_en and '
                                          'early when test_mode is low"')
            output.append(line)
            index += 1
    except ValueError as error:
        print(f"views fit {label}: FAIL, {error}")
        return 1

    for condition in ARC_PINS.values():
        if not any(re.match(rf'\s*pin\("{condition}"\)', line) for line in lines):
            fit.faults.append(f"no pin {condition} for the clock-to-output arcs' conditions")

    # Every port with a path in flat timing has an arc
    for pin, (direction, labels) in sorted(fit.flat.items()):
        if "@" not in pin and pin not in fit.arcs and any(math.isfinite(value) for slacks in labels.values()
                                       for value in slacks.values()):
            fit.faults.append(f"{pin}: paths in flat timing and no arc in the model")

    if fit.faults:
        print(f"views fit {label}: FAIL, {len(fit.faults)} faults: " + "; ".join(fit.faults[:40]))
        return 1
    with open(arguments.output, "w") as stream:
        stream.writelines(output)
    fit.offsets.sort(reverse=True)
    worst = ", ".join(f"{name} {value:+.3f}" for _, name, value in fit.offsets[:5])
    print(f"views fit {label}: {len(fit.offsets)} offsets on {len(fit.arcs)} pins, largest: {worst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
