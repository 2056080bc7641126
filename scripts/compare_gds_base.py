#!/usr/bin/env python3
import argparse
import multiprocessing
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

METAL = re.compile(r"^[MV][1-9]$")
PURPOSES = {"drawing", "pin", "label", "net", "blockage"}
LABEL_LAYERS = {"TEXT"}
PREFIX = "gds-compare:"


class CompareError(Exception):
    pass


# LAYER MAP
def read_layer_names(properties_file, technology_file):
    """(layer, datatype) to (name, purpose), from the layer properties and then the LEF/DEF layer map."""
    names = {}
    for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
        # A name reads "19 / 0 M1 drawing": the numbers, the layer and its purpose.
        words = re.sub(r"^\s*\d+\s*/\s*\d+", "", entry.findtext("name") or "").split()
        match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if not words or not match:
            continue
        key = (int(match[1]), int(match[2]))
        if len(words) > 1 and words[-1].lower() in PURPOSES:
            names.setdefault(key, (" ".join(words[:-1]), words[-1].lower()))
        else:
            names.setdefault(key, (" ".join(words), "marker"))
    if not names:
        raise CompareError(f"no layers read from {properties_file}")

    # The LEF/DEF map names a few layers that the properties give under another datatype, such as
    # the die area, which the DEF reader draws on 235/0 and the properties list as 235/5.
    layer_map = ElementTree.parse(technology_file).getroot().findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", layer_map):
        suffix = name.rpartition(".")[2] if "." in name else ""
        purpose = {"PIN": "pin", "LABEL": "label"}.get(suffix, "marker")
        names.setdefault((int(layer), int(datatype)), (name, purpose))
    return names


def classify(key, names):
    """The class of a layer, and whether a difference on it fails the comparison."""
    if key not in names:
        return "unmapped", False
    name, purpose = names[key]
    if METAL.match(name):
        return "metal" if purpose == "drawing" else f"metal {purpose}", False
    if purpose == "drawing" and name not in LABEL_LAYERS:
        return "base", True
    return purpose, False


# READING
def read_layout(path, role, top_name):
    if not os.path.isfile(path):
        raise CompareError(f"the {role} GDS {path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read the {role} GDS {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        raise CompareError(f"the {role} GDS has {len(tops)} top cells: {' '.join(tops[:5])}")
    if top_name and tops[0] != top_name:
        raise CompareError(f"the {role} GDS's top cell is {tops[0]}, not {top_name}")
    print(f"{PREFIX} {role} {path}: top cell {tops[0]}, {layout.cells()} cells, "
          f"{layout.top_cell().child_instances()} instances in the top cell")
    return layout


def present_layers(layout):
    """Layer index of every (layer, datatype) that holds a shape under the top cell."""
    top = layout.top_cell()
    layers = {}
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = index
    return layers


# COMPARISON
# Both files are read once, before the workers are forked, which share them. Each worker compares one
# layer at a time in deep mode, which keeps the hierarchy, so each distinct cell is compared once in
# every context that it has. A store's own threads left the comparison on one core, so the layers are
# spread over processes instead. A worker that dies ends the whole comparison with an error, where a
# plain pool would wait for its result for ever.
SHARED = {}


def difference(job):
    """Pieces and area of what either file has and the other lacks, and the labels moved.

    Deep mode counts each piece of a difference once in each cell context, so the count can exceed that of
    a flat XOR. The area is the flat area."""
    key, old_index, new_index = job
    start = time.time()
    if "store" not in SHARED:
        SHARED["store"] = db.DeepShapeStore()
    store = SHARED["store"]
    regions = []
    labels = []
    for layout, index in ((SHARED["old"], old_index), (SHARED["new"], new_index)):
        if index is None:
            regions.append(db.Region())
            labels.append(db.Region())
            continue
        shapes = layout.top_cell().begin_shapes_rec(index)
        regions.append(db.Region(shapes, store))

        # A label counts by its position only, as a box of two units around it. Its string is not compared.
        labels.append(db.Texts(layout.top_cell().begin_shapes_rec(index), store).polygons(1))
    polygons = regions[0] ^ regions[1]
    box = polygons.bbox()
    return (key, polygons.count(), polygons.area(), (box.left, box.bottom, box.right, box.top),
            (labels[0] ^ labels[1]).count(), time.time() - start)


def main():
    parser = argparse.ArgumentParser(description="Compare the base layers of two GDS files of one block.")
    parser.add_argument("--old", required=True, help="GDS of the release that is revised")
    parser.add_argument("--new", required=True, help="GDS of the revision")
    parser.add_argument("--layer-properties", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology (.lyt)")
    parser.add_argument("--top", default="", help="the top cell that both files must have")
    parser.add_argument("--expected", default="", help="metal and via layers that the revision may change")
    parser.add_argument("--jobs", type=int, default=4, help="processes that compare layers side by side")
    arguments = parser.parse_args()
    start = time.time()

    names = read_layer_names(arguments.layer_properties, arguments.technology)
    old = read_layout(arguments.old, "old", arguments.top)
    new = read_layout(arguments.new, "new", arguments.top)
    if old.top_cell().name != new.top_cell().name:
        raise CompareError(f"the top cells differ: {old.top_cell().name} and {new.top_cell().name}")
    if abs(old.dbu - new.dbu) > 1e-12:
        raise CompareError(f"the database units differ: {old.dbu} and {new.dbu} um")
    area_unit = old.dbu * old.dbu
    print(f"{PREFIX} read in {time.time() - start:.1f} s")

    old_layers = present_layers(old)
    new_layers = present_layers(new)
    keys = sorted(set(old_layers) | set(new_layers))

    SHARED["old"] = old
    SHARED["new"] = new
    jobs = [(key, old_layers.get(key), new_layers.get(key)) for key in keys]
    with ProcessPoolExecutor(arguments.jobs, mp_context=multiprocessing.get_context("fork")) as pool:
        results = {result[0]: result[1:] for result in pool.map(difference, jobs)}

    expected = set(arguments.expected.split())
    failures = []
    notes = []
    base_count = 0
    print(f"{PREFIX} {'layer':<8} {'name':<10} {'class':<16} {'judged':<7} {'old':<4} {'new':<4} "
          f"{'polygons':>9} {'area_um2':>12} {'labels':>7} {'time_s':>7}")
    for key in keys:
        name = names.get(key, ("-",))[0]
        layer_class, judged = classify(key, names)
        base_count += judged
        count, area, box, moved_labels, seconds = results[key]
        in_old = "yes" if key in old_layers else "no"
        in_new = "yes" if key in new_layers else "no"
        area_um2 = area * area_unit
        print(f"{PREFIX} {key[0]:>3}/{key[1]:<4} {name:<10} {layer_class:<16} {'yes' if judged else 'no':<7} "
              f"{in_old:<4} {in_new:<4} {count:>9} {area_um2:>12.4f} {moved_labels:>7} "
              f"{seconds:>7.1f}")

        label = f"{name} {key[0]}/{key[1]}"
        if judged and in_old != in_new:
            side = "old" if in_old == "yes" else "new"
            failures.append(f"base layer {label} is only in the {side} GDS ({count} polygons, {area_um2:.4f} um2)")
        elif judged and count:
            left, bottom, right, top = (value * old.dbu for value in box)
            failures.append(f"base layer {label} differs in {count} polygon{'s' if count > 1 else ''}, {area_um2:.4f} um2, "
                            f"within ({left:.3f}, {bottom:.3f}) to ({right:.3f}, {top:.3f}) um")
        elif judged and moved_labels:
            notes.append(f"base layer {label} has {moved_labels} labels moved, added or removed, not judged")
        elif layer_class.startswith("metal") and expected and name not in expected and (count or moved_labels):
            notes.append(f"{label} differs outside the revision's layers ({count} polygons, {moved_labels} labels)")

    for note in notes:
        print(f"{PREFIX} note, {note}")
    absent = sorted(key for key in names if classify(key, names)[1] and key not in keys)
    if absent:
        print(f"{PREFIX} base layers of the map in neither file: "
              + ", ".join(f"{names[key][0]} {key[0]}/{key[1]}" for key in absent))
    # Peak memory is the main process's and the largest worker's. The workers share the pages of the
    # two layouts, which both figures count.
    main_peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 / 1024
    worker_peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024
    print(f"{PREFIX} {len(keys)} layers in {time.time() - start:.1f} s with {arguments.jobs} processes, "
          f"peak memory {main_peak:.2f} GB in the main process and {worker_peak:.2f} GB in a worker")

    for failure in failures:
        print(f"{PREFIX} FAIL {failure}")
    if failures:
        print(f"{PREFIX} FAIL, {len(failures)} of {base_count} base layers differ")
        return 1
    if base_count == 0:
        print(f"{PREFIX} FAIL, neither file has a base layer, so nothing was compared")
        return 1
    print(f"{PREFIX} PASS, the {base_count} base layers are equal; {len(keys) - base_count} other layers reported")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CompareError as error:
        print(f"{PREFIX} FAIL, {error}")
        sys.exit(1)
    except Exception as error:
        print(f"{PREFIX} FAIL, the comparison stopped: {type(error).__name__}: {error}")
        sys.exit(1)
