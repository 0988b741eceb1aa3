#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

INSTANCE_NAME = 1
SKIPPED = ("VIA_", "FILLER", "DECAP", "TAPCELL")


def first_cell(top):
    # the logic cell of the top that comes first by instance name, so that every build picks the same one
    placed = []
    for instance in top.each_inst():
        cell = instance.cell
        name = instance.property(INSTANCE_NAME)
        if name is None or cell.name.startswith(SKIPPED) or cell.child_instances() or cell.is_empty():
            continue
        placed.append((str(name), instance))
    if not placed:
        sys.exit(f"gds variant: no logic cell in {top.name}")
    return min(placed, key=lambda item: item[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out")
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument("--move", nargs=2, type=float, metavar=("DX", "DY"),
                        help="move one standard cell of the top by DX, DY in um")
    change.add_argument("--add", nargs=5, metavar=("LAYER", "X1", "Y1", "X2", "Y2"),
                        help="add one box on LAYER (as 20/0) to the top, corners in um")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()

    if arguments.move:
        name, instance = first_cell(top)
        dx, dy = arguments.move
        before = instance.dcplx_trans.disp
        instance.transform(db.DTrans(dx, dy))
        print(f"gds variant: {name} ({instance.cell.name}) moved from {before} to {instance.dcplx_trans.disp}")
    else:
        layer, datatype = (int(number) for number in arguments.add[0].split("/"))
        box = db.DBox(*(float(value) for value in arguments.add[1:]))
        top.shapes(layout.layer(layer, datatype)).insert(box)
        print(f"gds variant: box {box} added on {layer}/{datatype} in {top.name}")

    layout.write(arguments.out)


if __name__ == "__main__":
    main()
