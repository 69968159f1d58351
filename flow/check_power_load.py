#!/usr/bin/env python3

import json
import re
import sys
from pathlib import Path

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def verdict():
    if failures:
        print(f"POWER LOAD FAIL ({len(failures)} findings)")
        sys.exit(1)
    print("POWER LOAD PASS")
    sys.exit(0)


if len(sys.argv) != 3:
    fail("usage: check_power_load.py SIGNOFF_OUT MBIST_POWER_LOG")
    verdict()
signoff_out, mbist_log = Path(sys.argv[1]), Path(sys.argv[2])

# WORKLOAD
# Sign-off gives the figure only when its power check passed, so a missing figure fails here.
report_path = signoff_out / "report.json"
try:
    report = json.loads(report_path.read_text())
    power = report["checks"]["power"]
    # A figure is an object with its value; a bare number is read as well.
    figure = power["figures"]["power_mw"]
    workload = float(figure["value"] if isinstance(figure, dict) else figure)
    total = next(item["text"] for item in power["items"] if item["name"] == "total")
except (OSError, ValueError, KeyError, TypeError, StopIteration) as error:
    fail(f"no workload power in {report_path} ({error!r})")
    verdict()
where = re.search(r"on the run (.+), mode (\S+), corner (\S+)$", total)
if not where:
    fail(f"cannot read the workload's run and corner from '{total}'")
    verdict()
run, mode, corner = where.groups()
print(f"note workload {workload:.3f} mW, run {run}, mode {mode}, corner {corner}, from {report_path}")

# MBIST LOAD
try:
    lines = mbist_log.read_text().splitlines()
except OSError as error:
    fail(f"cannot read {mbist_log} ({error})")
    verdict()
found = [re.fullmatch(r"mbist_load_mw (\S+) corner (\S+)", line.strip()) for line in lines]
found = [match for match in found if match]
if len(found) != 1 or "MBIST POWER DONE" not in (line.strip() for line in lines):
    fail(f"{mbist_log} holds no finished MBIST load")
    verdict()
try:
    mbist = float(found[0][1])
except ValueError:
    fail(f"unreadable MBIST load '{found[0][0]}'")
    verdict()
if found[0][2] != corner:
    fail(f"the MBIST load is estimated at {found[0][2]}, the workload measured at {corner}")
print(f"note MBIST load {mbist:.3f} mW at {found[0][2]}, from {mbist_log}")

# COMPARISON
# The limit is a 3% static drop at 1.25 times the larger of the two loads. Static drop scales with
# current, so sign-off's drop at the workload is carried over by the ratio of the loads.
if workload <= 0:
    fail(f"workload power {workload} mW is not positive")
    verdict()
drop = report.get("figures", {}).get("ir_drop_pct")
if isinstance(drop, dict):
    drop = drop.get("value")
if not isinstance(drop, (int, float)):
    fail(f"no ir_drop_pct figure in {report_path}")
    verdict()
larger = max(mbist, workload)
scaled = drop * 1.25 * larger / workload
text = (f"MBIST load {mbist:.3f} mW against the workload's {workload:.3f} mW; sign-off's {drop:.3g}% drop at the "
        f"workload is {scaled:.3g}% at 1.25 times the larger load, limit 3%")
if scaled > 3.0:
    fail(text)
else:
    print(f"pass {text}")
verdict()
