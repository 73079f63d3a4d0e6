import os
import re
import sys

import pya

METAL_FILL = {"met1": (36, 28), "met2": (41, 28), "met3": (34, 28), "met4": (51, 28), "met5": (59, 28)}


def layer_map_copy(source, target):
    # The kit's map sends DEF fill nowhere and writes no label for a DEF pin. The copy adds each metal's fill
    # layer (the mask layer with datatype 28) and puts pin names on the label layers.
    with open(source) as handle:
        lines = handle.read().splitlines()
    copied = []
    for line in lines:
        words = line.split()
        if len(words) == 4 and words[0] == "NAME" and re.match(r"met\d/LABEL,met\d/LEFPIN$", words[1]):
            metal = words[1].split("/")[0]
            line = "NAME    {0}/LABEL,{0}/LEFPIN,{0}/PIN {1:>4} {2:>3}".format(metal, words[2], words[3])
        copied.append(line)
    copied.append("")
    for metal, (layer, datatype) in METAL_FILL.items():
        copied.append("{0:<7} FILL                     {1:<3} {2}".format(metal, layer, datatype))
    with open(target, "w") as handle:
        handle.write("\n".join(copied) + "\n")


def technology_copy(source, target, map_file, lefs):
    # LEF paths in a technology file count from the DEF's folder, so the copy names them in full
    with open(source) as handle:
        text = handle.read()
    lef_lines = "".join("   <lef-files>{0}</lef-files>\n".format(lef) for lef in lefs)
    text = re.sub(r"[ \t]*<lef-files>[^<]*</lef-files>\n", "", text)
    text = text.replace(" </lefdef>", lef_lines + "   <map-file>{0}</map-file>\n </lefdef>".format(map_file), 1)
    text = re.sub(r"<read-all-layers>true</read-all-layers>", "<read-all-layers>false</read-all-layers>", text)
    with open(target, "w") as handle:
        handle.write(text)


def stream(def_file, out_file, work_dir, top_name, lefs, gds_files, kit_lyt, kit_map):
    # every path in full, since the LEF/DEF reader takes relative ones from the DEF's folder
    work_dir = os.path.abspath(work_dir)
    lefs = [os.path.abspath(lef) for lef in lefs]
    os.makedirs(work_dir, exist_ok=True)
    map_file = os.path.join(work_dir, "sky130A.map")
    lyt_file = os.path.join(work_dir, "sky130A.lyt")
    layer_map_copy(kit_map, map_file)
    technology_copy(kit_lyt, lyt_file, map_file, lefs)

    technology = pya.Technology()
    technology.load(lyt_file)
    options = technology.load_layout_options
    options.lefdef_config.map_file = map_file
    options.lefdef_config.lef_files = lefs

    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        print("ERROR: no cell {0} in {1}".format(top_name, def_file))
        return 1

    # the LEF abstracts are emptied and replaced by the kit's cells; vias and fill that the DEF made stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") and \
                not cell.name.endswith("_DEF_FILL"):
            cell.clear()
    for gds in gds_files:
        layout.read(gds)

    result = pya.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(top_name)
    result_top.copy_tree(top)
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty():
            print("ERROR: cell {0} has no layout in the kit's GDS".format(cell.name))
            errors += 1
        elif cell.name != top_name and cell.parent_cells() == 0:
            print("ERROR: orphan cell {0}".format(cell.name))
            errors += 1
    labels = 0
    for layer in result.layer_indexes():
        labels += sum(1 for shape in result_top.shapes(layer).each() if shape.is_text())
    vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
    print("cells {0}, via cells {1}, labels in the top cell {2}".format(result.cells(), vias, labels))
    if vias == 0:
        print("ERROR: no via cells in the stream, so the LEF files were not found")
        errors += 1
    if labels == 0:
        print("ERROR: no pin labels in the top cell")
        errors += 1
    if errors:
        return 1
    result.write(out_file)
    print("wrote {0}".format(out_file))
    return 0


sys.exit(stream(def_file, out_file, work_dir, top, lefs.split(), gds_files.split(), kit_lyt, kit_map))  # noqa: F821
