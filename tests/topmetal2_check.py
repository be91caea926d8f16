"""TopMetal2 is left to the chip, so the block must draw nothing on it"""

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

GDS = "build/flow/results/ihp-sg13g2/rhc/base/6_final.gds"
WORK = "build/topmetal2"

# TM2.bR of the PDK's layout rules, in um
WIDE = 5.0
SPACE = 5.0
RUN = 50.0


def layer_sources(name):
    """Layer and datatype of every purpose of a layer, from the PDK's layer properties"""
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    sources = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        label = properties.findtext("name") or ""
        source = (properties.findtext("source") or "").split("@")[0]
        if label.startswith(name + ".") and "/" in source:
            layer, datatype = source.split("/")
            sources[label.split(".", 1)[1]] = (int(layer), int(datatype))
    if "drawing" not in sources:
        raise SystemExit(f"{path}: no {name}.drawing")
    return sources


def region(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def check(path):
    """Number of TopMetal2 shapes and of TM2.bR violations in the whole hierarchy"""
    if not os.path.isfile(path):
        raise SystemExit(f"missing {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"{path}: {len(tops)} top cells")
    top = tops[0]

    # Shapes of any purpose, texts included
    metal = layer_sources("TopMetal2")
    layer = metal["drawing"][0]
    shapes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != layer:
            continue
        count = 0
        shapes_iterator = top.begin_shapes_rec(index)
        while not shapes_iterator.at_end():
            count += 1
            shapes_iterator.next()
        if count:
            print(f"{top.name}: {count} shapes on TopMetal2 {info.layer}/{info.datatype}")
        shapes += count

    # Wide lines side by side, derived as in the PDK's rule deck (inductors excluded)
    dbu = layout.dbu
    inductor = layer_sources("IND").get("drawing", (27, 0))
    drawn = region(layout, top, *metal["drawing"]) - region(layout, top, *inductor)
    drawn.merge()
    half = round(WIDE / 2 / dbu)
    wide = drawn.sized(-half).sized(half)
    # Without shielding, because the wide lines are also part of the drawn layer and would shield themselves
    pairs = drawn.separation_check(wide, round(SPACE / dbu), shielded=False, min_projection=round(RUN / dbu) + 1)
    for pair in list(pairs.each())[:10]:
        box = pair.bbox()
        print(f"TM2.bR: {pair.distance() * dbu:.3f} um apart at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f})"
              f" to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")
    violations = pairs.count()
    print(f"{path}: {shapes} TopMetal2 shapes, {violations} TM2.bR violations")
    return shapes, violations


def write_bad(path):
    """Two 10 um lines, 3 um apart for 100 um, in a cell below the top"""
    layer, datatype = layer_sources("TopMetal2")["drawing"]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("rhc")
    strap = layout.create_cell("strap")
    index = layout.layer(layer, datatype)
    strap.shapes(index).insert(db.DBox(0, 0, 100, 10))
    strap.shapes(index).insert(db.DBox(0, 13, 100, 23))
    top.insert(db.DCellInstArray(strap.cell_index(), db.DTrans(db.DVector(50, 50))))
    os.makedirs(os.path.dirname(path), exist_ok=True)
    layout.write(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", nargs="?", choices=["check", "selftest"], default="check")
    parser.add_argument("gds", nargs="?", default=GDS)
    args = parser.parse_args()

    shapes, violations = check(args.gds)
    passed = shapes == 0 and violations == 0
    print(f"topmetal2_check: {'PASS' if passed else 'FAIL'}")
    if args.mode == "check":
        return 0 if passed else 1

    # The crafted layout must fail on both counts
    bad = os.path.join(WORK, "parallel_lines.gds")
    write_bad(bad)
    bad_shapes, bad_violations = check(bad)
    caught = bad_shapes == 2 and bad_violations > 0
    print(f"topmetal2_check on {bad}: {'FAIL as expected' if caught else 'not caught'}")
    print(f"topmetal2_check selftest: {'PASS' if passed and caught else 'FAIL'}")
    return 0 if passed and caught else 1


if __name__ == "__main__":
    sys.exit(main())
