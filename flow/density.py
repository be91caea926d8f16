"""Metal density of a layout, per layer, as the fraction of the die covered by drawn and fill shapes less slits"""

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
PURPOSES = ["drawing", "filler"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def layer_numbers():
    """GDS layer and datatype of each purpose of each layer, from the PDK's layer properties"""
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    numbers = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        source = (properties.findtext("source") or "").split("@")[0]
        if "." in name and "/" in source:
            layer, datatype = source.split("/")
            numbers[name] = (int(layer), int(datatype))
    return numbers


def shapes(layout, top, number):
    """Shapes of one layer and datatype in the whole hierarchy"""
    # The region is built from the iterator, not filled by Region.insert, which gave more TopMetal1 area than
    # the straps and ring in the database hold
    index = layout.find_layer(*number)
    return db.Region() if index is None else db.Region(top.begin_shapes_rec(index))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("csv")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"missing {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds}: {len(tops)} top cells")
    top = tops[0]
    numbers = layer_numbers()

    # The die is the top cell's own placement boundary
    boundary = layout.find_layer(*numbers["prBoundary.boundary"])
    boxes = [] if boundary is None else [shape.dbox for shape in top.shapes(boundary).each()]
    if len(boxes) != 1:
        fail(f"{args.gds}: {len(boxes)} boundary shapes in {top.name}")
    die = boxes[0].area()

    # Overlapping shapes are merged, so that every point counts once
    rows = []
    for layer in LAYERS:
        region = db.Region()
        for purpose in PURPOSES:
            region += shapes(layout, top, numbers[f"{layer}.{purpose}"])
        region.threads = 4
        if region.is_empty():
            fail(f"{args.gds}: no {layer} shapes")
        area = (region.merged() - shapes(layout, top, numbers[f"{layer}.slit"])).area() * layout.dbu ** 2
        rows.append((layer, area, area / die))
        print(f"{layer:10s} {area:12.0f} um2 {100 * area / die:6.2f} %")

    with open(args.csv, "w") as out:
        out.write("layer,area_um2,die_um2,density_pct\n")
        for layer, area, density in rows:
            out.write(f"{layer},{area:.0f},{die:.0f},{100 * density:.2f}\n")


if __name__ == "__main__":
    main()
