#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

from flat_timing import CORNERS, TimingError, need, normalize_spef  # noqa: E402


# The flat timing scripts read a level from a folder that holds inputs.json, its netlist and one SPEF
# a corner with the hierarchy divider set to a slash. The hand-off files stay as they are handed over,
# and the timer reads normalized copies.
def main():
    parser = argparse.ArgumentParser(description="Flat timing inputs from one level's hand-off views.")
    parser.add_argument("level")
    parser.add_argument("--views", required=True, help="the level's hand-off folder")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    views = pathlib.Path(arguments.views)
    out = pathlib.Path(arguments.out).absolute()
    out.mkdir(parents=True, exist_ok=True)
    try:
        netlist = need(views / f"{arguments.level}.v")
        database = [line.split()[-1] for line in need(views / "sources.txt").read_text().splitlines()
                    if line.endswith(".odb")]
        spefs = {}
        for corner in CORNERS:
            spefs[corner] = str(out / f"{arguments.level}.{corner}.spef")
            normalize_spef(views / f"{arguments.level}_{corner}.spef", spefs[corner])
    except TimingError as error:
        print(f"hand-off flat inputs: {error}")
        return 1

    inputs = {"level": arguments.level, "netlist": str(netlist.absolute()), "spef": spefs, "estimate": False,
              "tree": True, "source": f"{netlist} (hand-off netlist and SPEF, from {' '.join(database)})"}
    (out / "inputs.json").write_text(json.dumps(inputs, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
