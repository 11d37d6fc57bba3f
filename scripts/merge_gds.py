#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# merge_gds.py  Final GDS from the routed DEF and the cells' GDS
# ----------------------------------------------------------------------------
"""Usage: merge_gds.py DEF LYT OUT_GDS --lef LEF... --gds GDS... --black-box MACRO...

Runs in a Python that has the klayout module. Exits 1 when a cell has no
layout and is not a named black box.
"""

import pathlib
import sys

import klayout.db as db


def parse(arguments):
    if len(arguments) < 3:
        sys.exit(__doc__)
    positional, lists, key = [], {"--lef": [], "--gds": [], "--black-box": []}, None
    for word in arguments:
        if word in lists:
            key = word
        elif key:
            lists[key].append(word)
        else:
            positional.append(word)
    if len(positional) != 3 or not lists["--lef"] or not lists["--gds"]:
        sys.exit(__doc__)
    return positional, lists


def main(arguments):
    (def_path, lyt_path, out_path), lists = parse(arguments)

    # The kit's technology file gives the layer map and the database unit.
    technology = db.Technology()
    technology.load(str(pathlib.Path(lyt_path).resolve()))
    options = technology.load_layout_options

    # Cell layouts come from the kit's GDS. Each LEF macro takes the GDS cell
    # of its name, and only the black boxes keep their LEF abstract.
    cell_libraries = []
    for path in lists["--gds"]:
        library = db.Layout()
        library.read(path)
        cell_libraries.append(library)
    config = options.lefdef_config
    config.lef_files = [str(pathlib.Path(path).resolve()) for path in lists["--lef"]]
    config.read_lef_with_def = False
    config.macro_layouts = cell_libraries
    config.macro_resolution_mode = 0

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    # The macros have no layout in the kit. They stay empty cells, which
    # sign-off takes as black boxes with the pins of their LEF.
    black_boxes = set(lists["--black-box"])
    drawn = {cell.name for library in cell_libraries for cell in library.each_cell()}
    used = {layout.cell(index).name for index in top.called_cells()}
    missing = []
    for name in sorted(used):
        cell = layout.cell(name)
        if name in black_boxes:
            cell.clear()
        elif name not in drawn and not name.startswith("VIA") and cell.is_empty():
            missing.append(name)
    if missing:
        print(f"merge_gds: no layout for {', '.join(missing[:10])}")
        return 1
    unused = black_boxes - used
    if unused:
        print(f"merge_gds: black boxes {', '.join(sorted(unused))} are not in the design")
        return 1

    layout.write(out_path)
    print(f"merge_gds: wrote {out_path}, top cell {top.name}, {len(used)} cells, "
          f"black boxes {', '.join(sorted(black_boxes))}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
