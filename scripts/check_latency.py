#!/usr/bin/env python3
# Command to first pixel latency from a sign-off report

import argparse
import json
import pathlib
import sys
import tomllib

FIGURE = "first_pixel_cycles"


def goal_limit(path, figure):
    with path.open("rb") as file:
        limits = tomllib.load(file)
    for goal in limits.get("goal", []):
        if goal.get("figure") == figure and "max" in goal:
            return goal["max"]
    sys.exit(f"check_latency: FAIL, no goal with a max for {figure} in {path}")


def main():
    parser = argparse.ArgumentParser(description="Check that every block's first pixel comes at one latency, "
                                                 "within the limit, in the bench runs of a sign-off report.")
    parser.add_argument("report", type=pathlib.Path, help="report.json of a sign-off run with the bench")
    parser.add_argument("--limits", type=pathlib.Path, default=pathlib.Path("signoff/svh_top.limits.toml"),
                        help="limits file whose goal gives the largest latency")
    args = parser.parse_args()

    limit = goal_limit(args.limits, f"bench_{FIGURE}_max")
    if not args.report.is_file():
        print(f"check_latency: FAIL, {args.report} not found")
        sys.exit(1)
    print(f"check_latency: reading {args.report}, limit {limit} cycles from {args.limits}")
    report = json.loads(args.report.read_text())

    # Trust the figures only from runs that passed
    bench = report.get("checks", {}).get("bench", {}).get("status")
    if bench != "pass":
        print(f"check_latency: FAIL, the bench check is {bench or 'missing'}, not pass")
        sys.exit(1)

    # Take the latest and earliest first pixel over all runs
    # The plain figure comes from the workload run alone, and the bench_max_ and bench_min_ ones span every run.
    figures = report.get("figures", {})
    latest = [figures[name] for name in (f"bench_{FIGURE}_max", f"bench_max_{FIGURE}_max") if name in figures]
    earliest = [figures[name] for name in (f"bench_{FIGURE}_min", f"bench_min_{FIGURE}_min") if name in figures]
    if not latest or not earliest:
        print(f"check_latency: FAIL, the report has no bench_{FIGURE}_max or _min figure")
        sys.exit(1)
    largest = max(latest)
    smallest = min(earliest)
    print(f"check_latency: first pixel after {smallest:g} to {largest:g} cycles")

    failures = 0
    if largest > limit:
        print(f"check_latency: FAIL, {largest:g} cycles is over the limit of {limit}")
        failures += 1
    if largest != smallest:
        print("check_latency: FAIL, the latency is not the same for every block")
        failures += 1
    print(f"check_latency: {'PASS' if not failures else 'FAIL'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
