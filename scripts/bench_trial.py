#!/usr/bin/env python3
"""Summarizes the sign-off reports of the bench trial: verdict, checks, items that did not pass, figures."""
import json
import sys


def main():
    failed = 0
    for argument in sys.argv[1:]:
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
                 if name.startswith(("coverage", "mutants")) or name == "bench_cycles"}
        bad = [(name, item) for name, check in run.items() for item in check.get("items", [])
               if item.get("status") not in ("pass", "n/a")]
        statuses = [check.get("status") for check in run.values()]
        good = report.get("verdict") in ("PARTIAL", "PASS") and not bad and statuses and \
            all(status in ("pass", "n/a") for status in statuses)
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
    print(f"{len(sys.argv) - 1 - failed} of {len(sys.argv) - 1} trial cases pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
