# GDS merge of a routed level with its cells and hardened blocks

import re
import sys

import pya


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def main():
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    # Name the LEF files with full paths, since the technology's own paths
    # count from the DEF's folder and a wrong one loses the vias quietly.
    options.lefdef_config.lef_files = lefs.split()
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False

    # Read the routed level and empty the abstracts of its cells and blocks
    layout = pya.Layout()
    layout.read(globals()["def"], options)
    top_cell = layout.cell(top)
    if top_cell is None:
        print(f"merge_gds: no cell {top} in the DEF")
        return 1
    abstracts = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
            cell.ghost_cell = True
            abstracts.add(cell.name)

    # Read the blocks first, then the cells. A cell that is already drawn is
    # skipped, so a cell that a block carries is not drawn twice; the layout
    # that would have been skipped must then be the same.
    errors = 0
    skip = pya.LoadLayoutOptions()
    skip.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    for path in blocks.split() + cells.split():
        source = pya.Layout()
        source.read(path)
        for cell in source.each_cell():
            held = layout.cell(cell.name)
            if held is None or held.is_ghost_cell() or cell.name in abstracts and held.is_empty():
                continue
            if held.is_empty() != cell.is_empty() or held.bbox() != cell.bbox() \
                    or shape_count(layout, held) != shape_count(source, cell):
                print(f"merge_gds: {cell.name} in {path} differs from the one already read")
                errors += 1
        print(f"merge_gds: reading {path}")
        layout.read(path, skip)

    # Keep the level's own tree alone
    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top).copy_tree(top_cell)

    # Fail on any cell left empty but those allowed to be
    allowed = re.compile(allow_empty) if allow_empty else None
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

    # Leave the dates out, so that the same inputs give the same file
    save = pya.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    merged.write(out, save)
    print(f"merge_gds: {out}, {merged.cells()} cells, {errors} faults")
    return 1 if errors else 0


sys.exit(main())
