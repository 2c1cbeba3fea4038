#!/usr/bin/env python3
# N-well taps of a GDS

import argparse
import glob
import os
import re
import sys
import time

import klayout.db as db
from project_paths import shown

PREFIX = "well-taps"


class CannotRun(Exception):
    pass


def say(text):
    print(f"{PREFIX}: {text}", flush=True)


def platform_layers(platform):
    """Read the drawing layers that the check needs from the platform's layer properties."""
    paths = glob.glob(os.path.join(platform, "KLayout", "*.lyp"))
    if len(paths) != 1:
        raise CannotRun(f"expected one layer properties file under {platform}/KLayout, found {len(paths)}")
    wanted = {"nwell": "well", "active": "Active", "nselect": "Nselect"}
    found = {}
    for name in re.findall(r"<name>([^<]*)</name>", open(paths[0]).read()):
        match = re.match(r"^\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+drawing\s*$", name)
        if not match:
            continue
        for key, label in wanted.items():
            if match.group(3) == label:
                found[key] = (int(match.group(1)), int(match.group(2)))
    missing = [wanted[key] for key in wanted if key not in found]
    if missing:
        raise CannotRun(f"{paths[0]} names no drawing layer for {', '.join(missing)}")
    return paths[0], found


def kit_tap_masters(platform):
    """List the masters of class CORE WELLTAP in the kit's standard-cell LEFs."""
    paths = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_*.lef")))
    if not paths:
        raise CannotRun(f"no standard-cell LEF under {platform}/lef")
    masters = set()
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and words[:3] == ["CLASS", "CORE", "WELLTAP"]:
                masters.add(master)
    if not masters:
        raise CannotRun(f"no CLASS CORE WELLTAP master in {len(paths)} LEFs under {platform}/lef")
    return masters


def parse_area(text):
    match = re.match(r"^([^=]+)=(-?[\d.]+),(-?[\d.]+),(-?[\d.]+),(-?[\d.]+)$", text)
    if not match:
        raise argparse.ArgumentTypeError(f"'{text}' is not NAME=X0,Y0,X1,Y1 in um")
    x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
    return match.group(1), (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def def_areas(path, master, layout):
    """Boxes in um of every DEF component of one master, sized from that master's GDS cell."""
    cell = layout.cell(master)
    if cell is None:
        raise CannotRun(f"the GDS holds no cell {master}, so its instances have no size")
    width = cell.bbox().width() * layout.dbu
    height = cell.bbox().height() * layout.dbu
    units = None
    areas = []
    in_components = False
    statement = ""
    component = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    for line in open(path):
        if units is None:
            match = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        words = statement.split()
        match = component.match(statement.strip())
        statement = ""
        if len(words) > 2 and words[2] == master and not match:
            raise CannotRun(f"{path}: component {words[1]} of {master} has no placement that this check reads")
        if match and match.group(2) == master:
            if units is None:
                raise CannotRun(f"{path} gives no UNITS DISTANCE MICRONS ahead of its components")
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            turned = match.group(5) in ("E", "W", "FE", "FW")
            size_x, size_y = (height, width) if turned else (width, height)
            areas.append((match.group(1), (x, y, x + size_x, y + size_y)))
    if not areas:
        raise CannotRun(f"{path} places no component of {master}")
    return areas


def write_report(path, lines):
    if path:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as report:
            report.write("\n".join(lines) + "\n")


def box_text(box, dbu):
    return (f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")


def main():
    parser = argparse.ArgumentParser(description="Count merged n-wells that overlap no n-tap of a tap cell")
    parser.add_argument("gds")
    parser.add_argument("--areas", nargs="*", type=parse_area, default=[], metavar="NAME=X0,Y0,X1,Y1")
    parser.add_argument("--def", dest="def_file", help="take areas from this DEF's components")
    parser.add_argument("--area-master", help="master of the DEF components taken as areas")
    parser.add_argument("--top", help="top cell, if the GDS has several")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--show", type=int, default=10, help="untapped wells listed")
    parser.add_argument("--report", help="short report file")
    args = parser.parse_args()
    start = time.monotonic()
    lines = []

    try:
        if bool(args.def_file) != bool(args.area_master):
            raise CannotRun("--def and --area-master go together")

        # Read layers and tap masters from the kit
        layer_file, layers = platform_layers(args.platform)
        say(f"layers from {layer_file}: " + ", ".join(f"{key} {number}/{datatype}"
                                                        for key, (number, datatype) in layers.items()))
        tap_masters = kit_tap_masters(args.platform)
        say(f"tap masters of the kit (CLASS CORE WELLTAP): {', '.join(sorted(tap_masters))}")

        # Load the layout
        if not os.path.isfile(args.gds):
            raise CannotRun(f"{args.gds} not found")
        say(f"reading {shown(args.gds)}")
        layout = db.Layout()
        try:
            layout.read(args.gds)
        except RuntimeError as problem:
            raise CannotRun(f"{args.gds} cannot be read: {problem}")
        if args.top:
            top = layout.cell(args.top)
            if top is None:
                raise CannotRun(f"no cell {args.top} in {args.gds}")
        else:
            tops = layout.top_cells()
            if len(tops) != 1:
                raise CannotRun(f"{args.gds} has {len(tops)} top cells, give --top")
            top = tops[0]
        dbu = layout.dbu
        say(f"top cell {top.name}, {layout.cells()} cells, database unit {dbu} um")

        index = {key: layout.find_layer(number, datatype) for key, (number, datatype) in layers.items()}
        for key, layer in index.items():
            if layer is None:
                raise CannotRun(f"{args.gds} has no {key} layer {layers[key][0]}/{layers[key][1]}")

        # Find the tap cells by name and their placements
        tap_cells = [cell for cell in layout.each_cell() if cell.name in tap_masters]
        if not tap_cells:
            raise CannotRun(f"{args.gds} holds no cell named after a tap master")
        placements = {cell.cell_index(): 0 for cell in tap_cells}
        walker = db.RecursiveInstanceIterator(layout, top)
        walker.targets = list(placements)
        walker.all_targets_enabled = False
        while not walker.at_end():
            placements[walker.inst_cell().cell_index()] += 1
            walker.next()
        if not sum(placements.values()):
            raise CannotRun(f"no tap cell is placed under {top.name}")

        # Mark each tap cell's n-tap, its N+ active inside its own n-well
        # The n-tap is used rather than the cell outline, so that a tap cell whose GDS lost its
        # layers taps nothing.
        ntap_layer = layout.layer()
        for cell in tap_cells:
            own = {key: db.Region(cell.begin_shapes_rec(layer)) for key, layer in index.items()}
            ntap = (own["active"] & own["nselect"] & own["nwell"]).merged()
            cell.shapes(ntap_layer).insert(ntap)
            say(f"tap cell {cell.name}: {placements[cell.cell_index()]} placed, "
                f"{ntap.count()} n-tap shapes of {ntap.area() * dbu * dbu:.4f} um2")
            if placements[cell.cell_index()] and ntap.is_empty():
                raise CannotRun(f"tap cell {cell.name} holds no N+ active inside n-well")

        # Flatten and merge the n-well, flatten the n-taps
        say("flattening the n-well layer")
        wells = db.Region(top.begin_shapes_rec(index["nwell"]))
        shapes = wells.count()
        if not shapes:
            raise CannotRun(f"{args.gds} has no n-well shapes under {top.name}")
        wells.merge()
        taps = db.Region(top.begin_shapes_rec(ntap_layer))
        say(f"{shapes} n-well shapes merge into {wells.count()} n-wells, {taps.count()} n-taps")

        # Select the wells that no n-tap overlaps
        untapped = wells.not_overlapping(taps)
        lines.append(f"GDS {shown(args.gds)}, top cell {top.name}")
        lines.append(f"n-wells {wells.count()}, n-taps {taps.count()}, untapped n-wells {untapped.count()}")
        boxes = sorted((polygon.bbox() for polygon in untapped.each()),
                       key=lambda box: (box.left, box.bottom))
        for box in boxes[:args.show]:
            lines.append(f"untapped n-well {box_text(box, dbu)}, {box.width() * dbu:.3f} x {box.height() * dbu:.3f} um")
        if len(boxes) > args.show:
            lines.append(f"... {len(boxes) - args.show} more untapped n-wells")

        # Count by area
        areas = list(args.areas)
        if args.def_file:
            areas += def_areas(args.def_file, args.area_master, layout)
        empty = []
        if areas:
            lines.append(f"{'area':14} {'x0':>9} {'y0':>9} {'x1':>9} {'y1':>9} {'n-wells':>8} {'n-taps':>7} {'untapped':>9}")
        for name, (x0, y0, x1, y1) in areas:
            window = db.Region(db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)))
            count = wells.overlapping(window).count()
            lines.append(f"{name:14} {x0:9.3f} {y0:9.3f} {x1:9.3f} {y1:9.3f} {count:8d} "
                         f"{taps.overlapping(window).count():7d} {untapped.overlapping(window).count():9d}")
            if not count:
                empty.append(name)
        if empty:
            raise CannotRun(f"no n-well in area {', '.join(empty)}")
    except CannotRun as problem:
        for line in lines:
            say(line)
        say(f"cannot run: {problem}")
        say("FAIL")
        write_report(args.report, lines + [f"cannot run: {problem}", "FAIL"])
        return 2

    seconds = time.monotonic() - start
    lines.append(f"run time {seconds:.1f} s")
    verdict = f"FAIL, {untapped.count()} n-wells reach no tap" if untapped.count() else "PASS"
    for line in lines:
        say(line)
    if untapped.count():
        say(f"miss: {untapped.count()} n-wells reach no tap")
    say(verdict)
    write_report(args.report, lines + [verdict])
    return 1 if untapped.count() else 0


if __name__ == "__main__":
    sys.exit(main())
