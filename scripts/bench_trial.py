#!/usr/bin/env python3
"""Summarizes the sign-off reports of the bench trial: verdict, checks, items that did not pass, figures.

Arguments are CASE=REPORT pairs and --floor FIGURE=PERCENT: a case whose report gives FIGURE fails when the figure,
rounded to one decimal as the documents give it, is below PERCENT (the floors are release 1.3's measures).
"""
import json
import sys


def main():
    failed = 0
    floors = {}
    arguments = sys.argv[1:]
    cases = []
    while arguments:
        argument = arguments.pop(0)
        if argument == "--floor":
            if not arguments:
                print("FAIL --floor without FIGURE=PERCENT")
                return 1
            name, _, value = arguments.pop(0).partition("=")
            try:
                floors[name] = float(value)
            except ValueError:
                print(f"FAIL --floor {name}={value}: not a number")
                return 1
        else:
            cases.append(argument)
    for argument in cases:
        case, _, path = argument.partition("=")
        try:
            with open(path) as file:
                report = json.load(file)
        except (OSError, ValueError) as error:
            print(f"FAIL {case}: no report ({error})")
            failed += 1
            continue
        checks = report.get("checks", {})
        run = {name: check for name, check in checks.items() if check.get("status") != "not run"}
        figures = report.get("figures", {})
        shown = {name: value for name, value in figures.items()
                 if name.endswith("_percent") or name == "bench_cycles"}
        bad = [(name, item) for name, check in run.items() for item in check.get("items", [])
               if item.get("status") not in ("pass", "n/a")]
        statuses = [check.get("status") for check in run.values()]
        good = report.get("verdict") in ("PARTIAL", "PASS") and not bad and statuses and \
            all(status in ("pass", "n/a") for status in statuses)
        low = [(name, value, floors[name]) for name, value in sorted(shown.items())
               if name in floors and round(value, 1) < floors[name]]
        good = good and not low
        if not good:
            failed += 1
        passed = sum(1 for check in run.values() for item in check.get("items", []) if item.get("status") == "pass")
        print(f"{'PASS' if good else 'FAIL'} {case}: {report.get('verdict')}, "
              + ", ".join(f"{name} {check.get('status')}" for name, check in run.items())
              + f", {passed} items passed")
        for name, value in sorted(shown.items()):
            print(f"    figure {name} {value}")
        for name, item in bad:
            print(f"    {item.get('status')} {name}:{item.get('name')}: {item.get('text', '')[:300]}")
        for name, value, floor in low:
            print(f"    below floor {name}: {value:.1f} < {floor:.1f}")
    print(f"{len(cases) - failed} of {len(cases)} trial cases pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
