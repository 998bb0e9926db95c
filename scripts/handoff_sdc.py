#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_sdc.py    Plain constraints of one mode for the chip
# ----------------------------------------------------------------------------
"""Usage: handoff_sdc.py MODE_SDC NETLIST OUTPUT

Writes MODE_SDC as plain SDC: sign-off's procedures are not sourced, each port
delay's reference is the clock, port lists are written out from NETLIST's
ports, and Tcl variables are replaced by their values. Drive and load lines
are left out. Any command that this script does not know stops it."""

import re
import sys
from pathlib import Path

PORT_COMMANDS = {
    "create_clock", "set_clock_uncertainty", "set_case_analysis", "set_timing_derate",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_false_path",
    "set_clock_groups",
}
DROPPED = {"set_driving_cell", "set_load"}
SIGNOFF_PROCEDURES = "/opt/signoff/sdc.tcl"


def read_ports(netlist):
    """Ports of the top module in declaration order: {bit name: direction}."""
    ports = {}
    buses = {}
    with open(netlist) as handle:
        for line in handle:
            found = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if found:
                direction, high, low, name = found.groups()
                if high is None:
                    ports[name] = direction
                else:
                    bits = range(int(low), int(high) + 1)
                    buses[name] = len(bits)
                    for bit in bits:
                        ports[f"{name}[{bit}]"] = direction
            elif re.match(r"\s*(wire|assign|[A-Za-z]\w*\s+[\\\w])", line) and ports:
                break
    if not ports:
        raise SystemExit(f"{netlist}: no ports found")
    return ports, buses


class Ports(frozenset):
    """A set of port bits."""


def glob_to_regex(pattern):
    text = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.compile(text + r"\Z")


def split_words(text):
    """Tcl words of one command, keeping braces and brackets whole."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        start = index
        if text[index] in "{[\"":
            closing = {"{": "}", "[": "]", "\"": "\""}[text[index]]
            depth = 0
            while index < len(text):
                char = text[index]
                if char == text[start] and closing != "\"":
                    depth += 1
                elif char == closing:
                    depth -= 1
                    if depth <= 0 and (closing != "\"" or index > start):
                        break
                index += 1
            index += 1
        while index < len(text) and not text[index].isspace():
            if text[index] == "[":
                depth = 0
                while index < len(text):
                    if text[index] == "[":
                        depth += 1
                    elif text[index] == "]":
                        depth -= 1
                        if depth == 0:
                            break
                    index += 1
            index += 1
        words.append(text[start:index])
    return words


class Converter:
    def __init__(self, ports, buses):
        self.ports = ports
        self.buses = buses
        self.variables = {}

    def match(self, patterns, direction=None):
        found = set()
        for pattern in patterns:
            regex = glob_to_regex(pattern)
            hits = {name for name in self.ports if regex.match(name)
                    or regex.match(name.split("[")[0])}
            if not hits:
                raise SystemExit(f"get_ports {pattern}: matches no port")
            found |= hits
        if direction:
            found = {name for name in found if self.ports[name] == direction}
        return Ports(found)

    def evaluate(self, command):
        """Value of a bracketed command: a Ports set or plain text."""
        words = [self.substitute(word) for word in split_words(command)]
        name, args = words[0], words[1:]
        if name == "get_ports":
            direction = None
            patterns = []
            while args:
                word = args.pop(0)
                if word == "-filter":
                    found = re.fullmatch(r'"direction == (input|output)"', args.pop(0))
                    if not found:
                        raise SystemExit(f"unknown filter in [{command}]")
                    direction = found.group(1)
                else:
                    patterns += word.strip("{}").split()
            return self.match(patterns, direction)
        if name == "all_inputs":
            return Ports(name for name, kind in self.ports.items() if kind == "input")
        if name == "all_outputs":
            return Ports(name for name, kind in self.ports.items() if kind == "output")
        if name == "delete_from_list":
            kept, removed = args
            return Ports(self.value(kept) - self.value(removed))
        if name == "at_mean_arrival":
            return f"-clock {args[0]}"
        if name in ("get_clocks", "get_lib_cells"):
            return f"[{' '.join(words)}]"
        raise SystemExit(f"unknown command [{command}]")

    def value(self, word):
        if word.startswith("$"):
            return self.variables[word[1:]]
        if word.startswith("["):
            return self.evaluate(word[1:-1])
        return word

    def substitute(self, word):
        if word.startswith("{*}$"):
            return self.text(self.variables[word[4:]])
        if word.startswith("$") or word.startswith("["):
            return self.text(self.value(word))
        return word

    def text(self, value):
        if not isinstance(value, Ports):
            return value
        names = []
        for bus, width in self.buses.items():
            bits = {name for name in value if name.startswith(bus + "[")}
            if len(bits) == width:
                names.append(bus + "[*]")
                value = value - bits
        names += sorted(value, key=lambda name: list(self.ports).index(name))
        names.sort(key=lambda name: (name.split("[")[0], name))
        return "[get_ports {" + " ".join(names) + "}]"

    def command(self, line):
        words = split_words(line)
        name = words[0]
        if name == "source":
            if words[1] != SIGNOFF_PROCEDURES:
                raise SystemExit(f"cannot inline: {line}")
            return None
        if name == "set":
            self.variables[words[1]] = self.value(words[2])
            return None
        if name in DROPPED:
            return None
        if name == "unset_case_analysis" or name not in PORT_COMMANDS:
            raise SystemExit(f"unknown command: {line}")
        return " ".join(self.substitute(word) for word in words)


def wrap(line, width=100):
    """Breaks a long port list over continuation lines."""
    if len(line) <= width:
        return line
    words = line.split(" ")
    lines = []
    current = ""
    for word in words:
        if current and len(current) + len(word) + 1 > width - 2:
            lines.append(current + " \\")
            current = "    " + word
        else:
            current = f"{current} {word}" if current else word
    lines.append(current)
    return "\n".join(lines)


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    source, netlist, output = (Path(arg) for arg in sys.argv[1:])
    ports, buses = read_ports(netlist)
    converter = Converter(ports, buses)
    mode = source.stem

    lines = source.read_text().splitlines()
    while lines and lines[0].startswith("#"):
        lines.pop(0)
    out = [
        "# " + "-" * 76,
        f"# tl_tile_{mode}.sdc    {mode} mode constraints of tl_tile, times in ps",
        "# " + "-" * 76,
        f"# Generated by scripts/handoff_sdc.py from constraints/{source.name}; do not edit.",
        "# Port delays count from the clock's edge at the tile's registers, the mean",
        "# arrival that the Liberty views give as each clock pin's clock tree path.",
        "# Drive and load are the chip's own.",
    ]
    pending = ""
    for line in lines:
        if pending:
            line = pending + " " + line.strip()
            pending = ""
        if line.rstrip().endswith("\\"):
            pending = line.rstrip()[:-1].rstrip()
            continue
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            out.append(line.rstrip())
            continue
        converted = converter.command(stripped)
        if converted is not None:
            out.append(wrap(converted))
    if pending:
        raise SystemExit(f"{source}: continuation at end of file")

    # Comments that only led into dropped lines go too
    text = "\n".join(out) + "\n"
    text = re.sub(r"(\n# =+\n# [^\n]*\n# =+\n)((?:\n|#[^\n]*\n)*)(?=\n# =+\n|\Z)", "\n", text)
    text = re.sub(r"\n{3,}", "\n\n", text)
    text = re.sub(r"(\n#[^\n]*\n)\n(?=[a-z])", r"\1", text)
    Path(output).write_text(text)


if __name__ == "__main__":
    main()
