#!/usr/bin/env python3
"""Run ORFS steps for one stage when the content of its inputs has changed."""
import argparse
import hashlib
import os
import pathlib
import subprocess
import sys


def digest(previous, inputs, settings):
    hasher = hashlib.sha256()
    if previous:
        stamp = pathlib.Path(previous)
        if not stamp.is_file():
            sys.exit(f"stage: {previous} is missing, run the stage before")
        hasher.update(stamp.read_bytes())
    for name in sorted(set(inputs)):
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stage: input {name} is missing")
        hasher.update(name.encode() + b"\0" + path.read_bytes() + b"\0")
    hasher.update(" ".join(settings).encode())
    return hasher.hexdigest() + "\n"


def file_hash(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# RECORD OF WRITTEN FILES AND INPUTS
# STAGE.sha256 beside the stamp holds the stamp it belongs to, the hash of every file that the
# stage's command wrote into the folder of its output, and then a line "input HASH  PATH" for each
# input as it stood when the command started. A later step that reads one of these files (the
# hand-off) checks it against this record.
def record_path(stamp):
    return stamp.with_suffix(".sha256")


def file_name(name):
    return os.path.relpath(name)


def folder_state(folder):
    state = {}
    if folder.is_dir():
        for path in folder.iterdir():
            if path.is_file():
                info = path.stat()
                state[file_name(path)] = (info.st_size, info.st_mtime_ns, info.st_ino)
    return state


def write_record(stamp, wanted, files, inputs=None):
    lines = [f"stamp {wanted.strip()}"]
    lines += [f"{file_hash(path)}  {path}" for path in sorted(files)]
    lines += [f"input {value}  {name}" for name, value in sorted((inputs or {}).items())]
    record_path(stamp).write_text("\n".join(lines) + "\n")


def read_record(stamp):
    record = record_path(stamp)
    if not record.is_file():
        return None, {}, {}
    lines = record.read_text().splitlines()
    owner = lines[0].removeprefix("stamp ") if lines else ""
    hashes = {}
    inputs = {}
    for line in lines[1:]:
        if line.startswith("input "):
            value, _, name = line.removeprefix("input ").partition("  ")
            inputs[file_name(name)] = value
        else:
            value, _, name = line.partition("  ")
            hashes[file_name(name)] = value
    return owner, hashes, inputs


def present_record(stamp, files, action):
    if not stamp.is_file():
        return None, [f"{stamp} is missing, so no stage has {action} {' '.join(files)}"]
    owner, hashes, inputs = read_record(stamp)
    if owner is None:
        return None, [f"{record_path(stamp)} is missing: the stage ran before stages kept a record, so run it again"]
    if owner != stamp.read_text().strip():
        return None, [f"{record_path(stamp)} belongs to another run of stage {stamp.stem}"]
    return (hashes, inputs), []


def compare(files, recorded, absent, changed):
    failures = []
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            failures.append(f"{name} is missing")
        elif file_name(name) not in recorded:
            failures.append(f"{name} {absent}")
        elif file_hash(path) != recorded[file_name(name)]:
            failures.append(f"{name} {changed}")
    return failures


# A hand-off input must be the file that its stage wrote: recorded under the stage's present stamp,
# with the same content.
def check(stamp, files):
    record, failures = present_record(stamp, files, "made")
    if record is None:
        return failures
    hashes, _ = record
    return compare(files, hashes, f"is not a file that stage {stamp.stem} wrote",
                   f"differs from the file that stage {stamp.stem} wrote")


# A file that a later step takes to be part of a stage's output, such as the slice GDS in the top's
# GDS, must be an input of the stage's present run, with the same content now.
def check_inputs(stamp, files):
    record, failures = present_record(stamp, files, "read")
    if record is None:
        return failures
    _, inputs = record
    if not inputs:
        return [f"{record_path(stamp)} lists no input: stage {stamp.stem} ran before stages recorded their "
                "inputs, or was given none, so run it again"]
    return compare(files, inputs, f"is not an input of stage {stamp.stem}",
                   f"differs from the file that stage {stamp.stem} read")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--previous")
    parser.add_argument("--output", help="database the stage leaves")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[])
    parser.add_argument("--check", nargs="+", metavar="FILE",
                        help="only check that these files are the ones that the stage wrote")
    parser.add_argument("--check-input", nargs="+", metavar="FILE",
                        help="only check that these files are the ones that the stage read as inputs")
    parser.add_argument("--adopt", nargs="+", metavar="FILE",
                        help="record these files for a stage that ran before stages kept a record")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    stamp = pathlib.Path(args.stamp)

    if args.check or args.check_input:
        failures = check(stamp, args.check) if args.check else []
        failures += check_inputs(stamp, args.check_input) if args.check_input else []
        for failure in failures:
            print(f"stage {stamp.stem}: {failure}")
        sys.exit(1 if failures else 0)

    # Builds from before the record existed have a stamp and no record. Adopting takes the files as
    # they are now, so it is done by hand and only where no record exists.
    if args.adopt:
        if not stamp.is_file():
            sys.exit(f"stage: {stamp} is missing, nothing to adopt")
        if record_path(stamp).is_file():
            sys.exit(f"stage: {record_path(stamp)} exists already")
        missing = [name for name in args.adopt if not pathlib.Path(name).is_file()]
        if missing:
            sys.exit(f"stage: cannot adopt missing {' '.join(missing)}")
        write_record(stamp, stamp.read_text(), [file_name(name) for name in args.adopt])
        print(f"{stamp.stem}: adopted {len(args.adopt)} files as they stand into {record_path(stamp)}")
        return

    if not args.output:
        parser.error("--output is required to run a stage")
    wanted = digest(args.previous, args.inputs, args.settings)
    output = pathlib.Path(args.output)
    if stamp.is_file() and stamp.read_text() == wanted and output.is_file():
        print(f"{stamp.stem}: up to date ({output})")
        return

    inputs = {file_name(name): file_hash(name) for name in set(args.inputs)}
    stamp.unlink(missing_ok=True)
    record_path(stamp).unlink(missing_ok=True)
    before = folder_state(output.parent)
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    result = subprocess.run(command)
    if result.returncode != 0:
        sys.exit(f"stage: {stamp.stem} failed ({result.returncode})")
    if not output.is_file():
        sys.exit(f"stage: {stamp.stem} left no {output}")
    after = folder_state(output.parent)
    written = [path for path, state in after.items() if before.get(path) != state]
    stamp.parent.mkdir(parents=True, exist_ok=True)
    write_record(stamp, wanted, written, inputs)
    stamp.write_text(wanted)


if __name__ == "__main__":
    main()
