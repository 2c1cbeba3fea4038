#!/usr/bin/env python3
"""DRC sample coverage"""

import argparse
import collections
import glob
import json
import math
import os
import re
import sys

from project_paths import shown

# cut layers of the platform's layer map (V0 to V8), whose small shapes place a window,
# and the halo that a window carries around its tile
CUT_LAYERS = {18, 21, 25, 35, 45, 55, 65, 75, 85}
SMALL_UM = 0.3
HALO_UM = 0.8
TILE_UM = 10.0


class CannotRun(Exception):
    pass


def say(text):
    print(f"drc-coverage: {text}", flush=True)


def window_tile(db, path, tile_width, tile_height, columns, rows):
    """The tile of one window GDS, and the share of its vias that the tile holds.

    A window holds every shape that touches its tile and a halo, unclipped, so its
    vias spread somewhat past the tile. The tile is the one whose box, grown by the
    halo, holds the most via centres; a tie with a neighbour is an error."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    centres = []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in CUT_LAYERS:
            continue
        shapes = db.RecursiveShapeIterator(layout, top, index)
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            shapes.next()
            if box.width() <= SMALL_UM and box.height() <= SMALL_UM:
                centres.append(box.center())
    if not centres:
        raise CannotRun(f"{shown(path)} holds no via, so its tile is unknown")
    counts = collections.Counter((int(point.x // tile_width), int(point.y // tile_height)) for point in centres)
    (column, row), _ = counts.most_common(1)[0]

    # Score the tiles around the densest one
    scores = []
    for x in range(max(column - 2, 0), min(column + 3, columns)):
        for y in range(max(row - 2, 0), min(row + 3, rows)):
            left, right = x * tile_width - HALO_UM, (x + 1) * tile_width + HALO_UM
            bottom, top_edge = y * tile_height - HALO_UM, (y + 1) * tile_height + HALO_UM
            held = sum(1 for point in centres if left <= point.x <= right and bottom <= point.y <= top_edge)
            scores.append((held, (x, y)))
    scores.sort(reverse=True)
    (best, tile), (second, other) = scores[0], scores[1]
    if second >= 0.9 * best:
        raise CannotRun(f"{shown(path)}: tiles {tile} and {other} hold {best} and {second} of its vias")
    return tile, best / len(centres)


def read_run(db, label, folder, width, height):
    """Windows, tiles and markers of one sign-off run's drc."""
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        raise CannotRun(f"{shown(report_path)} not found")
    with open(report_path) as handle:
        report = json.load(handle)
    drc = report.get("checks", {}).get("drc")
    if not isinstance(drc, dict) or "items" not in drc:
        raise CannotRun(f"{shown(report_path)} has no drc section")
    notes = " ".join(drc.get("notes", []))
    match = re.search(r"ran on (\d+) of the die's (\d+) windows", notes)
    if not match:
        raise CannotRun(f"{shown(report_path)}: no window count in the drc notes")
    ran, total = int(match.group(1)), int(match.group(2))
    columns, rows = math.ceil(width / TILE_UM), math.ceil(height / TILE_UM)
    if columns * rows != total:
        raise CannotRun(f"{label}: {columns} x {rows} tiles of {TILE_UM:g} um, but the run counts {total} windows")

    # Place each window on its tile
    windows = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if len(windows) != ran:
        raise CannotRun(f"{label}: {len(windows)} window GDS files, but the run names {ran}")
    tiles = []
    weakest = 1.0
    for path in windows:
        tile, share = window_tile(db, path, width / columns, height / rows, columns, rows)
        tiles.append(tile)
        weakest = min(weakest, share)
    if len(set(tiles)) != len(tiles):
        raise CannotRun(f"{label}: two windows fall on one tile, so the tiles are not told apart")

    # Count markers by rule
    violations = os.path.join(folder, "drc", "violations.txt")
    if not os.path.isfile(violations):
        raise CannotRun(f"{shown(violations)} not found")
    markers = collections.Counter()
    with open(violations) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 5:
                raise CannotRun(f"{shown(violations)} line {number}: unparsed: {line.strip()}")
            markers[words[0]] += 1
    judged = {item["name"][len("rule/"):] for item in drc["items"] if item["name"].startswith("rule/")}
    return {"label": label, "status": drc.get("status"), "ran": ran, "total": total, "tiles": set(tiles),
            "weakest": weakest, "markers": markers, "judged": judged, "columns": columns, "rows": rows}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--run", nargs=2, action="append", required=True, metavar=("LABEL", "FOLDER"))
    parser.add_argument("--tile", nargs=2, type=float, action="append", default=[], metavar=("X", "Y"),
                        help="a point whose tile is reported as checked or not")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []

    def put(text):
        say(text)
        lines.append(text)

    try:
        import klayout.db as db
        runs = []
        for label, folder in args.run:
            say(f"reading {label} in {shown(folder)}")
            runs.append(read_run(db, label, folder, *args.die))
    except CannotRun as problem:
        say(f"cannot run: {problem}")
        return 2

    put(f"Generated by make drc-coverage LEVEL={args.level} (scripts/drc_coverage.py) from the drc of "
        + ", ".join(f"{label} ({shown(folder)})" for label, folder in args.run))
    put(f"{args.level}: die {args.die[0]:g} x {args.die[1]:g} um, {runs[0]['total']} tiles of about "
        f"{TILE_UM:g} um ({runs[0]['columns']} x {runs[0]['rows']})")
    put(f"{'run':24} {'drc':6} {'windows':>8} {'new':>5} {'checked':>8} {'share':>7}  judged markers")
    checked = set()
    for run in runs:
        new = run["tiles"] - checked
        checked |= run["tiles"]
        judged = ", ".join(f"{rule} {run['markers'][rule]}" for rule in sorted(run["judged"])) or "none"
        put(f"{run['label']:24} {run['status']:6} {run['ran']:8} {len(new):5} {len(checked):8} "
            f"{100.0 * len(checked) / run['total']:6.1f}%  {judged}")
    put(f"together: {len(checked)} of {runs[0]['total']} tiles, {100.0 * len(checked) / runs[0]['total']:.1f}%")
    put("markers by rule in each run (rules that the run judged are marked *):")
    rules = sorted(set().union(*(run["markers"] for run in runs)))
    put(f"{'rule':22} " + " ".join(f"{run['label']:>10}" for run in runs))
    for rule in rules:
        mark = "*" if any(rule in run["judged"] for run in runs) else " "
        put(f"{rule + mark:22} " + " ".join(f"{run['markers'][rule]:10}" for run in runs))
    for x, y in args.tile:
        width, height = args.die[0] / runs[0]["columns"], args.die[1] / runs[0]["rows"]
        tile = (int(x // width), int(y // height))
        by = [run["label"] for run in runs if tile in run["tiles"]]
        put(f"point ({x:g}, {y:g}) um lies in tile {tile}: " + (f"checked by {', '.join(by)}" if by else "not checked"))
    put(f"a window's tile is the one whose box, grown by {HALO_UM:g} um, holds the most of its vias; "
        f"it held at least {100.0 * min(run['weakest'] for run in runs):.1f}% of them in every window")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
