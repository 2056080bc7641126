#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

TOLERANCE_MW = 0.01

GROUPS = [
    ("clock", "clock tree buffers, clock gates and the other cells on clock nets"),
    ("registers", "flops and latches"),
    ("combinational", "port buffers, setup repair buffers, spares and synthesized logic"),
    ("hold", "hold buffers, hold* and delay cells"),
    ("macros", "SRAMs and tiles"),
    ("physical", "taps and fill"),
]

SUBGROUPS = {
    "registers": [("in_use", "registers in use"), ("spare", "spare flops")],
    "combinational": [
        ("port_buffers", "port buffers (port_buffer*)"),
        ("setup_repair", "setup repair buffers (rebuffer*, wire*, load_slew*, max_length*)"),
        ("spare", "spare gates (spare*)"),
        ("synthesized", "synthesized logic"),
    ],
    "macros": [("sram_liberty", "SRAMs, their Liberty power"), ("sram_added", "SRAMs, the configuration's macro_mw"),
               ("tiles", "tiles, their own run's power")],
}


def fail(level, text):
    print(f"power: {level} FAIL, {text}")
    sys.exit(1)


def read_clock_log(level, path):
    # The power session's own list of the cells that it counts as clock network and as registers.
    if not path.is_file():
        fail(level, f"missing {path}")
    groups = {"clock": set(), "sequential": set()}
    finished = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 3 and words[0] == "GROUP" and words[1] in groups:
            groups[words[1]].add(words[2])
        elif len(words) == 4 and words[0] == "CLOCK":
            continue
        elif line == "SCRIPT FINISHED":
            finished = True
        else:
            fail(level, f"{path} line {number} is not understood: {line[:80]}")
    if not finished or not groups["clock"]:
        fail(level, f"{path} did not finish or lists no clock cells")
    return groups


def classify(row, clock_cells, sequential_cells):
    name, cell = row["instance"], row["cell"]
    if cell == "ring_tile":
        return "macros", "tiles"
    if cell.startswith("fakeram"):
        return "macros", "sram_liberty"
    if re.match(r"(TAPCELL|FILLER|DECAP)", cell):
        return "physical", ""
    # A delay cell counts as a hold buffer under any name, as the hold breakdown counts it.
    if name.startswith("hold") or cell.startswith("HB"):
        return "hold", ""
    if name in clock_cells or name.startswith("clkbuf") or cell.startswith("ICG"):
        return "clock", ""
    if name in sequential_cells or re.match(r"(SDF|DFF|DHL|DLL)", cell):
        return "registers", "spare" if name.startswith("spare") else "in_use"
    if name.startswith("port_buffer"):
        return "combinational", "port_buffers"
    if re.match(r"(rebuffer|wire|load_slew|max_length)", name):
        return "combinational", "setup_repair"
    if name.startswith("spare"):
        return "combinational", "spare"
    return "combinational", "synthesized"


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run's saturated window by group")
    parser.add_argument("--level", required=True, choices=["ring_tile", "monkfish_ring", "monkfish_ring_wide"])
    parser.add_argument("--run", required=True, type=Path, help="sign-off run folder")
    parser.add_argument("--tile-run", type=Path, help="the tile's run, whose power each tile instance counts")
    parser.add_argument("--limits", type=Path, help="limits file with [power] macro_mw")
    parser.add_argument("--hold-cells", type=Path, help="hold_cells.tsv of the level's hold breakdown")
    args = parser.parse_args()
    level = args.level

    # INPUTS
    report_path = args.run / "report.json"
    table_path = args.run / "power" / "instances.tsv"
    for path in (report_path, table_path):
        if not path.is_file():
            fail(level, f"missing {path}")
    report = json.loads(report_path.read_text())
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        fail(level, f"{report_path} gives no power_mw")
    total_mw = figures["power_mw"]
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    clocks = read_clock_log(level, args.run / "power" / "clocks.log")

    # TABLE
    # Beside the groups, the registers are summed by the module that their name begins with, and the hold
    # buffers by the class that the hold breakdown gave them.
    mw = {}
    counts = {}
    modules = {}
    hold_classes = {}
    hold_mw = {}
    leakage_mw = {}
    threshold_cells = {}
    sram_cells = set()
    if args.hold_cells:
        if not args.hold_cells.is_file():
            fail(level, f"missing {args.hold_cells}")
        with args.hold_cells.open() as handle:
            hold_classes = {row["cell"]: row["class"] for row in csv.DictReader(handle, delimiter="\t")}
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    with table_path.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != columns:
            fail(level, f"{table_path} has the columns {reader.fieldnames}")
        rows = 0
        for row in reader:
            rows += 1
            try:
                power = float(row["total_w"]) * 1e3
            except (TypeError, ValueError):
                fail(level, f"{table_path} row {rows + 1} has no power: {row}")
            key = classify(row, clocks["clock"], clocks["sequential"])
            flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", row["cell"])
            if flavour:
                try:
                    leakage = float(row["leakage_w"]) * 1e3
                except (TypeError, ValueError):
                    fail(level, f"{table_path} row {rows + 1} has no leakage: {row}")
                threshold = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[flavour.group(1)]
                leakage_mw[threshold] = leakage_mw.get(threshold, 0.0) + leakage
                threshold_cells[threshold] = threshold_cells.get(threshold, 0) + 1
            mw[key] = mw.get(key, 0.0) + power
            if key == ("macros", "sram_liberty"):
                sram_cells.add(row["cell"])
            counts[key] = counts.get(key, 0) + 1
            if key[0] == "registers":
                module = re.match(r"(u_[A-Za-z0-9_]+|[A-Za-z]+)", row["instance"])
                name = module.group(1) if module else "other"
                modules[name] = modules.get(name, 0.0) + power
            if key[0] == "hold" and hold_classes:
                if row["instance"] not in hold_classes:
                    fail(level, f"{row['instance']} is not in {args.hold_cells}")
                hold_class = hold_classes[row["instance"]]
                hold_mw[hold_class] = hold_mw.get(hold_class, 0.0) + power
    if not rows:
        fail(level, f"{table_path} has no rows")
    if mw.get(("physical", ""), 0.0) != 0.0:
        fail(level, f"taps and fill draw {mw[('physical', '')]:.4f} mW")

    # MACROS
    # The block's figure counts each SRAM at its Liberty power plus the configuration's macro_mw, and each
    # tile at its own run's power_mw, in place of the table's row.
    tiles = counts.get(("macros", "tiles"), 0)
    srams = counts.get(("macros", "sram_liberty"), 0)
    if level != "ring_tile":
        if not args.tile_run or not args.limits:
            fail(level, "the block needs --tile-run and --limits")
        for path in (args.tile_run / "report.json", args.limits):
            if not path.is_file():
                fail(level, f"missing {path}")
        tile_mw = json.loads((args.tile_run / "report.json").read_text()).get("figures", {}).get("power_mw")
        if tile_mw is None:
            fail(level, f"{args.tile_run}/report.json gives no power_mw")
        quoted = [float(found) for note in notes for found in re.findall(r"each ring_tile counts with the ([\d.]+) mW", note)]
        if len(quoted) != 1 or abs(quoted[0] - tile_mw) > 0.005:
            fail(level, f"the run's note on each tile ({quoted}) does not match the tile run's {tile_mw:.3f} mW")
        macro_mw = tomllib.loads(args.limits.read_text()).get("power", {}).get("macro_mw", {})
        if len(macro_mw) != 1:
            fail(level, f"{args.limits} gives macro_mw for {sorted(macro_mw)}, not for one SRAM")
        sram, sram_mw = next(iter(macro_mw.items()))
        if sram_cells != {sram}:
            fail(level, f"the table's SRAMs are {sorted(sram_cells)}, and {args.limits} counts {sram}")
        if mw.get(("macros", "tiles"), 0.0) != 0.0:
            fail(level, "the table gives the tiles power of their own")
        mw[("macros", "tiles")] = tiles * tile_mw
        mw[("macros", "sram_added")] = srams * sram_mw
        counts[("macros", "sram_added")] = srams
        table_mw = sum(power for key, power in mw.items() if key[1] not in ("tiles", "sram_added"))
        print(f"power: {level} composition: {table_mw:.3f} mW of the instance table (own cells and SRAMs' Liberty "
              f"power) + {srams} SRAMs x {sram_mw:.2f} mW + {tiles} tiles x {tile_mw:.3f} mW")
        each_mw = (mw.get(("macros", "sram_liberty"), 0.0) + mw[("macros", "sram_added")]) / srams if srams else 0.0
        print(f"power: {level} each {sram} mw {each_mw:.3f} ({srams} SRAMs, Liberty power and macro_mw)")
    elif tiles or srams:
        fail(level, f"{tiles} tiles and {srams} SRAMs in a tile's table")

    # LEAKAGE BY THRESHOLD
    # Standard cells only, taps and fill among them; the SRAMs and tiles have no threshold of their own here.
    for threshold in ("RVT", "LVT", "SLVT"):
        print(f"power: {level} leakage {threshold} mw {leakage_mw.get(threshold, 0.0):.4f} "
              f"instances {threshold_cells.get(threshold, 0)}, taps and fill included")

    # JUDGEMENT
    groups_mw = sum(mw.values())
    print(f"power: {level} run {args.run}, power_mw {total_mw:.3f}, {rows} instances")
    for group, label in GROUPS:
        power = sum(value for key, value in mw.items() if key[0] == group)
        cells = sum(value for key, value in counts.items() if key[0] == group and key[1] != "sram_added")
        print(f"power: {level} {group} mw {power:.3f} share_pct {100 * power / total_mw:.2f} cells {cells} ({label})")
        for subgroup, sublabel in SUBGROUPS.get(group, []):
            if (group, subgroup) not in mw:
                continue
            power = mw[(group, subgroup)]
            print(f"power: {level} {group}.{subgroup} mw {power:.3f} share_pct {100 * power / total_mw:.2f} "
                  f"cells {counts.get((group, subgroup), 0)} ({sublabel})")
    for name, power in sorted(modules.items(), key=lambda item: -item[1]):
        print(f"power: {level} registers of {name} mw {power:.3f} share_pct {100 * power / total_mw:.2f}")
    if hold_classes:
        if sum(counts.get(key, 0) for key in counts if key[0] == "hold") != len(hold_classes):
            fail(level, f"{args.hold_cells} lists {len(hold_classes)} hold cells, the table another number")
        for name, power in sorted(hold_mw.items(), key=lambda item: -item[1]):
            print(f"power: {level} hold buffers of class {name} mw {power:.3f} share_pct {100 * power / total_mw:.2f}")
    if abs(groups_mw - total_mw) > TOLERANCE_MW:
        fail(level, f"the groups add up to {groups_mw:.3f} mW, not the run's {total_mw:.3f} mW")
    print(f"power: {level} groups add up to {groups_mw:.3f} mW, within {TOLERANCE_MW} mW of power_mw")
    print(f"power: {level} PASS")


if __name__ == "__main__":
    main()
