# usage: klayout -b -r scripts/compare_layers.py -rd a=A.gds -rd b=B.gds [-rd top=sic_top] [-rd report=FILE]

import sys

import klayout.db as db

# GDS layer numbers of the sky130 metal stack, mcon to the pad opening, which a metal-only change may alter
METAL_LAYERS = {67: {44}, 68: None, 69: None, 70: None, 71: None, 72: None, 76: None}


def is_metal(info):
    if info.layer not in METAL_LAYERS:
        return False
    datatypes = METAL_LAYERS[info.layer]
    return datatypes is None or info.datatype in datatypes


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def main():
    path_a = globals().get("a")
    path_b = globals().get("b")
    if not path_a or not path_b:
        print("compare_layers: give -rd a=FILE -rd b=FILE")
        sys.exit(2)
    top_name = globals().get("top", "sic_top")
    layout_a = load(path_a)
    layout_b = load(path_b)
    top_a = layout_a.cell(top_name)
    top_b = layout_b.cell(top_name)
    if top_a is None or top_b is None:
        print(f"compare_layers: no cell {top_name} in both files")
        sys.exit(2)

    infos = {}
    for layout in (layout_a, layout_b):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            infos[(info.layer, info.datatype)] = info
    compared = [info for key, info in sorted(infos.items()) if not is_metal(info)]
    if not compared:
        print("compare_layers: no layer below mcon found")
        sys.exit(2)

    store = db.DeepShapeStore()
    lines = []
    failed = 0
    for info in compared:
        regions = []
        for layout, top in ((layout_a, top_a), (layout_b, top_b)):
            index = layout.find_layer(info)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        count = difference.count()
        texts = 0
        if info.datatype in (5, 16):
            texts = compare_texts(layout_a, top_a, layout_b, top_b, info)
        state = "same" if count == 0 and texts == 0 else "DIFFERS"
        failed += state != "same"
        lines.append(f"{info.layer}/{info.datatype:<4} {state:8} {count} polygons, {texts} texts differ")

    report = globals().get("report")
    text = "\n".join(lines + [f"{len(compared)} layers compared, {failed} differ"])
    print(text)
    if report:
        with open(report, "w") as handle:
            handle.write(text + "\n")
    sys.exit(1 if failed else 0)


def compare_texts(layout_a, top_a, layout_b, top_b, info):
    sets = []
    for layout, top in ((layout_a, top_a), (layout_b, top_b)):
        index = layout.find_layer(info)
        found = set()
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                shape = shapes.shape()
                if shape.is_text():
                    text = shape.text.transformed(shapes.trans())
                    found.add((text.string, text.x, text.y))
                shapes.next()
        sets.append(found)
    return len(sets[0] ^ sets[1])


main()
