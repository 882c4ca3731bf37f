#!/usr/bin/env python3
import argparse
import concurrent.futures
import pathlib
import re
import sys
import tomllib

from flat_timing import (ROOT, SCRIPTS, TimingError, common_arguments, describe, flat_environment, level_inputs,
                         liberty, mode_constraints, modes, need, session, table)


def slice_view(corner):
    # The views that the top's sign-off names for the slice.
    config = tomllib.loads(need(ROOT / "signoff/rld_top.toml").read_text())
    return need(ROOT / config["vars"]["slice_views"] / f"rld_slice_{corner}.lib")


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay and skew of both levels.")
    common_arguments(parser, slice_constraints=True)
    parser.add_argument("--levels", nargs="+", default=["rld_slice", "rld_top", "flat"],
                        choices=["rld_slice", "rld_top", "flat"], help="flat: rld_top with its slices' netlists")
    parser.add_argument("--span-limit", type=float, metavar="NS",
                        help="read flat at the slow corner, the top's registers span at most NS, and each slice's "
                             "register mean lies between the top's first and last arrival")
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    try:
        if not 1 <= arguments.threads <= 3:
            raise TimingError("use 1 to 3 threads")
        levels = {}
        read = {}
        for level in arguments.levels:
            for name in ["rld_top", "rld_slice"] if level == "flat" else [level]:
                if name not in read:
                    read[name] = level_inputs(arguments, name)
                if not read[name]["tree"]:
                    raise TimingError(f"{name} comes from a database without a clock tree")
            design = "rld_top" if level == "flat" else level
            mode = (arguments.modes or list(modes(design)))[0]
            overrides = arguments.sdc if design == "rld_top" else arguments.slice_sdc
            levels[level] = (read[design], mode_constraints(design, [mode], overrides)[mode])
    except TimingError as error:
        print(f"clock report: {error}")
        print("CLOCKS FAIL")
        return 1

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(arguments.threads) as pool:
        for level, (inputs, sdc) in levels.items():
            for corner in arguments.corners:
                try:
                    views = [str(path) for path in liberty(corner, [inputs["netlist"]])]
                    if level == "rld_top":
                        views.append(str(slice_view(corner)))
                    environment = {"CLOCK_LIBERTY": " ".join(views), "CLOCK_NETLIST": inputs["netlist"],
                                   "CLOCK_SPEF": inputs["spef"][corner]}
                    if level == "flat":
                        environment = flat_environment(read["rld_top"], read["rld_slice"], corner, sdc)
                except TimingError as error:
                    jobs[level, corner] = error
                    continue
                source = "; ".join(entry["source"] for entry in ([read["rld_top"], read["rld_slice"]]
                                                                 if level == "flat" else [inputs]))
                environment |= {"CLOCK_LEVEL": level, "CLOCK_SDC": " ".join(sdc), "CLOCK_ROOT": str(ROOT),
                                "CLOCK_CORNER": corner, "CLOCK_SOURCE": source}
                jobs[level, corner] = pool.submit(session, SCRIPTS / "clock_report.tcl", environment,
                                                  out / f"{level}-{corner}.log", arguments.timeout)

    failures = []
    rows = []
    details = []
    for (level, corner), job in jobs.items():
        try:
            if isinstance(job, TimingError):
                raise job
            lines = job.result()
        except TimingError as error:
            failures.append(f"{level} {corner}: {error}")
            continue
        found = 0
        for line in lines:
            if match := re.fullmatch(r"RESULT (\S+) count (\d+) min (\S+) mean (\S+) max (\S+) sinks (.+)", line):
                low, mean, high = (float(value) for value in match.groups()[2:5])
                rows.append((level, corner, match[1], match[6], int(match[2]),
                             f"{low:.3f}", f"{mean:.3f}", f"{high:.3f}", f"{high - low:.3f}"))
                found += 1
            elif line.startswith("RESULT"):
                failures.append(f"{level} {corner}: unparsed line: {line}")
            elif line.startswith(("clk_core: ", "pclk: ", "    ")):
                details.append(f"{level} {corner} {line.strip()}")
        if not found:
            failures.append(f"{level} {corner}: no clock figures, see {out}/{level}-{corner}.log")

    # SPAN OF THE TOP'S TREE
    if arguments.span_limit is not None:
        flat_slow = {row[3]: row for row in rows if row[:3] == ("flat", "slow", "clk_core")}
        top = flat_slow.get("registers")
        slices = {kind: row for kind, row in flat_slow.items() if re.fullmatch(r"u_slice\d+ registers", kind)}
        if top is None or len(slices) != 4:
            failures.append("span: no flat slow-corner figures of the top's registers and four slices' registers")
        else:
            low, high = float(top[5]), float(top[7])
            span = high - low
            details.append(f"span: the top's registers {low:.3f} to {high:.3f} ns, {span:.3f} ns "
                           f"(limit {arguments.span_limit:.3f})")
            if span > arguments.span_limit:
                failures.append(f"span: the top's registers span {span:.3f} ns, over {arguments.span_limit:.3f}")
            for kind, row in sorted(slices.items()):
                mean = float(row[6])
                details.append(f"span: {kind} mean {mean:.3f} ns")
                if not low <= mean <= high:
                    failures.append(f"span: {kind} mean {mean:.3f} ns lies outside {low:.3f} to {high:.3f}")

    text = ["Clock insertion delay and spread of the sinks (ns), midway between early and late arrival",
            *describe(*read.values())]
    if "rld_top" in levels:
        text += ["At the top alone each slice is its abstract, so the load at its clock pin is the view's estimate.",
                 "Flat, each slice is its netlist with its own parasitics.", ""]
    if "flat" in levels:
        text += ["Port registers face a slice's data and control pins through logic only, inside the slice or at the top.",
                 ""]
    text += [table(["level", "corner", "clock", "sinks", "count", "min", "mean", "max", "spread"], sorted(rows)), ""]
    text += details + [""]
    text += [f"fail: {failure}" for failure in failures]
    text.append("CLOCKS FAIL" if failures else "CLOCKS PASS")
    (out / "summary.txt").write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
