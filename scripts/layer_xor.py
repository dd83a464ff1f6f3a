# Layer XOR of two revisions

import argparse
import sys
import time

import klayout.db as db

# ASAP7 layers above M1, by GDS layer number
#
# The respin may change these. Every other layer, from the wells through
# M1 and the boundary, must be identical in both revisions.
UPPER_LAYERS = {
    21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5",
    55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9",
}
LOWER_NAMES = {
    1: "well", 2: "fin", 7: "Gate", 8: "Dummy", 10: "GCut", 11: "Active", 12: "Nselect",
    13: "Pselect", 16: "LIG", 17: "LISD", 18: "V0", 19: "M1", 100: "BOUNDARY", 235: "DIEAREA",
}
DATATYPES = {0: "", 2: " label", 251: " pin", 3: " net", 4: " blockage"}
CHECKED_METAL = 19


def log(message):
    print(f"layer_xor.py: {message}", flush=True)


def layer_name(info):
    names = UPPER_LAYERS if info.layer in UPPER_LAYERS else LOWER_NAMES
    base = names.get(info.layer, "unnamed")
    return f"{base}{DATATYPES.get(info.datatype, '')}"


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        log(f"FAIL, cannot read {path}: {error}")
        sys.exit(1)
    tops = layout.top_cells()
    if len(tops) != 1:
        log(f"FAIL, {path} has {len(tops)} top cells")
        sys.exit(1)
    return layout


def layer_shapes(layout, info):
    index = layout.find_layer(info)
    if index is None:
        return db.Region(), []
    top = layout.top_cell()
    region = db.Region(top.begin_shapes_rec(index))
    texts = []
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts.append((text.string, text.x, text.y))
        iterator.next()
    return region, sorted(texts)


def compare(base, respin):
    # Check that the layouts are comparable
    if base.top_cell().name != respin.top_cell().name:
        log(f"FAIL, top cells differ: {base.top_cell().name} and {respin.top_cell().name}")
        return 1
    if abs(base.dbu - respin.dbu) > 1e-12:
        log(f"FAIL, database units differ: {base.dbu} and {respin.dbu}")
        return 1
    infos = {}
    for layout in (base, respin):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            infos[(info.layer, info.datatype)] = db.LayerInfo(info.layer, info.datatype)
    if (CHECKED_METAL, 0) not in infos:
        log("FAIL, neither layout has shapes on M1, so nothing would be compared")
        return 1

    # XOR each layer
    failures = 0
    rows = []
    for key in sorted(infos):
        info = infos[key]
        start = time.time()
        base_region, base_texts = layer_shapes(base, info)
        respin_region, respin_texts = layer_shapes(respin, info)
        difference = base_region ^ respin_region
        area = difference.area() * base.dbu * base.dbu
        texts_differ = base_texts != respin_texts
        upper = info.layer in UPPER_LAYERS
        if difference.is_empty() and not texts_differ:
            verdict = "same"
        elif upper:
            verdict = "differs, allowed"
        else:
            verdict = "DIFFERS"
            failures += 1
        rows.append((f"{info.layer}/{info.datatype}", layer_name(info), base_region.count(),
                     respin_region.count(), difference.count(), area, verdict))
        log(f"{info.layer}/{info.datatype} {layer_name(info)}: {difference.count()} XOR polygons, "
            f"{area:.4f} um2{', labels differ' if texts_differ else ''}, {verdict} "
            f"({time.time() - start:.1f} s)")
        if verdict == "DIFFERS" and not difference.is_empty():
            for polygon in list(difference.each())[:5]:
                box = polygon.bbox()
                log(f"  difference at {box.left * base.dbu:.3f}, {box.bottom * base.dbu:.3f} to "
                    f"{box.right * base.dbu:.3f}, {box.top * base.dbu:.3f} um")

    # Print the table
    print(f"{'Layer':<8} {'Name':<16} {'Base':>10} {'Respin':>10} {'XOR':>8} {'XOR um2':>10}  Verdict")
    for layer, name, base_count, respin_count, xor_count, area, verdict in rows:
        print(f"{layer:<8} {name:<16} {base_count:>10} {respin_count:>10} {xor_count:>8} {area:>10.4f}  {verdict}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="XOR two GDS revisions layer by layer")
    parser.add_argument("base", help="GDS of the base revision")
    parser.add_argument("respin", help="GDS of the respin")
    parser.add_argument("--fault", action="store_true",
                        help="add one M1 shape to the respin in memory and expect the check to fail")
    arguments = parser.parse_args()

    log(f"reading {arguments.base}")
    base = read_layout(arguments.base)
    log(f"reading {arguments.respin}")
    respin = read_layout(arguments.respin)

    # Plant an M1 shape for the fault run
    #
    # It goes at the first free spot beside the die's centre, since a shape
    # inside existing M1 would merge with it and change nothing.
    if arguments.fault:
        metal = respin.layer(CHECKED_METAL, 0)
        top = respin.top_cell()
        centre = top.bbox().center()
        size = int(round(0.036 / respin.dbu))
        planted = None
        for y_offset in range(0, int(round(1.0 / respin.dbu)), int(round(0.045 / respin.dbu))):
            for x_offset in range(0, top.bbox().width() // 2, int(round(0.25 / respin.dbu))):
                x = centre.x + x_offset
                y = centre.y + y_offset
                box = db.Box(x, y, x + size, y + size)
                if top.begin_shapes_rec_touching(metal, box).at_end():
                    planted = box
                    break
            if planted is not None:
                break
        if planted is None:
            log("FAIL, found no free spot for the planted M1 shape")
            return 1
        top.shapes(metal).insert(planted)
        log(f"fault: planted an M1 shape at {planted.left * respin.dbu:.3f}, {planted.bottom * respin.dbu:.3f} um")

    failures = compare(base, respin)
    if arguments.fault:
        if failures:
            log("PASS, the check failed on the planted M1 shape as it must")
            return 0
        log("FAIL, the check passed a respin with a planted M1 shape")
        return 1
    if failures:
        log(f"FAIL, {failures} layers through M1 differ")
        return 1
    log("PASS, every layer through M1 is identical")
    return 0


if __name__ == "__main__":
    sys.exit(main())
