"""Streams a routed DEF to GDS with the kit's cell layouts, then checks the result."""

import argparse
import os
import re
import sys

import pya

sys.path.insert(0, os.path.join(os.environ["FLOW_HOME"], "util"))
from def2stream import merge_gds  # noqa: E402
from generate_klayout_tech import generate_klayout_tech  # noqa: E402

VIA_LAYERS = {"V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0)}
METAL_LAYERS = {f"M{level}": (10 * level, 0) for level in range(2, 10)}
CUT_LAYERS = {f"V{level}": (10 * level + 5, 0) for level in range(2, 9)}


def def_components(def_file):
    with open(def_file) as handle:
        match = re.search(r"^COMPONENTS (\d+) ;", handle.read(), re.M)
    if not match:
        raise SystemExit(f"{def_file}: no COMPONENTS section")
    return int(match.group(1))


def shape_count(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return 0
    count = 0
    shapes = cell.begin_shapes_rec(index)
    while not shapes.at_end():
        count += 1
        shapes.next()
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds-in", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top-layer", default="M9", help="highest metal the block may draw")
    parser.add_argument("--allow-empty", default="", help="regex of macros that have no layout")
    args = parser.parse_args()

    # The .lyt names its LEFs relative to the DEF's folder, where KLayout
    # looks for them. Written anywhere else, the GDS loses its vias and KLayout
    # only warns.
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    def_dir = os.path.dirname(os.path.abspath(args.def_file))
    tech_file = os.path.join(def_dir, args.design + ".lyt")
    generate_klayout_tech(os.path.join(kit, "KLayout", "asap7.lyt"), tech_file,
                          args.lef, def_dir, [], True)

    # KLayout takes the format from the name, so the partial file keeps .gds
    partial = os.path.splitext(args.out)[0] + ".part.gds"
    errors = merge_gds(pya, tech_file, "", args.def_file, args.design,
                       " ".join(args.gds_in), "", partial, args.allow_empty)
    if errors:
        raise SystemExit(f"streaming stopped with {errors} errors")
    os.replace(partial, args.out)

    # Checks
    layout = pya.Layout()
    layout.read(args.out)
    top = layout.cell(args.design)
    if top is None:
        raise SystemExit(f"{args.out} has no cell {args.design}")
    placed = sum(1 for inst in top.each_inst() if not inst.cell.name.startswith("VIA"))
    expected = def_components(args.def_file)
    failures = []
    if placed != expected:
        failures.append(f"{placed} cell instances, the DEF has {expected}")
    for name, layer in VIA_LAYERS.items():
        count = shape_count(layout, top, layer)
        print(f"{name}: {count} shapes")
        if count == 0:
            failures.append(f"no {name} shapes")
    top_level = int(args.top_layer[1:])
    upper = {name: layer for name, layer in METAL_LAYERS.items() if int(name[1:]) > top_level}
    upper.update({name: layer for name, layer in CUT_LAYERS.items() if int(name[1:]) >= top_level})
    for name, layer in upper.items():
        if shape_count(layout, top, layer):
            failures.append(f"shapes on {name}, above the top layer {args.top_layer}")
    if failures:
        raise SystemExit(f"{args.out}: " + "; ".join(failures))
    print(f"{args.out}: {placed} instances")


if __name__ == "__main__":
    main()
