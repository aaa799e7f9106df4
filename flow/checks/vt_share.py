#!/usr/bin/env python3
"""Share of SLVT cells in a netlist or DEF, against the specification's limit."""

import argparse
import collections
import re
import sys

CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLAVOUR = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)


def kit_cell(name):
    match = CELL.match(name)
    if match and not match.group(1).startswith(PHYSICAL):
        return FLAVOUR[match.group(2)]
    return None


def count_def(text):
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        raise SystemExit("no COMPONENTS section")
    counts = collections.Counter()
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", text[start:end], re.M):
        flavour = kit_cell(master)
        if flavour:
            counts[flavour] += 1
    return counts


def count_verilog(text):
    """Totals of the top module, with every instance of a submodule counted."""
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\\\S+|\w+)(.*?)^\s*endmodule", text, re.M | re.S):
        name = match.group(1).lstrip("\\")
        cells = collections.Counter()
        children = collections.Counter()
        for kind, _ in INSTANCE.findall(match.group(2)):
            kind = kind.strip().lstrip("\\")
            flavour = kit_cell(kind)
            if flavour:
                cells[flavour] += 1
            elif kind not in ("module", "input", "output", "wire", "assign", "inout", "reg"):
                children[kind] += 1
        modules[name] = (cells, children)
    used = {child for _, children in modules.values() for child in children}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise SystemExit(f"expected one top module, found {tops}")

    def total(name):
        cells, children = modules[name]
        result = collections.Counter(cells)
        for child, number in children.items():
            if child not in modules:
                raise SystemExit(f"module {child} is instantiated in {name} but not defined")
            for flavour, value in total(child).items():
                result[flavour] += number * value
        return result

    return total(tops[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="gate-level Verilog or DEF")
    parser.add_argument("--max-pct", type=float, default=35.0)
    args = parser.parse_args()

    text = open(args.design).read()
    counts = count_def(text) if args.design.endswith(".def") else count_verilog(text)
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL vt_share: no kit cells found in {args.design}")
        return 1
    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        if counts[flavour]:
            print(f"{flavour:5} {counts[flavour]:8d} {100.0 * counts[flavour] / total:6.1f}%")
    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= args.max_pct else "FAIL"
    print(f"{verdict} vt_share: SLVT {share:.1f}% of {total} cells, limit {args.max_pct:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
