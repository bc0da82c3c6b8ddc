#!/usr/bin/env python3
"""Hand-off folder of both levels with its manifest of sha256 checksums."""

import argparse
import hashlib
import json
import os
import shutil
import sys
from pathlib import Path

MANIFEST = "SHA256SUMS"
SOURCES = "sources.txt"
OPEN = "open.txt"
CHUNK = 1 << 20


class Failure(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        while block := stream.read(CHUNK):
            digest.update(block)
    return digest.hexdigest()


def copy(source, target):
    """copies a file and returns the checksum of what was read"""
    digest = hashlib.sha256()
    target.parent.mkdir(parents=True, exist_ok=True)
    with open(source, "rb") as reader, open(target, "wb") as writer:
        while block := reader.read(CHUNK):
            digest.update(block)
            writer.write(block)
    shutil.copystat(source, target)
    return digest.hexdigest()


def parse_pairs(pairs):
    files = {}
    for pair in pairs:
        name, _, source = pair.partition("=")
        if not name or not source:
            raise Failure(f"expected NAME=SOURCE, got {pair}")
        name = os.path.normpath(name)
        if name.startswith("..") or os.path.isabs(name) or name in (MANIFEST, SOURCES):
            raise Failure(f"{name} is no name inside the release")
        if name in files:
            raise Failure(f"{name} is given twice")
        files[name] = os.path.normpath(source)
    return files


def tool_items(run, report):
    """the failed items of an OPEN report, each of which must stand on a pending row that blames
    the sign-off command itself: the release then goes on from the best routed database"""
    items = []
    for check, result in report.get("checks", {}).items():
        if result.get("status") in ("pass", "n/a"):
            continue
        failed = [item for item in result.get("items", []) if item.get("status") not in ("pass", "n/a")]
        if result.get("status") != "open" or not failed:
            raise Failure(f"sign-off {run} of {report.get('top')}: check {check} is {result.get('status')}")
        for item in failed:
            reason = item.get("pending") or ""
            if not reason.startswith("tool:"):
                raise Failure(f"sign-off {run} of {report.get('top')}: {check}/{item.get('name')} is open "
                              f"on a row that is not a fault of the command")
            items.append(f"{report.get('top')}: {check}/{item.get('name')} open in sign-off {run}, {reason}")
    if not items:
        raise Failure(f"sign-off {run} of {report.get('top')} says OPEN with no open item")
    return items


def signed_inputs(reports):
    """sha256 of every input that sign-off read, with the run that read it, the folder of each run
    and the items left open on the command's own faults"""
    inputs = {}
    folders = {}
    open_items = []
    for report_path in reports:
        if not os.path.isfile(report_path):
            raise Failure(f"missing sign-off report {report_path}")
        report = json.loads(Path(report_path).read_text())
        run = Path(report_path).parent.name
        if report.get("verdict") == "OPEN":
            open_items += tool_items(run, report)
        elif report.get("verdict") != "PASS":
            raise Failure(f"sign-off {run} of {report.get('top')} says {report.get('verdict')}")
        folders[run] = os.path.normpath(Path(report_path).parent)
        for path, checksum in report.get("inputs", {}).items():
            inputs.setdefault(os.path.normpath(path), []).append((run, checksum))
    return inputs, folders, open_items


def pack(out, files, reports):
    missing = [source for source in files.values() if not os.path.isfile(source)]
    for source in missing:
        print(f"FAIL release: missing {source}")
    if missing:
        raise Failure(f"{len(missing)} of {len(files)} files are missing")
    inputs, folders, open_items = signed_inputs(reports)
    for item in open_items:
        print(f"INFO release: not signed off, {item}")

    # built beside the old folder, which is replaced only once every file is in
    partial = out.with_name(out.name + ".partial")
    shutil.rmtree(partial, ignore_errors=True)
    partial.mkdir(parents=True)
    checksums = {}
    origins = {}
    for name, source in sorted(files.items()):
        checksum = copy(source, partial / name)
        runs = []
        for run, signed in inputs.get(source, []):
            if signed != checksum:
                shutil.rmtree(partial)
                raise Failure(f"{source} is not the file that sign-off {run} read")
            runs.append(run)
        writers = [run for run, folder in folders.items() if source.startswith(folder + os.sep)]
        checksums[name] = checksum
        origins[name] = source
        if runs:
            origins[name] += f", as signed off in {' and '.join(runs)}"
        if writers:
            origins[name] += f", written by sign-off {' and '.join(writers)}"
        print(f"INFO release: {name} from {origins[name]}")

    (partial / MANIFEST).write_text("".join(f"{checksums[name]}  {name}\n" for name in sorted(checksums)))
    (partial / SOURCES).write_text("".join(f"{name}  {origins[name]}\n" for name in sorted(origins)))
    if open_items:
        (partial / OPEN).write_text("not signed off\n" + "".join(f"{item}\n" for item in open_items))
    if out.exists():
        old = out.with_name(out.name + ".old")
        shutil.rmtree(old, ignore_errors=True)
        out.rename(old)
        partial.rename(out)
        shutil.rmtree(old)
    else:
        partial.rename(out)


def check(out):
    manifest = out / MANIFEST
    if not manifest.is_file():
        raise Failure(f"missing {manifest}")
    listed = {}
    for number, line in enumerate(manifest.read_text().splitlines(), 1):
        checksum, separator, name = line.partition("  ")
        if not separator or len(checksum) != 64 or not name:
            raise Failure(f"unparsed line {number} of {manifest}: {line}")
        listed[name] = checksum
    if not listed:
        raise Failure(f"{manifest} lists no file")
    failed = 0
    for name, checksum in sorted(listed.items()):
        path = out / name
        if not path.is_file():
            print(f"FAIL release: missing {path}")
            failed += 1
        elif sha256(path) != checksum:
            print(f"FAIL release: {path} does not match its checksum")
            failed += 1
    present = {str(path.relative_to(out)) for path in out.rglob("*") if path.is_file()}
    for name in sorted(present - set(listed) - {MANIFEST, SOURCES, OPEN}):
        print(f"FAIL release: {out / name} is not in the manifest")
        failed += 1
    if failed:
        raise Failure(f"{failed} of {len(listed)} files of {out} fail the manifest")
    print(f"PASS release: {len(listed)} files of {out} match {MANIFEST}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    packing = commands.add_parser("pack", help="copy the files into the folder and write its manifest")
    packing.add_argument("--out", required=True, type=Path)
    packing.add_argument("--signed-off", action="append", default=[], metavar="REPORT",
                         help="sign-off report.json whose inputs the files must match")
    packing.add_argument("files", nargs="+", metavar="NAME=SOURCE")
    checking = commands.add_parser("check", help="hold the folder against its manifest")
    checking.add_argument("out", type=Path)
    args = parser.parse_args()

    try:
        if args.command == "pack":
            pack(args.out, parse_pairs(args.files), args.signed_off)
        check(args.out)
    except (Failure, OSError, ValueError) as error:
        print(f"FAIL release: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
