#!/usr/bin/env python3
# Broken copies of hand-off views

import argparse
import re
import sys


def break_sdc(arguments):
    with open(arguments.source) as handle:
        text = handle.read()
    line = f"set_input_delay 1.0000 -clock [get_clocks {{lk_clk}}] -max -add_delay [get_ports {{{arguments.name}}}]\n"
    with open(arguments.target, "w") as handle:
        handle.write(text + line)
    return f"an input delay on port {arguments.name}, which the block does not have"


def break_reference(arguments):
    with open(arguments.source) as handle:
        text = handle.read()
    header = re.compile(r"^(# lk_clk port delays count from )(\S+)(,)", re.MULTILINE)
    found = header.search(text)
    if not found:
        sys.exit(f"break_view: {arguments.source} names no lk_clk register")
    with open(arguments.target, "w") as handle:
        handle.write(header.sub(lambda match: match.group(1) + arguments.name + match.group(3), text, count=1))
    return f"lk_clk port delays said to count from {arguments.name}, not {found.group(2)}"


def break_gds(arguments):
    import klayout.db as db

    layout = db.Layout()
    layout.read(arguments.source)
    stray = layout.create_cell(arguments.name)
    stray.shapes(layout.layer(68, 20)).insert(db.Box(0, 0, 1000, 1000))
    layout.write(arguments.target)
    return f"a second top cell {arguments.name}"


def break_liberty(arguments):
    with open(arguments.source) as handle:
        lines = handle.readlines()
    opening = next(index for index, line in enumerate(lines) if line.strip().startswith(f'pin("{arguments.name}")'))
    depth = 0
    for index in range(opening, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            del lines[index]
            break
    with open(arguments.target, "w") as handle:
        handle.writelines(lines)
    return f"the group of pin {arguments.name} left open (line {index + 1} removed)"


def main():
    parser = argparse.ArgumentParser(description="write a broken copy of a hand-off view")
    parser.add_argument("kind", choices=["sdc", "reference", "gds", "liberty"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--name", required=True, help="port, cell or pin that the fault names")
    arguments = parser.parse_args()
    fault = {"sdc": break_sdc, "reference": break_reference, "gds": break_gds, "liberty": break_liberty}[arguments.kind](arguments)
    print(f"break_view: {arguments.target} has {fault}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
