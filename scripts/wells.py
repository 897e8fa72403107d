"""Every n-well of a level's GDS, through its hardened blocks, reaches a tap cell.

The layout is read whole, the slices' cells included. N-wells (layer 1/0) are
merged across cell edges, and each merged well must touch the n-well of a tap
cell (a cell named TAPCELL*_ASAP7_75t_*, with or without its filler), wherever
in the hierarchy that tap is placed. The wells are counted by the block
instance that holds them, or as the level's own.
"""

import argparse
import collections
import os
import re
import sys

import klayout.db as db

NWELL = (1, 0)
TAP = re.compile(r"^TAPCELL(_WITH_FILLER)?_ASAP7_75t_(L|R|SL)$")


def fail(message):
    print(f"Error: wells: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="top cell of the level")
    parser.add_argument("--block", default="bfe_slice", help="hardened block whose copies are counted apart")
    parser.add_argument("--show", type=int, default=5, help="untied wells to print")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.gds):
        fail(f"{arguments.gds} is missing")
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"{arguments.gds} is not readable: {str(error)[:200]}")
    if not layout.has_cell(arguments.top):
        fail(f"{arguments.gds} has no cell {arguments.top}")

    # A test case edits the layout before the wells are read
    damage = os.environ.get("DAMAGE")
    if damage:
        with open(damage, encoding="utf-8") as handle:
            exec(handle.read(), {"layout": layout, "db": db, "top": arguments.top})

    top = layout.cell(arguments.top)
    well = layout.find_layer(*NWELL)
    if well is None:
        fail(f"{arguments.gds} has no layer {NWELL[0]}/{NWELL[1]} (n-well)")
    wells = db.Region(top.begin_shapes_rec(well))
    wells.merge()
    if wells.is_empty():
        fail(f"{arguments.top} holds no n-well")

    taps = [cell.cell_index() for cell in layout.each_cell() if TAP.match(cell.name)]
    if not taps:
        fail(f"{arguments.gds} holds no tap cell")
    shapes = top.begin_shapes_rec(well)
    shapes.unselect_all_cells()
    shapes.select_cells(taps)
    tap_wells = db.Region(shapes)
    if tap_wells.is_empty():
        fail(f"no tap cell of {arguments.top} has an n-well")

    # Where each well lies: in a copy of the block, or at the level itself
    boxes = [(f"{arguments.block}@({instance.bbox().left * layout.dbu:.3f}, {instance.bbox().bottom * layout.dbu:.3f})",
              instance.bbox()) for instance in top.each_inst() if instance.cell.name == arguments.block]

    def holder(shape):
        centre = shape.bbox().center()
        for name, box in boxes:
            if box.contains(centre):
                return name
        return arguments.top

    total = collections.Counter(holder(shape) for shape in wells.each())
    untied = wells.not_interacting(tap_wells)
    missed = collections.Counter(holder(shape) for shape in untied.each())
    print(f"{'holder':<40} {'n-wells':>8} {'untied':>7}")
    for name in sorted(total):
        print(f"{name:<40} {total[name]:>8} {missed[name]:>7}")
    print(f"wells: {wells.count()} n-wells, {untied.count()} reach no tap; "
          f"{tap_wells.count()} tap n-well shapes in {len(taps)} tap masters")
    for shape in list(untied.each())[:arguments.show]:
        centre = shape.bbox().to_dtype(layout.dbu).center()
        print(f"untied n-well at ({centre.x:.3f}, {centre.y:.3f}) um in {holder(shape)}")
    if untied.count():
        fail(f"{untied.count()} n-wells reach no tap")


if __name__ == "__main__":
    main()
