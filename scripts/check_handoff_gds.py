"""Hand-off layout read in KLayout"""

import argparse
import sys

import klayout.db as db


def fail(design, message):
    print(f"handoff ({design} gds): FAIL, {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--design", required=True)
    parser.add_argument("--outline", required=True, help="file with the abstract's width and height in um")
    parser.add_argument("--macro", action="append", default=[], help="NAME=COUNT of a block merged in")
    args = parser.parse_args()
    design = args.design

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(design, f"{args.gds}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        fail(design, f"top cells {tops}, expected {design} alone")
    top = layout.cell(design)
    box = top.dbbox()
    print(f"handoff ({design} gds): {args.gds}, {layout.cells()} cells, {len(list(layout.layer_indexes()))} layers,"
          f" top {design} {box.width():.3f} x {box.height():.3f} um", flush=True)

    # Compare the outline with the abstract's
    with open(args.outline) as handle:
        width, height = (float(value) for value in handle.read().split())
    if abs(box.width() - width) > 0.01 or abs(box.height() - height) > 0.01:
        fail(design, f"layout {box.width():.3f} x {box.height():.3f} um, abstract {width:.3f} x {height:.3f} um")

    # Stop on a cell that holds nothing, as a cell whose layout was not streamed in
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    if empty:
        fail(design, f"{len(empty)} cells hold no layout: {', '.join(sorted(empty)[:5])}")

    # Count the placed copies of each merged block
    for item in args.macro:
        name, count = item.split("=")
        cell = layout.cell(name)
        if cell is None:
            fail(design, f"no cell {name} merged in")
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
        if placed != int(count):
            fail(design, f"{placed} copies of {name} placed, expected {count}")
        inner = cell.dbbox()
        print(f"handoff ({design} gds): {placed} copies of {name}, {inner.width():.3f} x {inner.height():.3f} um,"
              f" {cell.child_cells()} child cells", flush=True)
    print(f"handoff ({design} gds): PASS", flush=True)


if __name__ == "__main__":
    main()
