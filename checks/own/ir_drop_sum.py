#!/usr/bin/env python3
import argparse
import json
import re
import sys

LIMIT_PCT = 2.5


# A level's drop per rail comes from the items of its ir check, whose text opens with the
# percentage, and otherwise from its ir_drop_pct figure, the worst rail, which then stands for
# every rail. The check's figures hold a value each, the report's figures a bare number.
def level_drops(path):
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir", {})
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if figure is None:
        figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise ValueError(f"{path} has no ir_drop_pct figure")
    rails = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\w+)", str(item.get("name", "")))
        if not match:
            continue
        value = re.match(r"\s*([0-9.]+)\s*%", str(item.get("text", "")))
        if not value:
            raise ValueError(f"{path} item {item.get('name')} gives no percentage")
        rails[match.group(1)] = float(value.group(1))
    verdict = report.get("verdict", "unknown")
    return float(figure), rails, verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--key", default="ir_drop_sum")
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()
    key = args.key
    paths = args.reports
    levels = []
    unread = []
    for path in paths:
        try:
            levels.append((path, *level_drops(path)))
        except (OSError, ValueError) as error:
            unread.append(f"{path} ({error.strerror if isinstance(error, OSError) else error})")
    if unread:
        print(f"FAIL {key}: cannot read {', '.join(unread)}")
        return 1

    names = sorted({rail for level in levels for rail in level[2]}) or ["worst rail"]
    worst = 0.0
    failing = []
    for rail in names:
        parts = []
        total = 0.0
        for path, figure, rails, verdict in levels:
            value = rails.get(rail, figure)
            total += value
            parts.append(f"{value:.2f}% in {path} ({'rail' if rail in rails else 'worst rail'}, run {verdict})")
        print(f"{rail}: {' + '.join(parts)} = {total:.2f}%")
        worst = max(worst, total)
        if total > LIMIT_PCT:
            failing.append(f"{rail} {total:.2f}%")

    print(f"FIGURE {key}_pct {worst:.2f}")
    if failing:
        print(f"FAIL {key}: {', '.join(failing)} over both levels against {LIMIT_PCT}%")
        return 1
    print(f"PASS {key}: {worst:.2f}% at worst over both levels against {LIMIT_PCT}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
