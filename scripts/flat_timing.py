#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"

# CORNERS
# Slow with max RC and fast with min RC. The kit ships the SRAMs' fast view at -55 C and the standard
# cells' at -40 C. Estimated capacitance is scaled as the sign-off extraction scales the kit's nominal rules.
CORNERS = {
    "slow": {"stdcell": "sg13g2_stdcell_slow_1p08V_125C.lib", "sram": "slow_1p08V_125C", "capacitance": 1.12},
    "fast": {"stdcell": "sg13g2_stdcell_fast_1p32V_m40C.lib", "sram": "fast_1p32V_m55C", "capacitance": 0.88},
}

# FLOW STAGES
# Each with its parasitics, whether the clock tree is built, and the flow variant that holds it unless
# the stage names one (backend/5_1_grt). The final stage brings one SPEF a corner from the flow's final
# report, already scaled, and is not extracted again.
STAGES = {
    "3_place": ("placement", False, "base"),
    "4_cts": ("placement", True, "base"),
    "5_1_grt": ("global_routing", True, "base"),
    "5_route": ("extracted", True, "backend"),
    "6_final": ("final", True, "backend"),
}
VARIANTS = ("base", "backend", "eco", "eco2", "eco3", "eco4", "eco5", "eco11")


class TimingError(Exception):
    pass


def kit_file(*parts):
    if not os.environ.get("PDK_ROOT"):
        raise TimingError("PDK_ROOT is not set")
    path = pathlib.Path(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref", *parts)
    if not path.is_file():
        raise TimingError(f"{path} is missing")
    return path


def need(path):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise TimingError(f"{path} is missing")
    return path


# A configuration's modes may stand in a file that it includes.
def modes(level):
    config = tomllib.loads(need(ROOT / f"signoff/{level}.toml").read_text())
    entries = list(config.get("mode", []))
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        entries += tomllib.loads(need(ROOT / name).read_text()).get("mode", [])
    found = {entry["name"]: [str(ROOT / sdc) for sdc in entry["sdc"]] for entry in entries}
    if not found:
        raise TimingError(f"signoff/{level}.toml names no mode")
    return found


def platform_file(*parts):
    if not os.environ.get("FLOW_HOME"):
        raise TimingError("FLOW_HOME is not set")
    path = pathlib.Path(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2", *parts)
    if not path.is_file():
        raise TimingError(f"{path} is missing")
    return path


# The cells are timed with the flow's copy of their Liberty, which sign-off reads too. The kit's own
# files are a later revision whose delays and pin capacitances differ by a few percent.
def liberty(corner, netlists):
    files = [platform_file("lib", CORNERS[corner]["stdcell"])]
    macros = set()
    for netlist in netlists:
        macros |= set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", need(netlist).read_text(), re.M))
    for macro in sorted(macros):
        files.append(kit_file("sg13g2_sram/lib", f"{macro}_{CORNERS[corner]['sram']}.lib"))
    return files


# PARASITICS
# Names of a flat layout hold slashes, which the timer would take for hierarchy. Each one is escaped,
# and the divider set back to a slash, so that a slice's file can be read under its instance path.
HEADER = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
          "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


def normalize_spef(source, target, capacitance=1.0):
    source = need(source)
    units = False
    nets = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("*DIVIDER"):
                line = "*DIVIDER /\n"
            elif line.startswith("*C_UNIT"):
                match = re.fullmatch(r"\*C_UNIT\s+([\d.eE+-]+)\s+PF\s*", line)
                if not match:
                    raise TimingError(f"{source}: capacitance unit not in PF: {line.strip()}")
                line = f"*C_UNIT {float(match[1]) * capacitance:.6g} PF\n"
                units = True
            elif not line.startswith(HEADER):
                line = re.sub(r"(?<!\\)/", r"\\/", line)
                nets += line.startswith("*D_NET")
            writer.write(line)
    if not units or not nets:
        raise TimingError(f"{source} holds no capacitance unit or no net")


def cut_resistances(lef):
    """Layer name and ohms a cut, for every cut layer of a technology LEF."""
    found = []
    text = re.sub(r"#.*", "", need(lef).read_text())
    for name, body in re.findall(r"^\s*LAYER\s+(\w+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        ohms = re.search(r"^\s*RESISTANCE\s+([\d.eE+-]+)\s*;", body, re.M)
        if re.search(r"^\s*TYPE\s+CUT\s*;", body, re.M) and ohms:
            found += [name, ohms[1]]
    if not found:
        raise TimingError(f"{lef} gives no cut layer a resistance")
    return found


# INPUTS
# A level's netlist and one SPEF a corner, from a flow database or from a full sign-off run.
def signoff_inputs(level, stage, spefs, runs):
    run = pathlib.Path(runs) / (stage.partition("/")[2] or level)
    report = need(run / "report.json")
    top = json.loads(report.read_text()).get("top")
    if top != level:
        raise TimingError(f"{run} is a sign-off run of {top}, not of {level}")
    netlist = need(run / "layout/final.v")
    for corner in CORNERS:
        found = sorted((run / "parasitics").glob(f"{corner}*.spef"))
        if len(found) != 1:
            raise TimingError(f"{run}/parasitics holds {len(found)} SPEF files of the {corner} corner, not 1")
        normalize_spef(found[0], spefs[corner])
    return {"level": level, "source": f"{run} (extracted)", "netlist": str(netlist), "spef": spefs,
            "estimate": False, "tree": True}


def final_spefs(database, spefs):
    # Every corner's file must come from the database's own final report: one left from an earlier run,
    # while the flow writes the stage again, fails.
    for corner in CORNERS:
        source = need(database.with_name(f"{database.stem}_{corner}.spef"))
        if source.stat().st_mtime < database.stat().st_mtime:
            raise TimingError(f"{source} is older than {database}")
        normalize_spef(source, spefs[corner])


def prepare(level, stage, folder, flow, runs):
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    record = folder / "inputs.json"
    spefs = {corner: str(folder / f"{level}.{corner}.spef") for corner in CORNERS}

    if stage == "signoff" or stage.startswith("signoff/"):
        inputs = signoff_inputs(level, stage, spefs, runs)
        record.write_text(json.dumps(inputs, indent=1))
        return inputs

    variant, _, step = stage.rpartition("/")
    if step not in STAGES:
        raise TimingError(f"stage {stage} is none of {', '.join(STAGES)} (VARIANT/STAGE for another variant), "
                          f"signoff or signoff/RUN")
    parasitics, tree, variant = STAGES[step][0], STAGES[step][1], variant or STAGES[step][2]
    if variant not in VARIANTS:
        raise TimingError(f"stage {stage}: the flow has no variant {variant}")
    database = need(pathlib.Path(flow) / f"{level}/results/ihp-sg13g2/{level}/{variant}/{step}.odb")
    netlist = folder / f"{level}.v"
    read = [database]
    if parasitics == "final":
        read += [database.with_name(f"{step}_{corner}.spef") for corner in CORNERS]
    stamp = [str(database), *(path.stat().st_mtime_ns if path.is_file() else 0 for path in read),
             (SCRIPTS / "sta_inputs.tcl").stat().st_mtime_ns, pathlib.Path(__file__).stat().st_mtime_ns]
    if record.is_file():
        inputs = json.loads(record.read_text())
        if inputs.get("stamp") == stamp and all(pathlib.Path(path).is_file() for path in [inputs["netlist"], *spefs.values()]):
            return inputs

    # The flow's own 6_final.v leaves out the antenna diodes, through whose pins the extracted
    # networks of some nets run, so the netlist is always written from the database.
    if parasitics == "final":
        final_spefs(database, spefs)
    if not os.environ.get("FLOW_HOME"):
        raise TimingError("FLOW_HOME is not set")
    nominal = folder / f"{level}.spef"
    platform = pathlib.Path(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
    environment = {**os.environ, "STA_DB": str(database), "STA_NETLIST": str(netlist), "STA_SPEF": str(nominal),
                   "STA_PARASITICS": parasitics, "STA_CUTS": " ".join(cut_resistances(platform / "lef/sg13g2_tech.lef")),
                   "STA_LIBERTY": " ".join(str(path) for path in liberty("slow", [])), "PLATFORM_DIR": str(platform)}
    log = folder / "inputs.log"
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "1", str(SCRIPTS / "sta_inputs.tcl")],
                                env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode or not netlist.is_file() or (parasitics != "final" and not nominal.is_file()):
        raise TimingError(f"the {level} netlist and parasitics were not written from {database}, see {log}")
    if parasitics != "final":
        for corner in CORNERS:
            normalize_spef(nominal, spefs[corner], CORNERS[corner]["capacitance"])
        nominal.unlink()
    estimate = parasitics not in ("extracted", "final")
    method = {"extracted": "extracted with the kit's rules", "final": "extracted in its final report"}.get(
        parasitics, f"{parasitics.replace('_', ' ')} estimate")
    inputs = {"level": level, "source": f"{database} ({method})", "netlist": str(netlist), "spef": spefs,
              "estimate": estimate, "tree": tree, "stamp": stamp}
    record.write_text(json.dumps(inputs, indent=1))
    return inputs


def load(folder):
    inputs = json.loads(need(pathlib.Path(folder) / "inputs.json").read_text())
    need(inputs["netlist"])
    for corner in CORNERS:
        need(inputs["spef"][corner])
    return inputs


def level_inputs(arguments, level):
    short = level.removeprefix("rld_")
    folder = getattr(arguments, f"{short}_inputs")
    if folder:
        return load(folder)
    stage = getattr(arguments, short)
    return prepare(level, stage, pathlib.Path(arguments.work) / f"{level}-{stage.replace('/', '-')}", arguments.flow,
                   arguments.signoff_runs)


# SESSIONS
def session(script, environment, log, timeout):
    """Run one timer session; return its output, or raise with the first error."""
    try:
        with open(log, "w") as output:
            result = subprocess.run(["sta", "-no_splash", "-exit", str(script)], env={**os.environ, **environment},
                                    stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=log.parent)
    except subprocess.TimeoutExpired:
        raise TimingError(f"timed out after {timeout} s, see {log}")
    lines = log.read_text().splitlines()
    errors = [line for line in lines if line.startswith("Error")]
    if result.returncode or errors or not lines or not lines[-1].endswith(" DONE"):
        first = errors[0] if errors else f"exit status {result.returncode}, no closing line"
        raise TimingError(f"{first} (see {log})")
    return lines


def flat_environment(top, slice_, corner, sdc):
    return {
        "FLAT_LIBERTY": " ".join(str(path) for path in liberty(corner, [top["netlist"], slice_["netlist"]])),
        "FLAT_TOP_NETLIST": top["netlist"],
        "FLAT_SLICE_NETLIST": slice_["netlist"],
        "FLAT_TOP_SPEF": top["spef"][corner],
        "FLAT_SLICE_SPEF": slice_["spef"][corner],
        "FLAT_SDC": " ".join(sdc),
        "FLAT_TREE": "1" if top["tree"] and slice_["tree"] else "0",
        "FLAT_ROOT": str(ROOT),
    }


def common_arguments(parser, slice_constraints=False):
    parser.add_argument("--top", default="4_cts", help="flow stage of rld_top, [VARIANT/]STAGE, signoff or signoff/RUN")
    parser.add_argument("--slice", default="5_1_grt", help="flow stage of rld_slice, as --top")
    parser.add_argument("--flow", default=str(ROOT / "build/flow"), help="the flow's work folder of both levels")
    parser.add_argument("--signoff-runs", default=str(ROOT / "build/signoff"), help="the folder of sign-off runs")
    parser.add_argument("--work", default=str(ROOT / "build/sta/inputs"), help="folder for the netlists and SPEF files read")
    parser.add_argument("--top-inputs", help="folder with inputs.json, in place of --top")
    parser.add_argument("--slice-inputs", help="folder with inputs.json, in place of --slice")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--modes", nargs="+")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--sdc", action="append", help="MODE=FILE[,FILE]: the top's constraints of a mode")
    if slice_constraints:
        parser.add_argument("--slice-sdc", action="append", help="MODE=FILE[,FILE]: the slice's constraints of a mode")
    parser.add_argument("--out", required=True)


def mode_constraints(level, chosen, overrides):
    known = modes(level)
    chosen = chosen or list(known)
    unknown = [mode for mode in chosen if mode not in known]
    if unknown:
        raise TimingError(f"{level} has no mode {unknown[0]}")
    found = {mode: known[mode] for mode in chosen}
    for override in overrides or []:
        mode, _, files = override.partition("=")
        if mode not in found or not files:
            raise TimingError(f"--sdc {override}: give MODE=FILE[,FILE] for one of {', '.join(found)}")
        found[mode] = [str(pathlib.Path(name).resolve()) for name in files.split(",")]
    for files in found.values():
        for name in files:
            need(name)
    return found


def describe(*levels):
    lines = [f"{inputs['level']}: {inputs['source']}" + ("" if inputs["tree"] else ", no clock tree") for inputs in levels]
    estimated = [inputs["level"] for inputs in levels if inputs["estimate"]]
    if estimated:
        verb = "rests" if len(estimated) == 1 else "rest"
        lines += ["", f"Figures are estimates: {' and '.join(estimated)} {verb} on the parasitics of an unrouted database."]
    return lines + [""]


# REPORT
def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header, *rows]]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Flat timing of rld_top with its four slices.")
    common_arguments(parser)
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    try:
        if not 1 <= arguments.threads <= 3:
            raise TimingError("use 1 to 3 threads")
        constraints = mode_constraints("rld_top", arguments.modes, arguments.sdc)
        top = level_inputs(arguments, "rld_top")
        slice_ = level_inputs(arguments, "rld_slice")
    except (TimingError, subprocess.TimeoutExpired) as error:
        print(f"flat timing: {error}")
        print("FLAT FAIL")
        return 1

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(arguments.threads) as pool:
        for mode, sdc in constraints.items():
            for corner in arguments.corners:
                environment = flat_environment(top, slice_, corner, sdc)
                environment["FLAT_REPORT"] = str(out / f"{mode}-{corner}.rpt")
                jobs[mode, corner] = pool.submit(session, SCRIPTS / "flat_timing.tcl", environment,
                                                 out / f"{mode}-{corner}.log", arguments.timeout)

    failures = []
    results = []
    crossings = []
    references = []
    for (mode, corner), job in jobs.items():
        try:
            text = job.result()
        except TimingError as error:
            failures.append(f"{mode} {corner}: {error}")
            continue
        figures = {}
        for line in text:
            if not line.startswith(("RESULT ", "CROSSING ", "REFERENCE ")):
                continue
            if match := re.fullmatch(r"RESULT (setup|hold) wns (\S+) tns (\S+) failing (\d+)", line):
                figures[match[1]] = (float(match[2]), float(match[3]), int(match[4]))
            elif match := re.fullmatch(r"CROSSING (\S+) (in|out|inside) (setup|hold) (\S+) (\S+) (\S+)", line):
                crossings.append((mode, corner, match[1], match[2], match[3], float(match[4]), match[5], match[6]))
            elif match := re.fullmatch(r"CROSSING (\S+) (in|out|inside) (setup|hold) none", line):
                crossings.append((mode, corner, match[1], match[2], match[3], float("inf"), "(no path)", ""))
            elif match := re.fullmatch(r"REFERENCE (\S+) (\S+)", line):
                references.append(f"{mode} {corner}: {match[1]} port budgets count from {match[2]}")
            else:
                failures.append(f"{mode} {corner}: unparsed line: {line}")
        if set(figures) != {"setup", "hold"}:
            failures.append(f"{mode} {corner}: setup or hold figures missing, see {out}/{mode}-{corner}.log")
            continue
        results.append((mode, corner, *figures["setup"], *figures["hold"]))
        for check in ("setup", "hold"):
            if figures[check][0] < 0:
                failures.append(f"{mode} {corner}: {check} WNS {figures[check][0]:+.3f} ns")

    lines = ["Flat timing of rld_top with four rld_slice instances", *describe(top, slice_)]
    lines += [table(["mode", "corner", "setup WNS", "setup TNS", "failing", "hold WNS", "hold TNS", "failing"],
                    [(mode, corner, f"{a:+.3f}", f"{b:.3f}", c, f"{d:+.3f}", f"{e:.3f}", f)
                     for mode, corner, a, b, c, d, e, f in sorted(results)]), ""]
    worst = {}
    for mode, corner, slice_name, direction, check, slack, start, end in crossings:
        key = (slice_name, direction, check)
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, f"{mode} {corner}", start, end)
    lines += ["Worst paths across the slice pins (all modes and corners)", ""]
    lines += [table(["instance", "paths", "check", "slack", "at", "from", "to"],
                    [(name, direction, check, f"{slack:+.3f}" if slack != float("inf") else "none", where, start, end)
                     for (name, direction, check), (slack, where, start, end) in sorted(worst.items())]), ""]
    lines += references + [""]
    lines += [f"fail: {failure}" for failure in failures]
    lines.append("FLAT FAIL" if failures else "FLAT PASS")
    text = "\n".join(lines)
    (out / "summary.txt").write_text(text + "\n")
    print(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
