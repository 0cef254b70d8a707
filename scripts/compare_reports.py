# ============================================================================
# compare_reports.py   Two sign-off reports, figure by figure
# ============================================================================
#
# Usage: python3 scripts/compare_reports.py OLD/report.json NEW/report.json
#        python3 scripts/compare_reports.py runs/signoff.csv NEW/report.json
# Compares the verdicts, each check's status, every figure but run times,
# and the hashes of the built inputs (netlists, GDS, databases) that the
# sign-off command records, between two runs of it, and prints what
# differs. Given the recorded figures of runs/signoff.csv as OLD, it
# compares only those figures, each rounded to the decimals that the
# record shows, with no other tolerance. Exits 1
# if anything differs or a report lacks a section or a figure, so that a
# repeated run is shown to give the same block and the same figures, or
# where it does not.

import csv
import json
import sys


def recorded(path, report):
    """The figures of a record file (name,figure,value), each against the
    report's own figure of that name; returns the differences."""
    try:
        with open(path, newline="") as file:
            rows = list(csv.DictReader(file))
    except OSError as error:
        sys.exit(f"compare_reports: cannot read {path}: {error}")
    if not rows or any(set(row) != {"name", "figure", "value"} for row in rows):
        sys.exit(f"compare_reports: {path} is not a record file (name,figure,value)")
    differences = []
    for row in rows:
        candidates = (row["figure"], f"{row['name']}.{row['figure']}", f"{row['name']}/{row['figure']}")
        value = next((report["figures"][key] for key in candidates if key in report["figures"]), None)
        if value is None:
            differences.append(f"figure {row['figure']}: {row['value']} -> absent")
            continue
        # The record file holds each figure rounded; the run's figure is
        # rounded to as many decimals as the recorded one shows, and must
        # then be equal.
        try:
            decimals = len(row["value"].split(".")[1]) if "." in row["value"] else 0
            equal = round(float(value), decimals) == float(row["value"])
        except (TypeError, ValueError):
            equal = str(value) == row["value"]
        print(f"figure {row['figure']}: recorded {row['value']}, run {value}")
        if not equal:
            differences.append(f"figure {row['figure']}: {row['value']} -> {value}")
    return len(rows), differences


def load(path):
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        sys.exit(f"compare_reports: cannot read {path}: {error}")
    for key in ("verdict", "checks", "figures", "inputs"):
        if key not in report:
            sys.exit(f"compare_reports: {path} has no {key}")
    return report


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_reports.py OLD/report.json NEW/report.json")
    if sys.argv[1].endswith(".csv"):
        new = load(sys.argv[2])
        count, differences = recorded(sys.argv[1], new)
        print(f"{count} recorded figures; verdict of the run {new['verdict']}")
        for line in differences:
            print(f"differs: {line}")
        if differences:
            sys.exit(f"REPORTS DIFFER: {len(differences)} items")
        print("REPORTS EQUAL: every recorded figure")
        return
    old, new = (load(path) for path in sys.argv[1:])
    differences = []
    if old["verdict"] != new["verdict"]:
        differences.append(f"verdict: {old['verdict']} -> {new['verdict']}")
    for name in sorted(set(old["checks"]) | set(new["checks"])):
        before = old["checks"].get(name, {}).get("status", "absent")
        after = new["checks"].get(name, {}).get("status", "absent")
        if before != after:
            differences.append(f"check {name}: {before} -> {after}")
    # A figure in seconds is a run time, which no two runs share: it is
    # printed, not compared.
    figures = sorted(set(old["figures"]) | set(new["figures"]))
    for name in figures:
        before, after = old["figures"].get(name, "absent"), new["figures"].get(name, "absent")
        if name.endswith("_s"):
            print(f"run time {name}: {before} and {after}, not compared")
        elif before != after:
            differences.append(f"figure {name}: {before} -> {after}")
    # Sources are compared too; paths are relative to each project's root.
    inputs = sorted(set(old["inputs"]) | set(new["inputs"]))
    for path in inputs:
        before, after = old["inputs"].get(path, "absent"), new["inputs"].get(path, "absent")
        if before != after:
            differences.append(f"input {path}: {before[:16]} -> {after[:16]}")
    print(f"verdicts {old['verdict']} and {new['verdict']}; {len(old['checks'])} and {len(new['checks'])} checks; "
          f"{len(figures)} figures; {len(inputs)} inputs with hashes")
    for line in differences:
        print(f"differs: {line}")
    if differences:
        sys.exit(f"REPORTS DIFFER: {len(differences)} items")
    print("REPORTS EQUAL: every verdict, check status, figure and input hash")


if __name__ == "__main__":
    main()
