#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


# The top's GDS holds the slice as a cell that the merge fills from the slice's own GDS. A slice
# left as its abstract would be an empty cell, and the assembled layout would still look complete.
def main():
    parser = argparse.ArgumentParser(description="The top's GDS holds the layout of every placed block.")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--count", type=int, required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    block = layout.cell(arguments.block)
    failures = []
    if tops != [arguments.top]:
        failures.append(f"top cells are {', '.join(tops) or 'none'}, not {arguments.top}")
    if block is None:
        failures.append(f"no cell {arguments.block}")
    else:
        placed = sum(parent.child_inst().size() for parent in block.each_parent_inst())
        if placed != arguments.count:
            failures.append(f"{arguments.block} is placed {placed} times, not {arguments.count}")
        if block.child_instances() == 0:
            failures.append(f"{arguments.block} holds no cells, so its layout was not merged")

    for failure in failures:
        print(f"fail: {failure}")
    if failures:
        print(f"GDS FAIL {arguments.gds}")
        return 1
    print(f"GDS PASS {arguments.gds}: {arguments.block} placed {placed} times with {block.child_instances()} "
          f"instances of its own")
    return 0


if __name__ == "__main__":
    sys.exit(main())
