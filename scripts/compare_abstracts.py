#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from decimal import Decimal

lines_shown = 20
table_header = ["name", "direction", "side", "layer", "x_um", "y_um"]
library_statements = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN",
                      "MANUFACTURINGGRID", "CLEARANCEMEASURE", "USEMINSPACING"}
number = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")


class Unparsed(Exception):
    pass


# Numbers compare by value, so 1.5 and 1.500 are equal.
def value(word):
    return Decimal(word) if number.fullmatch(word) else word


def text(values):
    return " ".join(str(item) for item in values)


def value_order(values):
    return [(0, item, "") if isinstance(item, Decimal) else (1, 0, item) for item in values]


# LEF READER
class Reader:
    def __init__(self, path):
        self.tokens = []
        for line in open(path):
            words = re.findall(r'"[^"]*"|#.*|;|[^\s;"]+', line)
            self.tokens.extend(word for word in words if not word.startswith("#"))
        self.position = 0

    def done(self):
        return self.position >= len(self.tokens)

    def next(self):
        if self.done():
            raise Unparsed("the file ends inside a block or statement")
        self.position += 1
        return self.tokens[self.position - 1]

    def statement(self, first):
        words = [first]
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def skip_block(self, name):
        while not (self.next() == "END" and self.next() == name):
            pass


def read_geometry(reader):
    shapes = Counter()
    layer = None
    while (word := reader.next()) != "END":
        words = reader.statement(word)
        if word == "LAYER":
            if len(words) < 2:
                raise Unparsed("LAYER without a name")
            layer = text(words[1:])
            continue
        values = tuple(value(item) for item in words[1:])
        if word == "RECT":
            mask = values[:2] if values[:1] == ("MASK",) else ()
            corners = values[len(mask):]
            if len(corners) != 4 or not all(isinstance(item, Decimal) for item in corners):
                raise Unparsed(f"RECT {text(values)} is not two corners")
            x1, y1, x2, y2 = corners
            values = mask + (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        if layer is None and word != "VIA":
            raise Unparsed(f"{word} {text(values)} before any LAYER")
        shapes[(layer or "", word, values)] += 1
    return shapes


def read_pin(reader, name):
    pin = {"statements": defaultdict(list), "shapes": Counter(), "ports": 0}
    while (word := reader.next()) != "END":
        if word == "PORT":
            pin["ports"] += 1
            pin["shapes"] += read_geometry(reader)
        else:
            words = reader.statement(word)
            pin["statements"][word].append(tuple(value(item) for item in words[1:]))
    if reader.next() != name:
        raise Unparsed(f"PIN {name} is not closed by END {name}")

    # LEF defaults, filled in so that a writer that leaves them out still matches
    pin["statements"].setdefault("USE", [("SIGNAL",)])
    return pin


def read_macro(reader, name):
    macro = {"statements": defaultdict(list), "pins": {}, "obstructions": Counter()}
    while (word := reader.next()) != "END":
        if word == "PIN":
            pin_name = reader.next()
            if pin_name in macro["pins"]:
                raise Unparsed(f"PIN {pin_name} is given twice in MACRO {name}")
            macro["pins"][pin_name] = read_pin(reader, pin_name)
        elif word == "OBS":
            macro["obstructions"] += read_geometry(reader)
        elif word == "DENSITY":
            raise Unparsed(f"DENSITY in MACRO {name} is not read")
        else:
            words = reader.statement(word)
            macro["statements"][word].append(tuple(value(item) for item in words[1:]))
    if reader.next() != name:
        raise Unparsed(f"MACRO {name} is not closed by END {name}")
    if not macro["pins"]:
        raise Unparsed(f"MACRO {name} has no PIN")
    macro["statements"].setdefault("ORIGIN", [(Decimal(0), Decimal(0))])
    return macro


def read_lef(path):
    reader = Reader(path)
    library = defaultdict(list)
    macros = {}
    while True:
        if reader.done():
            raise Unparsed("no END LIBRARY, so the file may be cut short")
        word = reader.next()
        if word == "MACRO":
            name = reader.next()
            if name in macros:
                raise Unparsed(f"MACRO {name} is given twice")
            macros[name] = read_macro(reader, name)
        elif word == "UNITS":
            while (unit := reader.next()) != "END":
                library["UNITS " + unit].append(tuple(value(item) for item in reader.statement(unit)[1:]))
            if reader.next() != "UNITS":
                raise Unparsed("UNITS is not closed by END UNITS")
        elif word == "PROPERTYDEFINITIONS":
            reader.skip_block(word)
        elif word in library_statements:
            library[word].append(tuple(value(item) for item in reader.statement(word)[1:]))
        elif word == "END" and reader.next() == "LIBRARY":
            break
        else:
            raise Unparsed(f"{word} is not read at the top level of an abstract")
    if not macros:
        raise Unparsed("no MACRO")
    return {"library": library, "macros": macros}


# PIN TABLE
def read_table(path):
    lines = [line.split() for line in open(path) if line.strip()]
    if not lines or lines[0] != table_header:
        raise Unparsed(f"the first line is not the header {' '.join(table_header)}")
    rows = []
    for number_in_file, fields in enumerate(lines[1:], 2):
        if len(fields) != len(table_header) or not all(number.fullmatch(item) for item in fields[4:]):
            raise Unparsed(f"line {number_in_file} is not a pin row: {' '.join(fields)}")
        rows.append((fields[0], tuple(fields[1:4]) + tuple(Decimal(item) for item in fields[4:])))
    if not rows:
        raise Unparsed("the table lists no pin")
    return rows


# COMPARISON
def compare_statements(subject, reference, other, names):
    differences = []
    for keyword in sorted(reference.keys() | other.keys()):
        first = sorted(text(values) for values in reference.get(keyword, []))
        second = sorted(text(values) for values in other.get(keyword, []))
        if first != second:
            differences.append(f"{subject} {keyword} {'; '.join(first) or 'absent'} in {names[0]}, "
                               f"{'; '.join(second) or 'absent'} in {names[1]}")
    return differences


def describe(shape):
    layer, kind, values = shape
    return f"{layer} {kind} {text(values)}".strip()


# Unmatched shapes are paired on the same layer first and then across layers, so a shape that
# moved or changed layer is one difference.
def compare_shapes(subject, reference, other, names):
    differences = []
    only_reference = sorted((reference - other).elements(), key=lambda shape: (shape[:2], value_order(shape[2])))
    only_other = sorted((other - reference).elements(), key=lambda shape: (shape[:2], value_order(shape[2])))
    for same in (lambda first, second: first[:2] == second[:2], lambda first, second: first[1] == second[1]):
        for shape in list(only_reference):
            match = next((candidate for candidate in only_other if same(shape, candidate)), None)
            if match is not None:
                differences.append(f"{subject} {describe(shape)} in {names[0]}, {describe(match)} in {names[1]}")
                only_reference.remove(shape)
                only_other.remove(match)
    differences += [f"{subject} {describe(shape)} only in {names[0]}" for shape in only_reference]
    differences += [f"{subject} {describe(shape)} only in {names[1]}" for shape in only_other]
    return differences


def compare_lef(reference, other, names):
    differences = compare_statements("library", reference["library"], other["library"], names)
    for name in sorted(reference["macros"].keys() | other["macros"].keys()):
        if name not in other["macros"] or name not in reference["macros"]:
            differences.append(f"macro {name} only in {names[0] if name in reference['macros'] else names[1]}")
            continue
        first, second = reference["macros"][name], other["macros"][name]
        differences += compare_statements(f"macro {name}", first["statements"], second["statements"], names)

        for pin_name in sorted(first["pins"].keys() | second["pins"].keys()):
            if pin_name not in second["pins"] or pin_name not in first["pins"]:
                differences.append(f"pin {pin_name} only in {names[0] if pin_name in first['pins'] else names[1]}")
                continue
            pin, other_pin = first["pins"][pin_name], second["pins"][pin_name]
            differences += compare_statements(f"pin {pin_name}", pin["statements"], other_pin["statements"], names)
            if pin["ports"] != other_pin["ports"]:
                differences.append(f"pin {pin_name} has {pin['ports']} PORT blocks in {names[0]}, "
                                   f"{other_pin['ports']} in {names[1]}")
            differences += compare_shapes(f"pin {pin_name}", pin["shapes"], other_pin["shapes"], names)

        differences += compare_shapes(f"macro {name} OBS", first["obstructions"], second["obstructions"], names)
    return differences


def compare_tables(reference, other, names):
    differences = []
    first, second = defaultdict(Counter), defaultdict(Counter)
    for name, row in reference:
        first[name][row] += 1
    for name, row in other:
        second[name][row] += 1
    for name in sorted(first.keys() | second.keys()):
        if name not in second or name not in first:
            differences.append(f"pin table {name} only in {names[0] if name in first else names[1]}")
            continue
        only_first = sorted((first[name] - second[name]).elements())
        only_second = sorted((second[name] - first[name]).elements())
        for index in range(max(len(only_first), len(only_second))):
            row = text(only_first[index]) if index < len(only_first) else "absent"
            other_row = text(only_second[index]) if index < len(only_second) else "absent"
            differences.append(f"pin table {name} {row} in {names[0]}, {other_row} in {names[1]}")

    # The row order is the pin order handed over, so it must match too.
    if not differences:
        for index, (row, other_row) in enumerate(zip(reference, other), 2):
            if row[0] != other_row[0]:
                differences.append(f"pin table line {index} is {row[0]} in {names[0]}, {other_row[0]} in {names[1]}")
                break
    return differences


def main():
    parser = argparse.ArgumentParser(description="Compare the abstract LEF and pin table of two hand-off folders")
    parser.add_argument("reference", help="hand-off folder of the reference revision")
    parser.add_argument("other", help="hand-off folder to compare with it")
    parser.add_argument("--cell", default="foyer_t2", help="cell name, which names the files")
    args = parser.parse_args()
    folders = (args.reference, args.other)
    names = [os.path.basename(os.path.normpath(folder)) for folder in folders]
    if names[0] == names[1]:
        names = [os.path.normpath(folder) for folder in folders]

    # READ BOTH FOLDERS
    problems = []
    views = {}
    for folder in folders:
        for kind, file_name, reader in (("lef", f"{args.cell}.lef", read_lef),
                                        ("table", f"{args.cell}_pins.txt", read_table)):
            path = os.path.join(folder, file_name)
            try:
                views[folder, kind] = reader(path)
            except FileNotFoundError:
                problems.append(f"no file {path}")
            except Unparsed as error:
                problems.append(f"cannot parse {path}: {error}")
            except (OSError, UnicodeDecodeError) as error:
                problems.append(f"cannot read {path}: {error}")
    if problems:
        for problem in problems:
            print(f"compare: {problem}")
        print(f"HANDOFF COMPARE FAIL {len(problems)} unreadable inputs")
        sys.exit(1)

    # COMPARE
    differences = compare_lef(views[args.reference, "lef"], views[args.other, "lef"], names)
    differences += compare_tables(views[args.reference, "table"], views[args.other, "table"], names)
    for difference in differences[:lines_shown]:
        print(f"compare: {difference}")
    if len(differences) > lines_shown:
        print(f"compare: {len(differences) - lines_shown} more differences not listed")
    if differences:
        print(f"HANDOFF COMPARE FAIL {len(differences)} differences")
        sys.exit(1)
    macros = views[args.reference, "lef"]["macros"]
    pins = sum(len(macro["pins"]) for macro in macros.values())
    print(f"compare: macro {' '.join(sorted(macros))}, {pins} pins and {len(views[args.reference, 'table'])} "
          f"pin table rows equal in {names[0]} and {names[1]}")
    print("HANDOFF COMPARE PASS")


main()
