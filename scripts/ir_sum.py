#!/usr/bin/env python3
"""Static IR drop of both levels, summed per rail against the specification's 3%."""
import json
import re
import sys

TOTAL_LIMIT = 3.0
LEVEL_LIMITS = {"correlator": 2.0, "matcher": 1.0}
RAILS = {"VPWR": "power", "VDD": "power", "VGND": "ground", "VSS": "ground"}


def level_drops(path):
    """Worst drop in percent per rail, from one sign-off report."""
    with open(path) as report_file:
        report = json.load(report_file)
    check = report["checks"].get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        raise ValueError(f"{path}: the ir check did not run")
    drops = {}
    for item in check["items"]:
        # Sign-off's own bookkeeping of the pending list, not a drop
        if item["name"].startswith("pending/"):
            continue
        net = item["name"].removeprefix("drop/")
        match = re.match(r"([0-9.eE+-]+) %", item["text"])
        if net not in RAILS or not match:
            raise ValueError(f"{path}: cannot read item {item['name']}: {item['text']}")
        drops[RAILS[net]] = float(match.group(1))
    if sorted(drops) != ["ground", "power"]:
        raise ValueError(f"{path}: rails found {sorted(drops)}, expected power and ground")
    return report.get("top", path), drops


def main():
    if len(sys.argv) != 3:
        print("usage: ir_sum.py TOP_REPORT MATCHER_REPORT")
        return 2
    failures = 0
    levels = {}
    for name, path in zip(("correlator", "matcher"), sys.argv[1:]):
        try:
            top, drops = level_drops(path)
        except (OSError, KeyError, ValueError) as error:
            print(f"FAIL {name}: {error}")
            return 1
        levels[name] = drops
        for rail, drop in sorted(drops.items()):
            verdict = "PASS" if drop <= LEVEL_LIMITS[name] else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict} {name} {rail}: {drop:.4f}% (limit {LEVEL_LIMITS[name]}%)")
    for rail in ("power", "ground"):
        total = sum(drops[rail] for drops in levels.values())
        verdict = "PASS" if total <= TOTAL_LIMIT else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} sum {rail}: {total:.4f}% (limit {TOTAL_LIMIT}%)")
    print("ir sum: all passed" if failures == 0 else f"ir sum: {failures} failed")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
