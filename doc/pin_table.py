#!/usr/bin/env python3
# Pin tables of doc/integration.rst, from the hand-off abstract LEF

import argparse
import re
import sys
from collections import defaultdict

BEGIN = ".. pin tables begin"
END = ".. pin tables end"
SIDES = ("west", "east", "south", "north")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}


def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.MULTILINE)
    pins = []
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.MULTILINE | re.DOTALL):
        name, body = match.groups()
        direction = re.search(r"DIRECTION (\w+)", body).group(1)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if found:
                shapes.append((layer, *map(float, found.groups())))
        pins.append((name, direction, use.group(1) if use else "SIGNAL", shapes))
    return float(size.group(1)), float(size.group(2)), pins


def side_of(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    if x0 <= 0.0:
        return "west", (y0 + y1) / 2
    if x1 >= width:
        return "east", (y0 + y1) / 2
    if y0 <= 0.0:
        return "south", (x0 + x1) / 2
    if y1 >= height:
        return "north", (x0 + x1) / 2
    raise ValueError(f"shape {shape} is not on an edge")


def signal_table(width, height, pins, run):
    groups = defaultdict(list)
    for name, direction, use, shapes in pins:
        if use in ("POWER", "GROUND"):
            continue
        base, bit = re.match(r"([^\[]+)(?:\[(\d+)\])?$", name).groups()
        for shape in shapes:
            side, position = side_of(shape, width, height)
            groups[(side, base, direction, shape[0])].append((position, int(bit) if bit else None))
    rows = []
    for (side, base, direction, layer), members in groups.items():
        bits = sorted(bit for position, bit in members if bit is not None)
        label = f"{base}[{bits[-1]}:{bits[0]}]" if bits else base
        positions = sorted(position for position, bit in members)
        axis = "y" if side in ("west", "east") else "x"
        place = f"{axis} {positions[0]:.2f}" if len(positions) == 1 else f"{axis} {positions[0]:.2f} to {positions[-1]:.2f}"
        rows.append((SIDES.index(side), positions[0], [side, f"``{label}``", DIRECTIONS[direction], layer, place]))
    rows.sort()
    header = ["Side", "Pins", "Direction", "Layer", "Position of the pin centres (um)"]
    return list_table(f"Signal pins, from the abstract of {run}", header, [row for _, _, row in rows])


def supply_table(width, height, pins, run):
    rows = []
    for name, direction, use, shapes in pins:
        if use not in ("POWER", "GROUND"):
            continue
        by_side = defaultdict(list)
        for shape in shapes:
            side, position = side_of(shape, width, height)
            by_side[side].append(shape)
        for side in SIDES:
            if side not in by_side:
                continue
            shapes = sorted(by_side[side], key=lambda shape: shape[2])
            layers = sorted({shape[0] for shape in shapes})
            length = shapes[0][3] - shapes[0][1]
            strap = shapes[0][4] - shapes[0][2]
            pitch = (shapes[-1][2] - shapes[0][2]) / (len(shapes) - 1) if len(shapes) > 1 else 0.0
            rows.append([name, side, ", ".join(layers),
                         f"{len(shapes)} shapes of {length:.1f} by {strap:.2f}, y {shapes[0][2]:.2f} to {shapes[-1][2]:.2f} every {pitch:.1f}"])
    header = ["Net", "Side", "Layer", "Shapes (um)"]
    return list_table(f"Supply pins, from the abstract of {run}", header, rows)


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser(description="write the pin tables of the integration notes")
    parser.add_argument("lef", help="abstract LEF of the hand-off")
    parser.add_argument("--run", required=True, help="run or release the abstract comes from, as the captions name it ('run r10', 'release 1.0')")
    parser.add_argument("--update", help="document whose tables are replaced between the markers")
    arguments = parser.parse_args()

    width, height, pins = read_lef(arguments.lef)
    lines = [BEGIN, ""]
    lines += signal_table(width, height, pins, arguments.run) + [""]
    lines += supply_table(width, height, pins, arguments.run) + ["", END]
    if not arguments.update:
        print("\n".join(lines))
        return 0
    with open(arguments.update) as handle:
        text = handle.read()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        print(f"pin_table: {arguments.update} needs one '{BEGIN}' and one '{END}' line")
        return 1
    head, rest = text.split(BEGIN, 1)
    tail = rest.split(END, 1)[1]
    with open(arguments.update, "w") as handle:
        handle.write(head + "\n".join(lines) + tail)
    print(f"pin_table: tables of {arguments.update} rewritten from {arguments.lef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
