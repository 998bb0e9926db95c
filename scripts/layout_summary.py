#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_summary.py    Clock tree, hold buffer and cell mix targets
# ----------------------------------------------------------------------------
"""Reads the rows that layout_report.tcl wrote for each mode and corner
(MODE-CORNER.tsv in one folder), prints the tables and exits 1 if a target is
missed or a session is missing or unreadable."""

import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = {"WC": "SS", "TC": "TT", "BC": "FF"}
TREES = ["core_clk", "link_clk"]

SKEW_PS = 80.0
INSERTION_PS = 350.0
HOLD_SHARE = 0.10
SLVT_SHARE = 0.25
CAUSES = [
    ("scan_chain", "scan chain", 900.0),
    ("macro_pin", "macro pin", 300.0),
    ("domain_crossing", "domain crossing", 500.0),
    ("register", "register to register and ports", 600.0),
]


def read_session(path):
    rows = {}
    trees = {}
    unclocked = []
    hold = {}
    vts = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        key = fields[0]
        try:
            if key == "tree":
                name, sinks, late_max, late_min, spread, early_min = fields[1:7]
                macro = fields[7] if len(fields) > 7 and fields[7] else None
                if len(fields) < 9 or not fields[8]:
                    raise ValueError("no root arrival")
                trees[name] = {
                    "root": float(fields[8]),
                    "sinks": int(sinks),
                    "insertion": float(late_max),
                    "first": float(late_min),
                    "skew": float(spread),
                    "early": float(early_min),
                    "macro": float(macro) if macro else None,
                }
            elif key == "unclocked":
                unclocked.append(fields[3])
            elif key == "hold_buffers":
                hold[fields[1]] = (int(fields[2]), float(fields[3]))
            elif key == "vt":
                vts[fields[1]] = int(fields[2])
            elif key in ("hold_slack", "setup_slack", "standard_cell_area",
                         "macro_area", "core_area"):
                rows[key] = float(fields[1])
            elif key in ("hold_violations", "setup_violations", "instances"):
                rows[key] = int(fields[1])
            elif key == "die":
                rows[key] = (float(fields[1]), float(fields[2]))
            elif key == "unknown_vt":
                rows.setdefault("unknown_vt", []).append(fields[1])
            else:
                raise ValueError(key)
        except (ValueError, IndexError):
            raise SystemExit(f"{path}:{number}: unreadable row: {line}")
    for key in ("hold_slack", "hold_violations", "standard_cell_area", "instances",
                "core_area", "macro_area", "die"):
        if key not in rows:
            raise SystemExit(f"{path}: no {key} row")
    if sorted(trees) != sorted(TREES) or len(hold) != len(CAUSES) or sorted(vts) != ["L", "R", "SL"]:
        raise SystemExit(f"{path}: trees, hold causes or threshold rows incomplete")
    return rows, trees, unclocked, hold, vts


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: layout_summary.py REPORT_FOLDER")
    folder = Path(sys.argv[1])
    misses = []
    sessions = {}
    for mode in MODES:
        for corner in CORNERS:
            path = folder / f"{mode}-{corner}.tsv"
            if not path.is_file():
                raise SystemExit(f"{path}: missing")
            sessions[mode, corner] = read_session(path)

    print("1 Clock trees")
    print()
    print(f"Latest arrival over every sink, macro clock pins included, from the clock pin "
          f"(insertion) and from the tree's root multiplexer (root), and the multiplexer "
          f"output's own arrival (mux), with derates, in ps. The insertion and the skew "
          f"are held to {INSERTION_PS:.0f} and {SKEW_PS:.0f}. The insertion target counts "
          f"from core_clk and link_clk, so it is judged in func; shift counts from scan_clk.")
    print()
    print(f"{'mode':6} {'corner':6} {'tree':9} {'sinks':>6} {'insertion':>10} {'mux':>6} {'root':>6} "
          f"{'first':>7} {'skew':>6} {'macro':>7}")
    for (mode, corner), (rows, trees, unclocked, hold, vts) in sessions.items():
        for name in TREES:
            tree = trees[name]
            macro = f"{tree['macro']:7.1f}" if tree["macro"] is not None else "      -"
            from_root = tree["insertion"] - tree["root"]
            print(f"{mode:6} {CORNERS[corner]:6} {name:9} {tree['sinks']:6d} {tree['insertion']:10.1f} "
                  f"{tree['root']:6.1f} {from_root:6.1f} {tree['first']:7.1f} {tree['skew']:6.1f} {macro}")
            if mode == "func" and tree["insertion"] > INSERTION_PS:
                misses.append(f"insertion {name} {mode} {CORNERS[corner]} {tree['insertion']:.1f} ps")
            if tree["skew"] > SKEW_PS:
                misses.append(f"skew {name} {mode} {CORNERS[corner]} {tree['skew']:.1f} ps")
        if unclocked:
            misses.append(f"{len(unclocked)} sinks without a clock in {mode} {CORNERS[corner]}, "
                          f"first {unclocked[0]}")

    rows, trees, unclocked, hold, vts = sessions["func", "WC"]
    standard = rows["standard_cell_area"]
    print()
    print("2 Hold")
    print()
    print("Worst hold slack and failing hold ends in each mode and corner, in ps.")
    print()
    print(f"{'mode':6} {'corner':6} {'slack':>8} {'ends':>6}")
    for (mode, corner), session in sessions.items():
        print(f"{mode:6} {CORNERS[corner]:6} {session[0]['hold_slack']:8.1f} "
              f"{session[0]['hold_violations']:6d}")
    print()
    print("Inserted hold buffers by cause; the layout holds one set of them for all "
          "modes and corners.")
    print()
    print(f"{'cause':32} {'count':>6} {'area um2':>9} {'budget':>8}")
    total_count = 0
    total_area = 0.0
    for key, label, budget in CAUSES:
        count, area = hold[key]
        total_count += count
        total_area += area
        shown = f"{budget:8.0f}" if budget is not None else "       -"
        print(f"{label:32} {count:6d} {area:9.1f} {shown}")
        if budget is not None and area > budget:
            misses.append(f"hold buffers for {label}: {area:.1f} um2 against {budget:.0f}")
    limit = HOLD_SHARE * standard
    print(f"{'all':32} {total_count:6d} {total_area:9.1f} {limit:8.0f}")
    print()
    print(f"Hold buffers take {100 * total_area / standard:.2f}% of {standard:.1f} um2 of "
          f"standard cells (limit {100 * HOLD_SHARE:.0f}%).")
    if total_area > limit:
        misses.append(f"hold buffers {total_area:.1f} um2, over {100 * HOLD_SHARE:.0f}% of the "
                      f"standard-cell area")

    print()
    print("3 Cell mix and utilization")
    print()
    instances = rows["instances"]
    for vt, label in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        print(f"{label:5} {vts[vt]:7d} {100 * vts[vt] / instances:6.2f}%")
    share = vts["SL"] / instances
    if share > SLVT_SHARE:
        misses.append(f"SLVT share {100 * share:.2f}% over {100 * SLVT_SHARE:.0f}%")
    if rows.get("unknown_vt"):
        misses.append(f"{len(rows['unknown_vt'])} cells of unknown threshold, first {rows['unknown_vt'][0]}")
    core = rows["core_area"]
    width, height = rows["die"]
    print()
    print(f"Instances without taps and fillers: {instances}")
    print(f"Die {width:.3f} x {height:.3f} um, {width * height:.1f} um2; core {core:.1f} um2")
    print(f"Utilization: standard cells and macros {100 * (standard + rows['macro_area']) / core:.1f}%, "
          f"standard cells alone over the core less the macros "
          f"{100 * standard / (core - rows['macro_area']):.1f}%")

    print()
    if misses:
        print("Missed targets:")
        for miss in misses:
            print(f"  {miss}")
        sys.exit(1)
    print("All targets met.")


if __name__ == "__main__":
    main()
