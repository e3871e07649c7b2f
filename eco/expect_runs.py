#!/usr/bin/env python3
# Bench outcomes against the expected ones

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Compare the bench runs of a signoff report with the expected failures")
    parser.add_argument("report", help="report.json of a signoff run with the bench check")
    parser.add_argument("--fail", nargs="*", default=[], help="runs that must fail, such as test=vote")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        items = report["checks"]["bench"]["items"]
    except (OSError, ValueError, KeyError) as error:
        print(f"runs: FAIL no bench items in {args.report}: {error}")
        return 1

    # print each run and compare it with its expected outcome
    runs = {item["name"][len("run/"):]: item for item in items if item["name"].startswith("run/")}
    if not runs:
        print(f"runs: FAIL {args.report} lists no runs")
        return 1
    wrong = 0
    for name, item in runs.items():
        expected = "fail" if name in args.fail else "pass"
        seen = "pass" if item["status"] == "pass" else "fail"
        mark = "as expected" if seen == expected else "UNEXPECTED"
        print(f"runs: {name:<22} {seen:<5} {mark}  {item.get('text', '')[:160]}")
        wrong += seen != expected
    for name in set(args.fail) - set(runs):
        print(f"runs: {name} was expected to fail and did not run")
        wrong += 1
    print("runs: FAIL" if wrong else "runs: PASS")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
