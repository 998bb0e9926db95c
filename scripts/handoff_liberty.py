#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_liberty.py    One Liberty view of both modes at one corner
# ----------------------------------------------------------------------------
"""Usage: handoff_liberty.py CORNER FUNC_LIB SHIFT_LIB OUTPUT

Takes the func model and adds the scan_clk arcs of the shift model: its
scan_clk pin replaces the func one, and each other pin gets the shift
model's timing groups, whose templates are renamed. Beside each model,
MODEL.ports gives the worst path of each budgeted port, to which the port's
arcs are moved, and MODEL.macros the macro pins that a port path reaches."""

import re
import sys
from pathlib import Path

CONDITIONS = {
    "ss": "SS, 0.63 V, 100 C",
    "ff": "FF, 0.77 V, 0 C",
}


class Group:
    def __init__(self, header, parent=None):
        self.header = header
        self.parent = parent
        self.items = []

    def groups(self):
        return [item for item in self.items if isinstance(item, Group)]

    def kind(self):
        return self.header.strip().split("(")[0].strip()

    def argument(self):
        found = re.search(r"\(\s*\"?([^\")]*)\"?\s*\)", self.header)
        return found.group(1) if found else ""

    def lines(self):
        yield self.header
        for item in self.items:
            if isinstance(item, Group):
                yield from item.lines()
            else:
                yield item
        yield " " * (len(self.header) - len(self.header.lstrip())) + "}"


def parse(path):
    root = Group("")
    current = root
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        if stripped.endswith("{"):
            group = Group(line, current)
            current.items.append(group)
            current = group
        elif stripped == "}":
            if current.parent is None:
                raise SystemExit(f"{path}: unbalanced braces")
            current = current.parent
        else:
            current.items.append(line)
    if current is not root:
        raise SystemExit(f"{path}: unclosed group {current.header.strip()}")
    return root


def only(groups, kind, path):
    found = [group for group in groups if group.kind() == kind]
    if len(found) != 1:
        raise SystemExit(f"{path}: expected one {kind} group, found {len(found)}")
    return found[0]


def pins(cell):
    """Every pin group of a cell, inside buses too, by name."""
    found = {}
    for group in cell.groups():
        if group.kind() == "pin":
            found[group.argument()] = group
        elif group.kind() == "bus":
            for member in group.groups():
                if member.kind() == "pin":
                    found[member.argument()] = member
    return found


def read_ports(path):
    """{(port, clock, check): ps} from flow/handoff_model.tcl."""
    found = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[2] not in ("setup", "hold", "late", "early"):
            raise SystemExit(f"{path}:{number}: unreadable row: {line}")
        found[fields[0], fields[1], fields[2]] = float(fields[3])
    if not found:
        raise SystemExit(f"{path}: no ports")
    return found


def first_value(group):
    """Table entry at the first index of each variable."""
    text = " ".join(item for item in group.items if isinstance(item, str))
    found = re.search(r'values\s*\(\s*"([^"]*)"', text)
    if not found:
        raise SystemExit(f"no values in {group.header.strip()}")
    return float(found.group(1).split(",")[0])


def shift_values(group, amount):
    """Adds amount to every value of a table group."""
    def moved(found):
        numbers = [float(value) + amount for value in found.group(1).split(",")]
        return '"' + ",".join(f"{value:.2f}" for value in numbers) + '"'
    group.items = [re.sub(r'"([-0-9.,e]+)"', moved, item) if isinstance(item, str) else item
                   for item in group.items]


def attributes(group):
    found = {}
    for item in group.items:
        if isinstance(item, str):
            match = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', item)
            if match:
                found[match.group(1)] = match.group(2)
    return found


# Check of each timing type, its tables, and whether the early figure counts
CHECKS = {
    "setup_rising": ("setup", ("rise_constraint", "fall_constraint"), False),
    "hold_rising": ("hold", ("rise_constraint", "fall_constraint"), False),
    "rising_edge": ("late", ("cell_rise", "cell_fall"), False),
}


def calibrate(cell, ports):
    """Moves each port arc so that its entry at zero transition and least
    load equals the tile's own worst path; returns the largest move."""
    largest = 0.0
    for name, pin in pins(cell).items():
        for timing in pin.groups():
            found = attributes(timing)
            if timing.kind() != "timing" or found.get("timing_type") not in CHECKS:
                continue
            check, tables, early = CHECKS[found["timing_type"]]
            if found["timing_type"] == "rising_edge" and "sdf_cond" in found:
                check, early = "early", True
            target = ports.get((name, found.get("related_pin"), check))
            if target is None:
                continue
            groups = [table for table in timing.groups() if table.kind() in tables]
            values = [first_value(table) for table in groups]
            amount = target - (min(values) if early else max(values))
            for table in groups:
                shift_values(table, amount)
            largest = max(largest, abs(amount))
    return largest


def rename_templates(group, names):
    group.header = re.sub(r"\((template_\d+)\)", lambda found: f"({names.get(found.group(1), found.group(1))})",
                          group.header)
    for item in group.groups():
        rename_templates(item, names)


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    corner, func_path, shift_path, output = sys.argv[1:]
    func = parse(func_path)
    shift = parse(shift_path)
    func_library = only(func.groups(), "library", func_path)
    shift_library = only(shift.groups(), "library", shift_path)
    func_cell = only(func_library.groups(), "cell", func_path)
    shift_cell = only(shift_library.groups(), "cell", shift_path)
    moved = max(calibrate(func_cell, read_ports(func_path + ".ports")),
                calibrate(shift_cell, read_ports(shift_path + ".ports")))
    print(f"{output}: largest move of a port arc {moved:.1f} ps")

    # Shift templates, renamed
    names = {}
    templates = []
    for group in shift_library.groups():
        if group.kind() == "lu_table_template":
            names[group.argument()] = "shift_" + group.argument()
            group.header = group.header.replace(f"({group.argument()})", f"({names[group.argument()]})")
            group.parent = func_library
            templates.append(group)
    rename_templates(shift_cell, names)
    last = max(index for index, item in enumerate(func_library.items)
               if isinstance(item, Group) and item.kind() == "lu_table_template")
    func_library.items[last + 1:last + 1] = templates

    # scan_clk pin and the scan_clk arcs of every other pin
    func_pins = pins(func_cell)
    shift_pins = pins(shift_cell)
    if "scan_clk" not in func_pins or "scan_clk" not in shift_pins:
        raise SystemExit("no scan_clk pin in the models")
    added = 0
    for name, shift_pin in shift_pins.items():
        if name not in func_pins:
            raise SystemExit(f"pin {name} of the shift model is not in the func model")
        if name == "scan_clk":
            parent = func_pins[name].parent
            parent.items[parent.items.index(func_pins[name])] = shift_pin
            shift_pin.parent = parent
            continue
        for timing in shift_pin.groups():
            if timing.kind() != "timing":
                continue
            related = attributes(timing).get("related_pin")
            if related != "scan_clk":
                raise SystemExit(f"pin {name}: shift arc related to {related}")
            timing.parent = func_pins[name]
            func_pins[name].items.append(timing)
            added += 1
    if added == 0:
        raise SystemExit("the shift model adds no arc")

    # Notes for the reader
    macro_pins = sorted({line.strip() for path in (func_path, shift_path)
                         for line in Path(path + ".macros").read_text().splitlines() if line.strip()})
    if macro_pins:
        macro_note = (f"   These port paths reach macro pins, so their arcs are estimates: "
                      f"{', '.join(macro_pins)}.")
    else:
        macro_note = "   No port path reaches a macro pin, so the port arcs rest on the standard cells alone."
    note = [
        "/* tl_tile timing model at " + CONDITIONS[corner] + ", func and shift modes.",
        "   Generated by flow/handoff_model.tcl and scripts/handoff_liberty.py from the",
        "   routed database and its parasitics; do not edit. The core_clk and link_clk",
        "   arcs come from the func constraints, the scan_clk arcs from the shift ones.",
        "   Arcs include the 5% derates but no clock uncertainty, which the chip applies.",
        "   Each budgeted port's arcs are moved so that their entry at zero transition",
        "   and least load equals the tile's own worst path at that port. The model",
        "   writer had taken the mean of the early and late clock arrival for clock",
        "   to output, which left out the derate of the tile's clock path.",
        "   The macros have typical views only, so the minimum period of core_clk,",
        "   which covers the paths through the macros, is an estimate.",
        macro_note,
        "*/",
    ]
    # The timer's own banner names the program, which the view leaves out
    lines = note + list(func_library.lines())
    Path(output).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
