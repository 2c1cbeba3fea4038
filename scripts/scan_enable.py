#!/usr/bin/env python3
# Scan enable arrival by column

import argparse
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

from flat_timing import (CannotRun, add_design_arguments, changed_inputs, design_env, design_inputs,
                         require_files, require_tools, run_session, say, snapshot, stitch_corners)
from project_paths import shown

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
KINDS = ["flop", "gate", "sram"]
KIND_NAMES = {"flop": "scan flop SE", "gate": "clock gate SE", "sram": "SRAM enable", "other": "other"}
TOP_GROUPS = ["0", "1", "2", "3"]


def parse_results(path):
    """Read a session's results file; every line must parse and the last must be 'done'."""
    if not os.path.isfile(path):
        raise ValueError(f"{path} was not written")
    number = r"(-?\d+\.\d+)"
    patterns = {
        "unannotated": re.compile(r"^unannotated (\d+) (\d+)$"),
        "pins": re.compile(r"^pins (\S+) (\S+) (\d+)$"),
        "end": re.compile(rf"^end (setup|hold) (\S+) (\S+) (\S+) (\S+) {number} {number} {number} (\S+)$"),
        "unreached": re.compile(r"^unreached (setup|hold) (\S+) (\S+) (\S+)$"),
        "done": re.compile(r"^done$"),
    }
    results = {"unannotated": None, "pins": {}, "ends": [], "unreached": []}
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "done":
        raise ValueError(f"{path} ends before its last line")
    for line in lines:
        kind = line.split(" ", 1)[0]
        match = patterns[kind].match(line) if kind in patterns else None
        if not match:
            raise ValueError(f"unparsed line in {path}: {line}")
        if kind == "unannotated":
            results["unannotated"] = int(match.group(1))
        elif kind == "pins":
            results["pins"][(match.group(1), match.group(2))] = int(match.group(3))
        elif kind == "end":
            check, group, pin_kind, launch, capture = match.groups()[:5]
            delay, arrival, slack = (float(value) for value in match.groups()[5:8])
            results["ends"].append({"check": check, "group": group, "kind": pin_kind, "launch": launch,
                                    "capture": capture, "delay": delay, "arrival": arrival,
                                    "slack": slack, "pin": match.group(9)})
        elif kind == "unreached":
            results["unreached"].append(match.groups())
    if results["unannotated"] is None:
        raise ValueError(f"{path} has no annotation count")
    if not results["pins"]:
        raise ValueError(f"{path} counts no enable pin")
    return results


def group_label(group):
    return "slice" if group == "slice" else f"column {group}"


def main():
    parser = argparse.ArgumentParser(description="Arrival of scan_en at every enable pin, by column")
    add_design_arguments(parser)
    parser.add_argument("--mode", default="switch")
    args = parser.parse_args()
    prefix = "scan-enable"

    try:
        if args.level == "top" and not (args.top_netlist and args.top_spef):
            raise CannotRun("the top level needs --top-netlist and --top-spef")
        require_tools(["sta"])
        require_files(design_inputs(args))
        inputs = snapshot(design_inputs(args))
        os.makedirs(args.output, exist_ok=True)
        stitched = stitch_corners(args, prefix)
    except (CannotRun, OSError, ValueError, KeyError) as problem:
        print(f"{prefix}: cannot run: {problem}")
        print(f"{prefix}: FAIL")
        return 2

    say(f"{prefix}: {args.level} level, mode {args.mode}, corners {' '.join(args.corners)}")
    say(f"{prefix}: slice netlist {shown(args.slice_netlist)}, parasitics {shown(args.slice_spef)}")
    if args.level == "top":
        say(f"{prefix}: top netlist {shown(args.top_netlist)}, parasitics {shown(args.top_spef)}")
    say(f"{prefix}: constraints {shown(args.sdc)}, reports in {shown(args.output)}")

    # Time each corner in a session of its own
    def session(corner):
        env = design_env(args, corner, stitched)
        env["ENABLE_MODE"] = args.mode
        env["ENABLE_SDC"] = args.sdc
        env["ENABLE_RESULTS"] = os.path.join(args.output, f"{args.mode}_{corner}.results")
        if os.path.exists(env["ENABLE_RESULTS"]):
            os.remove(env["ENABLE_RESULTS"])
        command = ["sta", "-no_init", "-exit", os.path.join(SCRIPTS, "scan_enable.tcl")]
        problems, seconds = run_session(f"{args.mode}_{corner}", command, env,
                                        os.path.join(args.output, f"{args.mode}_{corner}.log"),
                                        args.timeout, prefix)
        results = None
        try:
            results = parse_results(env["ENABLE_RESULTS"])
        except ValueError as problem:
            problems.append(str(problem))
        return corner, problems, results, seconds

    with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 2))) as pool:
        outcomes = list(pool.map(session, args.corners))

    failed_to_run = changed_inputs(inputs)
    misses = []
    lines = []
    by_corner = {}
    for corner, problems, results, seconds in outcomes:
        for problem in problems:
            failed_to_run.append(f"{args.mode} at {corner}: {problem}")
        if results is not None:
            by_corner[corner] = results

    groups = TOP_GROUPS if args.level == "top" else ["slice"]
    for corner, results in by_corner.items():
        if results["unannotated"] > 0:
            misses.append(f"{results['unannotated']} loaded nets at {corner} without full parasitics")
        for group in groups:
            for kind in KINDS:
                if results["pins"].get((group, kind), 0) == 0:
                    failed_to_run.append(f"{group_label(group)} has no {KIND_NAMES[kind]} pin at {corner}")
        for check in ("setup", "hold"):
            if not any(end["check"] == check for end in results["ends"]):
                failed_to_run.append(f"no {check} path from scan_en at {corner}; is scan_en held "
                                     f"in {args.mode} mode?")
        unreached = {}
        for check, group, kind, pin in results["unreached"]:
            unreached.setdefault((check, group, kind), []).append(pin)
        for (check, group, kind), pins in sorted(unreached.items()):
            misses.append(f"{len(pins)} {KIND_NAMES[kind]} pins in {group_label(group)} get no {check} path "
                          f"from scan_en at {corner}, such as {', '.join(pins[:3])}")

    # Tabulate each column: pin counts, delay from the pin, arrival after the launching edge,
    # and the worst slack of each check
    lines.append(f"Paths from scan_en in {args.mode} mode, by column and kind of enable pin (ps)")
    lines.append("Delay counts from the input delay at the pin, the port's driver included; arrival "
                 "counts from the launching clock's edge.")
    lines.append(f"{'column':9} {'enable pins':18} {'count':>6} {'corner':6} {'check':5} {'capture':10} "
                 f"{'delay min':>9} {'delay max':>9} {'arr. min':>9} {'arr. max':>9} {'slack':>9}  worst pin")
    worst = {}
    for group in groups:
        for kind in KINDS + ["other"]:
            for corner in args.corners:
                results = by_corner.get(corner)
                if results is None:
                    continue
                count = results["pins"].get((group, kind), 0)
                for check in ("setup", "hold"):
                    ends = [end for end in results["ends"]
                            if end["check"] == check and end["group"] == group and end["kind"] == kind]
                    if not ends:
                        continue
                    captures = sorted({end["capture"] for end in ends})
                    if args.level == "top" and captures != [f"scan_clk{group}"]:
                        misses.append(f"{KIND_NAMES[kind]} pins in {group_label(group)} are captured by "
                                      f"{' '.join(captures)} at {corner}, not by scan_clk{group}")
                    low = min(ends, key=lambda end: end["slack"])
                    key = (group, corner, check)
                    if key not in worst or low["slack"] < worst[key]["slack"]:
                        worst[key] = low
                    lines.append(f"{group_label(group):9} {KIND_NAMES[kind]:18} "
                                 f"{(count if kind != 'other' else len(ends)):6d} {corner:6} {check:5} "
                                 f"{' '.join(captures):10} "
                                 f"{min(end['delay'] for end in ends):9.1f} {max(end['delay'] for end in ends):9.1f} "
                                 f"{min(end['arrival'] for end in ends):9.1f} "
                                 f"{max(end['arrival'] for end in ends):9.1f} {low['slack']:9.1f}  {low['pin']}")

    # Summarize each column: earliest arrival at the fast corner, latest at the slow one
    lines.append("")
    lines.append("Summary by column (ps): tree delay min at FF and max at SS, worst slack at each corner")
    header = f"{'column':9} {'delay min FF':>12} {'delay max SS':>12}"
    for corner in args.corners:
        header += f" {'setup ' + corner:>10} {'hold ' + corner:>10}"
    lines.append(header)
    for group in groups:
        row = f"{group_label(group):9}"
        for corner, side, pick in (("FF", "hold", min), ("SS", "setup", max)):
            results = by_corner.get(corner)
            delays = [end["delay"] for end in results["ends"] if end["group"] == group
                      and end["check"] == side and end["kind"] in KINDS] if results else []
            row += f" {pick(delays):12.1f}" if delays else f" {'-':>12}"
        for corner in args.corners:
            for check in ("setup", "hold"):
                end = worst.get((group, corner, check))
                row += f" {end['slack']:10.1f}" if end else f" {'-':>10}"
                if end and end["slack"] < 0:
                    misses.append(f"{check} from scan_en in {group_label(group)} at {corner}: slack "
                                  f"{end['slack']:.1f} ps at {end['pin']}")
        lines.append(row)
    lines.append("")
    lines.append("Session times: " + ", ".join(f"{corner} {seconds:.0f} s"
                                                 for corner, problems, results, seconds in outcomes))

    for line in lines:
        print(f"{prefix}: {line}")
    with open(os.path.join(args.output, "summary.txt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
        for problem in failed_to_run:
            summary.write(f"cannot run: {problem}\n")
        for miss in misses:
            summary.write(f"miss: {miss}\n")

    for problem in failed_to_run:
        print(f"{prefix}: cannot run: {problem}")
    for miss in misses:
        print(f"{prefix}: miss: {miss}")
    if failed_to_run:
        print(f"{prefix}: FAIL, {len(failed_to_run)} sessions or figures could not be read")
        return 2
    if misses:
        print(f"{prefix}: FAIL, {len(misses)} misses")
        return 1
    print(f"{prefix}: PASS, every enable pin in every column is reached from scan_en with no negative "
          f"slack at {' and '.join(args.corners)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
