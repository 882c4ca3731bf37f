#!/usr/bin/env python3
"""Copy a SPEF file without the parasitics of the nets that a file lists, one name a line.

Names are compared without their escapes: the SPEF escapes a dot that the database name leaves bare."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("nets")
    parser.add_argument("out")
    arguments = parser.parse_args()

    wanted = {line.strip().replace("\\", "") for line in open(arguments.nets) if line.strip()}
    indices = {}
    dropped = set()
    skipping = False
    in_map = False
    with open(arguments.spef) as source, open(arguments.out, "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                index, _, name = line.rstrip("\n").partition(" ")
                if name.replace("\\", "") in wanted:
                    indices[index] = name.replace("\\", "")
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) < 2:
                    sys.exit(f"spef_drop_nets: unread line {line.rstrip()}")
                name = indices.get(words[1], words[1].replace("\\", ""))
                skipping = name in wanted
                if skipping:
                    dropped.add(name)
            if not skipping:
                target.write(line)
            elif line.startswith("*END"):
                skipping = False
    print(f"spef_drop_nets: {len(dropped)} of {len(wanted)} listed nets dropped from {arguments.spef}")


if __name__ == "__main__":
    main()
