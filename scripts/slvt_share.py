#!/usr/bin/env python3
# SLVT share of cells by level and for the whole block

import argparse
import os
import re
import sys

from flat_timing import SCRIPTS, CannotRun, changed_inputs, require_files, require_tools, run_session, snapshot
from project_paths import shown

LIMIT_PCT = 35.0
PLAN_PCT = 25.0


def parse_results(path):
    """Read a session's results file; every line must parse and the last must be 'done'."""
    if not os.path.isfile(path):
        raise ValueError(f"{path} was not written")
    patterns = {
        "cells": re.compile(r"^cells (\d+) (\d+) (\d+) (\d+) (\d+)$"),
        "excluded": re.compile(r"^excluded (\S+) (\d+)$"),
        "macro": re.compile(r"^macro (\S+) (\d+)$"),
        "done": re.compile(r"^done$"),
    }
    results = {"cells": None, "excluded": {}, "macros": {}}
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "done":
        raise ValueError(f"{path} ends before its last line")
    for line in lines:
        kind = line.split(" ", 1)[0]
        match = patterns[kind].match(line) if kind in patterns else None
        if not match:
            raise ValueError(f"unparsed line in {path}: {line}")
        if kind == "cells":
            total, slvt, lvt, rvt, other = (int(value) for value in match.groups())
            results["cells"] = {"total": total, "SLVT": slvt, "LVT": lvt, "RVT": rvt, "other": other}
        elif kind == "excluded":
            results["excluded"][match.group(1)] = int(match.group(2))
        elif kind == "macro":
            results["macros"][match.group(1)] = int(match.group(2))
    if results["cells"] is None:
        raise ValueError(f"{path} has no cell count")
    if results["cells"]["total"] == 0:
        raise ValueError(f"{path} counts no cells")
    return results


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the final databases")
    parser.add_argument("--slice-db", required=True)
    parser.add_argument("--top-db")
    parser.add_argument("--levels", nargs="+", choices=["slice", "top"], default=["slice", "top"])
    parser.add_argument("--output", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    prefix = "slvt-share"

    databases = {"slice": args.slice_db, "top": args.top_db}
    try:
        if "top" in args.levels and not args.top_db:
            raise CannotRun("the top level needs --top-db")
        require_tools(["openroad"])
        require_files([databases[level] for level in args.levels])
        inputs = snapshot([databases[level] for level in args.levels])
        os.makedirs(args.output, exist_ok=True)
    except (CannotRun, OSError) as problem:
        print(f"{prefix}: cannot run: {problem}")
        print(f"{prefix}: FAIL")
        return 2

    failed_to_run = []
    counts = {}
    for level in args.levels:
        print(f"{prefix}: {level} database {shown(databases[level])}")
        results_path = os.path.join(args.output, f"{level}.results")
        if os.path.exists(results_path):
            os.remove(results_path)
        env = dict(os.environ, SLVT_DATABASE=databases[level], SLVT_RESULTS=results_path)
        command = ["openroad", "-no_init", "-exit", "-threads", "1", os.path.join(SCRIPTS, "slvt_share.tcl")]
        problems, seconds = run_session(level, command, env, os.path.join(args.output, f"{level}.log"),
                                        args.timeout, prefix)
        failed_to_run += [f"{level}: {problem}" for problem in problems]
        try:
            counts[level] = parse_results(results_path)
        except ValueError as problem:
            failed_to_run.append(f"{level}: {problem}")

    # Add up the whole block from the top and its slice instances
    rows = []
    for level in args.levels:
        if level in counts:
            rows.append((level, counts[level]["cells"], 1))
    if "slice" in counts and "top" in counts:
        instances = counts["top"]["macros"].get("alkes_slice", 0)
        if instances == 0:
            failed_to_run.append("top: no alkes_slice instance in the top database")
        else:
            whole = {key: counts["top"]["cells"][key] + instances * counts["slice"]["cells"][key]
                     for key in counts["top"]["cells"]}
            rows.append((f"block (top + {instances} x slice)", whole, instances))

    failed_to_run += changed_inputs(inputs)
    misses = []
    lines = ["Cells by Vt; fill, decap and tap cells and macros are not counted",
             f"{'level':28} {'cells':>8} {'SLVT':>8} {'LVT':>8} {'RVT':>8} {'other':>6} "
             f"{'SLVT %':>7} {'limit':>6} {'plan':>5}"]
    for label, cells, instances in rows:
        share = 100.0 * cells["SLVT"] / cells["total"]
        verdict = "ok"
        if share > LIMIT_PCT:
            verdict = "miss"
            misses.append(f"{label}: {share:.1f}% SLVT against {LIMIT_PCT:.0f}%")
        lines.append(f"{label:28} {cells['total']:8d} {cells['SLVT']:8d} {cells['LVT']:8d} {cells['RVT']:8d} "
                     f"{cells['other']:6d} {share:7.1f} {LIMIT_PCT:6.0f} {PLAN_PCT:5.0f}  {verdict}")
        if cells["other"] > 0:
            misses.append(f"{label}: {cells['other']} cells of no known Vt")
    for level in args.levels:
        if level in counts:
            left_out = ", ".join(f"{count} {kind}" for kind, count in sorted(counts[level]["excluded"].items()))
            held = ", ".join(f"{count} {name}" for name, count in sorted(counts[level]["macros"].items()))
            lines.append(f"{level} leaves out {left_out or 'nothing'}; macros {held or 'none'}")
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
        print(f"{prefix}: FAIL, {len(failed_to_run)} databases or figures could not be read")
        return 2
    if misses:
        print(f"{prefix}: FAIL, {len(misses)} misses")
        return 1
    print(f"{prefix}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
