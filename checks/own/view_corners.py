#!/usr/bin/env python3
"""Checks that a level's timing views at the slow, typical and fast corner each hold their own
corner's delays.

A view written in a session with several corners loaded can take the slow corner's delays into
the fast view, which hides hold misses at the level above. For every delay arc of the view
(clock to output, input to output, and the clock tree's insertion delay) and for the clock's
minimum period, the smallest entry of each table must fall strictly from slow to typical to
fast, and every view must hold the same arcs.

    view_corners.py NAME SLOW.lib TYPICAL.lib FAST.lib

Prints one line per failed arc, a summary, and PASS or FAIL view_corners_NAME. Exits 1 on a
failure, and on any file, group or table that it cannot read.
"""
import re
import sys

CORNERS = ("slow", "typical", "fast")
DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "combinational_rise",
               "combinational_fall", "max_clock_tree_path", "min_clock_tree_path", "minimum_period"}
TABLES = {"cell_rise", "cell_fall", "rise_constraint", "fall_constraint"}
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$')


class ViewError(Exception):
    pass


def read_arcs(path):
    """Returns {(pin, related pin, timing type, table): (fastest, slowest)}: the smallest entry
    of each delay table, the least and the greatest of them over the pin's arcs of that kind."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}")
    # Continued lines are joined, so that a table's values stand on one line.
    lines = text.replace("\\\n", " ").splitlines()
    arcs = {}
    stack = []
    timing = None
    table = None
    values = ""
    for number, line in enumerate(lines, 1):
        if table is not None:
            values += line
            if ";" not in line:
                continue
        stripped = line.strip()
        if table is None:
            group = GROUP.match(line)
            if group:
                stack.append((group.group(1), group.group(2)))
                if group.group(1) == "timing":
                    timing = {}
                elif group.group(1) in TABLES and timing is not None:
                    timing.setdefault("tables", {})
                continue
            if stripped.startswith("values") and stack and stack[-1][0] in TABLES and timing is not None:
                table = stack[-1][0]
                values = line
                if ";" not in line:
                    continue
        if table is not None:
            numbers = re.findall(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?', values.split("(", 1)[1])
            if not numbers:
                raise ViewError(f"{path}:{number}: a {table} table without values")
            timing["tables"][table] = min(float(value) for value in numbers)
            table = None
            values = ""
            continue
        if stripped == "}":
            if not stack:
                raise ViewError(f"{path}:{number}: a closing brace without a group")
            kind, _ = stack.pop()
            if kind == "timing" and timing is not None:
                pin = next((name for group_kind, name in reversed(stack) if group_kind == "pin"), None)
                timing_type = timing.get("timing_type", "combinational")
                if pin is None:
                    raise ViewError(f"{path}:{number}: a timing group outside a pin")
                if timing_type in DELAY_TYPES:
                    if not timing.get("tables"):
                        raise ViewError(f"{path}:{number}: {pin} has a {timing_type} arc without a table")
                    # A pin may have several arcs of a type from one related pin, one a path
                    # through the level; their fastest and their slowest are compared.
                    for name, smallest in timing["tables"].items():
                        key = (pin, timing.get("related_pin", ""), timing_type, name)
                        fastest, slowest = arcs.get(key, (smallest, smallest))
                        arcs[key] = (min(fastest, smallest), max(slowest, smallest))
                timing = None
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute and timing is not None and stack and stack[-1][0] == "timing":
            timing[attribute.group(1)] = attribute.group(2)
    if stack:
        raise ViewError(f"{path}: {len(stack)} groups are not closed")
    if not arcs:
        raise ViewError(f"{path}: no delay arc")
    return arcs


def main():
    if len(sys.argv) != 5:
        print("usage: view_corners.py NAME SLOW.lib TYPICAL.lib FAST.lib", file=sys.stderr)
        return 2
    name = sys.argv[1]
    key = f"view_corners_{name}"
    try:
        views = {corner: read_arcs(path) for corner, path in zip(CORNERS, sys.argv[2:])}
    except ViewError as error:
        print(f"error: {error}")
        print(f"FAIL {key}: a view could not be read")
        return 1
    failures = []
    bad = set()
    arcs = set(views["slow"])
    for corner in CORNERS[1:]:
        for arc in sorted(arcs ^ set(views[corner])):
            failures.append(f"arc {arc} is in only one of the slow and the {corner} view")
    missing = len(failures)
    ratios = []
    for arc in sorted(arcs & set(views["typical"]) & set(views["fast"])):
        for end, label in enumerate(("fastest", "slowest")):
            slow, typical, fast = (views[corner][arc][end] for corner in CORNERS)
            if not slow > typical > fast:
                failures.append(f"arc {arc}, {label}: smallest entry {slow:g} slow, {typical:g} typical, "
                                f"{fast:g} fast")
                bad.add(arc)
            if slow > 0:
                ratios.append(fast / slow)
    for failure in failures[:20]:
        print(f"  {failure}")
    if len(failures) > 20:
        print(f"  and {len(failures) - 20} more")
    largest = max(ratios) if ratios else float("nan")
    print(f"{name}: {len(arcs)} arcs, {len(bad)} out of corner order, {missing} in some views only; "
          f"fast over slow at most {largest:.2f}")
    print(f"{'FAIL' if failures else 'PASS'} {key}: {len(bad)} of {len(arcs)} arcs out of corner order, "
          f"{missing} missing from a view")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
