#!/usr/bin/env python3
# Clock insertion and skew on the flat design

import argparse
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

from flat_timing import (SCRIPTS, CannotRun, add_design_arguments, design_env, design_inputs,
                         require_files, require_tools, run_session, stitch_corners, snapshot, changed_inputs)
from project_paths import shown

# limit and plan in ps
SLICE_INSERTION = (350, 300)
SLICE_SKEW = (80, 50)
BLOCK_INSERTION = (595, 550)
BLOCK_SKEW = (100, 80)


def parse_results(path):
    """Read a session's results file; every line must parse and the last must be 'done'."""
    if not os.path.isfile(path):
        raise ValueError(f"{path} was not written")
    number = r"(-?\d+\.\d+)"
    patterns = {
        "unannotated": re.compile(r"^unannotated (\d+) (\d+)$"),
        "unannotated_pin": re.compile(r"^unannotated_pin (full|partial) (\S+)$"),
        "untimed_sink": re.compile(r"^untimed_sink (\S+)$"),
        "unchecked_sink": re.compile(r"^unchecked_sink (\S+)$"),
        "block": re.compile(rf"^block (\d+) (\d+) {number} {number} (\S+) (\S+)$"),
        "slice": re.compile(rf"^slice (\S+) (\d+) (\d+) (\S+) {number} {number} {number} (\S+) (\S+)$"),
        "done": re.compile(r"^done$"),
    }
    results = {"unannotated": None, "unannotated_pins": [], "untimed": [], "unchecked": [], "block": None,
               "slices": {}}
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
            results["boundary"] = int(match.group(2))
        elif kind == "unannotated_pin":
            results["unannotated_pins"].append(f"{match.group(2)} ({match.group(1)})")
        elif kind == "untimed_sink":
            results["untimed"].append(match.group(1))
        elif kind == "unchecked_sink":
            results["unchecked"].append(match.group(1))
        elif kind == "block":
            sinks, memories, last, first, last_name, first_name = match.groups()
            results["block"] = {"sinks": int(sinks), "memories": int(memories), "insertion": float(last),
                                "earliest": float(first), "latest_sink": last_name,
                                "earliest_sink": first_name}
        elif kind == "slice":
            name, sinks, memories, reference, arrival, last, first, last_name, first_name = match.groups()
            results["slices"][name] = {"sinks": int(sinks), "memories": int(memories),
                                       "reference": reference, "reference_arrival": float(arrival),
                                       "insertion": float(last), "earliest": float(first),
                                       "latest_sink": last_name, "earliest_sink": first_name}
    if results["unannotated"] is None or results["block"] is None or not results["slices"]:
        raise ValueError(f"{path} lacks the annotation count, the block or the slices")
    return results


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew in OpenSTA")
    add_design_arguments(parser)
    args = parser.parse_args()
    prefix = "clock-report"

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

    print(f"{prefix}: {args.level} level in func mode, corners {' '.join(args.corners)}")
    print(f"{prefix}: slice netlist {shown(args.slice_netlist)}, parasitics {shown(args.slice_spef)}")
    if args.level == "top":
        print(f"{prefix}: top netlist {shown(args.top_netlist)}, parasitics {shown(args.top_spef)}")
    print(f"{prefix}: constraints {shown(args.sdc)}, reports in {shown(args.output)}")

    # Measure each corner in a session of its own
    def session(corner):
        env = design_env(args, corner, stitched)
        env["FLAT_SDC"] = args.sdc
        env["FLAT_RESULTS"] = os.path.join(args.output, f"{corner}.results")
        if os.path.exists(env["FLAT_RESULTS"]):
            os.remove(env["FLAT_RESULTS"])
        command = ["sta", "-no_init", "-exit", os.path.join(SCRIPTS, "clock_report.tcl")]
        problems, seconds = run_session(corner, command, env, os.path.join(args.output, f"{corner}.log"),
                                        args.timeout, prefix)
        results = None
        try:
            results = parse_results(env["FLAT_RESULTS"])
        except ValueError as problem:
            problems.append(str(problem))
        return corner, problems, results, seconds

    with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 3))) as pool:
        outcomes = list(pool.map(session, args.corners))

    failed_to_run = changed_inputs(inputs)
    misses = []
    boundary_notes = set()

    def judge(what, corner, figure, value, limits):
        limit, plan = limits
        verdict = "miss" if value > limit else "ok"
        if value > limit:
            misses.append(f"{what} {figure} at {corner}: {value:.1f} ps against {limit} ps")
        return f"{value:9.1f} {limit:6d} {plan:5d}  {verdict}"

    lines = ["Insertion and skew in func mode without OCV derates (ps)",
             f"{'clock tree':24} {'corner':6} {'figure':9} {'measured':>9} {'limit':>6} {'plan':>5}  sinks"]
    for corner, problems, results, seconds in outcomes:
        for problem in problems:
            failed_to_run.append(f"{corner}: {problem}")
        if results is None:
            continue
        if results["untimed"]:
            failed_to_run.append(f"{corner}: {len(results['untimed'])} clock sinks have no timed check, "
                                 f"such as {', '.join(results['untimed'][:3])}")
        if results["unannotated"] > 0:
            misses.append(f"{corner}: {results['unannotated']} loaded nets without full parasitics, "
                          f"such as {', '.join(results['unannotated_pins'][:5])}")
        if results["boundary"] > 0:
            boundary_notes.add(f"{results['boundary']} loads across a slice's edge have no wire to their "
                               f"driver, so the figures of those nets are estimates")
        if args.level == "top":
            block = results["block"]
            sinks = f"{block['sinks']} ({block['memories']} SRAM)"
            skew = block["insertion"] - block["earliest"]
            lines.append(f"{'block, from clk':24} {corner:6} {'insertion':9} "
                         f"{judge('block', corner, 'insertion', block['insertion'], BLOCK_INSERTION)}  {sinks}")
            lines.append(f"{'':24} {corner:6} {'skew':9} {judge('block', corner, 'skew', skew, BLOCK_SKEW)}")
        for name, figures in sorted(results["slices"].items()):
            sinks = f"{figures['sinks']} ({figures['memories']} SRAM)"
            skew = figures["insertion"] - figures["earliest"]
            label = f"{name}, from its pin" if args.level == "top" else "slice, from clk"
            lines.append(f"{label:24} {corner:6} {'insertion':9} "
                         f"{judge(name, corner, 'insertion', figures['insertion'], SLICE_INSERTION)}  {sinks}")
            lines.append(f"{'':24} {corner:6} {'skew':9} {judge(name, corner, 'skew', skew, SLICE_SKEW)}")

    lines.append("")
    lines.append("Latest and earliest sinks")
    for corner, problems, results, seconds in outcomes:
        if results is None:
            continue
        if args.level == "top":
            block = results["block"]
            lines.append(f"block {corner}: {block['latest_sink']} at {block['insertion']:.1f}, "
                         f"{block['earliest_sink']} at {block['earliest']:.1f}")
        for name, figures in sorted(results["slices"].items()):
            start = figures["reference"]
            if args.level == "top":
                start += f" ({figures['reference_arrival']:.1f} after clk)"
            lines.append(f"{name} {corner}: from {start}, {figures['latest_sink']} +{figures['insertion']:.1f}, "
                         f"{figures['earliest_sink']} +{figures['earliest']:.1f}")
    for corner, problems, results, seconds in outcomes:
        if results is not None and results["unchecked"]:
            lines.append(f"{corner}: {len(results['unchecked'])} sinks have no timed check and are measured on "
                         f"the rising clock, such as {', '.join(results['unchecked'][:3])}")
    if args.level == "top":
        lines.append("A slice counts from the input of the cell that drives its clock pin, so that cell is in "
                     "both the slice's and the top's share, as in the plan's budget.")
        lines.append("The block counts from the clk port through the SDC's driving cell.")
    else:
        lines.append("The slice counts from its clk port through the SDC's driving cell.")
    lines.append("Skew is the spread of insertion over the sinks.")
    lines += sorted(boundary_notes)
    if args.level == "top":
        lines.append("Parasitics: " + ("one SPEF stitched from both levels" if args.parasitics == "stitched"
                                       else "the slice's SPEF read into each instance"))
    lines.append("Session times: " + ", ".join(f"{c} {s:.0f} s" for c, p, r, s in outcomes))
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
    print(f"{prefix}: PASS at {' and '.join(args.corners)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
