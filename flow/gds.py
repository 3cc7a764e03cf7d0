"""GDS merge of a routed DEF with the cell layouts."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the cells' GDS into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--block-gds", nargs="*", default=[], help="layouts of hardened blocks, each named as its LEF macro")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with every LEF named by full path
    # The technology file's own LEF paths count from the DEF's folder, and a DEF read
    # from elsewhere would then lose its vias with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds: read {args.def_file}, top cell {top.name}")

    # Empty the cells that the LEF macros made
    # Their content comes from the cell layouts below. Via cells stay as the DEF made them.
    masters = set()
    for lef in args.lef:
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    masters.add(words[1])
    for cell in layout.each_cell():
        if cell.name in masters:
            cell.clear()

    # Read the cell layouts into the same cells
    for gds in args.gds:
        layout.read(gds)
        print(f"gds: merged {gds}")

    # Read each hardened block over its abstract
    # The block's layout holds the same kit cells, so a cell of the same name is replaced
    # rather than added to, which would draw it twice.
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in args.block_gds:
        layout.read(gds, block_options)
        print(f"gds: merged block {gds}")

    # Keep only what the top cell uses
    used = set(top.called_cells()) | {top.cell_index()}
    for cell_index in [cell.cell_index() for cell in layout.each_cell()]:
        if cell_index not in used:
            layout.delete_cell(cell_index)

    # Check for cells that are still empty
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout in the kit and stays an empty cell")
        else:
            missing.append(cell.name)
    if missing:
        print(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing))}")
        return 1

    # Write without the header's dates, so that the same layout always gives the same file
    save_options = db.SaveLayoutOptions()
    save_options.set_format_from_filename(args.out)
    save_options.gds2_write_timestamps = False
    layout.write(args.out, save_options)
    print(f"gds: {args.out} written, {len(used)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
