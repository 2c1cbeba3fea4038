#!/usr/bin/env python3
# Flat timing of the whole hierarchy

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from project_paths import shown

SCRIPTS = os.path.dirname(os.path.abspath(__file__))

# Tool warnings that do not affect the figures. Any other warning or error fails the run.
KNOWN_WARNINGS = {
    # The ASAP7 libraries give some cells a timing group on an output pin, which is ignored.
    "STA-1212": "timing group from output port",
}

PHASE_CLOCKS = ["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]


class CannotRun(Exception):
    pass


def corner_file(path, corner):
    """Put the corner's name where the path has a %."""
    return path.replace("%", corner)


def require_files(paths):
    for path in paths:
        if not os.path.isfile(path):
            raise CannotRun(f"{path} not found")


def snapshot(paths):
    """Size and time of each input, to find files that a flow rewrites during the run."""
    return {path: (os.stat(path).st_size, os.stat(path).st_mtime_ns) for path in paths}


def changed_inputs(before):
    return [f"{path} changed during the run" for path, stamp in before.items()
            if not os.path.isfile(path) or snapshot([path])[path] != stamp]


def require_tools(names):
    for name in names:
        if shutil.which(name) is None:
            raise CannotRun(f"{name} not found on the PATH")
    if not os.environ.get("FLOW_HOME"):
        raise CannotRun("FLOW_HOME is not set")


def say(line):
    """Print a whole line at once, since sessions report from several threads."""
    sys.stdout.write(line + "\n")
    sys.stdout.flush()


def run_session(tag, command, env, log_path, timeout, prefix):
    """Run one tool session under a time limit and return its problems."""
    say(f"{prefix}: start {tag}")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            process = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT,
                                     timeout=timeout)
            status = process.returncode
        except subprocess.TimeoutExpired:
            status = None
    seconds = time.time() - start
    problems = []
    if status is None:
        problems.append(f"timed out after {timeout} s")
    elif status < 0:
        problems.append(f"crashed with signal {-status}")
    elif status != 0:
        problems.append(f"exited with status {status}")
    problems += tool_messages(log_path)
    state = "failed" if problems else "finished"
    say(f"{prefix}: {tag} {state} in {seconds:.0f} s")
    return problems, seconds


def tool_messages(log_path):
    """Errors and unknown warnings in a tool log."""
    found = []
    with open(log_path, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            warning = re.match(r"^(?:\[WARNING ([A-Z]+-\d+)\]|Warning\b ?(\d*))", line)
            if warning:
                number = warning.group(1) or f"STA-{warning.group(2) or 'unnumbered'}"
                if number not in KNOWN_WARNINGS:
                    found.append(f"tool warning: {line}")
            elif re.match(r"^(\[ERROR|Error|Segmentation|terminate called)", line):
                found.append(f"tool error: {line}")
    if len(found) > 10:
        found = found[:10] + [f"and {len(found) - 10} more tool messages"]
    return found


def parse_results(path):
    """Read a session's results file; every line must parse and the last must be 'done'."""
    if not os.path.isfile(path):
        raise ValueError(f"{path} was not written")
    number = r"(-?\d+\.\d+)"
    patterns = {
        "unannotated": re.compile(r"^unannotated (\d+) (\d+)$"),
        "unannotated_pin": re.compile(r"^unannotated_pin (full|partial) (\S+)$"),
        "total": re.compile(rf"^total (setup|hold) {number} {number} (\d+)$"),
        "worst": re.compile(rf"^worst (setup|hold) {number} (\S+) (\S+) (\S+) (\S+)$"),
        "group": re.compile(rf"^group (setup|hold) (\S+) (\S+) (?:none|{number} {number} (\d+))$"),
        "gates": re.compile(r"^gates (\d+)$"),
        "reference": re.compile(r"^reference (\S+) (\S+) (\S+) (\d+)$"),
        "measured": re.compile(r"^measured (\S+) (\d+)$"),
        "unclocked": re.compile(r"^unclocked (\d+)$"),
        "unclocked_pin": re.compile(r"^unclocked_pin (\S+)$"),
        "done": re.compile(r"^done$"),
    }
    results = {"unannotated": None, "unannotated_pins": [], "total": {}, "worst": {}, "group": {},
               "gates": None, "references": [], "unclocked": None, "unclocked_pins": []}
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
        elif kind == "total":
            results["total"][match.group(1)] = (float(match.group(2)), float(match.group(3)),
                                                int(match.group(4)))
        elif kind == "worst":
            results["worst"][match.group(1)] = (float(match.group(2)),) + match.groups()[2:]
        elif kind == "group":
            key = (match.group(1), match.group(2), match.group(3))
            results["group"][key] = None if match.group(4) is None else (
                float(match.group(4)), float(match.group(5)), int(match.group(6)))
        elif kind == "gates":
            results["gates"] = int(match.group(1))
        elif kind == "reference":
            results["references"].append((match.group(1), match.group(2), match.group(3),
                                          int(match.group(4))))
        elif kind == "measured":
            results["references"].append((match.group(1), None, None, int(match.group(2))))
        elif kind == "unclocked":
            results["unclocked"] = int(match.group(1))
        elif kind == "unclocked_pin":
            results["unclocked_pins"].append(match.group(1))
    for check in ("setup", "hold"):
        if check not in results["total"]:
            raise ValueError(f"{path} has no {check} total")
    if results["unannotated"] is None:
        raise ValueError(f"{path} has no annotation count")
    if results["gates"] is None:
        raise ValueError(f"{path} has no count of clock gates")
    if results["unclocked"] is None:
        raise ValueError(f"{path} has no count of unclocked registers")
    return results


CAP_UNITS = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}


class Spef:
    """The nets of one SPEF file, with names resolved and values in pF and ohm."""

    def __init__(self, path):
        self.names = {}
        self.ports = []
        self.nets = []
        cap_scale = res_scale = None
        section = None
        net = None
        with open(path) as spef:
            for number, line in enumerate(spef, 1):
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "*C_UNIT":
                    cap_scale = float(words[1]) * CAP_UNITS[words[2].upper()]
                elif keyword == "*R_UNIT":
                    res_scale = float(words[1]) * RES_UNITS[words[2].upper()]
                elif keyword in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES"):
                    section = keyword
                elif keyword == "*D_NET":
                    net = {"name": self.resolve(words[1]), "total": float(words[2]) * cap_scale,
                           "conn": [], "cap": [], "res": []}
                    self.nets.append(net)
                    section = None
                elif keyword == "*END":
                    net = None
                    section = None
                elif section == "*NAME_MAP" and len(words) == 2 and keyword.startswith("*"):
                    self.names[keyword] = words[1]
                elif section == "*PORTS" and len(words) >= 2:
                    self.ports.append([self.resolve(keyword)] + words[1:])
                elif net is not None and section == "*CONN" and keyword in ("*I", "*P"):
                    net["conn"].append([keyword, self.resolve_node(words[1])] + words[2:])
                elif net is not None and section == "*CAP" and len(words) in (3, 4):
                    net["cap"].append([self.resolve_node(word) for word in words[1:-1]]
                                      + [float(words[-1]) * cap_scale])
                elif net is not None and section == "*RES" and len(words) == 4:
                    net["res"].append([self.resolve_node(words[1]), self.resolve_node(words[2]),
                                       float(words[3]) * res_scale])
                elif keyword.startswith("*") and section not in ("*CONN", "*CAP", "*RES"):
                    continue
                else:
                    raise ValueError(f"{path} line {number}: unparsed SPEF line: {line.strip()}")
        if cap_scale is None or res_scale is None:
            raise ValueError(f"{path} gives no capacitance or resistance unit")

    def resolve(self, word):
        return self.names.get(word, word)

    def resolve_node(self, word):
        """Split a node into its net or instance and its pin or node number."""
        base, colon, suffix = word.rpartition(":")
        if not colon or base.endswith("\\"):
            return (self.resolve(word), None)
        return (self.resolve(base), suffix)


def stitch_spef(top_path, slice_path, output_path, slice_master="alkes_slice"):
    """Write one SPEF of the whole hierarchy, in which each net that crosses a slice's
    edge is one network from its driver to every load."""
    top = Spef(top_path)
    part = Spef(slice_path)
    port_names = {port[0] for port in part.ports}

    # Find the slice instances and the top net on each of their pins
    attached = {}
    instances = {}
    for net in top.nets:
        for conn in net["conn"]:
            if conn[0] == "*I" and conn[-1] == slice_master:
                instance, pin = conn[1]
                instances.setdefault(instance, len(instances) + 1)
                attached[(instance, pin)] = net["name"]
    if not instances:
        raise ValueError(f"{top_path} connects no {slice_master} pin")
    slice_port_nets = {}
    for net in part.nets:
        for conn in net["conn"]:
            if conn[0] == "*P":
                slice_port_nets.setdefault(net["name"], []).append(conn[1][0])

    names = {}

    def out(name):
        if name not in names:
            names[name] = f"*{len(names) + 1}"
        return names[name]

    def port_node(instance, port):
        net = attached.get((instance, port))
        if net is None:
            return f"{out(instance + '/' + port)}:999999"
        return f"{out(net)}:{instances[instance] * 1000000 + 999999}"

    def top_node(node):
        base, suffix = node
        if suffix is not None and base in instances:
            return port_node(base, suffix)
        return out(base) if suffix is None else f"{out(base)}:{suffix}"

    def slice_node(instance, node):
        base, suffix = node
        if suffix is None and base in port_names:
            return port_node(instance, base)
        if suffix is not None and suffix.isdigit() and base in slice_port_nets:
            ports = slice_port_nets[base]
            net = attached.get((instance, ports[0]))
            if net is not None:
                return f"{out(net)}:{instances[instance] * 1000000 + int(suffix)}"
        full = f"{instance}/{base}"
        return out(full) if suffix is None else f"{out(full)}:{suffix}"

    def write_net(body, name, total, conns, caps, resistors):
        body.write(f"\n*D_NET {out(name)} {total:.6g}\n*CONN\n")
        for conn in conns:
            body.write(" ".join(conn) + "\n")
        body.write("*CAP\n")
        for index, cap in enumerate(caps, 1):
            body.write(f"{index} {' '.join(cap[:-1])} {cap[-1]:.6g}\n")
        body.write("*RES\n")
        for index, res in enumerate(resistors, 1):
            body.write(f"{index} {res[0]} {res[1]} {res[2]:.6g}\n")
        body.write("*END\n")

    def slice_parts(instance, net):
        conns = [[conn[0], slice_node(instance, conn[1])] + conn[2:] for conn in net["conn"] if conn[0] == "*I"]
        caps = [[slice_node(instance, node) for node in cap[:-1]] + [cap[-1]] for cap in net["cap"]]
        resistors = [[slice_node(instance, res[0]), slice_node(instance, res[1]), res[2]] for res in net["res"]]
        return conns, caps, resistors

    # Write the nets to a body file first, since the name map goes ahead of them
    merged = {}
    body_path = output_path + ".body"
    with open(body_path, "w") as body:
        for instance in instances:
            for net in part.nets:
                ports = slice_port_nets.get(net["name"])
                if ports and (instance, ports[0]) in attached:
                    merged.setdefault(attached[(instance, ports[0])], []).append((instance, net))
                    continue
                conns, caps, resistors = slice_parts(instance, net)
                write_net(body, f"{instance}/{net['name']}", net["total"], conns, caps, resistors)
        for net in top.nets:
            conns = [[conn[0], top_node(conn[1])] + conn[2:] for conn in net["conn"]
                     if not (conn[0] == "*I" and conn[-1] == slice_master)]
            caps = [[top_node(node) for node in cap[:-1]] + [cap[-1]] for cap in net["cap"]]
            resistors = [[top_node(res[0]), top_node(res[1]), res[2]] for res in net["res"]]
            total = net["total"]
            for instance, inner in merged.pop(net["name"], []):
                inner_conns, inner_caps, inner_resistors = slice_parts(instance, inner)
                conns += inner_conns
                caps += inner_caps
                resistors += inner_resistors
                total += inner["total"]
            write_net(body, net["name"], total, conns, caps, resistors)
    if merged:
        raise ValueError(f"slice port nets {', '.join(sorted(merged)[:3])} have no net in {top_path}")

    with open(output_path, "w") as spef:
        spef.write(f'*SPEF "ieee 1481-1999"\n*DESIGN "alkes_mms"\n*DATE "{time.ctime()}"\n'
                   '*VENDOR "Alkes-MMS"\n*PROGRAM "flat_timing.py"\n*VERSION "1"\n'
                   '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n'
                   '*BUS_DELIMITER []\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n')
        for port in top.ports:
            out(port[0])
        spef.write("\n*NAME_MAP\n")
        for name, index in names.items():
            spef.write(f"{index} {name}\n")
        spef.write("\n*PORTS\n")
        for port in top.ports:
            spef.write(f"{out(port[0])} {' '.join(port[1:])}\n")
        with open(body_path) as body:
            shutil.copyfileobj(body, spef)
    os.remove(body_path)
    return len(instances), len(attached)


def stitch_corners(args, prefix):
    """Stitch the flat SPEF of each corner, once for each pair of input files."""
    stitched = {}
    if args.level != "top" or args.parasitics != "stitched":
        return stitched
    done = {}
    for corner in args.corners:
        inputs = (corner_file(args.top_spef, corner), corner_file(args.slice_spef, corner))
        if inputs not in done:
            path = os.path.join(args.output, f"stitched_{corner}.spef")
            print(f"{prefix}: stitching {shown(inputs[0])} and {shown(inputs[1])} into {shown(path)}", flush=True)
            start = time.time()
            instances, pins = stitch_spef(inputs[0], inputs[1], path)
            print(f"{prefix}: {instances} slice instances and {pins} slice pins stitched "
                  f"in {time.time() - start:.0f} s", flush=True)
            done[inputs] = path
        stitched[corner] = done[inputs]
    return stitched


def design_env(args, corner, stitched):
    env = dict(os.environ)
    env.pop("FLAT_STITCHED_SPEF", None)
    if corner in stitched:
        env["FLAT_STITCHED_SPEF"] = stitched[corner]
    env["FLAT_CORNER"] = corner
    env["FLAT_LEVEL"] = args.level
    env["FLAT_SLICE_NETLIST"] = args.slice_netlist
    env["FLAT_SLICE_SPEF"] = corner_file(args.slice_spef, corner)
    if args.level == "top":
        env["FLAT_TOP_NETLIST"] = args.top_netlist
        env["FLAT_TOP_SPEF"] = corner_file(args.top_spef, corner)
    return env


def design_inputs(args):
    paths = [args.slice_netlist, args.sdc]
    paths += [corner_file(args.slice_spef, corner) for corner in args.corners]
    if args.level == "top":
        paths.append(args.top_netlist)
        paths += [corner_file(args.top_spef, corner) for corner in args.corners]
    return paths


def add_design_arguments(parser):
    parser.add_argument("--level", choices=["top", "slice"], default="top")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef", help="a % stands for the corner (SS or FF)")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-spef", required=True, help="a % stands for the corner (SS or FF)")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--output", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--parasitics", choices=["stitched", "instance"], default="stitched",
                        help="one stitched SPEF, or the slice's SPEF read into each instance")


def slack_text(value):
    return f"{value:9.1f}"


def main():
    parser = argparse.ArgumentParser(description="Flat static timing in OpenSTA")
    add_design_arguments(parser)
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture", "switch"])
    parser.add_argument("--path-count", type=int, default=10)
    args = parser.parse_args()
    prefix = "flat-timing"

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

    print(f"{prefix}: {args.level} level, modes {' '.join(args.modes)}, corners {' '.join(args.corners)}")
    print(f"{prefix}: slice netlist {shown(args.slice_netlist)}, parasitics {shown(args.slice_spef)}")
    if args.level == "top":
        print(f"{prefix}: top netlist {shown(args.top_netlist)}, parasitics {shown(args.top_spef)}")
    print(f"{prefix}: constraints {shown(args.sdc)}, reports in {shown(args.output)}")

    # Time each mode and corner in a session of its own
    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]

    def session(key):
        mode, corner = key
        tag = f"{mode}_{corner}"
        env = design_env(args, corner, stitched)
        env["FLAT_MODE"] = mode
        env["FLAT_SDC"] = args.sdc
        env["FLAT_RESULTS"] = os.path.join(args.output, f"{tag}.results")
        env["FLAT_PATHS"] = os.path.join(args.output, f"{tag}_paths")
        env["FLAT_PATH_COUNT"] = str(args.path_count)
        if os.path.exists(env["FLAT_RESULTS"]):
            os.remove(env["FLAT_RESULTS"])
        command = ["sta", "-no_init", "-exit", os.path.join(SCRIPTS, "flat_timing.tcl")]
        problems, seconds = run_session(tag, command, env, os.path.join(args.output, f"{tag}.log"),
                                        args.timeout, prefix)
        results = None
        try:
            results = parse_results(env["FLAT_RESULTS"])
        except ValueError as problem:
            problems.append(str(problem))
        return key, problems, results, seconds

    with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 3))) as pool:
        outcomes = list(pool.map(session, sessions))

    # Collect the figures
    failed_to_run = changed_inputs(inputs)
    misses = []
    notes = set()
    lines = []
    lines.append("Setup and hold by mode and corner (ps)")
    lines.append(f"{'mode':8} {'corner':6} {'check':5} {'WNS':>9} {'TNS':>11} {'failing':>8}  worst path")
    for (mode, corner), problems, results, seconds in outcomes:
        for problem in problems:
            failed_to_run.append(f"{mode} at {corner}: {problem}")
        if results is None:
            continue
        if results["unannotated"] > 0:
            misses.append(f"{mode} at {corner}: {results['unannotated']} loaded nets without full "
                          f"parasitics, such as {', '.join(results['unannotated_pins'][:5])}")
        if results["boundary"] > 0:
            notes.add(f"{results['boundary']} loads across a slice's edge have no wire to their driver, "
                      f"so the figures of those nets are estimates")
        if results["unclocked"] > 0:
            failed_to_run.append(f"{mode} at {corner}: {results['unclocked']} register clock pins get no clock "
                                 f"on the edge that they capture on, so no path through them is timed, "
                                 f"such as {', '.join(results['unclocked_pins'][:5])}")
        if results["gates"] > 0:
            notes.add(f"In {mode}, the test pin of {results['gates']} clock gates is held at 1 and is read "
                      f"as don't-care, so that both clock edges pass the gates")
        for check in ("setup", "hold"):
            worst, total, violators = results["total"][check]
            path = results["worst"].get(check)
            where = f"{path[3]} -> {path[4]}" if path else ""
            lines.append(f"{mode:8} {corner:6} {check:5} {slack_text(worst)} {total:11.1f} {violators:8d}  {where}")
            if worst < 0:
                misses.append(f"{check} in {mode} at {corner}: WNS {worst:.1f} ps, TNS {total:.1f} ps, "
                              f"{violators} endpoints")

    lines.append("")
    lines.append("By launch and capture clock (ps)")
    lines.append(f"{'mode':8} {'corner':6} {'check':5} {'launch':10} {'capture':10} {'WNS':>9} {'TNS':>11} {'failing':>8}")
    for (mode, corner), problems, results, seconds in outcomes:
        if results is None:
            continue
        for (check, launch, capture), figures in sorted(results["group"].items(),
                                                        key=lambda item: (item[0][0] != "setup", item[0][1:])):
            if figures is None:
                continue
            worst, total, violators = figures
            lines.append(f"{mode:8} {corner:6} {check:5} {launch:10} {capture:10} {slack_text(worst)} "
                         f"{total:11.1f} {violators:8d}")

    # Port budgets, by the register that each clock's port delays count from
    if args.level == "top":
        lines.append("")
        lines.append("Port delays, by the register that they count from")
        for (mode, corner), problems, results, seconds in outcomes:
            if results is None:
                continue
            for clock, anchor, flat_anchor, count in results["references"]:
                if anchor is None:
                    lines.append(f"{mode:8} {corner:6} {clock:10} {count} delays kept as read flat, since "
                                 f"the clock reaches no register of the top")
                elif count == 0:
                    lines.append(f"{mode:8} {corner:6} {clock:10} {anchor}, nearest the mean of the top's "
                                 f"own registers, as read flat")
                else:
                    lines.append(f"{mode:8} {corner:6} {clock:10} {count} delays moved to {anchor}, nearest "
                                 f"the mean of the top's own registers (flat, {flat_anchor})")

    # Shift hold at the fast corner, every pair of phases
    if args.level == "top" and "shift" in args.modes and "FF" in args.corners:
        lines.append("")
        lines.append("Shift hold at FF between the scan phases (ps; rows launch, columns capture)")
        lines.append(f"{'':10} " + " ".join(f"{clock:>10}" for clock in PHASE_CLOCKS))
        results = next((r for (m, c), p, r, s in outcomes if m == "shift" and c == "FF"), None)
        if results is not None:
            for launch in PHASE_CLOCKS:
                cells = []
                for capture in PHASE_CLOCKS:
                    key = ("hold", launch, capture)
                    if key not in results["group"]:
                        failed_to_run.append(f"shift at FF: no hold figure between {launch} and {capture}")
                        cells.append(f"{'missing':>10}")
                    elif results["group"][key] is None:
                        cells.append(f"{'no path':>10}")
                    else:
                        cells.append(f"{results['group'][key][0]:10.1f}")
                lines.append(f"{launch:10} " + " ".join(cells))

    lines.append("")
    lines += sorted(notes)
    if args.level == "top":
        lines.append("Parasitics: " + ("one SPEF stitched from both levels" if args.parasitics == "stitched"
                                       else "the slice's SPEF read into each instance"))
    lines.append("Session times: " + ", ".join(f"{m} {c} {s:.0f} s" for (m, c), p, r, s in outcomes))
    lines.append(f"Worst paths: {args.output}/MODE_CORNER_paths_setup.txt and _hold.txt")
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
    print(f"{prefix}: PASS, no negative slack in {len(sessions)} sessions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
