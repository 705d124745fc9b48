#!/usr/bin/env python3
"""Clock pin duty of each memory macro on a workload run, and the macro power that the memory views give."""

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

CORE_LINE = re.compile(r"^gate duty: core edges (\d+)")
BANK_LINE = re.compile(r"^gate duty: (\S+): read cycles (\d+), write cycles (\d+), rclk edges (\d+), wclk edges (\d+)")
RAM_LINE = re.compile(r"^gate duty: (\S+): read cycles (\d+), write cycles (\d+), clk edges (\d+)")
CHECK_LINE = re.compile(r"^gate check: \d+ macros, \d+ clock pin edges judged, (\d+) failures")
ACTIVITY_CLOCK = re.compile(r"^SIGNOFF clock core_clk (\S+) (\d+)")


def read_run(log):
    """Core edges and, per macro, its cycles of each access and the edges of each clock pin."""
    core_edges = None
    failures = None
    macros = []
    for line in log.read_text().splitlines():
        if match := CORE_LINE.match(line):
            core_edges = int(match[1])
        elif match := BANK_LINE.match(line):
            macros.append({"instance": match[1], "cell": "fakeregfile_128x64",
                           "pins": [("rclk", int(match[2]), int(match[4])), ("wclk", int(match[3]), int(match[5]))]})
        elif match := RAM_LINE.match(line):
            accesses = int(match[2]) + int(match[3])
            macros.append({"instance": match[1], "cell": "fakeram_256x128",
                           "pins": [("clk", accesses, int(match[4]))]})
        elif match := CHECK_LINE.match(line):
            failures = int(match[1])
    if core_edges is None or not macros:
        sys.exit(f"macro_duty: FAIL no duty lines in {log}")
    if failures != 0:
        sys.exit(f"macro_duty: FAIL the gate checks of {log} did not pass")
    lines = log.read_text().splitlines()
    if "BENCH FAIL" in lines or "BENCH PASS" not in lines:
        sys.exit(f"macro_duty: FAIL the run in {log} did not pass")
    return core_edges, macros


def read_liberty(path):
    """Clock pin energy per cycle (rise and fall, pJ) and leakage (mW) of a macro view."""
    text = path.read_text()
    cell = re.search(r"cell\s*\(\s*(\w+)\s*\)", text)[1]
    leakage_uw = float(re.search(r"^\s*cell_leakage_power\s*:\s*([\d.]+)", text, re.MULTILINE)[1])
    energy = {}
    for pin in re.finditer(r"pin\s*\(\s*(\w+)\s*\)\s*\{", text):
        body = text[pin.end():pin.end() + 1500]
        if not re.search(r"clock\s*:\s*true", body.split("pin(")[0]):
            continue
        rise = re.search(r"rise_power\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([\d.]+)", body)
        fall = re.search(r"fall_power\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([\d.]+)", body)
        energy[pin[1]] = float(rise[1]) + float(fall[1])
    return cell, {"energy_pj": energy, "leakage_mw": leakage_uw / 1000.0}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", type=Path, help="workload run with the gate checks bound in")
    parser.add_argument("--csv", type=Path, required=True)
    parser.add_argument("--limits", type=Path, required=True, help="limits file with [power.macro_mw]")
    parser.add_argument("--design", type=Path, required=True, help="design.json, for the core clock")
    parser.add_argument("--liberty", type=Path, action="append", required=True, help="view of each macro")
    parser.add_argument("--activity-log", type=Path, help="sign-off's own workload simulation for power")
    args = parser.parse_args()

    print(f"macro_duty: reading {args.log}")
    core_edges, macros = read_run(args.log)
    fixed_mw = tomllib.loads(args.limits.read_text())["power"]["macro_mw"]
    clock = next(clock for clock in json.loads(args.design.read_text())["clocks"] if clock["port"] == "core_clk")
    frequency_ghz = 1.0 / clock["period_ns"]
    views = dict(read_liberty(path) for path in args.liberty)
    print(f"macro_duty: {len(macros)} macros, {core_edges} core edges, core clock {frequency_ghz:.3f} GHz")

    # Compare the window with the one of sign-off's power simulation
    # That simulation runs the workload from time zero to its end, and the run here does the same, so the two
    # counts may differ only by the edge at which the bench stops.
    if args.activity_log:
        found = [ACTIVITY_CLOCK.match(line) for line in args.activity_log.read_text().splitlines()]
        found = [match for match in found if match]
        if not found:
            sys.exit(f"macro_duty: FAIL no core clock line in {args.activity_log}")
        signoff_edges = int(found[0][2])
        verdict = "PASS" if abs(signoff_edges - core_edges) <= 1 else "FAIL"
        print(f"macro_duty: window {core_edges} core edges here, {signoff_edges} in {args.activity_log}: {verdict}")
        if verdict == "FAIL":
            sys.exit(1)
    else:
        print("macro_duty: no sign-off activity log given, window not compared")

    # Price each clock pin by its duty, then add leakage and the fixed share
    rows = []
    for macro in macros:
        view = views[macro["cell"]]
        row = {"instance": macro["instance"], "cell": macro["cell"]}
        clock_mw = 0.0
        ungated_mw = 0.0
        for pin, accesses, edges in macro["pins"]:
            duty = accesses / core_edges
            pin_mw = view["energy_pj"][pin] * frequency_ghz * duty
            clock_mw += pin_mw
            ungated_mw += view["energy_pj"][pin] * frequency_ghz
            row[f"{pin}_accesses"] = accesses
            row[f"{pin}_edges"] = edges
            row[f"{pin}_duty"] = round(duty, 4)
        row["clock_mw"] = round(clock_mw, 3)
        row["leakage_mw"] = round(view["leakage_mw"], 3)
        row["fixed_mw"] = fixed_mw[macro["cell"]]
        row["macro_mw"] = round(clock_mw + view["leakage_mw"] + fixed_mw[macro["cell"]], 3)
        row["ungated_mw"] = round(ungated_mw + view["leakage_mw"] + fixed_mw[macro["cell"]], 3)
        rows.append(row)

    fields = ["instance", "cell", "rclk_accesses", "rclk_edges", "rclk_duty", "wclk_accesses", "wclk_edges",
              "wclk_duty", "clk_accesses", "clk_edges", "clk_duty", "clock_mw", "leakage_mw", "fixed_mw", "macro_mw",
              "ungated_mw"]
    args.csv.parent.mkdir(parents=True, exist_ok=True)
    with args.csv.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields, restval="")
        writer.writeheader()
        writer.writerows(rows)

    # Print the table
    print(f"{'macro':<58} {'clock pin duty':<26} {'mW':>7} {'ungated mW':>10}")
    for row in rows:
        pins = ("clk",) if row["cell"] == "fakeram_256x128" else ("rclk", "wclk")
        duties = ", ".join(f"{pin} {row[f'{pin}_duty']:.4f}" for pin in pins)
        print(f"{row['instance']:<58} {duties:<26} {row['macro_mw']:>7.3f} {row['ungated_mw']:>10.3f}")
    total = sum(row["macro_mw"] for row in rows)
    ungated = sum(row["ungated_mw"] for row in rows)
    clock_total = sum(row["clock_mw"] for row in rows)
    print(f"macro_duty: clock pins {clock_total:.2f} mW, macros {total:.2f} mW, {ungated:.2f} mW with every clock "
          f"running")
    print(f"macro_duty: wrote {args.csv}")


if __name__ == "__main__":
    main()
