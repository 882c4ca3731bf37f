import argparse
import csv
import re
import sys

import odb

# KINDS
# Each instance of the top by the step that made it: its master first, then the name that the step
# gives. Fill, tap and decap cells draw no power on the workload and are counted apart.
MASTER_KINDS = [
    ("slices", re.compile(r"^rld_slice$")),
    ("SRAMs", re.compile(r"^RM_IHPSG13_")),
    ("clock gates", re.compile(r"^sg13g2_(s)?lgcp_")),
    ("diodes", re.compile(r"^sg13g2_antenna")),
    ("fill and taps", re.compile(r"^sg13g2_(fill|decap|tap)")),
    ("registers", re.compile(r"^sg13g2_(s?dfr|dfrbp|sdfrbp|dllr|dlh|dll)")),
]
NAME_KINDS = [
    ("clock buffers", re.compile(r"^(clkbuf_|clkload|clock_leaf_|clock_split_|clock_copy_|sram_clock_|clock_delay_)")),
    ("hold buffers", re.compile(r"^hold\d+")),
    ("repair buffers", re.compile(r"^(rebuffer|split|wire|max_cap|max_length|fanout|input|output|load_slew|slice_output_|eco_input_)")),
]
KINDS = ["slices", "SRAMs", "clock buffers", "clock gates", "registers", "hold buffers", "repair buffers",
         "logic", "diodes", "fill and taps"]


def kind_of(name, master):
    for kind, pattern in MASTER_KINDS:
        if pattern.search(master):
            return kind
    for kind, pattern in NAME_KINDS:
        if pattern.search(name):
            return kind
    return "logic"


def read_power(path):
    # Sign-off's power/instances.tsv: one instance a line, its total in watts (total_w).
    power = {}
    with open(path) as stream:
        rows = csv.reader(stream, delimiter="\t")
        header = next(rows, None)
        if not header:
            raise ValueError(f"{path} is empty")
        columns = [column.strip().lower() for column in header]
        try:
            name_column = next(i for i, column in enumerate(columns) if column in ("instance", "name"))
            total_column = columns.index("total_w")
        except (StopIteration, ValueError):
            raise ValueError(f"{path}: no instance or total column in {header}")
        for number, row in enumerate(rows, 2):
            if not row:
                continue
            try:
                power[row[name_column].replace("\\", "")] = float(row[total_column]) * 1e3
            except (IndexError, ValueError):
                raise ValueError(f"{path}:{number}: unparsed line {row}")
    if not power:
        raise ValueError(f"{path} lists no instance")
    return power


def read_block(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        raise ValueError(f"{path} holds no design")
    return db.getChip().getBlock()


def main():
    parser = argparse.ArgumentParser(description="The top's cells by kind, with area and workload power.")
    parser.add_argument("database")
    parser.add_argument("--power", help="sign-off's power/instances.tsv of the same database")
    parser.add_argument("--at-most", nargs="*", default=[], metavar="KIND=COUNT",
                        help="fail when a kind has more cells, for example 'hold buffers=220'")
    parser.add_argument("--macros-as", metavar="ODB",
                        help="fail unless every slice and SRAM stands where it stands in this database")
    arguments = parser.parse_args()

    failures = []
    try:
        block = read_block(arguments.database)
        power = read_power(arguments.power) if arguments.power else None
    except (OSError, ValueError) as error:
        print(f"top cells: {error}")
        print("TOP CELLS FAIL")
        return 1

    micron = block.getDbUnitsPerMicron()
    counts = {kind: 0 for kind in KINDS}
    areas = {kind: 0.0 for kind in KINDS}
    watts = {kind: 0.0 for kind in KINDS}
    masters = {}
    found = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = kind_of(inst.getName(), master.getName())
        counts[kind] += 1
        areas[kind] += master.getWidth() * master.getHeight() / micron / micron
        masters.setdefault(kind, {}).setdefault(master.getName(), 0)
        masters[kind][master.getName()] += 1
        if power is not None:
            name = inst.getName().replace("\\", "")
            if name in power:
                watts[kind] += power[name]
                found.add(name)
            elif kind != "fill and taps":
                failures.append(f"power: {name} has no line in {arguments.power}")
    if power is not None:
        for name in sorted(set(power) - found)[:10]:
            failures.append(f"power: {name} in {arguments.power} is not in {arguments.database}")

    # REPORT
    print(f"Cells of {block.getName()} in {arguments.database}")
    header = f"{'kind':<16} {'cells':>7} {'area um2':>11}" + (f" {'power mW':>9} {'share':>6}" if power else "")
    print(header)
    total_power = sum(watts.values())
    for kind in KINDS:
        line = f"{kind:<16} {counts[kind]:>7} {areas[kind]:>11.0f}"
        if power is not None:
            share = watts[kind] / total_power * 100 if total_power else 0.0
            line += f" {watts[kind]:>9.3f} {share:>5.1f}%"
        print(line)
    line = f"{'all':<16} {sum(counts.values()):>7} {sum(areas.values()):>11.0f}"
    if power is not None:
        line += f" {total_power:>9.3f}"
    print(line)
    print()
    for kind in ("clock buffers", "clock gates", "hold buffers", "repair buffers", "diodes"):
        if kind in masters:
            listed = ", ".join(f"{name} {count}" for name, count in sorted(masters[kind].items()))
            print(f"{kind}: {listed}")
    for kind in KINDS:
        print(f"RESULT {kind.replace(' ', '_')} cells {counts[kind]} area {areas[kind]:.1f}"
              + (f" power {watts[kind]:.4f}" if power is not None else ""))

    # LIMITS
    for limit in arguments.at_most:
        kind, _, count = limit.partition("=")
        if kind not in counts or not count.isdigit():
            failures.append(f"limit {limit}: no such kind, or no count")
        elif counts[kind] > int(count):
            failures.append(f"{kind}: {counts[kind]} cells, more than {count}")

    # MACRO PLACES
    if arguments.macros_as:
        try:
            start = read_block(arguments.macros_as)
        except (OSError, ValueError) as error:
            failures.append(f"macros: {error}")
            start = None
        if start is not None:
            compared = 0
            for inst in start.getInsts():
                if kind_of(inst.getName(), inst.getMaster().getName()) not in ("slices", "SRAMs"):
                    continue
                compared += 1
                other = block.findInst(inst.getName())
                if other is None:
                    failures.append(f"macros: {inst.getName()} is missing")
                    continue
                was = (inst.getLocation(), inst.getOrient(), inst.getMaster().getName())
                now = (other.getLocation(), other.getOrient(), other.getMaster().getName())
                if was != now:
                    failures.append(f"macros: {inst.getName()} was {was}, is {now}")
            print(f"macros: {compared} slices and SRAMs compared with {arguments.macros_as}")
            if compared == 0:
                failures.append(f"macros: {arguments.macros_as} holds no slice or SRAM")

    for failure in failures:
        print(f"fail: {failure}")
    print("TOP CELLS FAIL" if failures else "TOP CELLS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
