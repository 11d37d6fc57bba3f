#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_mask_layers.py  Mask layers that differ between two GDS files
# ----------------------------------------------------------------------------
"""Usage: compare_mask_layers.py START.gds FINAL.gds LAYER_PROPERTIES OUT
                                [--keep M8 V8 M9 ...] [--bad OUT.gds]

Compares the two layouts cell by cell: each cell's own shapes on each layer,
and its instances. A layer differs when a cell's shapes on it differ, or when
an instance that differs (added, removed or moved) holds shapes on it. Every
layer below M1 (the layers that are not metal or via) must be the same, and
so must each layer named with --keep. The list of layers, each marked same or
differs, is written to OUT. Exits 1 when a kept layer differs, 2 when an input
can't be read.

--bad writes a copy of FINAL with its first top-level cell that holds active
area moved by one database unit, a layout on which the comparison must fail.
"""

import argparse
import hashlib
import re
import sys

import klayout.db as db

METAL = re.compile(r"^(M[1-9]|V[1-9])$")


def layer_names(path):
    names = {}
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"compare_mask_layers: cannot read {path}: {error}")
    for block in re.findall(r"<properties>.*?</properties>", text, re.S):
        name = re.search(r"<name>\s*\d+\s*/\s*\d+\s+(\S+)\s+(\S+)\s*</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)@\d+</source>", block)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = (name.group(1), name.group(2))
    if not names:
        raise SystemExit(f"compare_mask_layers: no layers in {path}")
    return names


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise SystemExit(f"compare_mask_layers: cannot read {path}: {error}")
    if layout.top_cells() == []:
        raise SystemExit(f"compare_mask_layers: {path} has no top cell")
    return layout


def digest(items):
    return hashlib.sha256("\n".join(sorted(items)).encode()).hexdigest()


def fingerprint(layout):
    """Per cell: a digest of its own shapes on each layer, and of its
    instances with their cells and placements."""
    layers = {index: (info.layer, info.datatype) for index, info in
              ((i, layout.get_info(i)) for i in layout.layer_indexes())}
    cells = {}
    for cell in layout.each_cell():
        shapes = {}
        for index, key in layers.items():
            items = [str(shape) for shape in cell.shapes(index).each()]
            if items:
                shapes[key] = digest(items)
        instances = [f"{layout.cell(inst.cell_index).name} {inst.trans} {inst.na} {inst.nb} {inst.a} {inst.b}"
                     for inst in cell.each_inst()]
        cells[cell.name] = {"shapes": shapes, "instances": sorted(instances)}
    return cells


def subtree_layers(layout, cell_name, memo):
    """Layers that a cell and everything below it hold shapes on."""
    if cell_name in memo:
        return memo[cell_name]
    cell = layout.cell(cell_name)
    found = set()
    if cell is not None:
        for index in layout.layer_indexes():
            if not cell.shapes(index).is_empty():
                info = layout.get_info(index)
                found.add((info.layer, info.datatype))
        for child in cell.each_child_cell():
            found |= subtree_layers(layout, layout.cell(child).name, memo)
    memo[cell_name] = found
    return found


def compare(start_path, final_path, names, keep, out_path):
    start, final = read(start_path), read(final_path)
    a, b = fingerprint(start), fingerprint(final)
    differ = {}
    memo_a, memo_b = {}, {}
    for cell in sorted(set(a) | set(b)):
        if cell not in a or cell not in b:
            layers = subtree_layers(final if cell in b else start, cell, memo_b if cell in b else memo_a)
            for key in layers:
                differ.setdefault(key, set()).add(f"cell {cell} only in one layout")
            continue
        for key in set(a[cell]["shapes"]) | set(b[cell]["shapes"]):
            if a[cell]["shapes"].get(key) != b[cell]["shapes"].get(key):
                differ.setdefault(key, set()).add(f"shapes of {cell}")
        if a[cell]["instances"] != b[cell]["instances"]:
            changed = set(a[cell]["instances"]) ^ set(b[cell]["instances"])
            for entry in changed:
                child = entry.split()[0]
                for key in subtree_layers(start, child, memo_a) | subtree_layers(final, child, memo_b):
                    differ.setdefault(key, set()).add(f"instances of {child} in {cell}")
    present = set()
    for layout in (start, final):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            present.add((info.layer, info.datatype))
    lines, failures = [], []
    for key in sorted(present):
        layer, purpose = names.get(key, (f"{key[0]}/{key[1]}", "unnamed"))
        kind = "metal" if METAL.match(layer) else "base"
        kept = kind == "base" or layer in keep
        status = "differs" if key in differ else "same"
        lines.append(f"{key[0]:>4}/{key[1]:<4} {layer:<10} {purpose:<10} {kind:<6} "
                     f"{'kept ' if kept else 'free '} {status}")
        if kept and status == "differs":
            failures.append(f"{layer} {purpose} ({key[0]}/{key[1]}): {'; '.join(sorted(differ[key])[:3])}")
    differing = sorted({names.get(k, (f'{k[0]}/{k[1]}', ''))[0] for k in present if k in differ})
    verdict = "FAIL" if failures else "PASS"
    summary = (f"mask_layers: {verdict} {len(present)} layers compared, {len(differing)} mask layers differ "
               f"({', '.join(differing) or 'none'}); every layer below M1 and {', '.join(keep) or 'no other'} kept")
    header = [f"# Mask layers of {final_path} against {start_path}",
              "# Generated by scripts/compare_mask_layers.py; do not edit.",
              "# kept: must be the same; free: may differ in a metal-only change.",
              "# gds       layer      purpose    kind   rule   status"]
    with open(out_path, "w") as out:
        out.write("\n".join(header + lines + [summary]) + "\n")
    print(summary)
    for failure in failures[:10]:
        print(f"mask_layers: {failure}")
    return 1 if failures else 0


def write_bad(final_path, out_path):
    """A copy with the first standard cell instance, one that holds active
    area, moved by one database unit."""
    layout = read(final_path)
    top = layout.top_cells()[0]
    active = layout.find_layer(11, 0)
    if active is None:
        raise SystemExit("compare_mask_layers: the layout has no active layer 11/0")
    memo = {}
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if (11, 0) in subtree_layers(layout, name, memo):
            inst.transform(db.Trans(1, 0))
            break
    else:
        raise SystemExit("compare_mask_layers: the top cell has no instance with active area")
    layout.write(out_path)
    print(f"compare_mask_layers: wrote {out_path} with {name} moved by one database unit")


def main():
    parser = argparse.ArgumentParser(description="Mask layers that differ between two GDS files")
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("properties")
    parser.add_argument("out")
    parser.add_argument("--keep", nargs="*", default=[])
    parser.add_argument("--bad")
    args = parser.parse_args()
    if args.bad:
        write_bad(args.final, args.bad)
        return 0
    return compare(args.start, args.final, layer_names(args.properties), args.keep, args.out)


if __name__ == "__main__":
    sys.exit(main())
