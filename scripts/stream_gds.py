"""GDS stream of the final layout"""

import sys

import pya

black_boxes = {"fakeram_256x64"}


def fail(message):
    print(f"stream_gds: FAIL, {message}")
    sys.exit(1)


def main():
    for name in ("def", "gds", "top", "lefs", "cells", "tech"):
        if name not in globals():
            fail(f"missing -rd {name}=...")

    # Read the DEF with the technology LEF, the cell LEFs and the macro LEF
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs.split()
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 1
    layout = pya.Layout()
    layout.read(globals()["def"], options)
    top_cell = layout.cell(top)
    if top_cell is None:
        fail(f"no cell {top} in {globals()['def']}")
    print(f"stream_gds: read {globals()['def']}, {layout.cells()} cells")

    # Replace the LEF views of the standard cells by their layouts
    with_layout = set()
    for path in cells.split():
        cell_layout = pya.Layout()
        cell_layout.read(path)
        with_layout.update(cell.name for cell in cell_layout.each_cell())
    replaced = 0
    for cell in layout.each_cell():
        if cell.cell_index() == top_cell.cell_index() or cell.name.startswith("VIA"):
            continue
        if cell.name in with_layout:
            cell.clear()
            replaced += 1
    for path in cells.split():
        layout.read(path)
    print(f"stream_gds: {replaced} cells take the kit's layout")

    # Leave the SRAM macro as an empty cell, as the kit gives no layout for it.
    # Its LEF pins sit 24 nm from its own supply stripes, which the DRC deck
    # would flag as metal of this layout.
    for cell in layout.each_cell():
        if cell.name in black_boxes:
            cell.clear()

    # Keep the top and what it uses, and stop on any other empty cell
    output = pya.Layout()
    output.dbu = layout.dbu
    output.create_cell(top).copy_tree(top_cell)
    empty = [cell.name for cell in output.each_cell() if cell.is_empty() and cell.name not in black_boxes]
    if empty:
        fail(f"cells without layout: {' '.join(sorted(empty)[:10])}")
    kept = [cell.name for cell in output.each_cell() if cell.name != top and cell.name not in with_layout
            and not cell.name.startswith("VIA")]
    print(f"stream_gds: cells from their LEF view alone: {' '.join(sorted(kept))}")
    output.write(gds)
    print(f"stream_gds: wrote {gds}")


main()
