#!/usr/bin/env python3
import json
import sys

report_path = sys.argv[1]
status = int(sys.argv[2])

try:
    with open(report_path) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    print(f"no readable report: {error}")
    sys.exit(status or 2)

# COUNTS
designs = report.get("designs") or []
points = [design.get("compare_points", {}) for design in designs]
collected = [str(point.get("collected", "?")) for point in points]
unsettled = sum(point.get("open", 0) + point.get("agreed_open", 0) + point.get("broken", 0) for point in points)
comparison = report.get("comparison") or {}
comparable = comparison.get("compare_points_comparable", 0)
compared = comparison.get("compare_points_compared", 0)
resources = report.get("resources") or {}
print(f"compare points {' and '.join(collected)} (golden, candidate), {compared} of {comparable} compared, "
      f"{unsettled} open; {resources.get('wall_s', 0):.1f} s wall on {resources.get('hardware_threads', '?')} threads")

# A pass must have every point decided, whatever the exit status said.
if status == 0 and (report.get("verdict") != "EQUIVALENT" or unsettled or compared < comparable or not comparable):
    print("the report leaves points undecided, so the proof fails")
    sys.exit(2)
sys.exit(status)
