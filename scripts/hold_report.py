#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_report.py    Hold repair of a routed layout, by cause, corner and mode
# ----------------------------------------------------------------------------
"""Usage: hold_report.py RUN FOLDER

Reads the rows that flow/hold_report.tcl wrote for each mode and corner
(MODE_CORNER.tsv in FOLDER) and prints the hold report as reStructuredText.
Exits 1 if a session is missing or unreadable, or if the sessions disagree
on the chains."""

import sys
import textwrap
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["ss", "tt", "ff"]
CORNER_NAMES = {"ss": "SS", "tt": "TT", "ff": "FF"}
HOLD_SHARE = 0.10
MARGIN_PS = 10.0
CAUSES = [
    ("scan_chain", "Scan chain", 900.0),
    ("macro_pin", "Macro pin", 300.0),
    ("domain_crossing", "Domain crossing", 500.0),
    ("register", "Register and port paths", 600.0),
]


def read_session(path):
    chains = {}
    trees = {}
    pins = {}
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "chain":
                name, cause, count, area, worst, without = fields[1:7]
                if cause not in dict((key, 1) for key, _, _ in CAUSES):
                    raise ValueError(cause)
                chains[name] = {
                    "cause": cause,
                    "count": int(count),
                    "area": float(area),
                    "worst": None if worst == "untimed" else float(worst),
                    "without": None if without == "untimed" else float(without),
                }
            elif fields[0] == "tree":
                trees[fields[1]] = tuple([int(fields[2])] + [float(value) for value in fields[3:6]])
            elif fields[0] == "clock_pin":
                pins[fields[1]] = (fields[2], float(fields[3]), float(fields[4]), float(fields[5]))
            elif fields[0] in ("hold_slack", "standard_cell_area"):
                rows[fields[0]] = float(fields[1])
            else:
                raise ValueError(fields[0])
        except (ValueError, IndexError):
            raise SystemExit(f"{path}:{number}: unreadable row: {line}")
    for key in ("hold_slack", "standard_cell_area"):
        if key not in rows:
            raise SystemExit(f"{path}: no {key} row")
    if not chains:
        raise SystemExit(f"{path}: no hold buffer chains")
    return {"chains": chains, "trees": trees, "pins": pins, **rows}


def table(header, rows, widths):
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{text:<{width}}" for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def heading(number, title):
    text = f"{number} {title}"
    return f"{text}\n{'=' * len(text)}\n"


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    run = sys.argv[1]
    folder = Path(sys.argv[2])
    sessions = {}
    for mode in MODES:
        for corner in CORNERS:
            path = folder / f"{mode}_{corner}.tsv"
            if not path.is_file():
                raise SystemExit(f"{path}: missing")
            sessions[mode, corner] = read_session(path)

    reference = sessions["func", "ss"]
    names = set(reference["chains"])
    for key, session in sessions.items():
        if set(session["chains"]) != names:
            raise SystemExit(f"{key[0]} {key[1]}: the chains differ from func at SS")
        for name in names:
            if session["chains"][name]["cause"] != reference["chains"][name]["cause"]:
                raise SystemExit(f"{key[0]} {key[1]}: chain {name} has another cause")
    chains = reference["chains"]
    standard = reference["standard_cell_area"]

    total_count = sum(chain["count"] for chain in chains.values())
    total_area = sum(chain["area"] for chain in chains.values())
    limit = HOLD_SHARE * standard

    def needed(mode, corner, name):
        without = sessions[mode, corner]["chains"][name]["without"]
        return without is not None and without < 0.0

    out = []
    title = "tl_tile Hold Report"
    out += ["\n".join(["=" * len(title), title, "=" * len(title)]) + "\n"]

    out.append(heading(1, "Layout"))
    out.append(
        f"This report covers the hold buffers that the layout flow inserted into the routed tile of "
        f"{run}. The tile holds {total_count:,} of them in {len(chains):,} chains, "
        f"{total_area:,.1f} um2, which is {100 * total_area / standard:.2f}% of its "
        f"{standard:,.1f} um2 of standard cells (taps, fill and decap cells left out). The limit is "
        f"10%, {limit:,.1f} um2. The worst hold slack of each mode and corner, with the sign-off "
        f"constraints and the flow's extraction, is given in the following table.\n")
    rows = []
    for mode in MODES:
        rows.append([mode] + [f"{sessions[mode, corner]['hold_slack']:+.1f} ps" for corner in CORNERS])
    out.append(table(["Mode", "SS", "TT", "FF"], rows, [6, 10, 10, 10]))
    out.append("")

    out.append(heading(2, "Method"))
    out.append(
        "A chain is a hold buffer whose driver is not a hold buffer, together with every hold buffer "
        "behind it. The flow names each buffer of its hold repair hold<n>. A chain takes its cause "
        "from the pins that it feeds, in this order: a macro input (macro pin), a register whose "
        "clock comes from the other root multiplexer than one of the registers that feed the "
        "chain's first buffer, through up to eight levels of logic (domain crossing), a scan input "
        "or lockup latch (scan chain), and otherwise a register or port path. The tree of a register is found by following its clock net back through "
        "buffers and clock gates to the core_clk or link_clk multiplexer, so the cause does not "
        "depend on the mode. The kit's scan flop checks its scan input whatever its scan "
        "enable, so the scan inputs are timed in func as well as in shift.\n")
    out.append(
        "The layout holds one set of buffers for every corner and mode. Each mode and corner is "
        "timed with the sign-off constraints (func.sdc or shift.sdc), the corner's libraries alone "
        "and the flow's parasitics. A chain is needed in a mode and corner when, at one of the "
        "pins that it feeds, the hold slack less the chain's own early delay to that pin is "
        "negative, that is, when that check would fail without the chain. A chain counts whole "
        "where it is needed, although part of it may suffice, and the estimate leaves out the "
        "change of load and transition that removing it would bring. A chain that no mode and "
        "corner needs pads a check above zero only, which the flow's hold margin of 10 ps and "
        "the difference between its estimates and the final extraction explain.\n")

    out.append(heading(3, "Inserted buffers by cause"))
    out.append(
        "The inserted buffers are listed by cause in the following table, against the budget of "
        "the tl_tile Specification, section 6.6.\n")
    rows = []
    for key, label, budget in CAUSES:
        members = [chain for chain in chains.values() if chain["cause"] == key]
        area = sum(chain["area"] for chain in members)
        state = "within" if area <= budget else "over"
        rows.append([label, f"{len(members):,}", f"{sum(chain['count'] for chain in members):,}",
                     f"{area:,.1f}", f"{budget:,.0f}", state])
    rows.append(["All", f"{len(chains):,}", f"{total_count:,}", f"{total_area:,.1f}", f"{limit:,.0f}",
                 "within" if total_area <= limit else "over"])
    out.append(table(["Cause", "Chains", "Buffers", "Area um2", "Budget um2", "Budget"],
                     rows, [23, 7, 8, 9, 10, 6]))
    out.append("")

    out.append(heading(4, "Buffers needed by corner and mode"))
    out.append(
        "The buffers of the chains that each mode and corner needs are listed by cause in the "
        "following table, as count and area in um2.\n")
    rows = []
    totals = {(mode, corner): [0, 0.0] for mode in MODES for corner in CORNERS}
    for key, label, _ in CAUSES:
        for mode in MODES:
            row = [label if mode == MODES[0] else "", mode]
            for corner in CORNERS:
                picked = [chain for name, chain in chains.items()
                          if chain["cause"] == key and needed(mode, corner, name)]
                count = sum(chain["count"] for chain in picked)
                area = sum(chain["area"] for chain in picked)
                totals[mode, corner][0] += count
                totals[mode, corner][1] += area
                row.append(f"{count:,} / {area:,.1f}")
            rows.append(row)
    for mode in MODES:
        rows.append(["All" if mode == MODES[0] else "", mode]
                    + [f"{totals[mode, corner][0]:,} / {totals[mode, corner][1]:,.1f}" for corner in CORNERS])
    out.append(table(["Cause", "Mode", "SS", "TT", "FF"], rows, [23, 5, 15, 15, 15]))
    out.append("")

    # Chains that no mode and corner needs, by how far the checks they feed
    # would stay above zero without them
    def spare(name):
        values = [sessions[mode, corner]["chains"][name]["without"] for mode in MODES for corner in CORNERS]
        values = [value for value in values if value is not None]
        return min(values) if values else None

    out.append(
        "The chains are summed over every mode and corner in the following table. A chain that "
        "no mode and corner needs is listed by the least slack that its checks would keep without "
        "it: under 10 ps, the flow's hold margin, or more.\n")
    rows = []
    for key, label, _ in CAUSES:
        groups = {"any": [], "margin": [], "beyond": [], "untimed": []}
        for name, chain in chains.items():
            if chain["cause"] != key:
                continue
            least = spare(name)
            if least is None:
                groups["untimed"].append(chain)
            elif least < 0.0:
                groups["any"].append(chain)
            elif least < MARGIN_PS:
                groups["margin"].append(chain)
            else:
                groups["beyond"].append(chain)
        rows.append([label] + [f"{sum(chain['count'] for chain in groups[group]):,} / "
                               f"{sum(chain['area'] for chain in groups[group]):,.1f}"
                               for group in ("any", "margin", "beyond")])
    out.append(table(["Cause", "Needed somewhere", "Margin only", "Over the margin"],
                     rows, [23, 16, 16, 16]))
    out.append("")
    untimed = {f"{mode} {CORNER_NAMES[corner]}": sum(1 for chain in sessions[mode, corner]["chains"].values()
                                                     if chain["without"] is None)
               for mode in MODES for corner in CORNERS}
    if any(untimed.values()):
        counts = ", ".join(f"{count:,} in {key}" for key, count in untimed.items() if count)
        out.append(f"Chains that feed only pins that a mode leaves untimed give no verdict there: "
                   f"{counts}.\n")

    out.append(heading(5, "Notes"))
    out.append(
        "The figures rest on the macros' typical-only timing views where a chain feeds a macro pin, "
        "so the macro pin rows are estimates. The area of a buffer is that of its cell outline. "
        "This report is generated by flow/hold_report.tcl and scripts/hold_report.py.\n")
    # Paragraphs are wrapped, tables and headings kept as they are
    blocks = [textwrap.fill(block.strip(), 78) + "\n"
              if block.strip() and "\n" not in block.strip() and not block.startswith("=")
              else block for block in out]
    print("\n".join(blocks).rstrip())


if __name__ == "__main__":
    main()
