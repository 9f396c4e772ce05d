"""Stream a routed DEF to GDS: cells take their layout from the kit's and the partitions' GDS."""
import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells, read in this order")
    parser.add_argument("--allow-empty", action="append", default=[],
                        help="pattern of cells that have no layout of their own (abstract memories)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.tech] + args.lef + args.gds:
        if not os.path.isfile(path):
            sys.exit(f"gds_merge: missing input {path}")

    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if top is None:
        sys.exit("gds_merge: the DEF gave no single top cell")

    # every LEF macro that is placed takes its layout from the GDS files, or stays empty where allowed
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macros.add(words[1])
    in_gds = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        in_gds.update(cell.name for cell in library.each_cell())

    placed = set(layout.cell(index).name for index in top.called_cells()) & macros
    allowed = set(name for name in placed if any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty))
    missing = sorted(placed - in_gds - allowed)
    if missing:
        sys.exit(f"gds_merge: no layout for {len(missing)} cells: {' '.join(missing[:20])}")
    for name in placed:
        layout.cell(name).clear()
    for path in args.gds:
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        layout.read(path, options)
    for name in sorted(allowed - in_gds):
        print(f"gds_merge: {name} stays empty, as allowed")

    # library cells that nothing places
    for cell in list(layout.top_cells()):
        if cell.name != top.name:
            layout.prune_cell(cell.cell_index(), -1)

    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != top.name:
        sys.exit(f"gds_merge: {len(tops)} top cells after the merge: {' '.join(cell.name for cell in tops[:10])}")

    layout.write(args.out)
    print(f"gds_merge: wrote {args.out}, top {top.name}, {len(placed)} kinds of cell filled from {len(args.gds)} files")


if __name__ == "__main__":
    main()
