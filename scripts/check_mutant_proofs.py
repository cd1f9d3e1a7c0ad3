#!/usr/bin/env python3
# =============================================================================
# check_mutant_proofs.py    Every sign-off mutant survivor has a proof
# =============================================================================

import argparse
import csv
import hashlib
import json
import re
import sys
from pathlib import Path

LINE_NUMBER = re.compile(r"^(\S+\.s?v):\d+: ")
REPLACED = {"caught", "equivalent", "set aside"}


def fail(message):
    print(f"FAIL  mutant_proofs: {message}")
    sys.exit(1)


def without_line(change):
    return LINE_NUMBER.sub(r"\1: ", change)


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Survivors of a sign-off mutation check against the proved list")
    parser.add_argument("--run", required=True, help="output folder of a sign-off run with the mutants check")
    parser.add_argument("--design", required=True, help="design file of the level")
    parser.add_argument("--survivors", required=True, help="table of proved survivors by design file")
    parser.add_argument("--proofs", required=True, help="harnesses that make mutant-proofs runs for the level")
    parser.add_argument("--harnesses", default="tests/mutants", help="folder of the proof harnesses")
    arguments = parser.parse_args()

    # Run of this tree and design file
    report_path = Path(arguments.run) / "report.json"
    mutants_path = Path(arguments.run) / "mutants" / "mutants.csv"
    for path in (report_path, mutants_path, Path(arguments.survivors)):
        if not path.is_file():
            fail(f"{path} does not exist")
    report = json.loads(report_path.read_text())
    inputs = report.get("inputs", {})
    if arguments.design not in inputs:
        fail(f"the run in {arguments.run} did not read {arguments.design}")
    stale = sorted(name for name, value in inputs.items()
                   if (name == arguments.design or name.startswith(("rtl/", "tb/")))
                   and (not Path(name).is_file() or digest(name) != value))
    if stale:
        fail(f"the run in {arguments.run} read other versions of {', '.join(stale)}")
    status = report.get("checks", {}).get("mutants", {}).get("status")
    if status is None:
        fail(f"the run in {arguments.run} has no mutants check")

    # Proved survivors of the design file
    proved = {}
    with open(arguments.survivors, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["design"] == arguments.design:
                proved[without_line(row["change"])] = row["harness"]
    listed = set(arguments.proofs.split())

    with open(mutants_path, newline="") as handle:
        mutants = list(csv.DictReader(handle))
    if not mutants:
        fail(f"{mutants_path} lists no mutant")

    # Survivors
    failed = []
    counts = {}
    for mutant in mutants:
        verdict = mutant["verdict"]
        counts[verdict] = counts.get(verdict, 0) + 1
        if verdict in REPLACED:
            continue
        label = f"mutant {mutant['number']} ({mutant['draw']}, {verdict})"
        if verdict != "survived":
            failed.append(f"{label} has a verdict that is neither caught nor proved: {mutant['change']}")
            continue
        harness = proved.get(without_line(mutant["change"]))
        if harness is None:
            failed.append(f"{label} has no proof for {arguments.design}: {mutant['change']}")
        elif harness not in listed:
            failed.append(f"{label} is proved by {harness}, which the level's MUTANT_PROOFS leaves out")
        elif not (Path(arguments.harnesses) / f"{harness}.sby").is_file():
            failed.append(f"{label} names the harness {harness}, which has no {harness}.sby")
        else:
            print(f"pass  mutant {mutant['number']} ({mutant['draw']}) survives the bench and is proved by {harness}")

    summary = ", ".join(f"{counts[verdict]} {verdict}" for verdict in sorted(counts))
    for line in failed:
        print(f"FAIL  mutant_proofs: {line}")
    if failed:
        print(f"FAIL  mutant_proofs: {len(failed)} survivors of {len(mutants)} mutants without a proof ({summary})")
        sys.exit(1)
    print(f"pass  mutant_proofs: {len(mutants)} mutants of {arguments.design}, {summary}, every survivor proved")


if __name__ == "__main__":
    main()
