#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import hashlib
import json
import os
import subprocess
import sys

from project_paths import shown

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
MANIFEST = "MANIFEST"
CHECKSUMS = "SHA256SUMS"


class CannotRun(Exception):
    pass


def say(text):
    print(f"handoff: {text}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def record(sources, view, database, stage, made_by):
    """Note where one view came from, for the manifest."""
    if not os.path.isfile(database):
        raise CannotRun(f"no database {database}")
    os.makedirs(sources, exist_ok=True)
    entry = {"view": view, "database": os.path.abspath(database), "stage": stage, "made_by": made_by}
    path = os.path.join(sources, view.replace("/", "__") + ".json")
    with open(path + ".tmp", "w") as handle:
        json.dump(entry, handle, indent=1)
    os.replace(path + ".tmp", path)


def commit():
    try:
        result = subprocess.run(["git", "-C", ROOT, "rev-parse", "--short", "HEAD"], capture_output=True,
                                text=True, timeout=30)
    except (OSError, subprocess.TimeoutExpired):
        return "unknown (git did not run)"
    return result.stdout.strip() if result.returncode == 0 else "unknown (not a git checkout)"


def write(views, sources):
    """List every view with its database, stage and sha256, and refuse a view of unknown origin."""
    if not os.path.isdir(views):
        raise CannotRun(f"no views in {views}")
    files = []
    for folder, _, names in os.walk(views):
        for name in names:
            path = os.path.relpath(os.path.join(folder, name), views)
            if path not in (MANIFEST, CHECKSUMS):
                files.append(path)
    files.sort()
    entries = {}
    if os.path.isdir(sources):
        for name in sorted(os.listdir(sources)):
            if name.endswith(".json"):
                with open(os.path.join(sources, name)) as handle:
                    entry = json.load(handle)
                entries[entry["view"]] = entry
    unknown = [path for path in files if path not in entries]
    if unknown:
        raise CannotRun(f"{len(unknown)} files in {views} have no recorded origin, first {unknown[0]}")
    lost = [view for view in entries if view not in files]
    if lost:
        raise CannotRun(f"{len(lost)} recorded views are missing from {views}, first {lost[0]}")

    # Hash the views and each database once
    databases = {}
    rows = []
    for path in files:
        entry = entries[path]
        database = entry["database"]
        if not os.path.isfile(database):
            raise CannotRun(f"the database of {path}, {database}, is gone")
        if database not in databases:
            say(f"hashing {shown(database)}")
            databases[database] = (sha256(database), entry["stage"])
        rows.append((sha256(os.path.join(views, path)), path, entry["stage"], shown(database), entry["made_by"]))

    # Write the table, then the checksums that sha256sum -c reads
    with open(os.path.join(views, MANIFEST + ".tmp"), "w") as handle:
        handle.write("# Alkes-MMS hand-off views\n")
        handle.write(f"# Project commit: {commit()}\n")
        handle.write("# Databases (stage, sha256, path):\n")
        for database, (digest, stage) in sorted(databases.items(), key=lambda item: item[1][1]):
            handle.write(f"#   {stage}  {digest}  {shown(database)}\n")
        handle.write("# One view a line, its fields separated by tabs.\n\n")
        handle.write("sha256\tview\tstage\tdatabase\tmade by\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    with open(os.path.join(views, CHECKSUMS + ".tmp"), "w") as handle:
        for row in rows:
            handle.write(f"{row[0]}  {row[1]}\n")
    os.replace(os.path.join(views, MANIFEST + ".tmp"), os.path.join(views, MANIFEST))
    os.replace(os.path.join(views, CHECKSUMS + ".tmp"), os.path.join(views, CHECKSUMS))
    say(f"{len(rows)} views from {len(databases)} databases listed in {os.path.join(shown(views), MANIFEST)}")


def main():
    parser = argparse.ArgumentParser(description="Record the origin of hand-off views and list them.")
    commands = parser.add_subparsers(dest="command", required=True)
    recording = commands.add_parser("record", help="note the origin of one view")
    recording.add_argument("--sources", required=True, help="folder of the origin notes")
    recording.add_argument("--views", required=True, help="folder of the views")
    recording.add_argument("--view", required=True, nargs="+", help="file below the views folder")
    recording.add_argument("--database", required=True)
    recording.add_argument("--stage", required=True, help="flow variant and step, such as eco/6_final")
    recording.add_argument("--made-by", required=True, help="how the view was made")
    recording.add_argument("--log", help="log of the session that made the view")
    recording.add_argument("--expect", help="line that the log must hold")
    writing = commands.add_parser("write", help="write the manifest")
    writing.add_argument("--sources", required=True)
    writing.add_argument("--views", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "record":
            if arguments.log:
                if not os.path.isfile(arguments.log):
                    raise CannotRun(f"no log {arguments.log}")
                with open(arguments.log) as handle:
                    if arguments.expect not in handle.read().splitlines():
                        raise CannotRun(f"{arguments.log} holds no line '{arguments.expect}'")
            for view in arguments.view:
                if not os.path.isfile(os.path.join(arguments.views, view)):
                    raise CannotRun(f"no view {view} in {arguments.views}")
                record(arguments.sources, view, arguments.database, arguments.stage, arguments.made_by)
        else:
            write(os.path.abspath(arguments.views), os.path.abspath(arguments.sources))
    except CannotRun as error:
        print(f"handoff: FAIL, {error}", flush=True)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
