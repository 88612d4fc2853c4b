import argparse
import collections
import os
import re
import sys

import klayout.db as db

SECTIONS = ("NETS", "SPECIALNETS")


def read_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt)")
    parser.add_argument("--via-lef", required=True, help="technology LEF with the via definitions")
    parser.add_argument("--lef", nargs="*", default=[],
                        help="LEF files, given to the reader by absolute path")
    parser.add_argument("--gds", nargs="*", default=[], help="cell libraries to merge")
    parser.add_argument("--allow-empty", default="", help="cells that may stay empty")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--check-only", action="store_true",
                        help="check --out against the DEF without streaming")
    return parser.parse_args()


# STREAM
def stream(args, path):
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    # The reader resolves relative LEF paths from the DEF's folder, and without the technology
    # LEF it drops the routing vias with only a warning. The paths are made absolute here.
    if args.lef:
        options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]

    layout = db.Layout()
    layout.read(args.def_file, options)
    top_index = layout.cell(args.top).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for library in args.gds:
        layout.read(library)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(layout.cell(args.top))
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    merged.write(path, options)


# CHECKS
def via_layers(tech_path):
    with open(tech_path) as tech:
        text = tech.read()
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'(V\d+) : (\d+)/(\d+)'", text)}


def lef_vias(lef_path):
    with open(lef_path) as lef:
        return {match.group(1) for match in re.finditer(r"^VIA (\S+)", lef.read(), re.MULTILINE)}


def def_facts(def_path, known_vias):
    """Via references in the routing, and the masters of the components."""
    vias = set(known_vias)
    references = collections.Counter()
    masters = set()
    section = None
    with open(def_path) as stream_in:
        for line in stream_in:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1:
                section = None
                continue
            if section is None:
                if words[0] in SECTIONS or words[0] in ("VIAS", "COMPONENTS"):
                    section = words[0]
                continue
            if section == "VIAS":
                if words[0] == "-":
                    vias.add(words[1])
            elif section == "COMPONENTS":
                if words[0] == "-":
                    masters.add(words[2])
            else:
                for position, word in enumerate(words):
                    if word not in vias:
                        continue
                    # DO n BY m after a via places an array of it.
                    array = words[position + 1:position + 5]
                    if len(array) == 4 and array[0] == "DO" and array[2] == "BY":
                        references[word] += int(array[1]) * int(array[3])
                    else:
                        references[word] += 1
    return references, masters


def check(args, path):
    layers = via_layers(args.tech)
    references, masters = def_facts(args.def_file, lef_vias(args.via_lef))
    allow_empty = re.compile(args.allow_empty) if args.allow_empty else None

    layout = db.Layout()
    layout.read(path)
    top = layout.cell(args.top)
    errors = []
    if top is None:
        return [f"no cell {args.top}"], {}

    layer_index = {}
    for name, (layer, datatype) in layers.items():
        index = layout.find_layer(layer, datatype)
        if index is not None:
            layer_index[name] = index

    # Vias by instance of their cells, and cut shapes by layer
    placed = collections.Counter()
    cuts = collections.Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            placed[name[4:]] += instance.size()
    for name, index in layer_index.items():
        cuts[name] += top.shapes(index).size()
    for via, count in placed.items():
        cell = layout.cell("VIA_" + via)
        in_cell = {name: cell.shapes(index).size() for name, index in layer_index.items()}
        if sum(in_cell.values()) == 0:
            errors.append(f"via {via} has no cut shape")
        for name, size in in_cell.items():
            cuts[name] += size * count

    for via, count in sorted(references.items()):
        if placed[via] != count:
            errors.append(f"via {via}: {count} in the DEF, {placed[via]} in the GDS")
    if sum(cuts.values()) == 0:
        errors.append("no shape on any via layer")

    # Cells
    empty_allowed = []
    names = {cell.name for cell in layout.each_cell()}
    for master in sorted(masters - names):
        errors.append(f"cell {master} missing")
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.is_empty():
            if allow_empty is not None and allow_empty.match(cell.name):
                empty_allowed.append(cell.name)
            else:
                errors.append(f"cell {cell.name} is empty")
        if cell.parent_cells() == 0:
            errors.append(f"cell {cell.name} is not placed")

    facts = {
        "gds_bytes": os.path.getsize(path),
        "cells": sum(1 for _ in layout.each_cell()),
        "top_instances": top.child_instances(),
        "via_references": sum(references.values()),
        "via_placed": sum(placed.values()),
        "empty_allowed": " ".join(empty_allowed) or "none",
    }
    for name in sorted(cuts, key=lambda layer: int(layer[1:])):
        facts[f"cuts_{name}"] = cuts[name]
    return errors, facts


def main():
    args = read_args()
    path = args.out if args.check_only else args.out + ".part"
    try:
        if not args.check_only:
            stream(args, path)
        errors, facts = check(args, path)
    except Exception:
        if not args.check_only and os.path.exists(path):
            os.remove(path)
        raise

    with open(args.report, "w") as report:
        for key, value in facts.items():
            report.write(f"{key} {value}\n")
        for error in errors:
            report.write(f"FAIL {error}\n")
    for key, value in facts.items():
        print(f"{key} {value}")
    for error in errors:
        print(f"FAIL {error}", file=sys.stderr)
    if not args.check_only:
        if errors:
            os.remove(path)
        else:
            os.replace(path, args.out)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
