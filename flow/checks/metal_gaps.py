#!/usr/bin/env python3
"""Gaps between metal edges on M1 to M3 of a GDS, measured whatever the edges' length.

The flow's KLayout deck for ASAP7, which sign-off's drc check runs, counts
rules M1.S.1, M2.S.1 and M3.S.1 (18 nm between two edges) only where neither
polygon of a gap has an edge of 36 nm or less. A line end or a via's landing
pad is 18 nm wide, so a gap at one is never counted there, nor under rules
S.2 to S.5, whose filters leave it out as well. This check measures every gap
on those layers against the 18 nm of rule S.1, Euclidean, with no filter on
the edges' lengths, over the whole die (no windows). Each gap under 18 nm is
a marker; any marker fails the check.

    metal_gaps.py GDS --top CELL [--report FILE]
    metal_gaps.py --selftest WORK   runs the check on the bad input that
                                    tests/cases/metal_gaps_case.py writes,
                                    and passes only if the check finds
                                    exactly the gaps planted there
"""

import argparse
import os
import subprocess
import sys

import pya

# Layer, GDS layer and datatype (the kit's layer map: drawing is datatype 0),
# and the least gap of rule S.1 in nm
RULES = (("M1", 19, 0, 18), ("M2", 20, 0, 18), ("M3", 30, 0, 18))
PLACES = 20


def measure(gds, top_name):
    layout = pya.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        raise SystemExit(f"metal_gaps: {gds} has no cell {top_name}")
    dbu = layout.dbu
    results = []
    for name, layer, datatype, gap_nm in RULES:
        index = layout.find_layer(layer, datatype)
        if index is None:
            raise SystemExit(f"metal_gaps: {gds} has no layer {name} ({layer}/{datatype})")
        region = pya.Region(top.begin_shapes_rec(index))
        region.merge()
        if region.is_empty():
            raise SystemExit(f"metal_gaps: layer {name} of {top_name} is empty")
        distance = int(round(gap_nm * 1e-3 / dbu))
        pairs = region.space_check(distance, False, pya.Metrics.Euclidian)
        # One marker a place: the edge pairs of one gap (two at a corner) are
        # merged, and each place keeps its least distance
        places = pairs.polygons(1)
        places.merge()
        markers = []
        for place in places.each():
            box = place.bbox()
            least = min(pair.distance() for pair in pairs.each() if pair.bbox().overlaps(box))
            centre = box.center()
            markers.append((least * dbu * 1e3, centre.x * dbu, centre.y * dbu))
        markers.sort()
        results.append((name, gap_nm, region.count(), markers))
    return results


def report(results, gds, top_name, out):
    lines = [f"metal gaps in {gds} (cell {top_name}), every edge, Euclidean, whole die"]
    total = 0
    for name, gap_nm, polygons, markers in results:
        total += len(markers)
        worst = f", least {markers[0][0]:.1f} nm" if markers else ""
        lines.append(f"{name}.S.1 at {gap_nm} nm: {len(markers)} markers among {polygons} polygons{worst}")
        for distance, x, y in markers[:PLACES]:
            lines.append(f"    {distance:5.1f} nm at ({x:.3f}, {y:.3f}) um")
        if len(markers) > PLACES:
            lines.append(f"    and {len(markers) - PLACES} more")
    lines.append(("PASS" if total == 0 else "FAIL") + f" metal_gaps: {total} markers")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if out:
        with open(out, "w") as handle:
            handle.write(text)
    return total


def selftest(work):
    os.makedirs(work, exist_ok=True)
    case = os.path.join(work, "metal_gaps_case.gds")
    here = os.path.dirname(os.path.abspath(__file__))
    generator = os.path.join(here, "..", "..", "tests", "cases", "metal_gaps_case.py")
    planted = subprocess.run([sys.executable, generator, case], check=True, capture_output=True, text=True)
    expected = {}
    for line in planted.stdout.splitlines():
        layer, count = line.split()
        expected[layer] = int(count)
    results = measure(case, "metal_gaps_case")
    total = report(results, case, "metal_gaps_case", None)
    found = {name: len(markers) for name, _, _, markers in results}
    if total == 0 or found != expected:
        print(f"SELFTEST FAIL metal_gaps: planted {expected}, found {found}")
        return 1
    print(f"SELFTEST PASS metal_gaps: the check fails on the bad input and finds the planted gaps {found}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--top")
    parser.add_argument("--report")
    parser.add_argument("--selftest", metavar="WORK")
    args = parser.parse_args()
    if args.selftest:
        return selftest(args.selftest)
    if not args.gds or not args.top:
        parser.error("a GDS and --top are needed")
    if not os.path.exists(args.gds):
        raise SystemExit(f"metal_gaps: no file {args.gds}")
    return 1 if report(measure(args.gds, args.top), args.gds, args.top, args.report) else 0


if __name__ == "__main__":
    sys.exit(main())
