# GDS of the routed block: the DEF's wires with the platform's cell layouts
#
# Run as: klayout -zz -r flow/gds.py -rd def_file=D -rd gds_file=G -rd top=T
#   -rd tech=LYT -rd lefs="TECH CELLS..." -rd cells="GDS..." -rd empty=REGEX
import re
import sys

import pya


def main():
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options

    # The LEFs are named by absolute path. The technology file names them
    # relative to the DEF's folder, which drops every via of a DEF kept
    # anywhere else.
    options.lefdef_config.lef_files = lefs.split()
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_file, options)
    top_cell = layout.cell(top)
    vias = 0

    # Cells take their layout from the GDS libraries, and keep their LEF
    # abstracts only if no library has them.
    for cell in layout.each_cell():
        if cell.cell_index() == top_cell.cell_index():
            continue
        if cell.name.startswith("VIA_"):
            vias += 1
            continue
        cell.clear()
    for path in cells.split():
        layout.read(path)

    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top).copy_tree(top_cell)

    faults = 0
    allowed = re.compile(empty) if empty else None
    blank = []
    for cell in merged.each_cell():
        if cell.name == top:
            continue
        if cell.parent_cells() == 0:
            print(f"GDS: cell {cell.name} is placed nowhere")
            faults += 1
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                blank.append(cell.name)
            else:
                print(f"GDS: cell {cell.name} has no layout")
                faults += 1
    if vias == 0:
        print("GDS: the DEF brought no vias")
        faults += 1

    merged.write(gds_file)
    instances = sum(1 for _ in merged.cell(top).each_inst())
    print(f"GDS: {gds_file}, {instances} instances, {vias} via cells, "
          f"{len(blank)} black boxes ({' '.join(sorted(blank))})")
    return faults


sys.exit(1 if main() else 0)
