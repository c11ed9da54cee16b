#!/usr/bin/env python3
# Layout GDS from the routed DEF
"""Stream a routed DEF to GDS with the cells' and macros' own layout."""

import argparse
import os
import sys

import klayout.db as kdb

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METAL_LAYERS = (67, 68, 69, 70, 71, 72)


def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lyt", required=True, help="KLayout technology file, for the layer map")
    parser.add_argument("--lef", action="append", required=True, help="LEF file, technology first")
    parser.add_argument("--gds", action="append", required=True, help="GDS of cells and macros")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args()


def main():
    args = arguments()
    technology = kdb.Technology()
    technology.load(args.lyt)
    # The technology file's LEF paths count from the DEF's folder, and a DEF read
    # without them loses its vias with only a warning. Name the LEFs outright.
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    options.lefdef_config.read_lef_with_def = False

    print(f"gds merge: reading {args.def_file}", flush=True)
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top_cells = list(layout.each_top_cell())
    if len(top_cells) != 1:
        print(f"gds merge: FAIL, {len(top_cells)} top cells after reading the DEF")
        return 1
    top = layout.cell(top_cells[0])
    print(f"gds merge: top cell {top.name}, {layout.cells()} cells", flush=True)

    # clear the LEF views
    masters = []
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
            masters.append(cell.name)

    for gds in args.gds:
        print(f"gds merge: reading {gds}", flush=True)
        layout.read(gds)

    # cells left without layout
    empty = []
    for name in masters:
        cell = layout.cell(name)
        if cell is None or cell.is_empty():
            empty.append(name)
    if empty:
        print(f"gds merge: FAIL, no layout for {len(empty)} masters: {' '.join(sorted(empty)[:20])}")
        return 1

    # Copies the top's pin shapes to drawing metal, which the DEF reader puts on the pin
    # datatype alone. Wires from above would stop short of them otherwise.
    copied = 0
    for layer_number in METAL_LAYERS:
        source = layout.find_layer(layer_number, PIN_DATATYPE)
        if source is None:
            continue
        target = layout.layer(layer_number, DRAWING_DATATYPE)
        shapes = top.shapes(source)
        for shape in shapes.each(kdb.Shapes.SPolygons | kdb.Shapes.SBoxes | kdb.Shapes.SPaths):
            top.shapes(target).insert(shape)
            copied += 1
    print(f"gds merge: {copied} top-level pin shapes copied to datatype {DRAWING_DATATYPE}")

    # write the top and what it uses
    result = kdb.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(top.name)
    result_top.copy_tree(top)

    # write no time stamps, so that the same layout gives the same bytes
    options = kdb.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    result.write(args.out, options)
    print(f"gds merge: wrote {args.out}, {result.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
