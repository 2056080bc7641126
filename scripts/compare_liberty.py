#!/usr/bin/env python3
import argparse
import fnmatch
import re
import statistics
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')
TABLES = ["cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"]
PIN_VALUES = ["capacitance", "rise_capacitance", "fall_capacitance", "max_capacitance", "max_transition"]
SUMMARY_VALUES = {"rise_capacitance": "capacitance", "fall_capacitance": "capacitance"}
UNITS = ["time_unit", "capacitive_load_unit"]


class LibertyError(Exception):
    pass


# PARSER
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def read_liberty(file_name):
    with open(file_name) as text:
        content = text.read()
    content = re.sub(r"/\*.*?\*/", " ", content, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(content)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise LibertyError(f"{file_name}: the file ends inside a group")
        token = tokens[position]
        position += 1
        if expected and token != expected:
            raise LibertyError(f"{file_name}: '{expected}' expected near token {position}, found '{token}'")
        return token

    def arguments():
        words = []
        while True:
            token = take()
            if token == ")":
                return words
            if token != ",":
                words.append(unquote(token))

    def body(group):
        while True:
            name = take()
            if name == "}":
                return
            following = take()
            if following == ":":
                value = []
                while tokens[position] not in (";", "}"):
                    value.append(take())
                if tokens[position] == ";":
                    take()
                group.attributes[name] = unquote(" ".join(value))
            elif following == "(":
                values = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    take()
                    child = Group(name, values)
                    group.groups.append(child)
                    body(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        take()
                    group.complex.setdefault(name, []).append(values)
            else:
                raise LibertyError(f"{file_name}: '{name} {following}' near token {position} is not a statement")

    name = take()
    if name != "library":
        raise LibertyError(f"{file_name}: the file does not start with a library group")
    take("(")
    library = Group(name, arguments())
    take("{")
    body(library)
    if position != len(tokens):
        raise LibertyError(f"{file_name}: text after the library group")
    return library


# MODEL
def numbers(words, file_name, where):
    try:
        return [float(value) for word in words for value in word.split(",") if value.strip()]
    except ValueError:
        raise LibertyError(f"{file_name}: {where} holds a value that is not a number")


def read_table(group, templates, file_name, where):
    rows = [numbers([row], file_name, where) for row in group.complex.get("values", [[]])[0]]
    if not rows or not all(rows):
        raise LibertyError(f"{file_name}: {where} has no values")
    template = templates.get(group.arguments[0] if group.arguments else "scalar", {})
    indices = []
    for index in ("index_1", "index_2"):
        values = group.complex.get(index) or template.get(index)
        indices.append(tuple(numbers(values[0], file_name, where)) if values else ())
    return {"rows": rows, "indices": tuple(indices)}


def read_model(file_name, patterns):
    library = read_liberty(file_name)
    cells = library.children("cell")
    if len(cells) != 1:
        raise LibertyError(f"{file_name}: {len(cells)} cells, one expected")
    templates = {group.arguments[0]: group.complex for group in library.children("lu_table_template")}
    pins = [pin for pin in cells[0].children("pin")]
    for bus in cells[0].children("bus"):
        pins.extend(bus.children("pin"))
    model = {"units": {unit: library.attributes.get(unit) or " ".join(library.complex.get(unit, [[]])[0])
                       for unit in UNITS}, "ports": {}}
    for pin in pins:
        name = pin.arguments[0]
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            continue
        port = {"direction": pin.attributes.get("direction"), "values": {}, "arcs": {}, "kinds": {}}
        for attribute in PIN_VALUES:
            if attribute in pin.attributes:
                port["values"][attribute] = numbers([pin.attributes[attribute]], file_name, f"{name} {attribute}")[0]
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            sense = timing.attributes.get("timing_sense")
            early = "sdf_cond" in timing.attributes
            label = kind + (f"/{sense}" if sense else "") + (" early" if early else "")
            arc = (timing.attributes.get("related_pin", "-"), label)
            while arc in port["arcs"]:
                arc = (arc[0], arc[1] + "'")
            port["arcs"][arc] = {table.kind: read_table(table, templates, file_name, f"{name} {arc[1]}")
                                 for table in timing.groups if table.kind in TABLES}
            port["kinds"][arc] = kind + (" early" if early else "")
        model["ports"][name] = port
    return model


# DIFFERENCES
def middle(table):
    rows = table["rows"]
    row = rows[len(rows) // 2]
    return row[len(row) // 2]


def entry_difference(old, new):
    if old["indices"] != new["indices"] or len(old["rows"]) != len(new["rows"]):
        return None
    differences = [b - a for row_old, row_new in zip(old["rows"], new["rows"]) for a, b in zip(row_old, row_new)]
    return max(differences, key=abs) if differences else None


def interface(name, groups):
    for label, patterns in groups:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return label
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="the reference's release, for the messages")
    parser.add_argument("--reference", required=True, help="the reference release's model")
    parser.add_argument("--candidate", required=True, help="the model of this checkout")
    parser.add_argument("--interface", nargs="+", action="append", required=True, metavar=("NAME", "PATTERN"),
                        help="an interface's name and the patterns of its ports")
    parser.add_argument("--out", required=True, help="the full list, a line per port and table")
    parser.add_argument("--differing", action="store_true", help="list only the values and tables that differ")
    args = parser.parse_args()
    release = args.release
    groups = [(words[0], words[1:]) for words in args.interface]
    patterns = [pattern for _, group in groups for pattern in group]
    try:
        reference = read_model(args.reference, patterns)
        candidate = read_model(args.candidate, patterns)
    except (LibertyError, OSError) as error:
        print(f"liberty: FAIL {error}")
        return 1
    if reference["units"] != candidate["units"]:
        print(f"liberty: FAIL units differ: {candidate['units']}, {release} has {reference['units']}")
        return 1
    if not reference["ports"]:
        print(f"liberty: FAIL no port of {release}'s model matches the patterns")
        return 1

    # FULL LIST
    # A table's line gives its middle entry in each model and their difference, and the largest difference
    # of any entry where both tables have the same indices ('indices differ' where they have not).
    lines = []
    differing = []
    only = []
    summary = {}
    for name in sorted(set(reference["ports"]) | set(candidate["ports"])):
        if name not in candidate["ports"] or name not in reference["ports"]:
            only.append(f"{name} only in {release if name in reference['ports'] else 'the new model'}")
            continue
        old = reference["ports"][name]
        new = candidate["ports"][name]
        label = interface(name, groups)
        if old["direction"] != new["direction"]:
            only.append(f"{name} direction {new['direction']}, {release} has {old['direction']}")
        for attribute in PIN_VALUES:
            if attribute in old["values"] and attribute in new["values"]:
                change = new["values"][attribute] - old["values"][attribute]
                lines.append(f"{name:28} {attribute:44} {old['values'][attribute]:10.4f} "
                             f"{new['values'][attribute]:10.4f} {change:+9.4f}")
                if old["values"][attribute] != new["values"][attribute]:
                    differing.append(lines[-1])
                summary.setdefault((label, SUMMARY_VALUES.get(attribute, attribute)), []).append((change, change))
            elif attribute in old["values"] or attribute in new["values"]:
                only.append(f"{name} {attribute} only in {release if attribute in old['values'] else 'the new model'}")
        for arc in sorted(set(old["arcs"]) | set(new["arcs"])):
            if arc not in old["arcs"] or arc not in new["arcs"]:
                only.append(f"{name} arc {arc[1]} from {arc[0]} only in "
                            f"{release if arc in old['arcs'] else 'the new model'}")
                continue
            for table in TABLES:
                if table not in old["arcs"][arc] and table not in new["arcs"][arc]:
                    continue
                if table not in old["arcs"][arc] or table not in new["arcs"][arc]:
                    only.append(f"{name} arc {arc[1]} from {arc[0]} {table} only in "
                                f"{release if table in old['arcs'][arc] else 'the new model'}")
                    continue
                before = old["arcs"][arc][table]
                after = new["arcs"][arc][table]
                change = middle(after) - middle(before)
                worst = entry_difference(before, after)
                lines.append(f"{name:28} {arc[0] + ' ' + arc[1] + ' ' + table:44} {middle(before):10.2f} "
                             f"{middle(after):10.2f} {change:+9.2f} "
                             f"{'indices differ' if worst is None else f'{worst:+.2f}'}")
                if before != after:
                    differing.append(lines[-1])
                summary.setdefault((label, new["kinds"][arc]), []).append((change, worst))
    with open(args.out, "w") as out:
        out.write(f"{'port':28} {'arc or value':44} {release:>10} {'new':>10} {'change':>9} largest\n")
        out.write("\n".join((differing if args.differing else lines) + only) + "\n")

    # SUMMARY
    # The change of the middle entry over every port, arc and table of an interface, and the largest of any
    # entry. Rise and fall are taken together.
    print(f"{'interface':10} {'value':28} {'count':>6} {'min':>9} {'median':>9} {'max':>9} {'largest':>9}")
    for (label, value), changes in sorted(summary.items()):
        middles = [change for change, _ in changes]
        worsts = [worst for _, worst in changes if worst is not None]
        largest = f"{max(worsts, key=abs):+9.3f}" if len(worsts) == len(changes) else "  indices"
        print(f"{label:10} {value:28} {len(changes):6d} {min(middles):+9.3f} {statistics.median(middles):+9.3f} "
              f"{max(middles):+9.3f} {largest}")
    for line in only:
        print(f"liberty: {line}")
    ports = len(set(reference["ports"]) & set(candidate["ports"]))
    print(f"liberty: units {' and '.join(f'{unit} {value}' for unit, value in reference['units'].items())}")
    print(f"liberty: {ports} ports in both models, {len(lines)} values compared, {len(only)} in one model only")
    if args.differing:
        print(f"liberty: {len(differing)} of the {len(lines)} values differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
