#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN",
                     "MANUFACTURINGGRID", "CLEARANCEMEASURE", "USEMINSPACING"}
OUTLINE = ["CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE", "FOREIGN", "EEQ", "SOURCE", "FIXEDMASK", "PROPERTY"]
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "PROPERTY"}
SUPPLY_USES = {"POWER", "GROUND"}
SHOWN = 40


class LefError(Exception):
    pass


# PARSER
class Tokens:
    def __init__(self, file_name):
        self.file_name = file_name
        self.items = []
        with open(file_name) as text:
            for number, line in enumerate(text, 1):
                line = line.split("#", 1)[0].replace(";", " ; ")
                self.items.extend((word, number) for word in line.split())
        self.position = 0

    def next(self):
        if self.position >= len(self.items):
            raise LefError(f"{self.file_name}: the file ends inside a statement")
        word, number = self.items[self.position]
        self.position += 1
        return word, number

    def done(self):
        return self.position >= len(self.items)

    def statement(self):
        """The words up to the next semicolon."""
        words = []
        while True:
            word, _ = self.next()
            if word == ";":
                return tuple(words)
            words.append(word)

    def fail(self, number, message):
        raise LefError(f"{self.file_name}, line {number}: {message}")


def number(tokens, line, word):
    try:
        return Decimal(word)
    except InvalidOperation:
        tokens.fail(line, f"'{word}' is not a number")


def normalize(words):
    """A statement with its numbers as Decimals, so that 0.0840 equals 0.084."""
    result = []
    for word in words:
        try:
            result.append(Decimal(word))
        except InvalidOperation:
            result.append(word)
    return tuple(result)


def read_geometry(tokens, in_port):
    """Shapes up to the END of a PORT or OBS, as (layer, kind, mask, numbers) with the layer's options."""
    shapes = []
    layer = None
    statements = []
    while True:
        word, line = tokens.next()
        if word == "END":
            return shapes, statements
        if word == "LAYER":
            words = tokens.statement()
            if not words:
                tokens.fail(line, "LAYER without a name")
            layer = words[0]
            if len(words) > 1:
                statements.append(("LAYER", layer) + normalize(words[1:]))
        elif word in ("CLASS", "WIDTH") and (in_port or word == "WIDTH"):
            statements.append((word, layer) + normalize(tokens.statement()))
        elif word in ("RECT", "POLYGON", "PATH", "VIA"):
            words = list(tokens.statement())
            mask = None
            if words[:1] == ["MASK"]:
                mask = words[1]
                words = words[2:]
            if words[:1] == ["ITERATE"]:
                tokens.fail(line, f"{word} ITERATE is not read by this check")
            if word == "VIA":
                if len(words) != 3:
                    tokens.fail(line, "VIA needs a point and a name")
                shape = (words[2], "VIA", mask, (number(tokens, line, words[0]), number(tokens, line, words[1])))
            else:
                if layer is None:
                    tokens.fail(line, f"{word} before any LAYER")
                values = tuple(number(tokens, line, value) for value in words)
                if word == "RECT":
                    if len(values) != 4:
                        tokens.fail(line, "RECT needs four numbers")
                    x1, y1, x2, y2 = values
                    values = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                elif len(values) % 2 or len(values) < (6 if word == "POLYGON" else 2):
                    tokens.fail(line, f"{word} has an odd or short list of numbers")
                shape = (layer, word, mask, values)
            shapes.append(shape)
        else:
            tokens.fail(line, f"'{word}' is not read inside {'PORT' if in_port else 'OBS'}")


def read_pin(tokens, name):
    pin = {"statements": [], "ports": []}
    while True:
        word, line = tokens.next()
        if word == "END":
            end, line = tokens.next()
            if end != name:
                tokens.fail(line, f"END {end} closes PIN {name}")
            return pin
        if word == "PORT":
            shapes, statements = read_geometry(tokens, True)
            pin["ports"].append((tuple(sorted(shapes, key=repr)), tuple(sorted(statements, key=repr))))
        elif word in PIN_STATEMENTS or word.startswith("ANTENNA"):
            pin["statements"].append((word,) + normalize(tokens.statement()))
        else:
            tokens.fail(line, f"'{word}' is not read inside PIN {name}")


def read_macro(tokens, name):
    macro = {"statements": {}, "pins": {}, "obstructions": [], "obstruction_statements": []}
    while True:
        word, line = tokens.next()
        if word == "END":
            end, line = tokens.next()
            if end != name:
                tokens.fail(line, f"END {end} closes MACRO {name}")
            return macro
        if word == "PIN":
            pin_name, line = tokens.next()
            if pin_name in macro["pins"]:
                tokens.fail(line, f"PIN {pin_name} appears twice")
            macro["pins"][pin_name] = read_pin(tokens, pin_name)
        elif word == "OBS":
            shapes, statements = read_geometry(tokens, False)
            macro["obstructions"].extend(shapes)
            macro["obstruction_statements"].extend(statements)
        elif word in OUTLINE:
            macro["statements"].setdefault(word, []).append(normalize(tokens.statement()))
        else:
            tokens.fail(line, f"'{word}' is not read inside MACRO {name}")


def read_lef(file_name):
    tokens = Tokens(file_name)
    lef = {"header": {}, "units": None, "macros": {}}
    while not tokens.done():
        word, line = tokens.next()
        if word in HEADER_STATEMENTS:
            lef["header"][word] = tokens.statement()
        elif word == "UNITS":
            while True:
                word, line = tokens.next()
                if word == "END":
                    end, line = tokens.next()
                    if end != "UNITS":
                        tokens.fail(line, f"END {end} closes UNITS")
                    break
                words = tokens.statement()
                if word == "DATABASE" and words[:1] == ("MICRONS",) and len(words) == 2:
                    lef["units"] = number(tokens, line, words[1])
        elif word == "MACRO":
            name, line = tokens.next()
            lef["macros"][name] = read_macro(tokens, name)
        elif word == "END":
            end, line = tokens.next()
            if end != "LIBRARY":
                tokens.fail(line, f"END {end} at the top level")
            if not tokens.done():
                tokens.fail(tokens.items[tokens.position][1], "text after END LIBRARY")
        else:
            tokens.fail(line, f"'{word}' is not read at the top level")
    return lef


# COMPARISON
def text(values):
    return " ".join(str(value) for value in values if value is not None)


def shape_text(shape):
    layer, kind, mask, values = shape
    return f"{layer} {kind}{f' MASK {mask}' if mask else ''} {text(values)}"


def area(shape):
    _, kind, _, values = shape
    if kind == "RECT":
        return (values[2] - values[0]) * (values[3] - values[1])
    if kind == "POLYGON":
        points = list(zip(values[0::2], values[1::2]))
        twice = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))
        return abs(twice) / 2
    return Decimal(0)


def port_text(port):
    shapes, statements = port
    return "; ".join([shape_text(shape) for shape in shapes] + [text(statement) for statement in statements])


def compare_pin(reference, candidate, release):
    """The differences of one pin in a phrase, or None."""
    parts = []
    for key, show in (("statements", text), ("ports", port_text)):
        before = Counter(reference[key])
        after = Counter(candidate[key])
        if before == after:
            continue
        old = " | ".join(show(item) for item in sorted((before - after).elements(), key=repr)) or "nothing more"
        new = " | ".join(show(item) for item in sorted((after - before).elements(), key=repr)) or "nothing more"
        parts.append(f"{'ports' if key == 'ports' else 'statements'} differ, {release} has {old}, now {new}")
    return "; ".join(parts) or None


def read_reasons(file_name, level):
    reasons = {}
    with open(file_name) as lines:
        for number, line in enumerate(lines, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split(None, 2)
            if len(fields) < 3:
                raise LefError(f"{file_name}, line {number}: a level, a name and a reason are needed")
            if fields[0] == level:
                reasons[fields[1]] = fields[2]
    return reasons


def own_name(statements, name):
    """FOREIGN statements with the macro's name replaced, since a derivative has a name of its own."""
    return [("(own name)",) + statement[1:] if statement[:1] == (name,) else statement for statement in statements]


def compare(level, release, reference, candidate, reasons, reference_level, added_pins):
    """Prints the findings and returns the number of failures."""
    failures = []
    notes = []
    if reference["units"] != candidate["units"]:
        failures.append(f"units: DATABASE MICRONS {candidate['units']}, {release} has {reference['units']}")
    for lef, which, name in ((reference, f"{release}'s", reference_level), (candidate, "the new", level)):
        if name not in lef["macros"]:
            failures.append(f"macro {name} is not in {which} abstract")
        others = sorted(set(lef["macros"]) - {name})
        if others:
            failures.append(f"{which} abstract has other macros: {' '.join(others)}")
    if reference_level not in reference["macros"] or level not in candidate["macros"]:
        return failures, notes
    before = reference["macros"][reference_level]
    after = candidate["macros"][level]

    # OUTLINE
    for keyword in OUTLINE:
        old = before["statements"].get(keyword)
        new = after["statements"].get(keyword)
        if keyword == "FOREIGN" and old and new:
            old = own_name(old, reference_level)
            new = own_name(new, level)
        if old != new:
            failures.append(f"outline {keyword}: {'; '.join(text(s) for s in new or []) or 'none'}, "
                            f"{release} has {'; '.join(text(s) for s in old or []) or 'none'}")

    # PINS
    for name in sorted(set(before["pins"]) - set(after["pins"])):
        failures.append(f"pin {name}: missing")
    new_pins = set(after["pins"]) - set(before["pins"])
    for name in sorted(new_pins):
        if name in added_pins:
            notes.append(f"pin {name}: not in {release}, allowed: {added_pins[name]}")
        else:
            failures.append(f"pin {name}: not in {release}")
    for name in sorted(set(added_pins) - new_pins):
        notes.append(f"pin {name} is listed as added but is not new against {release}")
    supplies = []
    for name in sorted(set(before["pins"]) & set(after["pins"])):
        kind = "supply pin" if any(statement[:1] == ("USE",) and statement[1:2] and statement[1] in SUPPLY_USES
                                   for statement in before["pins"][name]["statements"]) else "pin"
        if kind == "supply pin":
            supplies.append(name)
        fault = compare_pin(before["pins"][name], after["pins"][name], release)
        if fault:
            failures.append(f"{kind} {name}: {fault}")

    # OBSTRUCTIONS
    if Counter(before["obstruction_statements"]) != Counter(after["obstruction_statements"]):
        failures.append("obstruction layer options differ: "
                        f"{'; '.join(text(s) for s in after['obstruction_statements']) or 'none'}, {release} has "
                        f"{'; '.join(text(s) for s in before['obstruction_statements']) or 'none'}")
    old = Counter(before["obstructions"])
    new = Counter(after["obstructions"])
    removed = old - new
    added = new - old
    layers = sorted({shape[0] for shape in removed} | {shape[0] for shape in added})
    for layer in layers:
        gone = [shape for shape in removed.elements() if shape[0] == layer]
        came = [shape for shape in added.elements() if shape[0] == layer]
        change = (f"obstruction {layer}: {len(came)} shapes added ({sum(map(area, came), Decimal(0))} um2), "
                  f"{len(gone)} removed ({sum(map(area, gone), Decimal(0))} um2)")
        if layer in reasons:
            notes.append(f"{change}, allowed: {reasons[layer]}")
        else:
            failures.append(f"{change}, with no reason listed")
    for layer in sorted(set(reasons) - set(layers)):
        notes.append(f"obstruction {layer} is listed with a reason but has not changed")

    counts = (f"{len(after['pins'])} pins, supply pins {' '.join(supplies) or 'none'}, "
              f"{len({shape[0] for shape in new})} obstruction layers")
    return failures, notes + [counts]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--release", required=True, help="the reference's release, for the messages")
    parser.add_argument("--reference", required=True, help="the reference release's abstract")
    parser.add_argument("--candidate", required=True, help="the abstract of this checkout")
    parser.add_argument("--obstructions", required=True, help="the obstruction layers allowed to change, with reasons")
    parser.add_argument("--reference-level", help="the reference's macro, where another level stands for this one")
    parser.add_argument("--added-pins", required=True, help="the pins added since the reference, with reasons")
    args = parser.parse_args()
    try:
        reasons = read_reasons(args.obstructions, args.level)
        added_pins = read_reasons(args.added_pins, args.level)
        reference = read_lef(args.reference)
        candidate = read_lef(args.candidate)
    except (LefError, OSError) as error:
        print(f"lef: {args.level} FAIL {error}")
        return 1

    failures, notes = compare(args.level, args.release, reference, candidate, reasons,
                              args.reference_level or args.level, added_pins)
    for line in failures[:SHOWN]:
        print(f"lef: {args.level} FAIL {line}")
    if len(failures) > SHOWN:
        print(f"lef: {args.level} FAIL and {len(failures) - SHOWN} more differences")
    for line in notes:
        print(f"lef: {args.level} {line}")
    if failures:
        print(f"lef: {args.level} FAIL {len(failures)} difference{'s' if len(failures) > 1 else ''} from {args.release}'s abstract")
        return 1
    added = sum(line.startswith("pin ") and ", allowed: " in line for line in notes)
    print(f"lef: {args.level} PASS outline, pins and supply pins equal {args.release}'s"
          + (f", with {added} listed pin{'s' if added > 1 else ''} added" if added else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
