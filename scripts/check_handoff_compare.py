#!/usr/bin/env python3
import argparse
import fnmatch
import statistics
import sys

INTERFACES = [("engine", "eng*"), ("AHB", "ahb_*"), ("TAP", "tap_*")]
UNTIMED = 1e20


def read_slacks(file_name):
    slacks = {}
    with open(file_name) as text:
        for line in text:
            name, direction, late, early = line.split()
            slacks[name] = (direction, float(late), float(early))
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--model", required=True)
    args = parser.parse_args()
    routed = read_slacks(args.routed)
    model = read_slacks(args.model)

    # Each difference is the model's arc less the routed block's, in ps: the setup and hold constraints of
    # an input, and the latest and earliest clock-to-output of an output. A positive setup, hold or
    # latest difference is pessimistic, and so is a negative earliest one.
    failures = 0
    missing = sorted(set(routed) ^ set(model))
    if missing:
        print(f"compare: FAIL ports in one session only: {' '.join(missing[:8])}")
        failures += 1
    print(f"{'interface':10} {'arc':16} {'ports':>5} {'min':>8} {'median':>8} {'max':>8}  untimed")
    for interface, pattern in INTERFACES:
        rows = {"input setup": [], "input hold": [], "output latest": [], "output earliest": []}
        untimed = 0
        for name in sorted(routed):
            if not fnmatch.fnmatchcase(name, pattern) or name not in model:
                continue
            direction, routed_late, routed_early = routed[name]
            _, model_late, model_early = model[name]
            if max(abs(routed_late), abs(model_late), abs(routed_early), abs(model_early)) > UNTIMED:
                untimed += 1
                continue
            if direction == "input":
                rows["input setup"].append(routed_late - model_late)
                rows["input hold"].append(routed_early - model_early)
            else:
                rows["output latest"].append(routed_late - model_late)
                rows["output earliest"].append(model_early - routed_early)
        for arc, values in rows.items():
            if not values:
                continue
            print(f"{interface:10} {arc:16} {len(values):5d} {min(values):8.1f} {statistics.median(values):8.1f} "
                  f"{max(values):8.1f}  {untimed}")
    print(f"compare: {'every port in both sessions' if not failures else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
