#!/usr/bin/env python3
# M4 over the SRAMs against their LEF pins

import argparse
import os
import re
import sys
import time

import klayout.db as db
from project_paths import shown

PREFIX = "sram-pads"
SRAM_NAME = re.compile(r"^(fakeram|fakeregfile)")
BUCKET = 2000
LISTED = 20


class CannotRun(Exception):
    pass


def require_file(path, what):
    if not path or not os.path.isfile(path):
        raise CannotRun(f"{what} {path} not found")


def layer_from_map(path, name):
    """GDS layer and datatype of a layer name in the platform's KLayout technology."""
    require_file(path, "layer map")
    text = open(path).read()
    match = re.search(r"'" + re.escape(name) + r"\s*:\s*(\d+)/(\d+)'", text)
    if not match:
        raise CannotRun(f"no '{name} : layer/datatype' entry in {path}")
    return int(match.group(1)), int(match.group(2))


def to_dbu(value, dbu, where):
    units = float(value) / dbu
    if abs(units - round(units)) > 1e-6:
        raise CannotRun(f"{where}: {value} um is off the {dbu} um grid")
    return int(round(units))


def read_lef(path, layer, dbu):
    """Macros of a LEF file with their size, pins and obstructions on one layer, in database units."""
    require_file(path, "LEF")
    text = re.sub(r"#[^\n]*", "", open(path).read())
    tokens = text.split()
    position = 0
    macros = {}

    def take():
        nonlocal position
        if position >= len(tokens):
            raise CannotRun(f"{path}: ends inside a statement")
        position += 1
        return tokens[position - 1]

    def skip_statement():
        while take() != ";":
            pass

    def geometry(where):
        rects = []
        current = None
        while True:
            word = take()
            if word == "END":
                return rects
            if word == "LAYER":
                current = take()
                skip_statement()
            elif word == "RECT":
                values = []
                word = take()
                if word == "MASK":
                    take()
                    word = take()
                while word != ";":
                    values.append(word)
                    word = take()
                if len(values) != 4:
                    raise CannotRun(f"{path}: {where}: unparsed RECT {' '.join(values)}")
                if current == layer:
                    x1, y1, x2, y2 = (to_dbu(value, dbu, f"{path}: {where}") for value in values)
                    rects.append(db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif word in ("WIDTH", "SPACING", "DESIGNRULEWIDTH", "CLASS"):
                skip_statement()
            elif word in ("POLYGON", "PATH", "VIA") and current == layer:
                raise CannotRun(f"{path}: {where}: {word} on {layer} is not read by this check")
            elif word in ("POLYGON", "PATH", "VIA"):
                skip_statement()
            else:
                raise CannotRun(f"{path}: {where}: unparsed '{word}'")

    def pin(macro, name):
        entry = {"use": "SIGNAL", "rects": []}
        while True:
            word = take()
            if word == "END":
                if take() != name:
                    raise CannotRun(f"{path}: pin {name} of {macro} ends with the wrong name")
                return entry
            if word == "PORT":
                entry["rects"] += geometry(f"{macro} pin {name}")
            elif word == "USE":
                entry["use"] = take()
                skip_statement()
            else:
                skip_statement()

    def macro(name):
        entry = {"size": None, "pins": {}, "obs": [], "lef": path}
        while True:
            word = take()
            if word == "END":
                if take() != name:
                    raise CannotRun(f"{path}: macro {name} ends with the wrong name")
                return entry
            if word == "SIZE":
                width, by, height = take(), take(), take()
                if by != "BY":
                    raise CannotRun(f"{path}: unparsed SIZE of {name}")
                entry["size"] = (to_dbu(width, dbu, path), to_dbu(height, dbu, path))
                skip_statement()
            elif word in ("ORIGIN", "FOREIGN"):
                words = []
                item = take()
                while item != ";":
                    words.append(item)
                    item = take()
                offset = words[1:3] if word == "FOREIGN" else words[0:2]
                if any(float(value) != 0.0 for value in offset):
                    raise CannotRun(f"{path}: {name} has {word} {' '.join(words)}, and only a zero offset is read")
            elif word == "PIN":
                pin_name = take()
                entry["pins"][pin_name] = pin(name, pin_name)
            elif word == "OBS":
                entry["obs"] += geometry(f"{name} OBS")
            else:
                skip_statement()

    while position < len(tokens):
        word = take()
        if word == "MACRO":
            name = take()
            macros[name] = macro(name)
        elif word == "PROPERTYDEFINITIONS":
            while not (take() == "END" and tokens[position] == "PROPERTYDEFINITIONS"):
                pass
            take()
        elif word == "END" and position < len(tokens) and tokens[position] == "LIBRARY":
            break
        else:
            skip_statement()
    if not macros:
        raise CannotRun(f"{path}: no MACRO")
    for name, entry in macros.items():
        if entry["size"] is None:
            raise CannotRun(f"{path}: {name} has no SIZE")
    return macros


def index_pins(entry):
    """Pin rectangles of one macro, bucketed by y for lookup."""
    rects = []
    buckets = {}
    for pin_name, pin in entry["pins"].items():
        for box in pin["rects"]:
            rects.append((box, pin_name))
            for bucket in range(box.bottom // BUCKET, box.top // BUCKET + 1):
                buckets.setdefault(bucket, []).append(len(rects) - 1)
    entry["rects"] = rects
    entry["buckets"] = buckets


def read_def(path, masters, scale):
    """SRAM placements and special-net vias of a DEF, in GDS database units."""
    require_file(path, "DEF")
    design = None
    units = None
    section = None
    statement = []
    components = {}
    vias = {}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                statement = []
                continue
            statement += words
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                read_component(statement, masters, components)
            else:
                read_special_net(statement, vias)
            statement = []
    if design is None or units is None:
        raise CannotRun(f"{path}: no DESIGN or UNITS line")
    factor = scale / units
    if abs(factor - round(factor)) > 1e-9:
        raise CannotRun(f"{path}: {units} units per um do not map onto the GDS grid")
    factor = int(round(factor))
    placed = {name: (master, x * factor, y * factor, orient) for name, (master, x, y, orient) in components.items()}
    net_of = {}
    for (x, y), entries in vias.items():
        net_of[(x * factor, y * factor)] = entries
    return design, placed, net_of


def read_component(words, masters, components):
    if words[0] != "-" or words[2] not in masters:
        return
    if "(" not in words:
        raise CannotRun(f"SRAM {words[1]} is not placed in the DEF")
    at = words.index("(")
    components[words[1]] = (words[2], int(words[at + 1]), int(words[at + 2]), words[at + 4])


def read_special_net(words, vias):
    if words[0] != "-":
        return
    net = words[1]
    routing = [index for index, word in enumerate(words) if word in ("ROUTED", "FIXED", "COVER", "SHIELD")]
    if not routing:
        return
    last = None
    previous = None
    index = routing[0]
    while index < len(words):
        word = words[index]
        if word == "(":
            x, y = words[index + 1], words[index + 2]
            if previous is None and "*" in (x, y):
                raise CannotRun(f"special net {net}: '*' with no earlier point")
            try:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
            except ValueError:
                raise CannotRun(f"special net {net}: unparsed point ( {words[index + 1]} {words[index + 2]} )")
            last = previous = (x, y)
            index += 4
            continue
        if word in ("NEW", "+"):
            last = None
            if word == "NEW":
                previous = None
        elif word == "DO":
            raise CannotRun(f"special net {net}: via arrays (DO) are not read by this check")
        elif last is not None and word not in ("+", ";") and not word.startswith("("):
            vias.setdefault(last, []).append((word, net))
            last = None
        index += 1


def orientation_code(orient):
    codes = {"N": 0, "W": 1, "S": 2, "E": 3, "FS": 4, "FW": 5, "FN": 6, "FE": 7}
    if orient not in codes:
        raise CannotRun(f"unknown DEF orientation {orient}")
    return codes[orient]


def placements(layout, cell_index, top_index):
    """Every placement of a cell under the top, as its transformation and instance names."""
    if cell_index == top_index:
        return [(db.ICplxTrans(), [])]
    result = []
    for parent_inst in layout.cell(cell_index).each_parent_inst():
        inst = parent_inst.child_inst()
        if inst.is_regular_array():
            raise CannotRun(f"{layout.cell(cell_index).name} is placed as an array, which is not read")
        name = inst.property(1)
        if name is None:
            name = f"{layout.cell(cell_index).name}@{inst.trans.disp.x},{inst.trans.disp.y}"
        for parent_trans, parent_path in placements(layout, parent_inst.parent_cell_index(), top_index):
            result.append((parent_trans * inst.cplx_trans, parent_path + [str(name)]))
    return result


def region_of(boxes):
    region = db.Region()
    for box in boxes:
        region.insert(box)
    return region


def covering_pin(entry, local, dbu):
    """The one pin whose rectangles cover a shape in macro coordinates, or the reason there is none."""
    bounds = local.bbox()
    candidates = {}
    for bucket in range(bounds.bottom // BUCKET, bounds.top // BUCKET + 1):
        for number in entry["buckets"].get(bucket, []):
            box, pin_name = entry["rects"][number]
            if box.overlaps(bounds):
                candidates.setdefault(pin_name, set()).add(number)
    for pin_name, numbers in sorted(candidates.items()):
        if (local - region_of(entry["rects"][number][0] for number in numbers)).is_empty():
            return pin_name, None
    if not candidates:
        return None, "on no pin"
    left = local - region_of(entry["rects"][number][0] for numbers in candidates.values() for number in numbers)
    if left.is_empty():
        return None, f"spans pins {' '.join(sorted(candidates))}"
    return None, f"{left.area() * dbu * dbu * 1e6:.0f} nm2 on no pin, touches {' '.join(sorted(candidates))}"


def um(value, dbu):
    return f"{value * dbu:.3f}"


def main():
    parser = argparse.ArgumentParser(description="M4 shapes over SRAM instances against the SRAMs' LEF pins")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", help="the slice's DEF: SRAM placements and supply vias")
    parser.add_argument("--layer-map", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--layer", default="M4")
    parser.add_argument("--report")
    args = parser.parse_args()
    started = time.time()
    lines = []

    def say(text):
        print(f"{PREFIX}: {text}", flush=True)
        lines.append(text)

    def give_up(problem):
        say(f"cannot run: {problem}")
        say("FAIL")
        write_report(args.report, lines)
        return 2

    try:
        # Find the metal layer
        gds_layer = layer_from_map(args.layer_map, args.layer)
        say(f"{args.layer} is GDS {gds_layer[0]}/{gds_layer[1]} in {args.layer_map}")

        # Read the GDS, metal layer only
        require_file(args.gds, "GDS")
        layout = db.Layout()
        options = db.LoadLayoutOptions()
        layer_map = db.LayerMap()
        layer_map.map(db.LayerInfo(*gds_layer), 0)
        options.set_layer_map(layer_map, False)
        say(f"reading {shown(args.gds)}")
        try:
            layout.read(args.gds, options)
        except RuntimeError as problem:
            raise CannotRun(f"{args.gds}: {problem}")
        dbu = layout.dbu
        metal = layout.find_layer(db.LayerInfo(*gds_layer))
        if metal is None:
            raise CannotRun(f"{args.gds} holds no {args.layer} shapes")
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CannotRun(f"{args.gds} has {len(tops)} top cells")
        top = tops[0]
        say(f"top cell {top.name}, {dbu} um per unit, read in {time.time() - started:.1f} s")

        # Read the LEF pins. The M4 obstruction of a fakeram covers the whole macro, so it is
        # reported but never taken as cover, or every shape over an SRAM would pass.
        macros = {}
        for path in args.lef:
            for name, entry in read_lef(path, args.layer, dbu).items():
                if name in macros:
                    raise CannotRun(f"{name} is in {macros[name]['lef']} and {path}")
                macros[name] = entry
        for name, entry in sorted(macros.items()):
            supply = sorted(pin for pin, data in entry["pins"].items()
                            if data["use"] in ("POWER", "GROUND") and data["rects"])
            with_metal = sum(1 for data in entry["pins"].values() if data["rects"])
            rects = sum(len(data["rects"]) for data in entry["pins"].values())
            if not supply:
                raise CannotRun(f"{name} in {entry['lef']} has no supply pin on {args.layer}")
            say(f"LEF {name}: {um(entry['size'][0], dbu)} x {um(entry['size'][1], dbu)} um, "
                f"{with_metal} pins and {rects} rectangles on {args.layer}, supply pins {' '.join(supply)}, "
                f"{len(entry['obs'])} {args.layer} obstructions not counted as metal")
            index_pins(entry)

        # Find the SRAM instances
        unknown = sorted({cell.name for cell in layout.each_cell()
                          if SRAM_NAME.match(cell.name) and cell.name not in macros and cell.parent_cells() > 0})
        if unknown:
            raise CannotRun(f"placed SRAM cells with no LEF: {' '.join(unknown)}")
        srams = []
        for name in sorted(macros):
            cell = layout.cell(name)
            if cell is None:
                raise CannotRun(f"{name} of {macros[name]['lef']} is not in the GDS")
            found = placements(layout, cell.cell_index(), top.cell_index())
            if not found:
                raise CannotRun(f"{name} is never placed under {top.name}")
            own = cell.bbox_per_layer(metal)
            if not own.empty():
                say(f"note: the {name} cell holds its own {args.layer} shapes, which are not checked")
            for trans, path in found:
                size = macros[name]["size"]
                box = db.Box(0, 0, size[0], size[1]).transformed(trans)
                owner = path[0] if len(path) > 1 else top.name
                srams.append({"master": name, "trans": trans, "path": path, "box": box, "slice": owner})
        srams.sort(key=lambda sram: (sram["slice"], sram["master"], sram["path"]))
        say(f"{len(srams)} SRAM instances under {top.name}")

        # Hold the placements to the DEF
        net_of = {}
        design_cell = None
        if args.def_file:
            say(f"reading {shown(args.def_file)}")
            design, placed, net_of = read_def(args.def_file, set(macros), 1.0 / dbu)
            design_cell = layout.cell(design)
            if design_cell is None:
                raise CannotRun(f"the DEF's design {design} is not a cell of {args.gds}")
            seen = {}
            for name in macros:
                for trans, path in placements(layout, layout.cell(name).cell_index(), design_cell.cell_index()):
                    seen[path[-1]] = (name, trans)
            if set(seen) != set(placed):
                missing = sorted(set(placed) - set(seen))
                extra = sorted(set(seen) - set(placed))
                raise CannotRun(f"SRAMs of {design} differ from the DEF: missing {missing}, extra {extra}")
            for name, (master, x, y, orient) in sorted(placed.items()):
                gds_master, trans = seen[name]
                size = macros[master]["size"]
                gds_box = db.Box(0, 0, size[0], size[1]).transformed(trans)
                if gds_master != master or gds_box.p1 != db.Point(x, y) or \
                        trans.s_trans().rot != orientation_code(orient) or trans.mag != 1.0:
                    raise CannotRun(f"{name}: GDS {gds_master} {trans} against DEF {master} ({x} {y}) {orient}")
            supply_vias = sum(len(entries) for entries in net_of.values())
            say(f"{len(placed)} SRAMs of {design} match the DEF in master, place and orientation, "
                f"{supply_vias} special-net vias read")
        else:
            say("note: no DEF given, so placements are not compared and pads get no net")

        # Check every shape over an SRAM
        figures = {}
        failures = []
        edges = []
        unnamed = 0
        duplicates = 0
        covering = {}
        for sram in srams:
            entry = macros[sram["master"]]
            to_local = sram["trans"].inverted()
            iterator = db.RecursiveShapeIterator(layout, top, metal, sram["box"], False)
            iterator.unselect_cells([layout.cell(name).cell_index() for name in macros])
            counts = figures.setdefault((sram["master"], sram["slice"]), [0, 0, 0, 0, 0])
            done = set()
            while not iterator.at_end():
                polygon = iterator.shape().polygon.transformed(iterator.trans())
                path = iterator.path()
                iterator.next()
                whole = db.Region(polygon)
                inside = whole & db.Region(sram["box"])
                if inside.is_empty() or inside.area() == 0:
                    continue
                key = str(polygon)
                if key in done:
                    duplicates += 1
                    continue
                done.add(key)
                crossing = not (whole - inside).is_empty()
                where = f"{um(polygon.bbox().center().x, dbu)} {um(polygon.bbox().center().y, dbu)}"
                label = f"{'/'.join(sram['path'])} ({sram['master']}) at ({where}) um"
                covered_by, reason = covering_pin(entry, inside.transformed(to_local), dbu)

                # Shapes that cross the outline are wires to the edge pins, which the top's drc
                # judges as the slice's does, so they are listed but do not fail the check.
                if crossing:
                    counts[3] += 1
                    if covered_by is None:
                        counts[4] += 1
                        edges.append(f"edge: {label}, inside part {reason}")
                    continue
                counts[0] += 1

                # Name the net of a supply via from the DEF
                net = None
                if net_of and path and design_cell is not None:
                    element = path[-1]
                    if element.inst().parent_cell.cell_index() == design_cell.cell_index():
                        disp = element.specific_trans().disp
                        via_cell = layout.cell(element.inst().cell_index).name
                        for via, name in net_of.get((disp.x, disp.y), []):
                            if via_cell.endswith(via):
                                net = name
                if net is None:
                    unnamed += 1

                if covered_by is None:
                    failures.append(f"uncovered: {label}, {reason}")
                    counts[2] += 1
                elif net is not None and net != covered_by:
                    failures.append(f"wrong rail: {label}, a {net} via on the {covered_by} rail")
                    counts[2] += 1
                else:
                    counts[1] += 1
                    use = entry["pins"][covered_by]["use"]
                    group = covered_by if use in ("POWER", "GROUND") else "signal pins"
                    covering[group] = covering.get(group, 0) + 1
    except CannotRun as problem:
        return give_up(problem)
    except Exception as problem:
        return give_up(f"{type(problem).__name__}: {problem}")

    # Report by master and by slice
    columns = len(next(iter(figures.values()))) if figures else 5
    total = [sum(values[column] for values in figures.values()) for column in range(columns)]
    by_master = {}
    by_slice = {}
    for (master, owner), values in figures.items():
        for table, key in ((by_master, master), (by_slice, owner)):
            row = table.setdefault(key, [0] * (columns + 1))
            for column in range(columns):
                row[column + 1] += values[column]
    for sram in srams:
        by_master.setdefault(sram["master"], [0] * (columns + 1))[0] += 1
        by_slice.setdefault(sram["slice"], [0] * (columns + 1))[0] += 1
    say(f"shapes lie inside an SRAM's outline; edge shapes cross it, and 'off pin' counts those whose "
        f"inside part lies on no single pin")
    for title, table in (("master", by_master), ("slice", by_slice)):
        say(f"{title:20} {'SRAMs':>6} {'shapes':>7} {'covered':>8} {'uncovered':>10} {'edge':>6} {'off pin':>8}")
        for key, row in sorted(table.items()):
            say(f"{key:20} " + " ".join(f"{value:{width}d}" for value, width in zip(row, (6, 7, 8, 10, 6, 8))))
    say(f"{'total':20} {len(srams):6d} " + " ".join(f"{value:{width}d}" for value, width in zip(total, (7, 8, 10, 6, 8))))
    if covering:
        say("covered by " + ", ".join(f"{group} {count}" for group, count in sorted(covering.items())))
    if args.def_file:
        say(f"{total[0] - unnamed} shapes inside are supply vias with a net in the DEF, {unnamed} have none")
    if duplicates:
        say(f"note: {duplicates} shapes repeat another shape exactly and are counted once")
    for edge in edges[:LISTED]:
        say(edge)
    if len(edges) > LISTED:
        say(f"... and {len(edges) - LISTED} more edge shapes off pin")
    for failure in failures[:LISTED]:
        say(failure)
    if len(failures) > LISTED:
        say(f"... and {len(failures) - LISTED} more")
    say(f"run time {time.time() - started:.1f} s")

    problem = None
    if not srams:
        problem = "no SRAM instance"
    elif total[0] == 0:
        problem = f"no {args.layer} shape over any SRAM"
    elif args.def_file and unnamed == total[0]:
        problem = "the DEF names the net of no shape over the SRAMs, so it does not describe this GDS's slice"
    if problem:
        return give_up(problem)
    if failures:
        say(f"FAIL, {len(failures)} of {total[0]} {args.layer} shapes over SRAMs are not on one pin")
        write_report(args.report, lines)
        return 1
    say(f"PASS, {total[0]} {args.layer} shapes over {len(srams)} SRAMs each lie on one pin")
    write_report(args.report, lines)
    return 0


def write_report(path, lines):
    if not path:
        return
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
