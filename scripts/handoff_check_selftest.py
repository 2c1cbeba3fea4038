#!/usr/bin/env python3
"""Hand-off check self-test"""

import argparse
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
CASES = os.path.join(ROOT, "tests", "cases", "handoff")


def say(text):
    print(f"selftest: {text}", flush=True)


def run_case(name, work, status, expected, arguments):
    """Run the check on one input, and compare its status and one line of its output."""
    say(f"{name} case")
    log_path = os.path.join(work, f"{name}.log")
    command = [sys.executable, os.path.join(ROOT, "scripts", "handoff_check.py"),
               "--work", os.path.join(work, name)] + arguments
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    with open(log_path) as log:
        lines = [line.rstrip() for line in log if expected in line]
    if result != status:
        say(f"  FAIL, exit {result} where {status} was expected (see {log_path})")
        return False
    if not lines:
        say(f"  FAIL, no line '{expected}' in {log_path}")
        return False
    say(f"  exits {result} as expected: {lines[0]}")
    return True


def shortened_chains(source, target, chain):
    """Copy hand-off chain definitions with the last flop of one chain left out."""
    with open(source) as handle:
        lines = handle.read().splitlines()
    start = lines.index(f"chain {chain}")
    end = lines.index("end", start)
    last = max(index for index in range(start, end) if lines[index].startswith("flop "))
    length = next(index for index in range(start, end) if lines[index].startswith("length "))
    removed = lines[last].split()[2]
    lines[length] = f"length {int(lines[length].split()[1]) - 1}"
    del lines[last]
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return removed


def main():
    parser = argparse.ArgumentParser(description="Show that the hand-off check refuses bad views.")
    parser.add_argument("--views", required=True, help="the hand-off folder (make handoff)")
    parser.add_argument("--slice-odb", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--other-netlist", required=True, help="the top's netlist of an earlier stage")
    parser.add_argument("--slice-chains", required=True, help="the scan shift's slice chain definitions")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    views = os.path.join(os.path.abspath(arguments.views), "alkes_slice")
    netlist = os.path.join(views, "alkes_slice.v")
    lef = os.path.join(views, "alkes_slice.lef")
    chains = os.path.join(views, "alkes_slice_chains.txt")
    for path in (netlist, lef, chains, arguments.slice_odb, arguments.top_odb, arguments.other_netlist,
                 arguments.slice_chains):
        if not os.path.isfile(path):
            say(f"FAIL, no {path}")
            return 2
    slice_database = ["--level", "alkes_slice", "--odb", arguments.slice_odb]
    passed = []

    # Check the slice's own views
    passed.append(run_case("good", work, 0, "handoff-check: PASS", slice_database + [
        "--netlist", netlist, "--lef", lef, "--chains", chains, "--scan-chains", arguments.slice_chains]))

    # Hold the top's netlist of an earlier stage to the final database
    say(f"other stage: {arguments.other_netlist} against {arguments.top_odb}")
    passed.append(run_case("stage", work, 1, "handoff-check: miss: netlist", [
        "--level", "alkes_mms", "--odb", arguments.top_odb, "--netlist", arguments.other_netlist]))

    # Hold a hand-written netlist of two cells to the slice's database
    passed.append(run_case("fake", work, 1, "instances, the database", slice_database + [
        "--netlist", os.path.join(CASES, "alkes_slice_fake.v")]))

    # Give the abstract the plan's first outline, not the slice as built
    passed.append(run_case("size", work, 1, "gives alkes_slice a size of 181.44 x 120.96 um", slice_database + [
        "--lef", os.path.join(CASES, "alkes_slice_size.lef")]))

    # Leave chain 3's last flop out
    short = os.path.join(work, "short_chains.txt")
    removed = shortened_chains(chains, short, 3)
    say(f"chain 3 written without its last flop {removed}")
    passed.append(run_case("short", work, 1, "chain 3 holds", slice_database + [
        "--netlist", netlist, "--chains", short, "--scan-chains", arguments.slice_chains]))

    # Read a chain file whose flop line lacks its inversion
    passed.append(run_case("unreadable", work, 2, "cannot read 'flop 2", slice_database + [
        "--netlist", netlist, "--chains", os.path.join(CASES, "unreadable_chains.txt"),
        "--scan-chains", arguments.slice_chains]))

    failed = passed.count(False)
    if failed:
        say(f"FAIL, {failed} of {len(passed)} cases")
        return 1
    say(f"PASS, {len(passed)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
