#!/usr/bin/env python3
# ==========================================================================
# ir_levels.py  static IR drop added up across the levels
# ==========================================================================

import argparse
import csv
import json
import os
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
TOTAL_PCT = 3.0
SHARE_PCT = {"bressay_ste": 2.0, "ste_tile": 1.0, "ste_xbar": 1.0}
TOP = "bressay_ste"
KEY = "ir_levels" + os.environ.get("OWN_SUFFIX", "")


class Missing(Exception):
    pass


def nominal_volts(liberty):
    match = re.search(r"\bnom_voltage\s*:\s*\"?([\d.]+)", Path(liberty).read_text())
    if not match:
        raise Missing(f"no nom_voltage in {liberty}")
    return float(match[1])


# Worst drop of a level on one rail, as the sign-off run's ir check gave it
def own_drop(run, rail):
    path = run / "report.json"
    if not path.exists():
        raise Missing(f"no {path}")
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise Missing(f"{path} has no ir check")
    for item in check.get("items", []):
        if item.get("name") == f"drop/{rail}":
            found = re.match(r"([\d.eE+-]+) % \(at most [\d.]+\), ([\d.eE+-]+) mV at (\S+)", item.get("text", ""))
            if not found:
                raise Missing(f"{path} drop/{rail}: {item.get('text')}")
            return float(found[1]), float(found[2]), found[3]
    raise Missing(f"{path} has no item drop/{rail}")


# Partition copies of the top, from its final netlist
def partition_copies(run, levels):
    path = run / "layout" / "final.v"
    if not path.exists():
        raise Missing(f"no {path}")
    copies = {}
    for line in path.read_text().splitlines():
        found = re.match(r"\s*(\w+)\s+(\\?\S+)\s*\(", line)
        if found and found[1] in levels:
            copies[found[2]] = found[1]
    if not copies:
        raise Missing(f"no instance of {', '.join(levels)} in {path}")
    return copies


# Worst voltage of each instance's supply node on one rail
def node_volts(run, rail, instances):
    path = run / "ir" / f"{rail}.voltage.csv"
    if not path.exists():
        raise Missing(f"no {path}")
    volts = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            name = row["Instance"].replace("\\", "")
            if name in instances:
                value = float(row["Voltage"])
                worst = min if rail == "VDD" else max
                volts[name] = worst(volts.get(name, value), value)
    if set(volts) != set(instances):
        raise Missing(f"{path} has no node of {', '.join(sorted(set(instances) - set(volts)))}")
    return volts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True)
    parser.add_argument("--levels", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    runs = Path(arguments.runs)
    levels = arguments.levels.split()
    try:
        supply = nominal_volts(arguments.liberty)
    except (Missing, OSError) as error:
        for level in levels:
            print(f"{KEY} {level}: FAIL {error}")
        return 1

    # Each level within its share
    own = {}
    misses = {level: [] for level in levels}
    figures = {level: [] for level in levels}
    table = []
    for level in levels:
        try:
            own[level] = {rail: own_drop(runs / level, rail) for rail in RAILS}
        except Missing as error:
            misses[level].append(str(error))
            continue
        share = SHARE_PCT[level]
        for rail in RAILS:
            percent, millivolts, where = own[level][rail]
            if percent > share:
                misses[level].append(f"{rail} {percent:.3f}% over its {share:g}% share")
            implied = millivolts / percent * 100 / 1e3 if percent > 0.01 else supply
            if abs(implied - supply) > 0.02 * supply:
                misses[level].append(f"{rail} figures imply {implied:.3f} V, not {supply:g} V")
            table.append(f"{level:<12} {rail:<4} own          {percent:7.3f} %  {millivolts:7.3f} mV at {where}")
        figures[level].append(", ".join(f"{rail} {own[level][rail][0]:.3f}%" for rail in RAILS)
                              + f" of a {share:g}% share")

    # The top's drop at each partition copy plus that partition's own
    if TOP in levels and TOP in own:
        partitions = [level for level in levels if level != TOP]
        try:
            copies = partition_copies(runs / TOP, partitions)
            worst = {}
            over = []
            for rail in RAILS:
                volts = node_volts(runs / TOP, rail, copies)
                for name, level in sorted(copies.items()):
                    if level not in own:
                        raise Missing(f"no figure of {level} for {name}")
                    top_drop = (supply - volts[name] if rail == "VDD" else volts[name]) / supply * 100
                    total = top_drop + own[level][rail][0]
                    table.append(f"{TOP:<12} {rail:<4} {name:<12} {top_drop:7.3f} %  + {level} "
                                 f"{own[level][rail][0]:.3f} % = {total:.3f} %")
                    if rail not in worst or total > worst[rail][0]:
                        worst[rail] = (total, name)
                    if total > TOTAL_PCT:
                        over.append(f"{name} {rail}")
            if over:
                misses[TOP].append(f"{len(over)} partition supplies over the {TOTAL_PCT:g}% budget ({', '.join(over)})")
            figures[TOP].append("with the partitions " + ", ".join(
                f"{rail} {worst[rail][0]:.3f}% at {worst[rail][1]}" for rail in RAILS) + f" of {TOTAL_PCT:g}%")

            # The solver's node of a partition supply is a mean over its
            # pins, so the top's worst drop anywhere gives a bound as well.
            bound = max(own[TOP][rail][0] + own[level][rail][0] for rail in RAILS for level in set(copies.values()))
            figures[TOP].append(f"bound with the top's worst drop {bound:.3f}%")
        except Missing as error:
            misses[TOP].append(str(error))

    lines = []
    for level in levels:
        verdict = "FAIL" if misses[level] else "PASS"
        lines.append(f"{KEY} {level}: {verdict} " + "; ".join(misses[level] + figures[level]))
    Path(arguments.report).write_text(
        f"Supply {supply:g} V from {arguments.liberty}, runs in {runs}\n\n" + "\n".join(table + [""] + lines) + "\n")
    print("\n".join(lines))
    return 1 if any(misses.values()) else 0


if __name__ == "__main__":
    sys.exit(main())
