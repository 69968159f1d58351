#!/usr/bin/env python3
# Deliberate test bug: sets the static drop figure of a sign-off report (report.json) in place.
import json
import os
import sys

if len(sys.argv) != 3:
    sys.exit("usage: raise_ir_drop.py REPORT PERCENT")
path, percent = sys.argv[1], float(sys.argv[2])

with open(path) as handle:
    report = json.load(handle)
if "ir_drop_pct" not in report.get("figures", {}):
    sys.exit(f"raise_ir_drop: no ir_drop_pct figure in {path}")
before = report["figures"]["ir_drop_pct"]
report["figures"]["ir_drop_pct"] = percent

# The file is written beside the original and renamed over it, so a linked original is never written.
with open(path + ".fault", "w") as out:
    json.dump(report, out, indent=1)
os.replace(path + ".fault", path)
print(f"raise_ir_drop: ir_drop_pct {before} -> {percent} in {path}")
