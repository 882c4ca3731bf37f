#!/usr/bin/env python3
"""Print the RTL files that a top module needs, dependencies first."""
import argparse
import pathlib
import re
import sys

MODULE = re.compile(r"^\s*(?:module|package|interface)\s+(\w+)", re.M)
WORD = re.compile(r"\b(\w+)\b\s*(?:#\s*\(|\w+\s*\(|::)")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("folder", nargs="?", default="rtl", type=pathlib.Path)
    parser.add_argument("--stop", nargs="*", default=[], help="modules read for their ports alone")
    args = parser.parse_args()
    top = args.top
    folder = args.folder
    defined = {}
    used = {}
    for path in sorted(folder.glob("*.sv")):
        text = COMMENT.sub("", path.read_text())
        for name in MODULE.findall(text):
            defined[name] = path
        used[path] = set(WORD.findall(text))
    if top not in defined:
        sys.exit(f"rtl_files: no module {top} in {folder}")

    order = []

    def visit(path, trail):
        if path in order:
            return
        if path in trail:
            sys.exit(f"rtl_files: circular reference through {path}")
        names = set() if any(defined.get(stop) == path for stop in args.stop) else used[path]
        for name in sorted(names):
            if name in defined and defined[name] != path:
                visit(defined[name], trail | {path})
        order.append(path)

    visit(defined[top], set())
    print(" ".join(str(path.resolve()) for path in order))


if __name__ == "__main__":
    main()
