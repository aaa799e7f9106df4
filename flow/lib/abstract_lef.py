#!/usr/bin/env python3
"""Obstructions of a block abstract whose die is not a rectangle."""

import argparse
import decimal
import os
import sys
import tempfile


class LefError(Exception):
    pass


# Regions
#
# A region is a list of horizontal slabs (y0, y1, spans), each span an
# (x0, x1) pair, in database units. Slabs do not overlap and spans are sorted
# and disjoint.

def merge_spans(spans):
    merged = []
    for x0, x1 in sorted(spans):
        if x1 <= x0:
            continue
        if merged and x0 <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], x1))
        else:
            merged.append((x0, x1))
    return merged


def region_of(rects):
    rects = [rect for rect in rects if rect[2] > rect[0] and rect[3] > rect[1]]
    levels = sorted({y for rect in rects for y in (rect[1], rect[3])})
    slabs = []
    for y0, y1 in zip(levels, levels[1:]):
        spans = merge_spans((rect[0], rect[2]) for rect in rects if rect[1] <= y0 and rect[3] >= y1)
        if spans:
            slabs.append((y0, y1, spans))
    return slabs


def spans_at(region, y0, y1):
    for low, high, spans in region:
        if low <= y0 and high >= y1:
            return spans
    return []


def combine(first, second, keep):
    levels = sorted({y for slab in first + second for y in slab[:2]})
    slabs = []
    for y0, y1 in zip(levels, levels[1:]):
        left = spans_at(first, y0, y1)
        right = spans_at(second, y0, y1)
        edges = sorted({x for span in left + right for x in span})
        kept = []
        for x0, x1 in zip(edges, edges[1:]):
            middle = (x0 + x1) / 2
            inside_left = any(a < middle < b for a, b in left)
            inside_right = any(a < middle < b for a, b in right)
            if keep(inside_left, inside_right):
                kept.append((x0, x1))
        kept = merge_spans(kept)
        if kept:
            slabs.append((y0, y1, kept))
    return slabs


def union(first, second):
    return combine(first, second, lambda a, b: a or b)


def intersection(first, second):
    return combine(first, second, lambda a, b: a and b)


def difference(first, second):
    return combine(first, second, lambda a, b: a and not b)


def area(region):
    return sum((y1 - y0) * sum(x1 - x0 for x0, x1 in spans) for y0, y1, spans in region)


def rects_of(region):
    """Rectangles of a region, with slabs of equal spans joined upwards."""
    rects = []
    open_rects = {}
    previous_top = None
    for y0, y1, spans in region:
        if previous_top != y0:
            rects.extend(open_rects.values())
            open_rects = {}
        still_open = {}
        for span in spans:
            if span in open_rects:
                x0, low, x1, _ = open_rects.pop(span)
                still_open[span] = (x0, low, x1, y1)
            else:
                still_open[span] = (span[0], y0, span[1], y1)
        rects.extend(open_rects.values())
        open_rects = still_open
        previous_top = y1
    rects.extend(open_rects.values())
    return sorted(rects, key=lambda rect: (rect[1], rect[0]))


def polygon_region(points):
    """Region inside a rectilinear polygon, given as x y pairs in order."""
    if len(points) > 1 and points[0] == points[-1]:
        points = points[:-1]
    if len(points) < 4:
        raise LefError(f"the die outline has {len(points)} corners")
    edges = []
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        if x0 != x1 and y0 != y1:
            raise LefError(f"the die outline is not rectilinear at ({x0}, {y0}) to ({x1}, {y1})")
        if x0 == x1 and y0 != y1:
            edges.append((x0, min(y0, y1), max(y0, y1)))
    levels = sorted({y for _, y in points})
    slabs = []
    for y0, y1 in zip(levels, levels[1:]):
        crossings = sorted(x for x, low, high in edges if low <= y0 and high >= y1)
        if len(crossings) % 2:
            raise LefError("the die outline does not close")
        spans = merge_spans(zip(crossings[0::2], crossings[1::2]))
        if spans:
            slabs.append((y0, y1, spans))
    return slabs


# LEF
#
# We read exactly the statements that write_abstract_lef writes, and stop on
# any other line rather than pass it through unchecked.

class Lef:
    def __init__(self, path):
        self.path = path
        self.lines = []
        self.units = None
        self.macro = None
        self.size = None
        self.pins = {}          # name -> [(layer, rect)]
        self.pin_uses = {}
        self.obstructions = []  # (layer, rect)
        self.obs_lines = None   # first and last line of the OBS section


def to_units(text, units, where):
    try:
        value = decimal.Decimal(text) * units
    except decimal.InvalidOperation:
        raise LefError(f"{where}: {text!r} is not a number") from None
    if value != value.to_integral_value():
        raise LefError(f"{where}: {text} is off the {units} per um grid")
    return int(value)


def read_lef(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise LefError(f"{path}: {error}") from None
    lef = Lef(path)
    lef.lines = text.split("\n")
    state = "top"
    pin = None
    layer = None
    ended = False
    for number, line in enumerate(lef.lines, 1):
        words = line.split()
        where = f"{path}:{number}"
        if not words:
            continue
        if ended:
            raise LefError(f"{where}: text after END LIBRARY")
        head = words[0]
        closed = words[-1] == ";"

        def expect(count):
            if len(words) != count or not closed:
                raise LefError(f"{where}: cannot parse {line.strip()!r}")

        def rect():
            expect(6)
            if layer is None:
                raise LefError(f"{where}: RECT before any LAYER")
            x0, y0, x1, y1 = (to_units(word, lef.units, where) for word in words[1:5])
            if x1 <= x0 or y1 <= y0:
                raise LefError(f"{where}: empty or inverted RECT")
            return (x0, y0, x1, y1)

        if state == "top":
            if head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                expect(3)
            elif words == ["UNITS"]:
                state = "units"
            elif head == "MACRO" and len(words) == 2:
                if lef.macro is not None:
                    raise LefError(f"{where}: a second MACRO")
                if lef.units is None:
                    raise LefError(f"{where}: MACRO before UNITS")
                lef.macro = words[1]
                state = "macro"
            elif words == ["END", "LIBRARY"]:
                ended = True
            else:
                raise LefError(f"{where}: cannot parse {line.strip()!r}")
        elif state == "units":
            if head == "DATABASE":
                expect(4)
                if words[1] != "MICRONS" or not words[2].isdigit():
                    raise LefError(f"{where}: cannot parse {line.strip()!r}")
                lef.units = int(words[2])
            elif words == ["END", "UNITS"]:
                state = "top"
            else:
                raise LefError(f"{where}: cannot parse {line.strip()!r}")
        elif state == "macro":
            if head in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                if not closed:
                    raise LefError(f"{where}: cannot parse {line.strip()!r}")
                if head == "ORIGIN" and words[1:3] != ["0", "0"]:
                    raise LefError(f"{where}: an ORIGIN other than 0 0")
            elif head == "SIZE":
                expect(5)
                if words[2] != "BY":
                    raise LefError(f"{where}: cannot parse {line.strip()!r}")
                lef.size = (to_units(words[1], lef.units, where), to_units(words[3], lef.units, where))
            elif head == "PIN" and len(words) == 2:
                pin = words[1]
                if pin in lef.pins:
                    raise LefError(f"{where}: pin {pin} given twice")
                lef.pins[pin] = []
                state = "pin"
            elif words == ["OBS"]:
                if lef.obs_lines is not None:
                    raise LefError(f"{where}: a second OBS section")
                lef.obs_lines = [number, None]
                layer = None
                state = "obs"
            elif words == ["END", lef.macro]:
                state = "top"
            else:
                raise LefError(f"{where}: cannot parse {line.strip()!r}")
        elif state == "pin":
            if head in ("DIRECTION", "SHAPE"):
                expect(3)
            elif head == "USE":
                expect(3)
                lef.pin_uses[pin] = words[1]
            elif words == ["PORT"]:
                layer = None
                state = "port"
            elif words == ["END", pin]:
                state = "macro"
            else:
                raise LefError(f"{where}: cannot parse {line.strip()!r}")
        elif state in ("port", "obs"):
            if head == "LAYER":
                expect(3)
                layer = words[1]
            elif head == "RECT":
                shape = (layer, rect())
                if state == "port":
                    lef.pins[pin].append(shape)
                else:
                    lef.obstructions.append(shape)
            elif words == ["END"]:
                if state == "port":
                    state = "pin"
                else:
                    lef.obs_lines[1] = number
                    state = "macro"
            else:
                raise LefError(f"{where}: cannot parse {line.strip()!r}")
    if not ended:
        raise LefError(f"{path}: no END LIBRARY, the file is cut short")
    if lef.macro is None or lef.size is None:
        raise LefError(f"{path}: no MACRO with a SIZE")
    if lef.obs_lines is None:
        raise LefError(f"{path}: macro {lef.macro} has no OBS section")
    empty = [name for name, shapes in lef.pins.items() if not shapes]
    if empty:
        raise LefError(f"{path}: pin {empty[0]} has no shape ({len(empty)} such pins)")
    return lef


def layer_shapes(shapes):
    found = {}
    for layer, rect in shapes:
        found.setdefault(layer, []).append(rect)
    return found


def pin_shapes(lef):
    return layer_shapes(shape for shapes in lef.pins.values() for shape in shapes)


def microns(value, units):
    text = format(decimal.Decimal(value) / units, "f")
    return text.rstrip("0").rstrip(".") if "." in text else text


# Reference of the check: the die outline from the database, the layers to
# be covered over it, and the real shapes on the layers above those

def write_reference(path, macro, units, die, cover, open_layers, shapes):
    with open(path, "w") as handle:
        handle.write(f"# {macro} abstract reference, written by flow/lib/abstract_lef.py from the final\n")
        handle.write("# database: die outline, covered layers, open layers and their real shapes, in DBU\n")
        handle.write(f"units {units}\n")
        handle.write("die " + " ".join(str(value) for point in die for value in point) + "\n")
        handle.write("cover " + " ".join(cover) + "\n")
        handle.write("open " + " ".join(open_layers) + "\n")
        for layer in open_layers:
            for rect in shapes.get(layer, []):
                handle.write(f"shape {layer} " + " ".join(str(value) for value in rect) + "\n")


def read_reference(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except (OSError, UnicodeDecodeError) as error:
        raise LefError(f"{path}: {error}") from None
    reference = {"shapes": {}}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0] == "#":
            continue
        try:
            if words[0] == "units" and len(words) == 2:
                reference["units"] = int(words[1])
            elif words[0] == "die" and len(words) % 2 == 1:
                values = [int(word) for word in words[1:]]
                reference["die"] = list(zip(values[0::2], values[1::2]))
            elif words[0] in ("cover", "open"):
                reference[words[0]] = words[1:]
            elif words[0] == "shape" and len(words) == 6:
                reference["shapes"].setdefault(words[1], []).append(tuple(int(word) for word in words[2:]))
            else:
                raise ValueError
        except ValueError:
            raise LefError(f"{path}:{number}: cannot parse {line.strip()!r}") from None
    for key in ("units", "die", "cover", "open"):
        if key not in reference:
            raise LefError(f"{path}: no {key} line")
    return reference


def parse_die(text):
    values = [int(word) for word in text.split()]
    if len(values) % 2:
        raise LefError("the die outline has an odd number of coordinates")
    return list(zip(values[0::2], values[1::2]))


# Rewrite: the covered layers get the die outline, the open layers their real
# shapes inside it less the pins

def rewrite(bloated_path, exact_path, out_path, reference_path, die, units, cover, open_layers):
    bloated = read_lef(bloated_path)
    exact = read_lef(exact_path)
    for lef in (bloated, exact):
        if lef.units != units:
            raise LefError(f"{lef.path}: {lef.units} DBU per um where the database has {units}")
    if exact.macro != bloated.macro or exact.pins != bloated.pins or exact.size != bloated.size:
        raise LefError(f"{exact_path} and {bloated_path} differ outside their obstructions")

    outline = polygon_region(die)
    box = (min(x for x, _ in die), min(y for _, y in die), max(x for x, _ in die), max(y for _, y in die))
    if box[:2] != (0, 0) or box[2:] != bloated.size:
        raise LefError(f"the die box {box} is not the LEF's SIZE {bloated.size}")

    blanket = layer_shapes(bloated.obstructions)
    real = layer_shapes(exact.obstructions)
    pins = pin_shapes(bloated)
    unknown = sorted((set(blanket) | set(real)) - set(cover) - set(open_layers))
    if unknown:
        raise LefError(f"obstructions on {', '.join(unknown)}, which is neither covered nor open")

    kept = {}
    section = ["  OBS"]
    for layer in cover + open_layers:
        if layer in cover:
            rects = rects_of(outline)
        else:
            kept[layer] = rects_of(intersection(region_of(real.get(layer, [])), outline))
            rects = rects_of(difference(region_of(kept[layer]), region_of(pins.get(layer, []))))
        if not rects:
            continue
        section.append(f"    LAYER {layer} ;")
        for rect in rects:
            section.append("     RECT  " + " ".join(microns(value, units) for value in rect) + " ;")
    section.append("  END")

    first, last = bloated.obs_lines
    lines = bloated.lines[:first - 1] + section + bloated.lines[last:]
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines))
    write_reference(reference_path, bloated.macro, units, die, cover, open_layers, kept)

    written = read_lef(out_path)
    if written.pins != bloated.pins:
        raise LefError(f"{out_path}: the pins differ from {bloated_path}")
    return written


# Check

def check(lef_path, reference_path):
    """Faults of an abstract against its reference, and one line a layer."""
    lef = read_lef(lef_path)
    reference = read_reference(reference_path)
    units = reference["units"]
    if lef.units != units:
        raise LefError(f"{lef_path}: {lef.units} DBU per um where the reference has {units}")
    outline = polygon_region(reference["die"])
    xs = [x for x, _ in reference["die"]]
    ys = [y for _, y in reference["die"]]
    faults = []
    lines = []
    if lef.size != (max(xs), max(ys)) or (min(xs), min(ys)) != (0, 0):
        faults.append(f"SIZE {lef.size} is not the die box")

    def square(value):
        return f"{value / units / units:.3f} um2"

    obstructions = layer_shapes(lef.obstructions)
    pins = pin_shapes(lef)
    unknown = sorted(set(obstructions) - set(reference["cover"]) - set(reference["open"]))
    for layer in unknown:
        faults.append(f"{layer}: obstructed, and neither covered nor open")
    for layer in sorted(set(obstructions) | set(pins)):
        for kind, shapes in (("obstruction", obstructions), ("pin", pins)):
            stray = area(difference(region_of(shapes.get(layer, [])), outline))
            if stray:
                faults.append(f"{layer}: {kind} shapes cover {square(stray)} outside the die outline")

    for layer in reference["cover"]:
        missing = area(difference(outline, region_of(obstructions.get(layer, []))))
        if missing:
            faults.append(f"{layer}: {square(missing)} of the die outline is not obstructed")
        lines.append(f"{layer}: {len(obstructions.get(layer, []))} obstruction rectangles over the die outline")

    for layer in reference["open"]:
        real = region_of(reference["shapes"].get(layer, []))
        shapes = region_of(obstructions.get(layer, []))
        extra = area(difference(shapes, real))
        if extra:
            faults.append(f"{layer}: obstructions cover {square(extra)} where the block has no shape")
        bare = area(difference(real, union(shapes, region_of(pins.get(layer, [])))))
        if bare:
            faults.append(f"{layer}: {square(bare)} of the block's shapes is neither pin nor obstruction")
        lines.append(f"{layer}: {len(obstructions.get(layer, []))} obstruction rectangles, "
                     f"{len(pins.get(layer, []))} pin rectangles, {square(area(real))} of real shapes")
    return lef, faults, lines


def check_file(lef_path, reference_path):
    try:
        lef, faults, lines = check(lef_path, reference_path)
    except LefError as error:
        print(f"FAIL {error}")
        return False
    if faults:
        print(f"FAIL {lef_path}: {len(faults)} fault{'s' if len(faults) > 1 else ''}")
        for fault in faults[:12]:
            print(f"     {fault}")
        if len(faults) > 12:
            print(f"     and {len(faults) - 12} more")
        return False
    print(f"PASS {lef_path}: {lef.macro}, {len(lef.pins)} pins, notch and outside free on every layer")
    for line in lines:
        print(f"     {line}")
    return True


# Self-test: the good abstract must pass and each spoilt copy must fail

def spoilt_copies(lef, reference):
    lines = lef.lines
    first, last = lef.obs_lines
    units = reference["units"]
    xs = [x for x, _ in reference["die"]]
    ys = [y for _, y in reference["die"]]
    box = (min(xs), min(ys), max(xs), max(ys))
    notch = rects_of(difference(region_of([box]), polygon_region(reference["die"])))
    if not notch:
        raise LefError("the self-test needs a die outline with a notch")

    def rect_line(rect):
        return "     RECT  " + " ".join(microns(value, units) for value in rect) + " ;"

    def after_layer(layer, added):
        for number in range(first, last):
            if lines[number - 1].split() == ["LAYER", layer, ";"]:
                return lines[:number] + added + lines[number:]
        raise LefError(f"the self-test needs an obstruction on {layer}")

    def obs_rects(layer):
        numbers = []
        current = None
        for number in range(first, last):
            words = lines[number - 1].split()
            if words[:1] == ["LAYER"]:
                current = words[1]
            elif words[:1] == ["RECT"] and current == layer:
                numbers.append(number)
        if not numbers:
            raise LefError(f"the self-test needs an obstruction on {layer}")
        return numbers

    upper = reference["cover"][-1]
    pin_layer = next(layer for shapes in lef.pins.values() for layer, _ in shapes)
    strap_layer = next((layer for layer in reference["open"] if reference["shapes"].get(layer)), None)
    if strap_layer is None:
        raise LefError("the self-test needs an open layer with real shapes")
    every_layer = []
    for number, line in enumerate(lines, 1):
        every_layer.append(line)
        if first < number < last and line.split()[:1] == ["LAYER"]:
            every_layer.append(rect_line(notch[0]))
    dropped_cover = obs_rects(upper)[0]
    dropped_strap = obs_rects(strap_layer)[0]
    pin_line = next(number for number, line in enumerate(lines, 1) if line.split()[:1] == ["RECT"])
    moved_pin = list(lines)
    moved_pin[pin_line - 1] = rect_line((notch[0][0] + units, notch[0][1] + units,
                                         notch[0][0] + 2 * units, notch[0][1] + 2 * units))
    garbled = list(lines)
    garbled[dropped_cover - 1] = "     POLYGON  0 0 1 0 1 1 0 1 ;"
    return {
        f"the notch obstructed on {pin_layer}": after_layer(pin_layer, [rect_line(notch[0])]),
        "the notch obstructed on every obstructed layer": every_layer,
        f"the notch obstructed on {strap_layer}": after_layer(strap_layer, [rect_line(notch[0])]),
        f"one rectangle of the outline left out on {upper}": lines[:dropped_cover - 1] + lines[dropped_cover:],
        f"a blanket over the outline on {strap_layer}":
            after_layer(strap_layer, [rect_line(rect) for rect in rects_of(polygon_region(reference["die"]))]),
        f"one real shape left out on {strap_layer}": lines[:dropped_strap - 1] + lines[dropped_strap:],
        "a pin moved into the notch": moved_pin,
        "an obstruction given as a POLYGON": garbled,
        "the file cut short": lines[:last],
        "an empty file": [],
    }


def selftest(lef_path, reference_path, bad_paths):
    print("good abstract:")
    if not check_file(lef_path, reference_path):
        return False
    lef = read_lef(lef_path)
    reference = read_reference(reference_path)
    passed = True
    for path in bad_paths:
        print(f"{path}:")
        if check_file(path, reference_path):
            print(f"SELFTEST FAIL: the check passed on {path}")
            passed = False
    with tempfile.TemporaryDirectory() as folder:
        for label, lines in spoilt_copies(lef, reference).items():
            copy = os.path.join(folder, os.path.basename(lef_path))
            with open(copy, "w") as handle:
                handle.write("\n".join(lines))
            print(f"{label}:")
            if check_file(copy, reference_path):
                print(f"SELFTEST FAIL: the check passed on a copy with {label}")
                passed = False
    print("SELFTEST PASS" if passed else "SELFTEST FAIL")
    return passed


# Figures for the read-back in OpenROAD: size in DBU, pins, pin rectangles
# and obstruction rectangles by layer, as Tcl list pairs

def summary(lef_path):
    lef = read_lef(lef_path)
    pairs = [("width", lef.size[0]), ("height", lef.size[1]), ("pins", len(lef.pins)),
             ("pin_rects", sum(len(shapes) for shapes in lef.pins.values()))]
    pairs += [(f"obs:{layer}", len(rects)) for layer, rects in layer_shapes(lef.obstructions).items()]
    print(" ".join(f"{key} {value}" for key, value in pairs))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("rewrite", help="the abstract with obstructions over the die outline only")
    write.add_argument("bloated", help="write_abstract_lef -bloat_occupied_layers output")
    write.add_argument("exact", help="write_abstract_lef -bloat_factor 0 output")
    write.add_argument("out")
    write.add_argument("reference")
    write.add_argument("--die", required=True, help="die outline corners, x y pairs in DBU")
    write.add_argument("--units", type=int, required=True, help="DBU per um")
    write.add_argument("--cover", nargs="+", required=True, help="layers obstructed over the outline")
    write.add_argument("--open", nargs="+", required=True, help="layers that keep their real shapes")
    test = commands.add_parser("check", help="an abstract against its reference")
    test.add_argument("lef")
    test.add_argument("reference")
    spoil = commands.add_parser("selftest", help="the check on spoilt copies of a good abstract")
    spoil.add_argument("lef")
    spoil.add_argument("reference")
    spoil.add_argument("bad", nargs="*", help="further abstracts that must fail")
    count = commands.add_parser("summary", help="pin and obstruction counts for the read-back")
    count.add_argument("lef")
    arguments = parser.parse_args()

    try:
        if arguments.command == "rewrite":
            rewrite(arguments.bloated, arguments.exact, arguments.out, arguments.reference,
                    parse_die(arguments.die), arguments.units, arguments.cover, arguments.open)
            if not check_file(arguments.out, arguments.reference):
                sys.exit(f"{arguments.out}: the written abstract fails its own check")
        elif arguments.command == "check":
            if not check_file(arguments.lef, arguments.reference):
                sys.exit(1)
        elif arguments.command == "selftest":
            if not selftest(arguments.lef, arguments.reference, arguments.bad):
                sys.exit(1)
        else:
            summary(arguments.lef)
    except (LefError, ValueError) as error:
        sys.exit(f"Error: {error}")


if __name__ == "__main__":
    main()
