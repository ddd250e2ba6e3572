#!/usr/bin/env python3
# Layout read-back in KLayout

import sys

import klayout.db as db


def main():
    path, top = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"readback: fail {error}")
        return 1
    tops = sorted(cell.name for cell in layout.top_cells())
    if tops != [top]:
        print(f"readback: fail {len(tops)} top cells ({', '.join(tops)}), not {top} alone")
        return 1
    box = layout.top_cell().dbbox()
    print(f"readback: pass top cell {top} alone, {box.width():.2f} x {box.height():.2f} um, "
          f"{layout.cells()} cells, KLayout {db.__version__}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
