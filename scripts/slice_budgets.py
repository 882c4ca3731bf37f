#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import math
import pathlib
import re
import sys

from flat_timing import (ROOT, SCRIPTS, TimingError, common_arguments, describe, flat_environment,
                         level_inputs, liberty, mode_constraints, session, table)

# PIN GROUPS
# As in the floorplan notes (Slice port budgets).
GROUPS = [
    ("receive", r"rx_.*"),
    ("slot and dwell", r"slot_.*|sf_number.*|dwell_.*"),
    ("rel_ready", r"rel_ready"),
    ("rst_n", r"rst_n"),
    ("release", r"rel_(valid|tag|data).*"),
    ("events", r"ev_.*"),
    ("test", r"scan_.*|test_mode"),
]


def group(port):
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    return "other"


# BUDGETS
# From the slice's SDC of each mode as the timer wrote it back, so that every port has its own lines.
DELAY = re.compile(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\]((?: -[a-z_]+)*) \[get_ports \{([^}]*)\}\]")
UNCERTAINTY = re.compile(r"set_clock_uncertainty(?: -(setup|hold))? (\S+) (?:\[get_clocks \{)?(\w+)")
PERIOD = re.compile(r"create_clock -name (\w+) -period (\S+) ")


def budgets(path):
    found = {"input": collections.defaultdict(dict), "output": collections.defaultdict(dict)}
    clocks = {}
    uncertainty = collections.defaultdict(dict)
    for line in pathlib.Path(path).read_text().splitlines():
        if match := DELAY.fullmatch(line):
            direction, delay, clock, flags, ports = match.groups()
            flags = set(flags.split())
            if clock != "clk_core" or flags - {"-min", "-max", "-rise", "-fall", "-add_delay"}:
                raise TimingError(f"{path}: budget on another clock or edge: {line}")
            for port in ports.split():
                for side in {"-min", "-max"} & flags or {"-min", "-max"}:
                    known = found[direction][port].get(side)
                    value = float(delay)
                    found[direction][port][side] = value if known is None else (max if side == "-max" else min)(known, value)
        elif match := UNCERTAINTY.match(line):
            for side in [match[1]] if match[1] else ["setup", "hold"]:
                uncertainty[match[3]][side] = float(match[2])
        elif match := PERIOD.match(line):
            clocks[match[1]] = float(match[2])
        elif line.startswith(("set_input_delay", "set_output_delay", "set_clock_uncertainty", "create_clock")):
            raise TimingError(f"{path}: unparsed line: {line}")
    if "clk_core" not in clocks or set(uncertainty["clk_core"]) != {"setup", "hold"}:
        raise TimingError(f"{path}: clk_core has no period or no setup and hold uncertainty")
    return found, clocks["clk_core"], uncertainty["clk_core"]


def main():
    parser = argparse.ArgumentParser(description="Slice port budgets in every placed instance of rld_slice.")
    common_arguments(parser, slice_constraints=True)
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    failures = []
    try:
        if not 1 <= arguments.threads <= 3:
            raise TimingError("use 1 to 3 threads")
        top_modes = mode_constraints("rld_top", arguments.modes, arguments.sdc)
        slice_modes = mode_constraints("rld_slice", list(top_modes), arguments.slice_sdc)
        top = level_inputs(arguments, "rld_top")
        slice_ = level_inputs(arguments, "rld_slice")

        limits = {}
        for mode, sdc in slice_modes.items():
            environment = {"FLAT_LIBERTY": " ".join(str(path) for path in liberty("slow", [slice_["netlist"]])),
                           "FLAT_SLICE_NETLIST": slice_["netlist"], "FLAT_SDC": " ".join(sdc),
                           "FLAT_ROOT": str(ROOT), "BUDGETS_SDC": str(out / f"rld_slice-{mode}.sdc")}
            session(SCRIPTS / "slice_constraints.tcl", environment, out / f"rld_slice-{mode}.log", arguments.timeout)
            limits[mode] = budgets(out / f"rld_slice-{mode}.sdc")
    except TimingError as error:
        print(f"slice budgets: {error}")
        print("BUDGETS FAIL")
        return 1

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(arguments.threads) as pool:
        for mode, sdc in top_modes.items():
            for corner in arguments.corners:
                jobs[mode, corner] = pool.submit(session, SCRIPTS / "slice_budgets.tcl",
                                                 flat_environment(top, slice_, corner, sdc),
                                                 out / f"{mode}-{corner}.log", arguments.timeout)

    # MARGINS
    # Against the mean clock arrival M of the instance's own registers: an input must arrive between
    # M + min and M + max budget; the top must require an output no earlier than M + T - setup
    # uncertainty - max budget, and for hold no later than M - min budget + hold uncertainty.
    margins = collections.defaultdict(list)        # (instance, port) -> [(margin, check, mode, corner)]
    held = collections.defaultdict(set)            # (instance, port) -> sessions that hold it constant
    slacks = collections.defaultdict(list)         # (instance, port) -> flat [(slack, check, mode, corner)]
    seen = collections.defaultdict(set)
    means = []
    for (mode, corner), job in jobs.items():
        try:
            lines = job.result()
        except TimingError as error:
            failures.append(f"{mode} {corner}: {error}")
            continue
        found, period, uncertainty = limits[mode]
        mean = {}
        for line in lines:
            if not line.startswith(("MEAN ", "PIN ", "PERIOD ")):
                continue
            if match := re.fullmatch(r"MEAN (\S+) (\S+) (\d+)", line):
                mean[match[1]] = float(match[2])
                means.append((mode, corner, match[1], float(match[2]), int(match[3])))
            elif match := re.fullmatch(r"PERIOD (\S+) (\S+)", line):
                if match[1] == "clk_core" and not math.isclose(float(match[2]), period, abs_tol=1e-4):
                    failures.append(f"{mode}: clk_core is {match[2]} ns at the top and {period} ns in the slice")
            elif match := re.fullmatch(r"PIN (\S+) (\S+) (input|output) (\S+) (\S+) (held|free) (\S+) (\S+)", line):
                instance, port, direction, late, early, state, setup, hold = match.groups()
                key = (instance, port)
                seen[key].add((mode, corner))
                if state == "held":
                    held[key].add((mode, corner))
                    continue
                for check, value in (("setup", setup), ("hold", hold)):
                    if value != "none":
                        slacks[key].append((float(value), check, mode, corner))
                if instance not in mean:
                    failures.append(f"{mode} {corner}: no mean clock arrival for {instance}")
                    continue
                budget = found[direction].get(port)
                if not budget or set(budget) != {"-min", "-max"}:
                    failures.append(f"{mode}: the slice SDC gives {port} no min and max budget")
                    continue
                origin = mean[instance]
                if direction == "input":
                    checks = [("setup", late, lambda value: origin + budget["-max"] - value),
                              ("hold", early, lambda value: value - origin - budget["-min"])]
                else:
                    checks = [("setup", late, lambda value: value - (origin + period - uncertainty["setup"] - budget["-max"])),
                              ("hold", early, lambda value: origin - budget["-min"] + uncertainty["hold"] - value)]
                for check, value, margin in checks:
                    if value != "none":
                        margins[key].append((margin(float(value)), check, mode, corner))
            else:
                failures.append(f"{mode} {corner}: unparsed line: {line}")

    sessions = set(jobs)
    ports = sorted(seen)
    for key in ports:
        if seen[key] != sessions:
            failures.append(f"{key[0]}/{key[1]} missing from {len(sessions - seen[key])} sessions")
        if held[key] == sessions:
            continue
        for check in ("setup", "hold"):
            if not any(entry[1] == check for entry in margins[key]):
                failures.append(f"{key[0]}/{key[1]}: {check} not timed in any mode and corner")

    # REPORT
    lines = ["Slice port budgets in every placed instance of rld_slice", *describe(top, slice_)]
    # One row for all modes where the tree gives the same arrival.
    rows = collections.defaultdict(list)
    for mode, corner, name, value, count in means:
        rows[corner, name, f"{value:.3f}", count].append(mode)
    lines += ["Mean clock arrival of the registers (ns)", ""]
    lines += [table(["corner", "registers of", "mean", "count", "modes"],
                    [(*key, " ".join(sorted(found))) for key, found in sorted(rows.items())]), ""]
    for mode, (found, period, uncertainty) in sorted(limits.items()):
        values = sorted({(direction, side, value) for direction in found for budget in found[direction].values()
                         for side, value in budget.items()})
        lines.append(f"{mode}: clk_core {period} ns, uncertainty {uncertainty['setup']} setup {uncertainty['hold']} hold, "
                     + ", ".join(f"{direction} {side[1:]} {value}" for direction, side, value in values))
    lines.append("")

    instances = sorted({instance for instance, _ in ports})
    worst_by_instance = {}
    for instance in instances:
        rows = []
        for name, _ in GROUPS + [("other", "")]:
            members = [key for key in ports if key[0] == instance and group(key[1]) == name]
            if not members:
                continue
            constant = [key for key in members if held[key] == sessions]
            row = [name, len(members)]
            for check in ("setup", "hold"):
                entries = [(entry[0], key[1], entry[2], entry[3]) for key in members for entry in margins[key]
                           if entry[1] == check]
                if entries:
                    margin, port, mode, corner = min(entries)
                    row += [f"{margin:+.3f}", f"{port} ({mode} {corner})"]
                    worst = worst_by_instance.get(instance)
                    if worst is None or margin < worst[0]:
                        worst_by_instance[instance] = (margin, port, check, mode, corner)
                else:
                    row += ["-", "held constant" if constant else "not timed"]
            for check in ("setup", "hold"):
                found = [entry[0] for key in members for entry in slacks[key] if entry[1] == check]
                row.append(f"{min(found):+.3f}" if found else "-")
            rows.append(row)
        lines += [f"{instance}", "", table(["pins", "count", "setup margin", "worst", "hold margin", "worst",
                                            "flat setup", "flat hold"], rows), ""]

    # Beside each instance's worst margin, the worst flat slack through its pins.
    rows = []
    for instance, (margin, port, check, mode, corner) in sorted(worst_by_instance.items()):
        row = [instance, f"{margin:+.3f}", port, check, f"{mode} {corner}"]
        for flat_check in ("setup", "hold"):
            found = [(entry[0], key[1]) for key in ports if key[0] == instance for entry in slacks[key]
                     if entry[1] == flat_check]
            row += [f"{min(found)[0]:+.3f} {min(found)[1]}" if found else "-"]
        rows.append(row)
    lines += ["Worst margin per instance, and the worst flat slack through its pins (all modes and corners)", ""]
    lines += [table(["instance", "margin", "pin", "check", "at", "flat setup", "flat hold"], rows), ""]
    constant = sorted({port for (instance, port) in ports if held[instance, port] == sessions})
    if constant:
        lines += [f"Held constant by case analysis in every mode: {', '.join(constant)}", ""]
    short = []
    for key in ports:
        for check in ("setup", "hold"):
            entries = [entry for entry in margins[key] if entry[1] == check]
            if entries and min(entries)[0] < 0:
                margin, _, mode, corner = min(entries)
                short.append((margin, f"{key[0]}/{key[1]}: {check} margin {margin:+.3f} ns ({mode} {corner})"))
    failures += [text for _, text in sorted(short)]
    if short:
        lines += [f"{len(short)} pin checks short of the budget", ""]
    shown = failures[:40] + ([f"and {len(failures) - 40} more"] if len(failures) > 40 else [])
    lines += [f"fail: {failure}" for failure in shown]
    lines.append("BUDGETS FAIL" if failures else "BUDGETS PASS")
    text = "\n".join(lines)
    (out / "summary.txt").write_text(text + "\n")
    print(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
