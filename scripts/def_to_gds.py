import argparse
import sys

import klayout.db as db


def read_views(path):
    views = {}
    with open(path) as source:
        for line in source:
            key, value = line.split(maxsplit=1)
            views.setdefault(key, []).append(value.strip())
    return views


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' and macros' own layouts.")
    parser.add_argument("--inputs", required=True, help="views listed by the routing stage")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    views = read_views(args.inputs)

    # LEF paths are given whole, because the technology file would look for them beside the DEF
    technology = db.Technology()
    technology.load(views["lyt"][0])
    options = technology.load_layout_options
    options.lefdef_config.map_file = views["map"][0]
    options.lefdef_config.lef_files = views["lef"]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(views["top"][0])
    if top is None:
        sys.exit(f"no cell {views['top'][0]} in {args.def_file}")

    # The cells and macros come in as LEF abstracts. Their contents are cleared and taken from the
    # kit's GDS instead, and the vias that the DEF made stay.
    abstracts = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()
                 and not cell.name.startswith("VIA")}
    for cell in layout.each_cell():
        if cell.name in abstracts:
            cell.clear()
    for gds in views["gds"]:
        layout.read(gds)

    # Layers with no GDS number (outlines, blockages) are not written.
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.layer < 0:
            layout.delete_layer(index)

    empty = sorted(name for name in abstracts if layout.cell(name).is_empty())
    if empty:
        sys.exit(f"{len(empty)} cells have no layout in the GDS files, first {empty[:5]}")

    orphans = [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    for cell in orphans:
        cell.prune_cell()

    # The library and cell records get no write time, so the same layout gives the same file.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"wrote {args.out}: {layout.cells()} cells, top {top.name}")


if __name__ == "__main__":
    main()
