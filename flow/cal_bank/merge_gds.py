# GDS merge of a routed block

import re
import sys

import pya


def main():
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    # Name the LEF files with full paths, since the technology's own paths
    # count from the DEF's folder and a wrong one loses the vias quietly.
    options.lefdef_config.lef_files = lefs.split()
    # Leave out the placement blockages and regions, which are no mask layers
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False

    # Read the routed block, then drop the abstracts of its cells
    layout = pya.Layout()
    layout.read(globals()["def"], options)
    top_cell = layout.cell(top)
    if top_cell is None:
        print(f"merge_gds: no cell {top} in the DEF")
        return 1
    for cell in layout.each_cell():
        if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # Read the cells' layouts into the same cells
    for path in cells.split():
        print(f"merge_gds: cells from {path}")
        layout.read(path)

    # Keep the block's own tree alone
    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top).copy_tree(top_cell)

    # Fail on any cell left empty but those allowed to be
    allowed = re.compile(allow_empty) if allow_empty else None
    errors = 0
    for cell in merged.each_cell():
        if cell.name == top:
            continue
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"merge_gds: {cell.name} has no layout and stays empty, as allowed")
            else:
                print(f"merge_gds: {cell.name} has no layout")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"merge_gds: {cell.name} is placed nowhere")
            errors += 1

    merged.write(out)
    print(f"merge_gds: {out}, {merged.cells()} cells, {errors} faults")
    return 1 if errors else 0


sys.exit(main())
