"""Stream a routed DEF to GDS, with every cell's and macro's layout taken from its own GDS."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    # klayout takes relative paths from the DEF's folder, so the build's own views go in absolute
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    # only the LEFs named here: the engine's folder also holds its abstracts, which define the
    # engine as a macro a second time
    config.read_lef_with_def = False
    config.map_file = os.path.abspath(args.map)
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    # cells come only from their GDS, never from LEF geometry (mode 1 would draw the LEF abstracts);
    # a cell without one must stop the stream
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")
    empty = []
    for index in top.each_child_cell():
        child = layout.cell(index)
        if child.is_empty():
            empty.append(child.name)
    if empty:
        sys.exit(f"gds: cells without layout: {' '.join(sorted(set(empty)))}")

    layout.write(args.out)
    print(f"gds: {args.out}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
