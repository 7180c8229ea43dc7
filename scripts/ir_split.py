#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys


def level_drops(folder, name):
    """Worst drop of each supply net of one level, in percent of the supply."""
    path = os.path.join(folder, name, "report.json")
    if not os.path.exists(path):
        raise ValueError(f"no sign-off report at {path}")
    with open(path) as file:
        report = json.load(file)
    if "ir" in report.get("not_run", []):
        raise ValueError(f"{path}: the IR check was left out of that run")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path}: no IR check")
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"(-?[\d.]+(?:e[-+]?\d+)?) %", item.get("text", ""))
        if not value:
            raise ValueError(f"{path}: no drop measured on {match.group(1)}: {item.get('text', '')}")
        where = re.search(r"[\d.]+ mV at .*", item.get("text", ""))
        drops[match.group(1)] = (float(value.group(1)), where.group(0) if where else item.get("text", ""))
    if not drops:
        raise ValueError(f"{path}: the IR check has no drop of any net ({check.get('status')})")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if isinstance(figure, dict):
        figure = figure.get("value")
    # The items print five significant digits, the figure all of them.
    if figure is None or abs(float(figure) - max(value for value, _ in drops.values())) > 1e-4 * float(figure) + 1e-9:
        raise ValueError(f"{path}: the figure ir_drop_pct ({figure}) is not the worst of its nets")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="folder of the sign-off runs")
    parser.add_argument("--level", action="append", required=True, help="NAME:SHARE_PCT")
    parser.add_argument("--total", type=float, required=True, help="percent, all levels together")
    arguments = parser.parse_args()

    failed = 0
    passed = 0

    def judge(ok, message):
        nonlocal failed, passed
        print(("ok    " if ok else "FAIL  ") + message)
        if ok:
            passed += 1
        else:
            failed += 1

    totals = {}
    complete = True
    for entry in arguments.level:
        name, share = entry.split(":")
        share = float(share)
        try:
            drops = level_drops(arguments.signoff, name)
        except ValueError as error:
            judge(False, f"{name}: {error}")
            complete = False
            continue
        for net, (value, text) in sorted(drops.items()):
            judge(value <= share, f"{name:<15} {net:<4} {value:.3f}% of the supply, share {share:.1f}%, {text}")
            totals.setdefault(net, []).append(value)

    # A cell of a partition sees the top's drop at the partition's pins and its own on top of it.
    if complete and totals:
        for net, values in sorted(totals.items()):
            if len(values) != len(arguments.level):
                judge(False, f"{net} is not measured at every level")
                continue
            total = sum(values)
            judge(total <= arguments.total, f"{'both levels':<15} {net:<4} {total:.3f}% of the supply, limit {arguments.total:.1f}%")
    else:
        judge(False, "no total without every level's drop")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
