#!/usr/bin/env python3
import argparse
import datetime
import os
import pathlib
import re
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

KIT_DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# The kit's deck takes a net as protected when any diffusion joins it on any layer, so a driver that
# only a higher metal reaches covers the lower metals that are etched before it is joined. The copy
# counts a layer's area unless a diode is already joined at or below that layer, and judges every net
# by the limits without a diode. Each pattern must match exactly once, because a changed deck would
# otherwise give the kit's own, weaker check without a word.
SUBSTITUTIONS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
    (r"^ *script_dir = .*", None),
]

# Marker ratio of each cumulative rule, as the deck names its properties
RATIO_PROPERTY = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
REQUIRED_RULES = (["Ant.a", "Ant.c"] + [f"Ant.b_{name}" for name in METALS]
                  + [f"Ant.d_{name}" for name in VIAS] + ["Ant.g", "Ant.h", "Ant.i"])

# On this kit a marker up to 10% over its rule's limit may stand (220 against Ant.b's 200). The via
# rule Ant.d (20) is given the same share, so 22.
STANDING_FACTOR = 1.1

GEOMETRY = re.compile(r"^(polygon|box|edge|edge-pair|path): (.*)$")
PROPERTY = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POINT = re.compile(r"(-?\d+(?:\.\d+)?(?:e-?\d+)?),(-?\d+(?:\.\d+)?(?:e-?\d+)?)")
LIMIT = re.compile(r"[=:]\s*(\d+(?:\.\d+)?)\.?\s*$")


class CheckError(Exception):
    pass


# STRICT DECK
def strict_deck(text, rule_deck_dir):
    lines = text.splitlines(keepends=True)
    for pattern, replacement in SUBSTITUTIONS:
        if replacement is None:
            replacement = f"script_dir = '{rule_deck_dir}'"
            replace = lambda found, value=replacement: value
        else:
            replace = lambda found, value=replacement: found.expand(value)
        expression = re.compile(pattern)
        matched = 0
        for index, line in enumerate(lines):
            body = line.rstrip("\n")
            new, count = expression.subn(replace, body, count=1)
            if count:
                matched += 1
                lines[index] = new + line[len(body):]
        if matched != 1:
            raise CheckError(f"deck pattern '{pattern}' matched {matched} lines, expected 1")
    return "".join(lines)


# REPORT DATABASE
def rule_limit(description):
    found = LIMIT.search(description or "")
    return float(found.group(1)) if found else None


def ratio_property(rule):
    found = re.match(r"^Ant\.[bdef]_(\w+)$", rule)
    if not found:
        return None
    if found.group(1) not in RATIO_PROPERTY:
        raise CheckError(f"rule {rule} names no known layer")
    return RATIO_PROPERTY[found.group(1)]


def centre(geometry):
    points = [(float(x), float(y)) for x, y in POINT.findall(geometry)]
    if not points:
        raise CheckError(f"marker geometry without points: {geometry}")
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)


def parse_report(path, top_cell=None):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"report {path} cannot be read: {error}")
    if root.tag != "report-database":
        raise CheckError(f"report {path} is not a report database ({root.tag})")
    if top_cell is not None and root.findtext("top-cell") != top_cell:
        raise CheckError(f"report top cell is {root.findtext('top-cell')}, expected {top_cell}")

    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise CheckError("report has no categories or no items section")
    rules = {}
    for category in categories.findall("category"):
        name = category.findtext("name")
        if not name:
            raise CheckError("report category without a name")
        rules[name] = {"limit": rule_limit(category.findtext("description")), "markers": []}
    missing = [rule for rule in REQUIRED_RULES if rule not in rules]
    if missing:
        raise CheckError(f"report lacks the rules {', '.join(missing)}")

    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in rules:
            raise CheckError(f"marker of an undeclared rule '{rule}'")
        cell = item.findtext("cell") or ""
        geometry = None
        properties = {}
        values = item.find("values")
        for value in ([] if values is None else values.findall("value")):
            text = (value.text or "").strip()
            shape = GEOMETRY.match(text)
            found = PROPERTY.match(text)
            if shape and geometry is None:
                geometry = shape.group(2)
            elif found:
                try:
                    properties[found.group(1)] = float(found.group(2))
                except ValueError:
                    raise CheckError(f"unparsed value in a {rule} marker: {text}")
            else:
                raise CheckError(f"unparsed value in a {rule} marker: {text}")
        if geometry is None:
            raise CheckError(f"{rule} marker without a shape")

        ratio = None
        key = ratio_property(rule)
        if key is not None:
            if key not in properties:
                raise CheckError(f"{rule} marker without its ratio {key}")
            ratio = properties[key]
        rules[rule]["markers"].append({"rule": rule, "cell": cell, "at": centre(geometry), "ratio": ratio})
    return rules


# VERDICT
def judge(rules):
    rows = []
    standing = []
    failures = []
    for rule, entry in rules.items():
        markers = entry["markers"]
        if not markers:
            continue
        limit = entry["limit"]
        rated = [marker for marker in markers if marker["ratio"] is not None]
        worst = max(rated, key=lambda marker: marker["ratio"]) if rated else markers[0]
        rows.append({"rule": rule, "count": len(markers), "worst": worst, "limit": limit})
        for marker in markers:
            if marker["ratio"] is None:
                failures.append((marker, "no ratio reported, so it cannot stand"))
            elif limit is None:
                failures.append((marker, "rule limit not given in the report"))
            elif marker["ratio"] > limit * STANDING_FACTOR:
                failures.append((marker, f"above {limit * STANDING_FACTOR:g}"))
            elif marker["ratio"] >= limit:
                standing.append(marker)
    return rows, standing, failures


def place(marker):
    x, y = marker["at"]
    return f"{x:.2f}, {y:.2f} in {marker['cell']}"


def by_place(markers):
    places = {}
    for marker in markers:
        key = (marker["cell"], round(marker["at"][0], 3), round(marker["at"][1], 3))
        places.setdefault(key, []).append(marker)
    return sorted(places.values(), key=lambda group: -max(marker["ratio"] or 0 for marker in group))


def summary(rules, level):
    rows, standing, failures = judge(rules)
    lines = [f"{'rule':<18}{'markers':>8}{'worst':>10}{'limit':>8}  worst at (um)"]
    for row in rows:
        worst = row["worst"]
        ratio = f"{worst['ratio']:.2f}" if worst["ratio"] is not None else "-"
        limit = f"{row['limit']:g}" if row["limit"] is not None else "-"
        lines.append(f"{row['rule']:<18}{row['count']:>8}{ratio:>10}{limit:>8}  {place(worst)}")
    if not rows:
        lines.append("no marker")
    lines.append("")

    if standing:
        lines.append("Standing: from the limit up to 10% over it, which this kit allows")
        for group in by_place(standing):
            worst = max(group, key=lambda marker: marker["ratio"])
            names = ", ".join(marker["rule"] for marker in group)
            lines.append(f"  standing {worst['ratio']:.2f} at {place(worst)} ({names})")
        lines.append("")
    if failures:
        lines.append("Failing")
        reasons = {id(marker): reason for marker, reason in failures}
        for group in by_place([marker for marker, reason in failures]):
            worst = max(group, key=lambda marker: marker["ratio"] or 0)
            ratio = f"{worst['ratio']:.2f}" if worst["ratio"] is not None else "-"
            names = ", ".join(marker["rule"] for marker in group)
            lines.append(f"  fail {ratio} at {place(worst)} ({names}): {reasons[id(worst)]}")
        lines.append("")

    count = sum(row["count"] for row in rows)
    rated = [row for row in rows if row["worst"]["ratio"] is not None and row["limit"]]
    worst = max(rated, key=lambda row: row["worst"]["ratio"] / row["limit"]) if rated else None
    worst_text = f", worst {worst['rule']} {worst['worst']['ratio']:.2f} of {worst['limit']:g}" if worst else ""
    allowance = "limit 200, up to 220 may stand on this kit (via limit 20, up to 22)"
    if failures:
        lines.append(f"ANTENNA FAIL {level}: {len(failures)} of {count} markers fail{worst_text}; {allowance}")
    else:
        lines.append(f"ANTENNA PASS {level}: {count} markers, {len(standing)} standing{worst_text}; {allowance}")
    return "\n".join(lines) + "\n", not failures


# KLAYOUT RUN
def run_klayout(deck, gds, top_cell, report, log, threads, timeout):
    # klayout takes a relative report path from the GDS's folder, and exits 0 when it cannot write it
    command = ["klayout", "-b", "-r", str(deck.resolve()), "-rd", f"input={gds.resolve()}", "-rd",
               f"topcell={top_cell}", "-rd", f"report={report.resolve()}", "-rd", f"threads={threads}",
               "-rd", "run_mode=deep"]
    with open(log, "w") as output:
        output.write(" ".join(command) + "\n")
        output.flush()
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            raise CheckError(f"klayout cannot start: {error}")
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            raise CheckError(f"klayout timed out after {timeout} s (log {log})")
    text = pathlib.Path(log).read_text(errors="replace")
    if code != 0:
        raise CheckError(f"klayout exited with {code} (log {log})")
    errors = [line for line in text.splitlines() if re.match(r"^\s*ERROR\b", line)]
    if errors:
        raise CheckError(f"klayout reported an error: {errors[0].strip()}")
    total = re.search(r"Total no\. of polygons in the design is (\d+)", text)
    if not total or int(total.group(1)) == 0:
        raise CheckError(f"klayout read no polygons of {top_cell} (log {log})")
    if not report.is_file():
        raise CheckError(f"klayout wrote no report {report}")


def commit():
    try:
        result = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                               capture_output=True, text=True).stdout.strip()
    except OSError:
        return "unknown"
    if result.returncode != 0:
        return "unknown"
    return result.stdout.strip() + (" with local changes" if dirty else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", type=pathlib.Path, help="layout to check")
    parser.add_argument("--top", help="top cell")
    parser.add_argument("--out", type=pathlib.Path, help="folder for the deck, report and log")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=5400, help="seconds")
    parser.add_argument("--deck", type=pathlib.Path, help="kit deck (default under $PDK_ROOT)")
    parser.add_argument("--report", type=pathlib.Path, help="judge an existing report, without klayout")
    arguments = parser.parse_args()

    level = arguments.top or "report"
    try:
        if arguments.report:
            rules = parse_report(arguments.report, arguments.top)
        else:
            if not (arguments.gds and arguments.top and arguments.out):
                raise CheckError("--gds, --top and --out are needed")
            if not arguments.gds.is_file():
                raise CheckError(f"GDS {arguments.gds} is missing")
            deck = arguments.deck
            if deck is None:
                if not os.environ.get("PDK_ROOT"):
                    raise CheckError("PDK_ROOT is not set, so the kit's antenna deck cannot be found")
                deck = pathlib.Path(os.environ["PDK_ROOT"]) / KIT_DECK
            if not deck.is_file():
                raise CheckError(f"kit deck {deck} is missing")

            arguments.out.mkdir(parents=True, exist_ok=True)
            strict = arguments.out / "antenna_strict.drc"
            strict.write_text(strict_deck(deck.read_text(), deck.resolve().parent))
            report = arguments.out / "antenna.lyrdb"
            report.unlink(missing_ok=True)

            stamp = datetime.datetime.fromtimestamp(arguments.gds.stat().st_mtime, datetime.timezone.utc)
            print(f"{level}: {arguments.gds} ({arguments.gds.stat().st_size / 1e6:.1f} MB, "
                  f"written {stamp:%Y-%m-%d %H:%M} UTC), repository at {commit()}")
            print(f"deck {strict} from {deck}, {arguments.threads} threads", flush=True)
            start = time.time()
            run_klayout(strict, arguments.gds, arguments.top, report, arguments.out / "klayout.log",
                        arguments.threads, arguments.timeout)
            print(f"klayout took {time.time() - start:.0f} s")
            rules = parse_report(report, arguments.top)
    except CheckError as error:
        print(f"{error}\nANTENNA FAIL {level}: the check could not run to its end")
        return 1

    text, passed = summary(rules, level)
    if arguments.out and not arguments.report:
        (arguments.out / "antenna.txt").write_text(text)
    print(text, end="")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
