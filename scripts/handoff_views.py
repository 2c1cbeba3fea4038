#!/usr/bin/env python3
"""Hand-off views copied and converted from the flow and sign-off"""

import argparse
import csv
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_manifest import CannotRun, record, shown  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
CORNERS = [("slow", "SS"), ("fast", "FF"), ("typical", "TT")]
IR_MODES = {
    "func": "peak functional load, at full rate on random data with each SRAM charged at the "
            "specification's figure every cycle",
    "shift": "shift load, every chain shifting random data with the clock gates forced open",
}


def say(text):
    print(f"handoff: {text}", flush=True)


def same_file(first, second):
    return os.path.realpath(os.path.join(ROOT, first)) == os.path.realpath(os.path.join(ROOT, second))


def judged_database(folder):
    """Return the database that a sign-off run in folder read, from its export script."""
    export = os.path.join(folder, "layout", "export.tcl")
    if not os.path.isfile(export):
        return None
    with open(export) as handle:
        match = re.search(r'^set ::so::odb "([^"]*)"', handle.read(), re.MULTILINE)
    return match.group(1) if match else None


def finished(log_path):
    if not os.path.isfile(log_path):
        return False
    with open(log_path) as handle:
        return "SCRIPT FINISHED" in handle.read()


def signoff_extraction(folder, database):
    """Return sign-off's SPEF of each corner when it was extracted from database, or the reason why not."""
    judged = judged_database(folder)
    if judged is None:
        return None, f"{shown(folder)} holds no sign-off run"
    if not same_file(judged, database):
        return None, f"sign-off's run in {shown(folder)} read {judged}"
    parasitics = os.path.join(folder, "parasitics")
    if not finished(os.path.join(parasitics, "SS.log")):
        return None, f"sign-off's extraction in {shown(parasitics)} has not finished"
    found = {}
    for _, corner in CORNERS:
        path = os.path.join(parasitics, f"{corner}.spef")
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            return None, f"{shown(parasitics)} holds no {corner}.spef"
        if os.path.getmtime(path) < os.path.getmtime(database):
            return None, f"{shown(path)} is older than {shown(database)}"
        found[corner] = path
    return found, None


def copy(view_folder, name, source):
    target = os.path.join(view_folder, name)
    shutil.copyfile(source, target + ".tmp")
    os.replace(target + ".tmp", target)
    say(f"  {name} from {shown(source)}")
    return name


def convert_chains(level, source, database, slice_database, target):
    """Write the flow's chain definitions in the hand-off's format."""
    if not os.path.isfile(source):
        raise CannotRun(f"no chain definitions {source}, run make chains")
    chains = {}
    cells = {}
    made_from = None
    slice_made_from = None
    table = None
    with open(source) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            match = re.match(r"# Database: (.*)$", text)
            if match:
                made_from = match.group(1)
            match = re.match(r"# Slice database: (.*)$", text)
            if match:
                slice_made_from = match.group(1)
            if not text or text.startswith("#"):
                continue
            fields = text.split(",")
            if fields[0] == "chain":
                table = fields[1]
            elif table == "scan_in" and len(fields) == 5 and fields[0].isdigit() and fields[3].isdigit():
                chains[int(fields[0])] = {"scan_in": fields[1], "scan_out": fields[2], "length": int(fields[3]),
                                          "parity": int(fields[4])}
            elif table == "bit" and len(fields) == 5 and fields[1].isdigit() and fields[3] in ("flop", "lockup"):
                cells.setdefault(int(fields[0]), []).append((fields[3], int(fields[1]), fields[2], fields[4]))
            else:
                raise CannotRun(f"{source}:{number}: cannot read '{text}'")
    if made_from is None or not same_file(made_from, database):
        raise CannotRun(f"{shown(source)} was made from {made_from}, not {shown(database)}: run make chains")
    if os.path.getmtime(source) < os.path.getmtime(database):
        raise CannotRun(f"{shown(source)} is older than {shown(database)}: run make chains")
    if slice_database and (slice_made_from is None or not same_file(slice_made_from, slice_database)):
        raise CannotRun(f"{shown(source)} was made from slice chains of {slice_made_from}, "
                        f"not {shown(slice_database)}")
    if not chains or sorted(chains) != sorted(cells):
        raise CannotRun(f"{shown(source)} lists cells for chains {sorted(cells)}, chains {sorted(chains)}")

    with open(target + ".tmp", "w") as handle:
        handle.write(f"# Scan chains of {level}\n")
        handle.write(f"# Database: {shown(database)}\n")
        handle.write(f"# Converted from: {shown(source)}\n")
        handle.write("# Each chain gives its ports, its test clock with the phase in ns after the cycle start, its\n")
        handle.write("# length in flops and its parity (1 where scan_out gives the inverse of the bit at scan_in).\n")
        handle.write("# Then its cells in shift order from scan_in: 'flop N name inversion' for the Nth flop, and\n")
        handle.write("# 'lockup N name inversion' for a lockup latch after the Nth flop. Inversion is 1 where the\n")
        handle.write("# cell holds the inverse of the bit shifted in at scan_in.\n")
        if level == "alkes_slice":
            handle.write("# In alkes_mms, slice s is clocked by scan_clk of its column s/2 and holds chains 8s\n")
            handle.write("# to 8s+7.\n")
        for number in sorted(chains):
            chain = chains[number]
            clock, phase = test_clock(level, number)
            handle.write(f"\nchain {number}\n")
            handle.write(f"scan_in {chain['scan_in']}\n")
            handle.write(f"scan_out {chain['scan_out']}\n")
            handle.write(f"clock {clock}\n")
            handle.write(f"phase {phase:.1f} ns\n")
            handle.write(f"length {chain['length']}\n")
            handle.write(f"parity {chain['parity']}\n")
            flops = 0
            for kind, bit, name, inversion in cells[number]:
                flops += kind == "flop"
                handle.write(f"{kind} {bit} {name} {inversion}\n")
            handle.write("end\n")
            if flops != chain["length"]:
                raise CannotRun(f"{shown(source)}: chain {number} lists {flops} flops, length {chain['length']}")
    os.replace(target + ".tmp", target)
    say(f"  {os.path.basename(target)} from {shown(source)}, {len(chains)} chains")


def test_clock(level, chain):
    """Chain 8s+k lies in slice s, which shifts on its column's clock; the top's own chains on scan_clk0."""
    if level == "alkes_slice":
        return "clk", 0.0
    column = chain // 16 if chain < 64 else 0
    return f"scan_clk{column}", 2.5 * column


def read_ir_log(path):
    figures = {}
    names = {"Total power": "power_w", "Supply voltage": "supply_v", "Worstcase voltage": "worst_v",
             "Average IR drop": "average_drop_v", "Worstcase IR drop": "worst_drop_v"}
    with open(path) as handle:
        text = handle.read()
    for label, key in names.items():
        match = re.search(rf"^{label}\s*:\s*(\S+)\s*[WV]\s*$", text, re.MULTILINE)
        if not match:
            raise CannotRun(f"{shown(path)} gives no '{label}'")
        figures[key] = float(match.group(1))
    match = re.search(r"^Percentage drop\s*:\s*(\S+)\s*%\s*$", text, re.MULTILINE)
    if not match:
        raise CannotRun(f"{shown(path)} gives no 'Percentage drop'")
    figures["percent"] = float(match.group(1))
    if "SCRIPT FINISHED" not in text:
        raise CannotRun(f"{shown(path)} did not finish")
    return figures


def read_voltages(path):
    """Return every node as (voltage, instance, layer, x, y)."""
    points = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise CannotRun(f"{shown(path)} has the header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                raise CannotRun(f"{shown(path)}:{number}: cannot read {row}")
            points.append((float(row[5]), row[0], row[2], row[3], row[4]))
    if not points:
        raise CannotRun(f"{shown(path)} holds no nodes")
    return points


def write_ir_report(level, mode, folder, database, target):
    """Summarize one sign-off IR run: load, worst drop of each rail and where it lies."""
    judged = judged_database(folder)
    if judged is None or not same_file(judged, database):
        raise CannotRun(f"no {mode} IR report of {shown(database)}: {shown(folder)} "
                        f"{'holds no sign-off run' if judged is None else 'was made from ' + judged}")
    lines = [f"# Static IR drop of {level}, {mode}",
             f"# Database: {shown(database)}",
             f"# Load: {IR_MODES[mode]}",
             f"# Source: {shown(os.path.join(folder, 'ir'))}, written by sign-off's ir check",
             "# Drops in mV and in percent of the supply; the place is the cell terminal with the worst voltage.",
             "",
             "rail,load_mw,supply_v,worst_drop_mv,worst_drop_percent,average_drop_mv,instance,layer,x_um,y_um"]
    details = ["", "# Five worst nodes of each rail", "rail,drop_mv,instance,layer,x_um,y_um"]
    supply = None
    for rail in ("VDD", "VSS"):
        log_path = os.path.join(folder, "ir", f"{rail}.log")
        voltage_path = os.path.join(folder, "ir", f"{rail}.voltage.csv")
        for path in (log_path, voltage_path):
            if not os.path.isfile(path):
                raise CannotRun(f"no {shown(path)}")
            if os.path.getmtime(path) < os.path.getmtime(database):
                raise CannotRun(f"{shown(path)} is older than {shown(database)}")
        figures = read_ir_log(log_path)
        points = read_voltages(voltage_path)

        # VSS's log gives its own 0 V, so its drop is taken against VDD's supply.
        if rail == "VDD":
            supply = figures["supply_v"]
            if supply <= 0:
                raise CannotRun(f"{shown(log_path)} gives a supply of {supply} V")
        if rail == "VDD":
            ranked = sorted(points)
            drops = [(supply - point[0], *point[1:]) for point in ranked[:5]]
        else:
            ranked = sorted(points, reverse=True)
            drops = [(point[0], *point[1:]) for point in ranked[:5]]
        worst = drops[0]

        # The log rounds to three digits, so the node file must agree with it to that.
        if abs(worst[0] - figures["worst_drop_v"]) > 0.006 * figures["worst_drop_v"] + 1e-6:
            raise CannotRun(f"{shown(voltage_path)} gives a worst drop of {worst[0] * 1000:.3f} mV, "
                            f"its log {figures['worst_drop_v'] * 1000:.3f} mV")
        lines.append(f"{rail},{figures['power_w'] * 1000:.1f},{supply:.3f},{worst[0] * 1000:.3f},"
                     f"{100 * worst[0] / supply:.3f},{figures['average_drop_v'] * 1000:.3f},"
                     f"{worst[1]},{worst[2]},{worst[3]},{worst[4]}")
        for drop in drops:
            details.append(f"{rail},{drop[0] * 1000:.3f},{drop[1]},{drop[2]},{drop[3]},{drop[4]}")
        say(f"  {mode} {rail}: {worst[0] * 1000:.2f} mV ({100 * worst[0] / supply:.2f}%) at {worst[1]} "
            f"({worst[3]}, {worst[4]}), load {figures['power_w'] * 1000:.0f} mW")
    with open(target + ".tmp", "w") as handle:
        handle.write("\n".join(lines + details) + "\n")
    os.replace(target + ".tmp", target)


def main():
    parser = argparse.ArgumentParser(description="Copy and convert one level's hand-off views.")
    parser.add_argument("--level", required=True, choices=["alkes_slice", "alkes_mms"])
    parser.add_argument("--results", required=True, help="the flow's results folder of the final stage")
    parser.add_argument("--stage", required=True, help="flow variant and step, such as eco/6_final")
    parser.add_argument("--signoff", required=True, help="sign-off's folder of the level (extraction, func IR)")
    parser.add_argument("--shift", required=True, help="the shift IR run's sign-off folder")
    parser.add_argument("--chains", required=True, help="the flow's chain definitions of the level")
    parser.add_argument("--slice-results", help="the slice's results folder, for the top's chains")
    parser.add_argument("--spef", choices=["auto", "signoff", "flow"], default="auto",
                        help="sign-off's extraction, the flow's, or sign-off's where it is of this database")
    parser.add_argument("--views", required=True, help="the hand-off folder")
    parser.add_argument("--sources", required=True, help="folder of the origin notes")
    arguments = parser.parse_args()

    level = arguments.level
    results = os.path.abspath(arguments.results)
    database = os.path.join(results, "6_final.odb")
    views = os.path.abspath(arguments.views)
    folder = os.path.join(views, level)
    try:
        if not os.path.isfile(database):
            raise CannotRun(f"no database {database}")
        os.makedirs(folder, exist_ok=True)
        say(f"{level}: views of {shown(database)} ({arguments.stage})")

        def noted(names, made_by):
            for name in names:
                record(arguments.sources, f"{level}/{name}", database, arguments.stage, made_by)

        # Copy the layout and the netlist, which the final report wrote with the database
        for suffix in ("gds", "v"):
            source = os.path.join(results, f"6_final.{suffix}")
            if not os.path.isfile(source):
                raise CannotRun(f"no {source}")
            if os.path.getmtime(source) < os.path.getmtime(database):
                raise CannotRun(f"{shown(source)} is older than {shown(database)}")
            noted([copy(folder, f"{level}.{suffix}", source)], f"copied from {shown(source)}")

        # Copy the parasitics of each corner
        extraction, reason = signoff_extraction(os.path.abspath(arguments.signoff), database)
        if arguments.spef == "signoff" and extraction is None:
            raise CannotRun(f"no sign-off extraction of {shown(database)}: {reason}")
        if arguments.spef == "flow" or extraction is None:
            source = os.path.join(results, "6_final.spef")
            if not os.path.isfile(source) or os.path.getmtime(source) < os.path.getmtime(database):
                raise CannotRun(f"no {shown(source)} as new as {shown(database)}")
            if extraction is None:
                say(f"  not sign-off's extraction: {reason}")
            say("  the flow's one extraction (OpenRCX, the kit's one RC set) stands for every corner")
            for name, corner in CORNERS:
                noted([copy(folder, f"{level}_{name}.spef", source)],
                      f"copied from {shown(source)}, the flow's extraction, for {corner}")
        else:
            for name, corner in CORNERS:
                noted([copy(folder, f"{level}_{name}.spef", extraction[corner])],
                      f"copied from {shown(extraction[corner])}, sign-off's extraction for {corner}")

        # Convert the chain definitions
        slice_database = None
        if level == "alkes_mms":
            if not arguments.slice_results:
                raise CannotRun("the top's chains need --slice-results")
            slice_database = os.path.join(os.path.abspath(arguments.slice_results), "6_final.odb")
        convert_chains(level, os.path.abspath(arguments.chains), database, slice_database,
                       os.path.join(folder, f"{level}_chains.txt"))
        noted([f"{level}_chains.txt"], f"converted from {shown(arguments.chains)} by scripts/handoff_views.py")

        # Summarize both IR runs
        for mode, run_folder in (("func", arguments.signoff), ("shift", arguments.shift)):
            name = f"{level}_ir_{mode}.txt"
            write_ir_report(level, mode, os.path.abspath(run_folder), database, os.path.join(folder, name))
            noted([name], f"summarized from {shown(os.path.join(run_folder, 'ir'))} by scripts/handoff_views.py")
            say(f"  {name}")
    except CannotRun as error:
        print(f"handoff: FAIL, {error}", flush=True)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
