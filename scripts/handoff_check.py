#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SEQUENTIAL_CELLS = re.compile(r"^(SDF|DFF|DLL|DHL)")
TOKENS = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                    re.DOTALL)
START = time.monotonic()


class CannotRun(Exception):
    pass


def say(text):
    print(f"handoff-check: [{time.monotonic() - START:6.1f} s] {text}", flush=True)


def plain(name):
    """Give a name without Verilog's or the database's escapes."""
    return name.replace("\\", "")


def read_netlist(path, module):
    """Return the module's ports {bit: direction}, nets {bit}, instances {name: cell} and assigns."""
    if not os.path.isfile(path):
        raise CannotRun(f"no netlist {path}")
    with open(path) as handle:
        text = handle.read()
    ports = {}
    nets = set()
    instances = {}
    assigns = 0
    found = False
    current = None
    statement = []
    for token in TOKENS.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        if token == "endmodule":
            current = None
            statement = []
            continue
        if token != ";":
            statement.append(token)
            continue
        if not statement:
            continue
        keyword = statement[0]
        if keyword == "module":
            current = statement[1]
            found = found or current == module
        elif current != module:
            pass
        elif keyword in ("input", "output", "inout", "wire"):
            bits = declared_bits(statement, path)
            nets.update(bits)
            if keyword != "wire":
                for bit in bits:
                    ports[bit] = keyword
        elif keyword == "assign":
            assigns += 1
        elif len(statement) >= 3 and statement[2] == "(":
            name = plain(statement[1])
            if name in instances:
                raise CannotRun(f"{path}: instance {name} appears twice")
            instances[name] = statement[0]
        else:
            raise CannotRun(f"{path}: cannot read the statement '{' '.join(statement[:8])}'")
        statement = []
    if not found:
        raise CannotRun(f"{path} holds no module {module}")
    return ports, nets, instances, assigns


def declared_bits(statement, path):
    """Expand 'wire [3:0] a, b' into its bits."""
    tokens = statement[1:]
    low = high = None
    if tokens and tokens[0] == "[":
        if len(tokens) < 5 or tokens[2] != ":" or tokens[4] != "]":
            raise CannotRun(f"{path}: cannot read the range in '{' '.join(statement[:8])}'")
        high, low = int(tokens[1]), int(tokens[3])
        tokens = tokens[5:]
    bits = []
    for token in tokens:
        if token == ",":
            continue
        name = plain(token)
        if low is None:
            bits.append(name)
        else:
            step = 1 if high >= low else -1
            bits.extend(f"{name}[{index}]" for index in range(low, high + step, step))
    return bits


def read_figures(path):
    figures = {"ports": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "port" and len(fields) == 4:
                figures["ports"][fields[1]] = (fields[2], fields[3])
            elif fields[0] == "die" and len(fields) == 5:
                figures["die"] = [float(value) for value in fields[1:]]
            elif fields[0] in ("instances", "signal_nets", "supply_nets") and len(fields) == 2:
                figures[fields[0]] = int(fields[1])
            elif fields[0] in ("design", "physical"):
                figures[fields[0]] = fields[1]
            else:
                raise CannotRun(f"{path}:{number}: cannot read '{line.rstrip()}'")
    for key in ("design", "die", "instances", "signal_nets"):
        if key not in figures:
            raise CannotRun(f"{path} gives no {key}")
    return figures


def read_database(database, work, timeout):
    """Count the database's objects in openroad and write its netlist."""
    if shutil.which("openroad") is None:
        raise CannotRun("openroad not found")
    if not os.path.isfile(database):
        raise CannotRun(f"no database {database}")
    os.makedirs(work, exist_ok=True)
    figures = os.path.join(work, "database.txt")
    netlist = os.path.join(work, "database.v")
    log_path = os.path.join(work, "database.log")
    for stale in (figures, netlist):
        if os.path.exists(stale):
            os.remove(stale)
    environment = dict(os.environ, HANDOFF_DATABASE=database, HANDOFF_FIGURES=figures, HANDOFF_NETLIST=netlist)
    command = ["timeout", str(timeout), "openroad", "-no_init", "-no_splash", "-exit", "-threads", "2",
               os.path.join(ROOT, "flow", "handoff", "database.tcl")]
    say(f"reading {database}")
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment).returncode
    if status == 124:
        raise CannotRun(f"openroad ran past {timeout} s, see {log_path}")
    if status != 0 or not os.path.isfile(figures) or not os.path.isfile(netlist):
        raise CannotRun(f"openroad could not read {database}, see {log_path}")
    return read_figures(figures), netlist


def compare_netlist(problems, level, path, reference, figures):
    """Hold the hand-off netlist to the one written from the database."""
    say(f"reading {path}")
    ports, nets, instances, assigns = read_netlist(path, level)
    reference_ports, reference_nets, reference_instances, _ = read_netlist(reference, level)
    say(f"netlist: {len(instances)} instances, {len(nets)} nets, {len(ports)} port bits, {assigns} assigns; "
        f"database: {figures['instances']} instances, {figures['signal_nets']} signal nets")

    # Count against the database itself, so that the reference netlist is checked too
    if len(reference_instances) != figures["instances"]:
        raise CannotRun(f"the netlist written from the database holds {len(reference_instances)} instances, "
                        f"the database {figures['instances']}")
    if len(instances) != figures["instances"]:
        problems.append(f"netlist {path} holds {len(instances)} instances, the database {figures['instances']}")
    # A port whose net has another name is written as a net of its own and an assign.
    if len(nets) - assigns != figures["signal_nets"]:
        problems.append(f"netlist {path} holds {len(nets)} nets, {assigns} of them ports joined by assign, "
                        f"the database {figures['signal_nets']} signal nets")

    # Compare names and cells
    missing = sorted(set(reference_instances) - set(instances))
    extra = sorted(set(instances) - set(reference_instances))
    changed = sorted(name for name in set(instances) & set(reference_instances)
                     if instances[name] != reference_instances[name])
    if missing:
        problems.append(f"netlist lacks {len(missing)} instances of the database, first {missing[0]}")
    if extra:
        problems.append(f"netlist has {len(extra)} instances that the database lacks, first {extra[0]}")
    if changed:
        name = changed[0]
        problems.append(f"netlist gives {len(changed)} instances another cell, first {name} "
                        f"({instances[name]}, database {reference_instances[name]})")
    missing_nets = sorted(reference_nets - nets)
    extra_nets = sorted(nets - reference_nets)
    if missing_nets:
        problems.append(f"netlist lacks {len(missing_nets)} nets of the database, first {missing_nets[0]}")
    if extra_nets:
        problems.append(f"netlist has {len(extra_nets)} nets that the database lacks, first {extra_nets[0]}")
    if ports != reference_ports:
        problems.append(f"netlist ports differ from the database's ({len(ports)} and {len(reference_ports)} bits)")
    return nets, instances


def read_lef(path, level):
    """Return the macro's size and its pins {name: use}."""
    if not os.path.isfile(path):
        raise CannotRun(f"no LEF {path}")
    size = None
    pins = {}
    macro = None
    pin = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                macro = None
            elif macro != level:
                continue
            elif fields[0] == "SIZE":
                if len(fields) < 4 or fields[2] != "BY":
                    raise CannotRun(f"{path}: cannot read '{line.strip()}'")
                size = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN" and pin is None:
                pin = fields[1]
                pins[pin] = "SIGNAL"
            elif fields[0] == "USE" and pin is not None:
                pins[pin] = fields[1].rstrip(";")
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
    if size is None:
        raise CannotRun(f"{path} gives no SIZE for macro {level}")
    return size, pins


def compare_lef(problems, level, path, figures):
    size, pins = read_lef(path, level)
    x_min, y_min, x_max, y_max = figures["die"]
    die = (round(x_max - x_min, 4), round(y_max - y_min, 4))
    say(f"LEF: {level} is {size[0]} x {size[1]} um, the database's die {die[0]} x {die[1]} um")
    if abs(size[0] - die[0]) > 0.0005 or abs(size[1] - die[1]) > 0.0005:
        problems.append(f"LEF {path} gives {level} a size of {size[0]} x {size[1]} um, "
                        f"the database's die is {die[0]} x {die[1]} um")
    signal_pins = {name for name, use in pins.items() if use not in ("POWER", "GROUND")}
    database_pins = {name for name, (_, kind) in figures["ports"].items() if kind not in ("POWER", "GROUND")}
    say(f"LEF: {len(signal_pins)} signal pins, the database {len(database_pins)} signal ports")
    if signal_pins != database_pins:
        missing = sorted(database_pins - signal_pins)
        extra = sorted(signal_pins - database_pins)
        problems.append(f"LEF pins differ from the database's ports: {len(missing)} missing"
                        f"{' (first ' + missing[0] + ')' if missing else ''}, {len(extra)} extra"
                        f"{' (first ' + extra[0] + ')' if extra else ''}")
    supplies = {use for use in pins.values() if use in ("POWER", "GROUND")}
    if supplies != {"POWER", "GROUND"}:
        problems.append(f"LEF {path} has no {' and no '.join(sorted({'POWER', 'GROUND'} - supplies))} pin")


def read_handoff_chains(path):
    """Return {chain: {'length', 'clock', 'phase', 'scan_in', 'scan_out', 'cells'}} from a hand-off file."""
    if not os.path.isfile(path):
        raise CannotRun(f"no chain definitions {path}")
    chains = {}
    current = None
    database = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            match = re.match(r"# Database: (.*)$", text)
            if match:
                database = match.group(1)
            if not text.strip() or text.startswith("#"):
                continue
            fields = text.split()
            keyword = fields[0]
            if keyword == "chain" and len(fields) == 2 and fields[1].isdigit() and current is None:
                current = {"cells": [], "number": int(fields[1])}
                chains[int(fields[1])] = current
            elif current is not None and keyword in ("scan_in", "scan_out", "clock") and len(fields) == 2:
                current[keyword] = fields[1]
            elif current is not None and keyword == "phase" and len(fields) == 3:
                current["phase"] = fields[1]
            elif current is not None and keyword in ("length", "parity") and len(fields) == 2 and fields[1].isdigit():
                current[keyword] = int(fields[1])
            elif current is not None and keyword in ("flop", "lockup") and len(fields) == 4 \
                    and fields[1].isdigit() and fields[3] in ("0", "1"):
                current["cells"].append((keyword, int(fields[1]), fields[2]))
            elif current is not None and keyword == "end" and len(fields) == 1:
                for key in ("scan_in", "scan_out", "clock", "phase", "length", "parity"):
                    if key not in current:
                        raise CannotRun(f"{path}:{number}: chain {current['number']} gives no {key}")
                current = None
            else:
                raise CannotRun(f"{path}:{number}: cannot read '{text}'")
    if current is not None:
        raise CannotRun(f"{path}: chain {current['number']} has no end line")
    if not chains:
        raise CannotRun(f"{path} holds no chains")
    if database is None:
        raise CannotRun(f"{path} names no database")
    return chains, database


def read_flow_chains(path):
    """Return {chain: length} and the database of the flow's chain definitions."""
    if not os.path.isfile(path):
        raise CannotRun(f"no chain definitions {path}")
    lengths = {}
    database = None
    table = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            match = re.match(r"# Database: (.*)$", text)
            if match:
                database = match.group(1)
            if not text or text.startswith("#"):
                continue
            fields = text.split(",")
            if fields[0] == "chain":
                table = fields[1]
                continue
            if table == "scan_in":
                if len(fields) != 5 or not fields[0].isdigit() or not fields[3].isdigit():
                    raise CannotRun(f"{path}:{number}: cannot read '{text}'")
                lengths[int(fields[0])] = int(fields[3])
            elif table != "bit":
                raise CannotRun(f"{path}:{number}: cannot read '{text}'")
    if database is None:
        raise CannotRun(f"{path} names no database")
    if not lengths:
        raise CannotRun(f"{path} holds no chains")
    return lengths, database


def same_file(first, second):
    return os.path.realpath(os.path.join(ROOT, first)) == os.path.realpath(os.path.join(ROOT, second))


def compare_chains(problems, level, path, scan_chains, database, instances, slice_instances):
    chains, source = read_handoff_chains(path)
    lengths, scan_source = read_flow_chains(scan_chains)
    say(f"chains: {len(chains)} in {path}, {len(lengths)} in the scan shift's {scan_chains}")
    if not same_file(source, database):
        problems.append(f"chain definitions {path} were made from {source}, not {database}")
    if not same_file(scan_source, database):
        problems.append(f"the scan shift's chain definitions {scan_chains} were made from {scan_source}, "
                        f"not {database}")
    if sorted(chains) != sorted(lengths):
        problems.append(f"chain numbers differ: {len(chains)} in {path}, {len(lengths)} in {scan_chains}")
    for number in sorted(set(chains) & set(lengths)):
        chain = chains[number]
        flops = sum(1 for kind, _, _ in chain["cells"] if kind == "flop")
        if chain["length"] != lengths[number]:
            problems.append(f"chain {number} holds {chain['length']} flops in {path}, "
                            f"{lengths[number]} in the scan shift's definitions")
        if flops != chain["length"]:
            problems.append(f"chain {number} lists {flops} flops but gives length {chain['length']}")

    # Find every chain cell in the netlists
    own = [name for chain in chains.values() for _, _, name in chain["cells"] if not name.startswith("u_slice_")]
    inside = [name for chain in chains.values() for _, _, name in chain["cells"] if name.startswith("u_slice_")]
    absent = [name for name in own if name not in instances]
    if absent:
        problems.append(f"{len(absent)} chain cells are not in the {level} netlist, first {absent[0]}")
    if inside:
        if slice_instances is None:
            raise CannotRun(f"{path} holds slice cells, and no slice netlist was given")
        absent = [name for name in inside if name.split("/", 1)[1] not in slice_instances]
        if absent:
            problems.append(f"{len(absent)} chain cells are not in the slice netlist, first {absent[0]}")
    sequential = sum(1 for cell in instances.values() if SEQUENTIAL_CELLS.match(cell))
    say(f"chains: {len(own)} cells of {level} on chains, {sequential} flops and latches in its netlist")
    if len(own) != sequential or len(set(own)) != len(own):
        problems.append(f"the chains hold {len(set(own))} distinct cells of {level}, "
                        f"its netlist {sequential} flops and latches")


def compare_spef(problems, level, path, nets, instances):
    """Every net and instance that a SPEF names must be in the netlist."""
    if not os.path.isfile(path):
        raise CannotRun(f"no SPEF {path}")
    design = None
    names = {}
    section = None
    d_nets = 0
    absent_nets = []
    absent_instances = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "net"
                fields = line.split()
                if len(fields) != 3:
                    raise CannotRun(f"{path}:{number}: cannot read '{line.strip()}'")
                d_nets += 1
                name = plain(names.get(fields[1], fields[1]))
                if name not in nets:
                    absent_nets.append(name)
            elif section == "map" and line.startswith("*") and line[1:2].isdigit():
                fields = line.split()
                if len(fields) != 2:
                    raise CannotRun(f"{path}:{number}: cannot read the name map line '{line.strip()}'")
                names[fields[0]] = fields[1]
            elif section == "net" and line.startswith("*I "):
                fields = line.split()
                reference = fields[1].rsplit(":", 1)[0]
                name = plain(names.get(reference, reference))
                if name not in instances:
                    absent_instances.add(name)
    if design is None:
        raise CannotRun(f"{path} names no design")
    say(f"SPEF {os.path.basename(path)}: {d_nets} nets, {len(absent_nets)} of them and "
        f"{len(absent_instances)} instances not in the netlist")
    if design != level:
        problems.append(f"SPEF {path} is of {design}, not {level}")
    if d_nets == 0:
        problems.append(f"SPEF {path} holds no net")
    if absent_nets:
        problems.append(f"SPEF {path} holds {len(absent_nets)} nets that the netlist lacks, first {absent_nets[0]}")
    if absent_instances:
        problems.append(f"SPEF {path} connects {len(absent_instances)} instances that the netlist lacks, "
                        f"first {sorted(absent_instances)[0]}")


def main():
    parser = argparse.ArgumentParser(description="Hold hand-off views to the database that they came from.")
    parser.add_argument("--level", required=True, choices=["alkes_slice", "alkes_mms"])
    parser.add_argument("--odb", required=True, help="the level's final database")
    parser.add_argument("--netlist", help="hand-off netlist")
    parser.add_argument("--lef", help="hand-off abstract")
    parser.add_argument("--chains", help="hand-off chain definitions")
    parser.add_argument("--scan-chains", help="the scan shift simulation's chain definitions")
    parser.add_argument("--slice-netlist", help="hand-off netlist of the slice, for the top's chains")
    parser.add_argument("--spef", nargs="*", default=[], help="hand-off parasitics")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for openroad")
    arguments = parser.parse_args()

    database = os.path.abspath(arguments.odb)
    work = os.path.abspath(arguments.work)
    problems = []
    try:
        if arguments.chains and not arguments.scan_chains:
            raise CannotRun("--chains needs --scan-chains")
        if arguments.chains and not arguments.netlist:
            raise CannotRun("--chains needs --netlist")
        if arguments.spef and not arguments.netlist:
            raise CannotRun("--spef needs --netlist")
        if not (arguments.netlist or arguments.lef):
            raise CannotRun("nothing to check: give --netlist or --lef")
        figures, reference = read_database(database, work, arguments.timeout)
        if figures["design"] != arguments.level:
            raise CannotRun(f"{database} holds {figures['design']}, not {arguments.level}")

        nets = instances = None
        if arguments.netlist:
            nets, instances = compare_netlist(problems, arguments.level, arguments.netlist, reference, figures)
        if arguments.lef:
            compare_lef(problems, arguments.level, arguments.lef, figures)
        if arguments.chains:
            slice_instances = None
            if arguments.slice_netlist:
                say(f"reading {arguments.slice_netlist}")
                slice_instances = read_netlist(arguments.slice_netlist, "alkes_slice")[2]
            compare_chains(problems, arguments.level, arguments.chains, arguments.scan_chains, database,
                           instances, slice_instances)
        for spef in arguments.spef:
            compare_spef(problems, arguments.level, spef, nets, instances)
    except CannotRun as error:
        print(f"handoff-check: FAIL, cannot run: {error}", flush=True)
        return 2

    for problem in problems:
        print(f"handoff-check: miss: {problem}", flush=True)
    if problems:
        print(f"handoff-check: FAIL, {len(problems)} misses in the views of {arguments.level}", flush=True)
        return 1
    print(f"handoff-check: PASS, the views of {arguments.level} match {database}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
