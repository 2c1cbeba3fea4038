#!/usr/bin/env python3
# Partition utilization, aspect and channels

import argparse
import os
import re
import sys

from flat_timing import SCRIPTS, CannotRun, changed_inputs, require_files, require_tools, run_session, snapshot
from project_paths import shown

# The plan aims at 54% and an exact 3:2 but states no tolerance. The bands below are this
# check's own: 3 points of utilization, and 1% of aspect, which is well above what snapping
# the outline to sites and rows moves it.
UTILIZATION_PLAN_PCT = 54.0
UTILIZATION_BAND_PCT = 3.0
ASPECT_PLAN = 1.5
ASPECT_BAND_PCT = 1.0
CHANNEL_LIMIT_UM = 12.0
CHANNEL_PLAN_UM = 10.0


def parse_results(path):
    """Read a session's results file; every line must parse and the last must be 'done'."""
    if not os.path.isfile(path):
        raise ValueError(f"{path} was not written")
    number = r"(-?\d+\.\d+)"
    patterns = {
        "die": re.compile(rf"^die {number} {number} {number} {number}$"),
        "core": re.compile(rf"^core {number} {number} {number} {number}$"),
        "area": re.compile(rf"^area {number} {number} {number} {number} {number}$"),
        "slice": re.compile(rf"^slice (\S+) (\S+) {number} {number} {number} {number}$"),
        "done": re.compile(r"^done$"),
    }
    results = {"slices": []}
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "done":
        raise ValueError(f"{path} ends before its last line")
    for line in lines:
        kind = line.split(" ", 1)[0]
        match = patterns[kind].match(line) if kind in patterns else None
        if not match:
            raise ValueError(f"unparsed line in {path}: {line}")
        if kind in ("die", "core"):
            results[kind] = tuple(float(value) for value in match.groups())
        elif kind == "area":
            results["area"] = dict(zip(["cells", "taps", "macros", "fill", "decap"],
                                       (float(value) for value in match.groups())))
        elif kind == "slice":
            results["slices"].append((match.group(1), match.group(2))
                                     + tuple(float(value) for value in match.groups()[2:]))
    for kind in ("die", "core", "area"):
        if kind not in results:
            raise ValueError(f"{path} has no {kind} line")
    return results


def size(box):
    return box[2] - box[0], box[3] - box[1]


def slice_shape(results, misses, lines):
    die_width, die_height = size(results["die"])
    core_width, core_height = size(results["core"])
    if die_height <= 0 or core_height <= 0:
        raise ValueError("the slice's die or core has no height")
    area = results["area"]
    used = area["cells"] + area["taps"] + area["macros"]
    utilization = 100.0 * used / (core_width * core_height)
    aspect = die_width / die_height
    core_aspect = core_width / core_height

    low = UTILIZATION_PLAN_PCT - UTILIZATION_BAND_PCT
    high = UTILIZATION_PLAN_PCT + UTILIZATION_BAND_PCT
    verdict = "ok" if low <= utilization <= high else "miss"
    if verdict == "miss":
        misses.append(f"slice utilization {utilization:.1f}% outside {low:.0f} to {high:.0f}%")
    lines.append(f"Slice outline {die_width:.2f} x {die_height:.2f} um, core {core_width:.2f} x {core_height:.2f} um")
    lines.append(f"Core area {core_width * core_height:.0f} um2: cells {area['cells']:.0f}, taps {area['taps']:.0f}, "
                 f"macros {area['macros']:.0f} um2 (fill {area['fill']:.0f} and decap {area['decap']:.0f} not counted)")
    lines.append(f"{'figure':22} {'measured':>9} {'plan':>7} {'band':>14}")
    lines.append(f"{'utilization, %':22} {utilization:9.1f} {UTILIZATION_PLAN_PCT:7.1f} "
                 f"{f'{low:.0f} to {high:.0f}':>14}  {verdict}")

    low = ASPECT_PLAN * (1 - ASPECT_BAND_PCT / 100)
    high = ASPECT_PLAN * (1 + ASPECT_BAND_PCT / 100)
    verdict = "ok" if low <= aspect <= high else "miss"
    if verdict == "miss":
        misses.append(f"slice aspect {aspect:.4f} outside {low:.3f} to {high:.3f}")
    lines.append(f"{'aspect of the outline':22} {aspect:9.4f} {ASPECT_PLAN:7.3f} {f'{low:.3f} to {high:.3f}':>14}  {verdict}")
    lines.append(f"{'aspect of the core':22} {core_aspect:9.4f} {'':>7} {'not judged':>14}")
    lines.append(f"Bands chosen by this check, since the plan gives none: utilization "
                 f"{UTILIZATION_PLAN_PCT:.0f} +/- {UTILIZATION_BAND_PCT:.0f} points, aspect 3:2 +/- {ASPECT_BAND_PCT:.0f}%")
    return die_width, die_height


def top_channels(results, slice_outline, misses, lines):
    slices = results["slices"]
    if not slices:
        raise ValueError("the top holds no placed alkes_slice instance")
    die = results["die"]

    # Check each instance against the slice's own outline
    for name, orient, x0, y0, x1, y1 in slices:
        if slice_outline and (abs(x1 - x0 - slice_outline[0]) > 0.01 or abs(y1 - y0 - slice_outline[1]) > 0.01):
            misses.append(f"{name} stands {x1 - x0:.2f} x {y1 - y0:.2f} um in the top, the slice database "
                          f"{slice_outline[0]:.2f} x {slice_outline[1]:.2f} um")

    # Group the slices into rows that overlap in y
    rows = []
    for entry in sorted(slices, key=lambda entry: entry[3]):
        if rows and entry[3] < rows[-1][-1][5]:
            rows[-1].append(entry)
        else:
            rows.append([entry])

    channels = []
    for index, row in enumerate(rows):
        row.sort(key=lambda entry: entry[2])
        names = " ".join(entry[0] for entry in row)
        channels.append((f"west edge to {row[0][0]}", row[0][2] - die[0]))
        for left, right in zip(row, row[1:]):
            channels.append((f"{left[0]} to {right[0]}", right[2] - left[4]))
        channels.append((f"{row[-1][0]} to east edge", die[2] - row[-1][4]))
        lines.append(f"Row {index}: {names}")
    for entry in rows[0]:
        channels.append((f"south edge to {entry[0]}", entry[3] - die[1]))
    for entry in rows[-1]:
        channels.append((f"{entry[0]} to north edge", die[3] - entry[5]))
    for lower, upper in zip(rows, rows[1:]):
        spine = min(entry[3] for entry in upper) - max(entry[5] for entry in lower)
        lines.append(f"Spine between the rows: {spine:.2f} um (not a channel)")

    lines.append(f"{'channel':36} {'um':>7} {'limit':>6} {'plan':>5}")
    for label, width in channels:
        verdict = "ok" if 0 < width <= CHANNEL_LIMIT_UM else "miss"
        if width <= 0:
            misses.append(f"channel {label} is {width:.2f} um, so the two overlap or touch")
        elif width > CHANNEL_LIMIT_UM:
            misses.append(f"channel {label} is {width:.2f} um against at most {CHANNEL_LIMIT_UM:.0f} um")
        lines.append(f"{label:36} {width:7.2f} {CHANNEL_LIMIT_UM:6.0f} {CHANNEL_PLAN_UM:5.0f}  {verdict}")


def main():
    parser = argparse.ArgumentParser(description="Partition utilization, aspect and channels")
    parser.add_argument("--slice-db", required=True)
    parser.add_argument("--top-db")
    parser.add_argument("--levels", nargs="+", choices=["slice", "top"], default=["slice", "top"])
    parser.add_argument("--output", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    prefix = "partition-shape"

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
    shapes = {}
    for level in args.levels:
        print(f"{prefix}: {level} database {shown(databases[level])}")
        results_path = os.path.join(args.output, f"{level}.results")
        if os.path.exists(results_path):
            os.remove(results_path)
        env = dict(os.environ, SHAPE_DATABASE=databases[level], SHAPE_RESULTS=results_path)
        command = ["openroad", "-no_init", "-exit", "-threads", "1",
                   os.path.join(SCRIPTS, "partition_shape.tcl")]
        problems, seconds = run_session(level, command, env, os.path.join(args.output, f"{level}.log"),
                                        args.timeout, prefix)
        failed_to_run += [f"{level}: {problem}" for problem in problems]
        try:
            shapes[level] = parse_results(results_path)
        except ValueError as problem:
            failed_to_run.append(f"{level}: {problem}")

    failed_to_run += changed_inputs(inputs)
    misses = []
    lines = []
    slice_outline = None
    try:
        if "slice" in shapes:
            slice_outline = slice_shape(shapes["slice"], misses, lines)
        if "top" in shapes:
            if lines:
                lines.append("")
            top_channels(shapes["top"], slice_outline, misses, lines)
    except ValueError as problem:
        failed_to_run.append(str(problem))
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
