#!/usr/bin/env python3
"""Run ORFS steps for one stage when the content of its inputs has changed."""
import argparse
import hashlib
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--previous")
    parser.add_argument("--output", required=True, help="database the stage leaves")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    stamp = pathlib.Path(args.stamp)
    wanted = digest(args.previous, args.inputs, args.settings)
    output = pathlib.Path(args.output)
    if stamp.is_file() and stamp.read_text() == wanted and output.is_file():
        print(f"{stamp.stem}: up to date ({output})")
        return

    stamp.unlink(missing_ok=True)
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    result = subprocess.run(command)
    if result.returncode != 0:
        sys.exit(f"stage: {stamp.stem} failed ({result.returncode})")
    if not output.is_file():
        sys.exit(f"stage: {stamp.stem} left no {output}")
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(wanted)


if __name__ == "__main__":
    main()
