#!/usr/bin/env python3
"""Input slew limits on the Liberty views that write_timing_model writes."""

import argparse
import os
import re
import sys
import tempfile

# Input slew limit of a block's pins, in ps, by corner.
#
# The kit's Liberty sets default_max_transition to 320 ps at SS, TT and FF in
# its AO, INVBUF, OA and SEQ libraries. The SIMPLE libraries' default reads
# 4000, but each of their output pins carries 320. The project sets no slew
# limit of its own (the constraints have no set_max_transition, and
# repair_design works to the Liberty's limits). Every input of a block is
# buffered at its pin, and flat timing holds that buffer's input to the kit's
# 320 ps, so the block's pin gets the same limit at every corner.
INPUT_SLEW_LIMIT_PS = {"SS": 320.0, "TT": 320.0, "FF": 320.0}

TIME_UNITS_PS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}


class LibertyError(Exception):
    pass


class Statement:
    def __init__(self, kind, name, line, start, end):
        self.kind = kind            # group, simple or complex
        self.name = name
        self.line = line
        self.start = start          # offset of the name
        self.end = end              # offset just past the statement
        self.args = []
        self.value = None
        self.body = []
        self.body_start = None      # offset just past the opening brace

    def groups(self, name):
        return [s for s in self.body if s.kind == "group" and s.name == name]

    def simple(self, name):
        return [s for s in self.body if s.kind == "simple" and s.name == name]


# Lexer

PUNCTUATION = set("(){}:;,")
WORD = re.compile(r'[^\s(){}:;,"]+')


def tokens(text):
    """(kind, value, offset, line, newline_before) for every token."""
    found = []
    position = 0
    line = 1
    newline = True
    length = len(text)
    while position < length:
        char = text[position]
        if char == "\n":
            line += 1
            newline = True
            position += 1
        elif char in " \t\r\f":
            position += 1
        elif char == "\\" and text.startswith("\n", position + 1):
            line += 1
            position += 2
        elif text.startswith("\\\r\n", position):
            line += 1
            position += 3
        elif text.startswith("/*", position):
            close = text.find("*/", position + 2)
            if close < 0:
                raise LibertyError(f"line {line}: comment never closed")
            line += text.count("\n", position, close)
            position = close + 2
        elif char == '"':
            scan = position + 1
            while True:
                if scan >= length:
                    raise LibertyError(f"line {line}: string never closed")
                if text[scan] == "\\":
                    scan += 2
                    continue
                if text[scan] == '"':
                    break
                scan += 1
            found.append(("string", text[position + 1:scan], position, line, newline))
            line += text.count("\n", position, scan)
            newline = False
            position = scan + 1
        elif char in PUNCTUATION:
            found.append((char, char, position, line, newline))
            newline = False
            position += 1
        else:
            match = WORD.match(text, position)
            if not match:
                raise LibertyError(f"line {line}: unexpected character {char!r}")
            found.append(("word", match.group(), position, line, newline))
            newline = False
            position = match.end()
    return found


# Parser

class Parser:
    def __init__(self, text):
        self.text = text
        self.tokens = tokens(text)
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, kind=None):
        token = self.peek()
        if token is None:
            raise LibertyError("unexpected end of file")
        if kind is not None and token[0] != kind:
            raise LibertyError(f"line {token[3]}: expected {kind!r}, found {token[1]!r}")
        self.index += 1
        return token

    def statement(self):
        name = self.take("word")
        token = self.take()
        if token[0] == ":":
            value = self.take()
            if value[0] not in ("word", "string"):
                raise LibertyError(f"line {value[3]}: attribute {name[1]} has no value")
            statement = Statement("simple", name[1], name[3], name[2], value[2] + 1)
            statement.value = value[1]
            end = value[2] + len(value[1]) + (2 if value[0] == "string" else 0)
            following = self.peek()
            if following and following[0] == ";":
                self.take()
                end = following[2] + 1
            elif following and not following[4] and following[0] != "}":
                raise LibertyError(f"line {following[3]}: attribute {name[1]} runs on into {following[1]!r}")
            statement.end = end
            return statement
        if token[0] != "(":
            raise LibertyError(f"line {token[3]}: expected ':' or '(' after {name[1]}, found {token[1]!r}")
        args = []
        while True:
            token = self.take()
            if token[0] == ")":
                break
            if token[0] in ("word", "string"):
                args.append(token[1])
            elif token[0] != ",":
                raise LibertyError(f"line {token[3]}: unexpected {token[1]!r} in the arguments of {name[1]}")
        following = self.peek()
        if following and following[0] == "{":
            self.take()
            statement = Statement("group", name[1], name[3], name[2], None)
            statement.args = args
            statement.body_start = following[2] + 1
            while True:
                token = self.peek()
                if token is None:
                    raise LibertyError(f"line {name[3]}: group {name[1]} ({', '.join(args)}) never closed")
                if token[0] == "}":
                    self.take()
                    statement.end = token[2] + 1
                    break
                statement.body.append(self.statement())
            return statement
        statement = Statement("complex", name[1], name[3], name[2], token[2] + 1)
        statement.args = args
        if following and following[0] == ";":
            self.take()
            statement.end = following[2] + 1
        elif following and not following[4] and following[0] != "}":
            raise LibertyError(f"line {following[3]}: {name[1]} (...) runs on into {following[1]!r}")
        return statement


def parse(text):
    parser = Parser(text)
    library = parser.statement()
    if library.kind != "group" or library.name != "library":
        raise LibertyError(f"line {library.line}: the file does not start with a library group")
    extra = parser.peek()
    if extra is not None:
        raise LibertyError(f"line {extra[3]}: {extra[1]!r} after the library group")
    return library


def only_value(group, name, required=True):
    found = group.simple(name)
    if len(found) > 1:
        raise LibertyError(f"line {found[1].line}: {name} given {len(found)} times in {group.name} ({', '.join(group.args)})")
    if not found:
        if required:
            raise LibertyError(f"line {group.line}: {group.name} ({', '.join(group.args)}) has no {name}")
        return None
    return found[0]


def library_corner(library):
    name = library.args[0] if library.args else ""
    match = re.search(r"_(SS|TT|FF)$", name)
    if not match:
        raise LibertyError(f"library {name!r}: its name does not end in a corner ({', '.join(INPUT_SLEW_LIMIT_PS)})")
    return match.group(1)


def time_unit_ps(library):
    unit = only_value(library, "time_unit").value.replace(" ", "")
    if unit not in TIME_UNITS_PS:
        raise LibertyError(f"time_unit {unit!r} is not one of {', '.join(TIME_UNITS_PS)}")
    return TIME_UNITS_PS[unit]


def input_pins(library):
    """(cell name, pin group, direction statement or None) for every input pin."""
    cells = library.groups("cell")
    if not cells:
        raise LibertyError("the library has no cell")
    found = []
    for cell in cells:
        cell_name = cell.args[0] if cell.args else "?"
        pins = [(pin, None) for pin in cell.groups("pin")]
        for bus in cell.groups("bus") + cell.groups("bundle"):
            pins += [(pin, bus) for pin in bus.groups("pin")]
        for pin, bus in pins:
            direction = only_value(pin, "direction", required=False)
            if direction is None and bus is not None:
                value = only_value(bus, "direction", required=False)
                effective = value.value if value else None
            else:
                effective = direction.value if direction else None
            if effective is None:
                raise LibertyError(f"line {pin.line}: pin {', '.join(pin.args)} of {cell_name} has no direction")
            if effective == "input":
                found.append((cell_name, pin, direction))
    if not found:
        raise LibertyError("no cell of the library has an input pin")
    return found


def format_value(value):
    return f"{value:.6f}".rstrip("0").rstrip(".")


# Adding the limit

def add_limits(text):
    library = parse(text)
    corner = library_corner(library)
    value = INPUT_SLEW_LIMIT_PS[corner] / time_unit_ps(library)
    inserts = []
    for cell_name, pin, direction in input_pins(library):
        if pin.simple("max_transition"):
            raise LibertyError(f"line {pin.line}: pin {pin.args[0]} of {cell_name} already has a max_transition")
        anchor = direction.end if direction is not None else pin.body_start
        line_start = text.rfind("\n", 0, pin.body[0].start if pin.body else anchor) + 1
        indent = re.match(r"[ \t]*", text[line_start:]).group()
        inserts.append((anchor, f"\n{indent}max_transition : {format_value(value)};"))
    for offset, insert in sorted(inserts, reverse=True):
        text = text[:offset] + insert + text[offset:]
    return text, len(inserts), corner


# Checking the written files

def check_text(text):
    """Corner, the limit in ps, the number of input pins, and a list of faults."""
    library = parse(text)
    corner = library_corner(library)
    unit = time_unit_ps(library)
    limit = INPUT_SLEW_LIMIT_PS[corner]
    pins = input_pins(library)
    faults = []
    values = {}
    for cell_name, pin, _ in pins:
        label = f"{cell_name}/{pin.args[0]}"
        found = pin.simple("max_transition")
        if len(found) != 1:
            faults.append(f"{label}: {len(found)} max_transition attributes")
            continue
        try:
            value = float(found[0].value) * unit
        except ValueError:
            faults.append(f"{label}: max_transition {found[0].value!r} is not a number")
            continue
        values[value] = values.get(value, 0) + 1
        if abs(value - limit) > 1e-6 * limit:
            faults.append(f"{label}: max_transition {format_value(value)} ps, not {format_value(limit)} ps")
    return corner, limit, len(pins), values, faults


def check_file(path):
    """True when every input pin of the file carries its corner's limit."""
    try:
        with open(path) as handle:
            corner, limit, count, values, faults = check_text(handle.read())
    except (OSError, UnicodeDecodeError, LibertyError) as error:
        print(f"FAIL {path}: {error}")
        return False
    found = ", ".join(f"{format_value(value)} ps on {pins}" for value, pins in sorted(values.items())) or "none"
    if faults:
        print(f"FAIL {path}: {len(faults)} of {count} input pins miss the {corner} limit of {format_value(limit)} ps (found {found})")
        for fault in faults[:10]:
            print(f"     {fault}")
        if len(faults) > 10:
            print(f"     and {len(faults) - 10} more")
        return False
    print(f"PASS {path}: {count} input pins, max_transition {found} ({corner} limit {format_value(limit)} ps)")
    return True


# Self-test: a good file must pass and each spoilt copy of it must fail

def spoilt_copies(text):
    lines = text.split("\n")
    limit_lines = [number for number, line in enumerate(lines) if "max_transition" in line]
    if not limit_lines:
        raise LibertyError("the self-test needs a file that carries the limits")
    first = limit_lines[0]
    dropped = lines[:first] + lines[first + 1:]
    wrong = list(lines)
    wrong[first] = re.sub(r":\s*[^;]+;", ": 999;", wrong[first])
    doubled = lines[:first + 1] + [lines[first]] + lines[first + 1:]
    unclosed = text.rstrip().rstrip("}")
    garbled = "\n".join(lines[:first] + ["    max_transition 320 }"] + lines[first + 1:])
    return {
        "one pin's limit left out": "\n".join(dropped),
        "one pin's limit at 999": "\n".join(wrong),
        "one pin's limit given twice": "\n".join(doubled),
        "no limit at all": "\n".join(line for line in lines if "max_transition" not in line),
        "library group never closed": unclosed,
        "a line that does not parse": garbled,
        "empty file": "",
    }


def selftest(path):
    print("good file:")
    if not check_file(path):
        return False
    with open(path) as handle:
        text = handle.read()
    passed = True
    with tempfile.TemporaryDirectory() as folder:
        for label, spoilt in spoilt_copies(text).items():
            copy = os.path.join(folder, os.path.basename(path))
            with open(copy, "w") as handle:
                handle.write(spoilt)
            print(f"{label}:")
            if check_file(copy):
                print(f"SELFTEST FAIL: the check passed on a copy with {label}")
                passed = False
    print("SELFTEST PASS" if passed else "SELFTEST FAIL")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    add = commands.add_parser("add", help="write a copy with the limit on every input pin")
    add.add_argument("source")
    add.add_argument("target")
    check = commands.add_parser("check", help="every input pin carries its corner's limit")
    check.add_argument("files", nargs="+")
    test = commands.add_parser("selftest", help="the check on spoilt copies of a good file")
    test.add_argument("file")
    arguments = parser.parse_args()

    if arguments.command == "add":
        try:
            with open(arguments.source) as handle:
                text, count, corner = add_limits(handle.read())
            _, _, _, _, faults = check_text(text)
            if faults:
                raise LibertyError(f"the written copy fails its own check: {faults[0]}")
        except (OSError, UnicodeDecodeError, LibertyError) as error:
            sys.exit(f"{arguments.source}: {error}")
        with open(arguments.target, "w") as handle:
            handle.write(text)
        print(f"{arguments.target}: max_transition {format_value(INPUT_SLEW_LIMIT_PS[corner])} ps on {count} input pins")
        return
    if arguments.command == "check":
        results = [check_file(path) for path in arguments.files]
        if not all(results):
            sys.exit(f"{results.count(False)} of {len(results)} Liberty files fail")
        return
    if not selftest(arguments.file):
        sys.exit(1)


if __name__ == "__main__":
    main()
