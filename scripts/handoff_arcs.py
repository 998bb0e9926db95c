#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_arcs.py    Liberty views against the routed netlist's own timing
# ----------------------------------------------------------------------------
"""Usage: handoff_arcs.py RUN HANDOFF_FOLDER

Reads compare/CORNER_MODE.tsv (flow/handoff_arcs.tcl), the Liberty views
lib/tl_tile_CORNER.lib, the constraints sdc/tl_tile_MODE.sdc and the hold
sessions' clock rows, and prints the comparison as reStructuredText. Exits 1
on a missing file, a port that the view lacks, or an untimed path that the
view times."""

import re
import sys
import textwrap
from pathlib import Path

from handoff_liberty import attributes, first_value, parse, pins

CORNERS = {"ss": "SS", "ff": "FF"}
MODES = ["func", "shift"]
CHECKS = {
    ("input", "max"): ("setup", "setup_rising"),
    ("input", "min"): ("hold", "hold_rising"),
    ("output", "max"): ("clock to output, late", "rising_edge"),
    ("output", "min"): ("clock to output, early", "rising_edge"),
}


def view_value(pin, clock, timing_type, early):
    """The view's figure for one check: the worse of rise and fall."""
    values = []
    for timing in pin.groups():
        if timing.kind() != "timing":
            continue
        found = attributes(timing)
        if found.get("related_pin") != clock or found.get("timing_type") != timing_type:
            continue
        if timing_type == "rising_edge" and ("sdf_cond" in found) != early:
            continue
        for table in timing.groups():
            if table.kind() in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                values.append(first_value(table))
    if not values:
        return None
    return min(values) if early else max(values)


def cell_pins_of(path):
    for library in parse(path).groups():
        for cell in library.groups():
            if cell.kind() == "cell":
                return pins(cell)
    raise SystemExit(f"{path}: no cell")


def uncertainties(sdc):
    found = {}
    for line in Path(sdc).read_text().splitlines():
        match = re.match(r"set_clock_uncertainty -(setup|hold) (\S+) \[get_clocks (\w+)\]", line)
        if match:
            found[match.group(3), match.group(1)] = float(match.group(2))
    return found


def clock_tree(pin):
    """Rising-edge clock tree paths at zero transition."""
    found = {}
    for timing in pin.groups():
        kind = attributes(timing).get("timing_type")
        if timing.kind() == "timing" and kind in ("min_clock_tree_path", "max_clock_tree_path"):
            found[kind] = [first_value(table) for table in timing.groups() if table.kind() == "cell_rise"][0]
    return found


def table(header, rows, widths):
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{text:<{width}}" for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    run = sys.argv[1]
    folder = Path(sys.argv[2])

    out = []
    title = "tl_tile Timing Views against the Routed Netlist"
    out += ["\n".join(["=" * len(title), title, "=" * len(title)]) + "\n"]
    out.append(
        f"The Liberty views of {run} are written by the router's own timer from the routed "
        f"database. Each row below sets one arc of a view against OpenROAD's timer on the routed "
        f"netlist with the same parasitics and constraints, which drive and load no port. The "
        f"figure of a view is its table entry at zero transition on both pins and the least load, "
        f"the worse of rise and fall. Setup and hold are counted from the clock edge at the clock "
        f"pin without the clock uncertainty, as the view gives them. Clock to output is the "
        f"arrival at the output from that edge. The Model column gives the model as the router "
        f"wrote it and the View column the handed-off view, whose port arcs are moved to the "
        f"router's own timing of each port (scripts/handoff_liberty.py). A positive difference "
        f"means that the view is the more pessimistic for that check.\n")

    section = 0
    for corner, corner_name in CORNERS.items():
        cell_pins = cell_pins_of(folder / "lib" / f"tl_tile_{corner}.lib")
        rows = []
        for mode in MODES:
            raw_pins = cell_pins_of(folder / "model" / f"tl_tile_{corner}_{mode}.lib")
            margins = uncertainties(folder / "sdc" / f"tl_tile_{mode}.sdc")
            path = folder / "compare" / f"{corner}_{mode}.tsv"
            if not path.is_file():
                raise SystemExit(f"{path}: missing")
            for line in path.read_text().splitlines():
                fields = line.split("\t")
                port, side = fields[0], fields[1]
                if port not in cell_pins:
                    raise SystemExit(f"{port}: not in the {corner} view")
                direction = attributes(cell_pins[port]).get("direction")
                label, timing_type = CHECKS[direction, side]
                if fields[2] == "untimed":
                    rows.append([port, mode, label, "-", "-", "-", "untimed", "-"])
                    continue
                clock, period, slack, start, end = fields[2], *map(float, fields[3:7])
                early = side == "min" and direction == "output"
                if direction == "input" and side == "max":
                    netlist = period - start - slack - margins[clock, "setup"]
                elif direction == "input":
                    netlist = start - slack - margins[clock, "hold"]
                else:
                    netlist = end
                view = view_value(cell_pins[port], clock, timing_type, early)
                raw = view_value(raw_pins[port], clock, timing_type, early)
                if view is None or raw is None:
                    raise SystemExit(f"{port}: the {corner} view has no {label} arc to {clock}")
                difference = view - netlist if not early else netlist - view
                rows.append([port, mode, label, clock, f"{raw:.1f}", f"{view:.1f}", f"{netlist:.1f}",
                             f"{difference:+.1f}"])

        section += 1
        heading = f"{section} {corner_name} view"
        out.append(f"{heading}\n{'=' * len(heading)}\n")
        out.append(f"The port arcs of the {corner_name} view are compared in the following table, in ps.\n")
        out.append(table(["Port", "Mode", "Check", "Clock", "Model", "View", "Netlist", "Difference"],
                         rows, [18, 5, 22, 8, 8, 8, 8, 10]))
        out.append("")

        tree_rows = []
        hold = folder / "hold" / f"func_{corner}.tsv"
        if hold.is_file():
            sinks = {}
            arrival = {}
            for line in hold.read_text().splitlines():
                fields = line.split("\t")
                if fields[0] == "tree":
                    sinks[fields[1]] = (float(fields[3]), float(fields[5]))
                elif fields[0] == "clock_pin":
                    arrival[fields[1]] = (float(fields[4]), float(fields[5]))
            for clock in ("core_clk", "link_clk"):
                if clock not in sinks or clock not in arrival or clock not in cell_pins:
                    continue
                found = clock_tree(cell_pins[clock])
                earliest = sinks[clock][0] - arrival[clock][0]
                latest = sinks[clock][1] - arrival[clock][1]
                tree_rows.append([clock, "earliest", f"{found.get('min_clock_tree_path', float('nan')):.1f}",
                                  f"{earliest:.1f}"])
                tree_rows.append([clock, "latest", f"{found.get('max_clock_tree_path', float('nan')):.1f}",
                                  f"{latest:.1f}"])
        if tree_rows:
            out.append(
                f"The rising clock tree paths of the {corner_name} view at zero transition are set "
                f"against the earliest and latest arrival at a register or macro clock pin in the "
                f"layout's own func session, taken from the first cell behind the clock pin, in the "
                f"following table, in ps.\n")
            out.append(table(["Clock", "Arrival", "View", "Layout"], tree_rows, [9, 9, 8, 8]))
            out.append("")

    out.append(
        "The view and the netlist share the parasitics, the constraints and the derates, so a "
        "difference comes from the two timers: their delay calculation on the same wires and the "
        "view's tables, which interpolate between characterized transitions and loads. The "
        "figures are generated by flow/handoff_arcs.tcl and scripts/handoff_arcs.py.")
    # Paragraphs are wrapped, tables and headings kept as they are
    blocks = [textwrap.fill(block.strip(), 78) + "\n"
              if block.strip() and "\n" not in block.strip() and not block.startswith("=")
              else block for block in out]
    print("\n".join(blocks).rstrip())


if __name__ == "__main__":
    main()
