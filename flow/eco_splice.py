#!/usr/bin/env python3
import re
import sys


def sections(path):
    """The DEF's text outside NETS, and its NETS entries by name, in order."""
    head, entries, tail = [], {}, []
    order = []
    state = "head"
    current = None
    with open(path) as file:
        for line in file:
            if state == "head":
                if re.match(r"^NETS \d+ ;", line):
                    state = "nets"
                    continue
                head.append(line)
            elif state == "nets":
                if line.startswith("END NETS"):
                    state = "tail"
                    tail.append(line)
                    continue
                match = re.match(r"^\s*- (\S+)", line)
                if match:
                    current = match.group(1)
                    if current in entries:
                        raise SystemExit(f"eco: net {current} twice in {path}")
                    entries[current] = []
                    order.append(current)
                if current is None:
                    raise SystemExit(f"eco: unparsed line in the NETS of {path}: {line.strip()}")
                entries[current].append(line)
            else:
                tail.append(line)
    if state != "tail":
        raise SystemExit(f"eco: {path} has no whole NETS section")
    return head, order, entries, tail


def pins_and_wiring(lines):
    text = "".join(lines)
    split = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text)
    if not split:
        return text.strip().rstrip(";").strip(), ""
    return text[:split.start()].strip(), text[split.start():].strip()


def via_layers(tech_lef, head):
    """Each via's layers, from the technology LEF and the DEF's VIAS."""
    vias = {}
    name = None
    with open(tech_lef) as file:
        for line in file:
            match = re.match(r"^\s*VIA (\S+)", line)
            if match:
                name = match.group(1)
                vias[name] = set()
                continue
            if name and re.match(r"^\s*END " + re.escape(name) + r"\s*$", line):
                name = None
                continue
            match = re.match(r"^\s*LAYER (\S+) ;", line)
            if name and match:
                vias[name].add(match.group(1))
    in_vias = False
    for line in head:
        if line.startswith("VIAS "):
            in_vias = True
        elif line.startswith("END VIAS"):
            in_vias = False
        elif in_vias:
            match = re.match(r"^\s*- (\S+)", line)
            if match:
                name = match.group(1)
                vias[name] = set()
            for layers in re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", line):
                vias[name].update(layers)
            for layer in re.findall(r"\+ RECT (\S+)", line):
                vias[name].add(layer)
    return vias


def wiring_by_layer(wiring, vias):
    """Each layer's statements of a net's wiring. A via counts on every layer of its definition."""
    layers = {}
    for statement in re.split(r"\b(?:ROUTED|NEW)\b", wiring)[1:]:
        tokens = re.sub(r"\([^)]*\)", " ", statement).replace(";", " ").split()
        if not tokens:
            raise SystemExit(f"eco: empty wiring statement in {wiring[:80]}")
        layer = tokens[0]
        layers.setdefault(layer, []).append(statement.strip())
        for token in tokens[1:]:
            if token in ("RECT", "MASK", "VIRTUAL", "+", "SHAPE", "STRIPE") or token.isdigit():
                continue
            if token not in vias:
                raise SystemExit(f"eco: unknown via or word {token} in {statement.strip()}")
            for via_layer in vias[token]:
                layers.setdefault(via_layer, []).append(statement.strip())
    return {layer: sorted(statements) for layer, statements in layers.items()}


def main():
    if len(sys.argv) != 9:
        raise SystemExit("usage: eco_splice.py START PATCHED ROUTED NETS TECH_LEF TOP_LAYER OUT REPORT")
    start, patched, routed, nets_file, tech_lef, top_layer, out, report = sys.argv[1:9]
    changed = [line.strip() for line in open(nets_file) if line.strip()]

    start_head, _, start_entries, start_tail = sections(start)
    patched_head, order, patched_entries, patched_tail = sections(patched)
    _, _, routed_entries, _ = sections(routed)

    # SPLICE
    for name in changed:
        if name not in patched_entries or name not in routed_entries:
            raise SystemExit(f"eco: changed net {name} is missing from the patched or the routed DEF")
        patched_pins, _ = pins_and_wiring(patched_entries[name])
        routed_pins, routed_wiring = pins_and_wiring(routed_entries[name])
        if patched_pins != routed_pins:
            raise SystemExit(f"eco: net {name} has other pins in the routed DEF")
        if not routed_wiring and len(re.findall(r"\(", routed_pins)) > 1:
            raise SystemExit(f"eco: net {name} has no wiring in the routed DEF")
        patched_entries[name] = routed_entries[name]
    with open(out, "w") as file:
        file.writelines(patched_head)
        file.write(f"NETS {len(order)} ;\n")
        for name in order:
            file.writelines(patched_entries[name])
        file.writelines(patched_tail)

    # AGAINST THE START
    # Outside NETS the DEF must be the start's, and within it only the changed nets may differ.
    lines = []
    failures = []
    if patched_head != start_head or patched_tail != start_tail:
        failures.append("the DEF differs from the start outside its nets")
    vias = via_layers(tech_lef, patched_head)
    metal_order = []
    with open(tech_lef) as file:
        for line in file:
            match = re.match(r"^LAYER (\S+)", line)
            if match:
                metal_order.append(match.group(1))
    top_index = metal_order.index(top_layer)
    touched_layers = set()
    for name in order:
        before = start_entries.get(name)
        after = patched_entries[name]
        if before == after:
            continue
        _, old_wiring = pins_and_wiring(before) if before else ("", "")
        _, new_wiring = pins_and_wiring(after)
        old_layers = wiring_by_layer(old_wiring, vias)
        new_layers = wiring_by_layer(new_wiring, vias)
        layers = sorted((layer for layer in set(old_layers) | set(new_layers)
                         if old_layers.get(layer) != new_layers.get(layer)), key=metal_order.index)
        touched_layers.update(layers)
        kind = "new" if before is None else ("changed" if name in changed else "other")
        lines.append(f"{kind} {name} {' '.join(layers)}")
        if kind == "other":
            failures.append(f"net {name} outside the change differs from the start")
    for name in start_entries:
        if name not in patched_entries:
            failures.append(f"net {name} of the start is gone")
    high = sorted((layer for layer in touched_layers if metal_order.index(layer) > top_index),
                  key=metal_order.index)
    if high:
        failures.append(f"the change touches {', '.join(high)}, above {top_layer}")
    ordered = sorted(touched_layers, key=metal_order.index)
    lines.append(f"layers {' '.join(ordered)}")
    with open(report, "w") as file:
        file.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"eco: wiring {line}")
    print(f"eco: {len(lines) - 1} nets differ from the start, on {', '.join(ordered)}")
    if failures:
        for failure in failures:
            print(f"eco: {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
