#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_swap_flops.py    Bad input for the scan shift bench: two flops swapped
# ----------------------------------------------------------------------------
"""Copies a chain report with the rows of the core reset synchronizer's two
flops swapped, which the scan shift bench must report as a failure."""

import sys

FIRST = "u_clk_rst.u_core_rst_sync.meta"
SECOND = "u_clk_rst.u_core_rst_sync.sync"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_swap_flops.py CHAIN_REPORT OUTPUT")
    rows = open(sys.argv[1]).read().splitlines()
    places = {}
    for index, row in enumerate(rows):
        register = row.split("\t")[-1].replace("\\", "").split("$")[0]
        if register in (FIRST, SECOND):
            places[register] = index
    if len(places) != 2:
        sys.exit(f"{sys.argv[1]}: {FIRST} or {SECOND} is on no chain")
    first, second = places[FIRST], places[SECOND]
    rows[first], rows[second] = rows[second], rows[first]
    with open(sys.argv[2], "w") as out:
        out.write("\n".join(rows) + "\n")
    print(f"rows {first + 1} and {second + 1} swapped")


if __name__ == "__main__":
    main()
