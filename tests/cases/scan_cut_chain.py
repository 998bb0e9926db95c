#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_cut_chain.py    Bad input for the scan shift bench: one cut chain
# ----------------------------------------------------------------------------
"""Copies a netlist with the scan input of one flop in the middle of chain 5
tied low, which the scan shift bench must report as a failure."""

import re
import sys

CHAIN = 5


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scan_cut_chain.py CHAIN_REPORT NETLIST OUTPUT")
    flops = []
    with open(sys.argv[1]) as report:
        for line in report:
            chain, kind, name = line.rstrip("\n").split("\t")
            if int(chain) == CHAIN and kind == "flop":
                flops.append(name.replace("\\", ""))
    victim = flops[len(flops) // 2]
    text = open(sys.argv[2]).read()
    start = text.find(f"\\{victim} ")
    if start < 0:
        sys.exit(f"{victim} not found in {sys.argv[2]}")
    end = text.find(";", start)
    cell, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        sys.exit(f"{victim}: {count} SI connections")
    with open(sys.argv[3], "w") as out:
        out.write(text[:start] + cell + text[end:])
    print(f"chain {CHAIN} cut at {victim}, position {len(flops) // 2} of {len(flops)}")


if __name__ == "__main__":
    main()
