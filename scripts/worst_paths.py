#!/usr/bin/env python3
import json
import re
import sys

if len(sys.argv) != 2:
    raise SystemExit("usage: worst_paths.py RUN_FOLDER")
report = json.load(open(f"{sys.argv[1]}/report.json"))
items = report["checks"]["slack"]["items"]
if not items:
    raise SystemExit(f"worst_paths: no slack items in {sys.argv[1]}")
rows = []
for item in items:
    match = re.fullmatch(r"(setup|hold|output_setup|output_hold)/(\w+)/(SS|TT|FF)", item["name"])
    if not match:
        continue
    text = re.fullmatch(r"(-?[\d.]+) ns \(at least 0\), (.*)", item["text"])
    if not text:
        raise SystemExit(f"worst_paths: cannot read '{item['text']}'")
    check, mode, corner = match.groups()
    rows.append((mode, corner, check, 1000 * float(text.group(1)), text.group(2)))
if not rows:
    raise SystemExit(f"worst_paths: no setup or hold item in {sys.argv[1]}")
for mode, corner, check, slack, path in rows:
    print(f"{report['name']}\t{mode}\t{corner}\t{check}\t{slack:+.1f}\t{path}")
