#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
LEVELS = {
    "alkes_slice": {"bench": "alkes_slice_scan_tb", "chains": 8},
    "alkes_mms": {"bench": "alkes_mms_scan_tb", "chains": 73},
}
CELL_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLDS = ["RVT", "LVT", "SLVT"]
MACRO_MODELS = ["fakeram7_64x256", "fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"]
START = time.monotonic()


class CannotRun(Exception):
    pass


def say(text):
    print(f"scan_shift: [{time.monotonic() - START:6.1f} s] {text}", flush=True)


def run(command, log_path, timeout, echo=None, environment=None):
    """Run a tool with its output in a log; lines that match echo are also printed."""
    if shutil.which("timeout") is None:
        raise CannotRun("timeout not found")
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(["timeout", str(timeout)] + command, stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True, cwd=ROOT, env=environment)
        except OSError as error:
            raise CannotRun(f"cannot start {command[0]}: {error}")
        for line in process.stdout:
            log.write(line)
            if echo and re.search(echo, line):
                print(line.rstrip(), flush=True)
        process.wait()
    if process.returncode == 124:
        raise CannotRun(f"{os.path.basename(command[0])} ran past {timeout} s, see {log_path}")
    return process.returncode


def read_chains(path, database, slice_database=None):
    """Return {chain: (length, parity)} from a chain definitions file made from database."""
    if not os.path.isfile(path):
        raise CannotRun(f"no chain definitions {path}, run make chains")
    chains = {}
    source = None
    slice_source = None
    table = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = re.match(r"# Database: (.*)$", line)
            if match:
                source = match.group(1)
            match = re.match(r"# Slice database: (.*)$", line)
            if match:
                slice_source = match.group(1)
            if not line or line.startswith("#"):
                continue
            fields = line.split(",")
            if fields[0] == "chain":
                table = fields[1]
                continue
            if table == "scan_in":
                if len(fields) != 5 or not fields[3].isdigit() or fields[4] not in ("0", "1"):
                    raise CannotRun(f"{path}:{number}: cannot read '{line}'")
                chains[int(fields[0])] = (int(fields[3]), int(fields[4]))
    if source is None:
        raise CannotRun(f"{path} names no database")
    if os.path.realpath(os.path.join(ROOT, source)) != os.path.realpath(database):
        raise CannotRun(f"{path} was made from {source}, not {database}: run make chains")
    if os.path.getmtime(path) < os.path.getmtime(database):
        raise CannotRun(f"{path} is older than {database}: run make chains")
    if slice_database is not None:
        if slice_source is None or \
                os.path.realpath(os.path.join(ROOT, slice_source)) != os.path.realpath(slice_database):
            raise CannotRun(f"{path} was made from slice chains of {slice_source}, not {slice_database}")
    return chains


def cell_models(work, timeout):
    """Write the kit's cells from Liberty, and the clock gates that Liberty leaves out."""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lib_dir = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    libraries = []
    for group in CELL_GROUPS:
        for threshold in THRESHOLDS:
            found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{threshold}_SS_nldm_*.lib*")))
            if not found:
                raise CannotRun(f"no {group} {threshold} Liberty in {lib_dir}")
            libraries.append(found[0])

    cells_file = os.path.join(work, "asap7_cells.v")
    gates_file = os.path.join(work, "asap7_clock_gates.v")
    if os.path.isfile(cells_file) and os.path.isfile(gates_file):
        return [cells_file, gates_file]

    script = os.path.join(work, "cells.ys")
    with open(script, "w") as handle:
        for library in libraries:
            handle.write(f"read_liberty -ignore_miss_func {library}\n")
        handle.write(f"write_verilog -noattr {cells_file}.tmp\n")
    log_path = os.path.join(work, "cells.log")
    say(f"writing cell models from {len(libraries)} Liberty files")
    if run(["yosys", "-q", "-l", log_path, "-s", script], os.path.join(work, "cells.out"), timeout) != 0:
        raise CannotRun(f"yosys could not read the Liberty files, see {log_path}")

    # Give every cell that Liberty leaves without a function a model of its own, or stop.
    gates = []
    with open(log_path) as handle:
        for line in handle:
            match = re.match(r"Ignoring cell (\S+) with missing function", line)
            if not match:
                continue
            name = match.group(1)
            if not name.startswith("ICG"):
                raise CannotRun(f"no model for {name}, which Liberty gives no function")
            gates.append(name)
    with open(gates_file + ".tmp", "w") as handle:
        for name in sorted(set(gates)):
            handle.write(f"module {name} (input CLK, input ENA, input SE, output GCLK);\n")
            handle.write("  alkes_icg_model u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n")
            handle.write("endmodule\n\n")
    os.replace(cells_file + ".tmp", cells_file)
    os.replace(gates_file + ".tmp", gates_file)
    say(f"{len(set(gates))} clock gate cells modelled by tb/scan/icg_model.sv")
    return [cells_file, gates_file]


def write_netlist(database, netlist, work, timeout):
    if not os.path.isfile(database):
        raise CannotRun(f"no database {database}")
    say(f"writing the netlist of {os.path.relpath(database, ROOT)}")
    environment = dict(os.environ, NETLIST_ODB=database, NETLIST_FILE=netlist)
    log_path = os.path.join(work, os.path.basename(netlist) + ".log")
    command = ["openroad", "-no_init", "-exit", "-threads", "2", os.path.join(ROOT, "flow", "scan", "write_netlist.tcl")]
    if run(command, log_path, timeout, environment=environment) != 0 or not os.path.isfile(netlist):
        raise CannotRun(f"openroad could not write {netlist}, see {log_path}")


def main():
    parser = argparse.ArgumentParser(description="Shift random data through every scan chain of a final netlist.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--odb", required=True, help="database of the level")
    parser.add_argument("--chains", required=True, help="chain definitions written from that database")
    parser.add_argument("--slice-odb", help="slice database, for the top")
    parser.add_argument("--netlist", help="netlist to simulate in place of the database's own")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1500, help="seconds for each tool")
    arguments = parser.parse_args()

    level = LEVELS[arguments.level]
    work = os.path.abspath(arguments.work)
    database = os.path.abspath(arguments.odb)
    threads = max(1, min(arguments.threads, 2))
    os.makedirs(work, exist_ok=True)

    try:
        for tool in ("openroad", "yosys", "verilator"):
            if shutil.which(tool) is None:
                raise CannotRun(f"{tool} not found")

        # chain table for the bench
        slice_database = None
        if arguments.level == "alkes_mms":
            if not arguments.slice_odb:
                raise CannotRun("the top needs --slice-odb")
            slice_database = os.path.abspath(arguments.slice_odb)
        chains = read_chains(os.path.abspath(arguments.chains), database, slice_database)
        if sorted(chains) != list(range(level["chains"])):
            raise CannotRun(f"{arguments.chains} holds chains {sorted(chains)}, not 0 to {level['chains'] - 1}")
        table = os.path.join(work, "chains.tbl")
        with open(table, "w") as handle:
            for chain in range(level["chains"]):
                length, parity = chains[chain]
                # Chain 8s+k is in slice s, clocked by its column's phase s/2; the top's own on phase 0.
                phase = (chain // 8) // 2 if arguments.level == "alkes_mms" and chain < 64 else 0
                handle.write(f"{chain} {length} {parity} {phase}\n")
        say(f"{len(chains)} chains from {os.path.relpath(arguments.chains, ROOT)}, "
            f"longest {max(length for length, _ in chains.values())} flops")

        # netlists and models
        cells_folder = os.path.join(os.path.dirname(work), "cells")
        os.makedirs(cells_folder, exist_ok=True)
        cells = cell_models(cells_folder, arguments.timeout)
        netlists = []
        if arguments.netlist:
            if not os.path.isfile(arguments.netlist):
                raise CannotRun(f"no netlist {arguments.netlist}")
            say(f"simulating the given netlist {arguments.netlist}")
            netlists.append(os.path.abspath(arguments.netlist))
        else:
            netlist = os.path.join(work, f"{arguments.level}.v")
            write_netlist(database, netlist, work, arguments.timeout)
            netlists.append(netlist)
        if slice_database is not None:
            slice_netlist = os.path.join(work, "alkes_slice.v")
            write_netlist(slice_database, slice_netlist, work, arguments.timeout)
            netlists.append(slice_netlist)

        # build the bench
        sources = [os.path.join(ROOT, "tb", "scan", name) for name in
                   ("scan_shift.vlt", "scan_shift_driver.sv", level["bench"] + ".sv", "icg_model.sv")]
        sources += [os.path.join(ROOT, "models", name + ".sv") for name in MACRO_MODELS]
        sources += cells + netlists
        for source in sources:
            if not os.path.isfile(source):
                raise CannotRun(f"missing source {source}")
        objects = os.path.join(work, "obj")
        shutil.rmtree(objects, ignore_errors=True)
        command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", level["bench"],
                   "--Mdir", objects, "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                   "-Wno-UNOPTFLAT", "-Wno-COMBDLY", "-Wno-LATCH", "--x-assign", "unique",
                   "--x-initial", "unique", "-O3", "--output-split", "20000"] + sources
        say(f"building the bench with Verilator ({threads} jobs)")
        log_path = os.path.join(work, "build.log")
        if run(command, log_path, arguments.timeout, echo=r"%Error") != 0:
            raise CannotRun(f"Verilator could not build the bench, see {log_path}")

        # shift
        say(f"shifting, seed {arguments.seed}")
        log_path = os.path.join(work, "shift.log")
        binary = os.path.join(objects, "V" + level["bench"])
        status = run([binary, f"+chains={table}", f"+seed={arguments.seed}",
                      f"+verilator+seed+{arguments.seed}", "+verilator+rand+reset+2"],
                     log_path, arguments.timeout, echo=r"^scan_shift|passed, .* failed|%Error|%Fatal")
        with open(log_path) as handle:
            summary = [line.strip() for line in handle if re.match(r"^\d+ chains passed, \d+ failed$", line)]
        if not summary:
            raise CannotRun(f"the bench ended without its summary (exit {status}), see {log_path}")
        failed = int(re.match(r"^\d+ chains passed, (\d+) failed$", summary[-1]).group(1))
        if status != 0 or failed != 0:
            say(f"FAIL: {summary[-1]}")
            return 1
        say(f"PASS: {summary[-1]}")
        return 0
    except CannotRun as error:
        say(f"FAIL, cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
