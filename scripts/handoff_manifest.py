#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

MANIFEST = "MANIFEST"
COLUMNS = ["file", "bytes", "sha256", "run", "source"]


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def shown(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def inside(path, folder):
    return os.path.commonpath([os.path.abspath(path), os.path.abspath(folder)]) == os.path.abspath(folder)


def commit():
    def git(*arguments):
        result = subprocess.run(["git", *arguments], capture_output=True, text=True)
        if result.returncode != 0:
            raise HandoffError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
        return result.stdout.strip()
    return f"{git('describe', '--always', '--dirty')} ({git('rev-parse', 'HEAD')})"


# RUNS
# Each level's run is its flow variant, its results folder and its sign-off
# run folder. The sign-off report holds the sha256 of every input it judged,
# so a result or constraint file that it names must be the one it judged, and
# so must the level's final database, from which the views were written.
def read_run(name, variant, results, signoff, flow_work):
    report_path = os.path.join(signoff, "report.json")
    if not os.path.isfile(report_path):
        raise HandoffError(f"sign-off run {shown(signoff)} has no report.json")
    with open(report_path) as handle:
        report = json.load(handle)
    for key in ("verdict", "inputs"):
        if key not in report:
            raise HandoffError(f"{shown(report_path)} has no {key}")
    database = os.path.join(results, "6_final.odb")
    if not os.path.isfile(database):
        raise HandoffError(f"run {name} has no database {shown(database)}")
    run = {"name": name, "variant": variant, "results": results, "signoff": signoff,
           "verdict": report["verdict"], "release": bool(report.get("release")),
           "inputs": report["inputs"], "database": database, "database_sha256": sha256(database)}
    judged = judged_hash([run], database, flow_work)
    if judged is None:
        raise HandoffError(f"sign-off run {shown(signoff)} did not judge {shown(database)}")
    return run


def judged_hash(runs, path, flow_work):
    if inside(path, flow_work):
        relative = os.path.relpath(path, flow_work)
        suffix = "/" + relative
    elif inside(path, os.getcwd()):
        relative = os.path.relpath(path)
        suffix = None
    else:
        return None
    for run in runs:
        for key, digest in run["inputs"].items():
            if key == relative or (suffix and key.endswith(suffix)):
                return run["signoff"], digest
    return None


def write(arguments):
    flow_work = arguments.flow_work
    runs = [read_run(*run, flow_work) for run in arguments.run]
    entries = []
    for pair in arguments.files:
        if "=" not in pair:
            raise HandoffError(f"no source given for {pair}")
        name, source = pair.split("=", 1)
        if not os.path.isfile(source):
            raise HandoffError(f"{name}: no file {shown(source)}")
        if os.path.getsize(source) == 0:
            raise HandoffError(f"{name}: {shown(source)} is empty")
        owner = [run["name"] for run in runs if inside(source, run["results"]) or inside(source, run["signoff"])]
        if not owner and not inside(source, os.getcwd()):
            raise HandoffError(f"{name}: {shown(source)} belongs to no run and not to the checkout")
        entries.append({"name": name, "source": source, "run": owner[0] if owner else "checkout",
                        "bytes": os.path.getsize(source), "sha256": sha256(source)})

    # JUDGED INPUTS
    for item in [{"source": run["database"], "sha256": run["database_sha256"]} for run in runs] + entries:
        judged = judged_hash(runs, item["source"], flow_work)
        if judged and judged[1] != item["sha256"]:
            raise HandoffError(f"sign-off run {shown(judged[0])} judged another {shown(item['source'])}")

    # COPY
    # A previous hand-off is replaced, never a folder of something else.
    folder = arguments.handoff
    if os.path.isdir(folder) and os.listdir(folder):
        if not os.path.isfile(os.path.join(folder, MANIFEST)):
            raise HandoffError(f"{folder} holds files and no {MANIFEST}, so it is left alone")
        shutil.rmtree(folder)
    os.makedirs(folder, exist_ok=True)
    for entry in entries:
        destination = os.path.join(folder, entry["name"])
        os.makedirs(os.path.dirname(destination), exist_ok=True)
        shutil.copy2(entry["source"], destination)
        if sha256(destination) != entry["sha256"]:
            raise HandoffError(f"{entry['name']} changed while it was copied")

    lines = [f"# Generated by make {arguments.target} with scripts/handoff_manifest.py.",
             f"commit {commit()}"]
    for run in runs:
        release = ", release run" if run["release"] else ""
        lines.append(f"run {run['name']}: flow variant {run['variant']}, results {shown(run['results'])}, "
                     f"database 6_final.odb sha256 {run['database_sha256']}, "
                     f"sign-off run {shown(run['signoff'])}, verdict {run['verdict']}{release}")
    lines.append("")
    lines.append("\t".join(COLUMNS))
    for entry in entries:
        lines.append("\t".join([entry["name"], str(entry["bytes"]), entry["sha256"], entry["run"],
                                shown(entry["source"])]))
    with open(os.path.join(folder, MANIFEST), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"hand-off: {len(entries)} files in {folder}, listed in {os.path.join(folder, MANIFEST)}")


# CHECK
# Every file the manifest lists must be in the folder, not empty, and as it
# was written; every expected view must be listed, and nothing else may lie
# in the folder.
def read_manifest(folder):
    path = os.path.join(folder, MANIFEST)
    if not os.path.isfile(path):
        raise HandoffError(f"no {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# Generated by make "):
        raise HandoffError(f"{path} does not begin with its generator")
    rows = {}
    table = False
    for number, line in enumerate(lines[1:], start=2):
        if not table:
            if line == "\t".join(COLUMNS):
                table = True
            elif not (line == "" or line.startswith("commit ") or line.startswith("run ")):
                raise HandoffError(f"{path}:{number}: unparsed line")
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or not fields[1].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", fields[2]):
            raise HandoffError(f"{path}:{number}: unparsed line")
        if fields[0] in rows:
            raise HandoffError(f"{path}:{number}: {fields[0]} listed twice")
        rows[fields[0]] = {"bytes": int(fields[1]), "sha256": fields[2]}
    if not table:
        raise HandoffError(f"{path} has no file table")
    return rows


def check(arguments):
    folder = arguments.handoff
    rows = read_manifest(folder)
    failures = []
    for name in arguments.expected:
        if name not in rows:
            failures.append(f"{name} is not listed")
    for name, row in rows.items():
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            failures.append(f"{name} is missing")
        elif os.path.getsize(path) == 0:
            failures.append(f"{name} is empty")
        elif os.path.getsize(path) != row["bytes"] or sha256(path) != row["sha256"]:
            failures.append(f"{name} is not the file listed")
    for root, _, names in os.walk(folder):
        for file_name in names:
            name = os.path.relpath(os.path.join(root, file_name), folder)
            if name != MANIFEST and name not in rows:
                failures.append(f"{name} is not in the manifest")
    if failures:
        print(f"HANDOFF CHECK FAILED: {len(failures)} item(s): {', '.join(failures)}")
        return 1
    print(f"HANDOFF CHECK PASSED: {len(rows)} files")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("handoff")
    writer.add_argument("--target", required=True)
    writer.add_argument("--flow-work", required=True)
    writer.add_argument("--run", nargs=4, action="append", default=[],
                        metavar=("NAME", "VARIANT", "RESULTS", "SIGNOFF"))
    writer.add_argument("files", nargs="+", metavar="NAME=SOURCE")
    checker = commands.add_parser("check")
    checker.add_argument("handoff")
    checker.add_argument("expected", nargs="*")
    arguments = parser.parse_args()
    try:
        if arguments.command == "write":
            write(arguments)
            return 0
        return check(arguments)
    except HandoffError as error:
        label = "HANDOFF CHECK FAILED" if arguments.command == "check" else "HANDOFF FAILED"
        print(f"{label}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
