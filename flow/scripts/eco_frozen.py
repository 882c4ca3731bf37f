#!/usr/bin/env python3
"""Write or check the frozen-table exceptions of the slice ECO from the layout ECO's change list."""
import argparse
import pathlib
import re
import sys

BEGIN = "    # BEGIN CELLS FROM THE CHANGE LIST (flow/scripts/eco_frozen.py)"
END = "    # END CELLS FROM THE CHANGE LIST"


def read_changes(path):
    """Removed cells, added flops and moved cells of eco_changes.rpt, and its counts."""
    removed = []
    flops = []
    moved = []
    counts = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] in ("cells", "nets") and len(words) == 3 and words[2].isdigit():
            counts[f"{words[0]}_{words[1]}"] = int(words[2])
        elif words[0] == "removed" and len(words) == 3:
            removed.append((words[1], words[2]))
        elif words[0] == "added" and len(words) == 3:
            if re.match(r"sg13g2_s?df", words[2]) and not words[1].startswith("eco_"):
                flops.append(words[1])
        elif words[0] == "moved" and len(words) == 2:
            moved.append(words[1])
        elif words[0] in ("resized", "rerouted", "added"):
            continue
        else:
            sys.exit(f"eco_frozen: {path} line {number} not understood: {line}")
    for key in ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"):
        if key not in counts:
            sys.exit(f"eco_frozen: {path} has no count of {key.replace('_', ' ')}")
    if counts["cells_removed"] != len(removed):
        sys.exit(f"eco_frozen: {path} counts {counts['cells_removed']} removed cells and lists {len(removed)}")
    if counts["cells_moved"] != len(moved):
        sys.exit(f"eco_frozen: {path} counts {counts['cells_moved']} moved cells and lists {len(moved)}")
    return removed, flops, moved, counts


def block(removed, flops, moved):
    """The generated lines: added flops, removed cells other than fill, then moved cells. Fill is
    left out: the frozen placement check does not count it."""
    lines = [BEGIN]
    lines.append("    # flops that the patch adds, new sinks of the clock tree")
    lines += [f"    '{name}'," for name in sorted(flops)]
    logic = sorted(name for name, master in removed if not master.startswith("sg13g2_fill_"))
    lines.append("    # cells of the old cones that the sweep removed, and cells that the repair replaced")
    lines += [f"    '{name}'," for name in logic]
    lines.append("    # cells that the repair resized and the legalization moved")
    lines += [f"    '{name}'," for name in sorted(moved)]
    lines.append(END)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("changes", help="eco_changes.rpt of the layout ECO")
    parser.add_argument("toml", help="signoff/rld_slice_eco.toml")
    parser.add_argument("--write", action="store_true", help="rewrite the block, else fail when it differs")
    arguments = parser.parse_args()

    removed, flops, moved, counts = read_changes(arguments.changes)
    text = pathlib.Path(arguments.toml).read_text().splitlines()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        sys.exit(f"eco_frozen: {arguments.toml} needs one generated block between its markers")
    first = text.index(BEGIN)
    last = text.index(END)
    wanted = block(removed, flops, moved)
    if text[first:last + 1] == wanted:
        print(f"eco_frozen: {arguments.toml} lists the {len(wanted) - 5} cells of {arguments.changes}")
        return
    if not arguments.write:
        sys.exit(f"eco_frozen: the exceptions in {arguments.toml} differ from {arguments.changes}; "
                 "run make eco-frozen and commit the file")
    text[first:last + 1] = wanted
    pathlib.Path(arguments.toml).write_text("\n".join(text) + "\n")
    print(f"eco_frozen: {arguments.toml} now lists {len(wanted) - 5} cells "
          f"({', '.join(f'{key} {value}' for key, value in counts.items())})")


if __name__ == "__main__":
    main()
