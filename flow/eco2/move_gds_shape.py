"""Copy a GDS with one shape of its top cell moved, as a bad input for the XOR."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer", required=True, help="layer/datatype, such as 1/22")
    parser.add_argument("--dx", type=float, default=0.0, help="um")
    parser.add_argument("--dy", type=float, default=0.0, help="um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    layer, datatype = (int(value) for value in args.layer.split("/"))
    index = layout.find_layer(layer, datatype)
    shapes = [] if index is None else list(top.shapes(index).each())
    if not shapes:
        sys.exit(f"the top cell of {args.gds} has no shape on {args.layer}")

    shape = min(shapes, key=lambda item: (item.bbox().left, item.bbox().bottom))
    before = shape.bbox()
    shape.transform(db.DTrans(args.dx, args.dy))
    layout.write(args.out)
    print(f"{args.layer}: {before} moved to {shape.bbox()} in {top.name}")


if __name__ == "__main__":
    main()
