#!/usr/bin/env python3
"""Stricter antenna check of a level's GDS, read whole with the metal and gates inside the macros.

Sign-off's antenna check reads the level's own views, where an SRAM or a slice is a LEF abstract, and
the kit's antenna deck counts a gate as protected by any diffusion that joins its net on any layer,
so a driver that only a higher metal reaches also covers the lower metals, which are etched before
it joins them. This check runs the stricter copy of the kit's deck that sign-off's help gives
('signoff help closing', ihp-sg13g2): a layer's metal counts unless a diode joins the net at or
below it, and every gate is held to the ratio without a diode (Ant.b, 200). The copy is made at run
time from the kit's deck, outside the repository.

A gate whose cumulative metal ratio is above 220 (1.1 times the deck's Ant.b, the most that may
stand) fails the check; one above the deck's limit and at most 220 is listed and stands. Every other
marker of the deck (Ant.a, Ant.c, the via ratios Ant.d, diode size and wells) fails at the deck's
own limit. The check fails if the GDS, the kit's deck or KLayout is missing, if KLayout exits
non-zero, if the report lacks a rule of the deck, or if a marker's values can't be read.

    python3 scripts/antenna_strict.py GDS TOPCELL OUTDIR [--threads N] [--timeout S]

It writes OUTDIR/strict.drc, OUTDIR/TOPCELL.lyrdb, OUTDIR/TOPCELL.log and OUTDIR/summary.txt.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

STANDING_FACTOR = 1.1
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_RATIOS = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + [f"Ant.b_{m}" for m in METALS]
         + [f"Ant.e_{m}" for m in METALS] + [f"Ant.d_{v}" for v in VIAS] + [f"Ant.f_{v}" for v in VIAS])

# The three changes of sign-off's help: no gate counts as diode-protected as a whole, and each layer's
# metal counts for nothing where a diode already joins the net at that layer.
EDITS = [
    (re.escape("area(d) > 0.16 ? 1 : 0"), "0"),
    (re.escape("{ var =>"), '{ "d" => diode, var =>'),
    (re.escape("area(#{var})"), "area(d) > 0.16 ? 0 : area(#{var})"),
]


class CheckError(Exception):
    pass


def strict_deck(kit_decks, out):
    source = os.path.join(kit_decks, "antenna.drc")
    if not os.path.isfile(source):
        raise CheckError(f"no kit antenna deck at {source}")
    with open(source) as handle:
        text = handle.read()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, lambda _m: replacement, text)
        if count != 1:
            raise CheckError(f"the kit's deck has {count} places for '{pattern}', expected 1")
    text, count = re.subn(r"^ *script_dir = .*$", f"  script_dir = '{kit_decks}'", text, flags=re.M)
    if count != 1:
        raise CheckError(f"the kit's deck sets script_dir {count} times, expected 1")
    with open(out, "w") as handle:
        handle.write(text)


def limit_of(rule, description):
    """The rule's limit from its description; rules without a figure (the wells) have none."""
    found = re.search(r"[:=]\s*([0-9.]+?)\.?\s*$", description or "")
    if not found:
        if rule.startswith(("Ant.b_", "Ant.d_")):
            raise CheckError(f"no limit in the description of {rule}: '{description}'")
        return None
    return float(found.group(1))


def read_report(path):
    """Rules with their limits, and markers as (rule, cell, polygon, {property: value})."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"report {path} can't be read: {error}")
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None and name.strip("'") in RULES:
            limits[name.strip("'")] = limit_of(name.strip("'"), category.findtext("description"))
    missing = [rule for rule in RULES if rule not in limits]
    if missing:
        raise CheckError(f"report {path} lacks rules {', '.join(missing)}")
    markers = []
    items = root.find("items")
    for item in (items if items is not None else []):
        rule = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or "?"
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            prop = re.match(r"^\[#(\w+)\] float: (\S+)$", text)
            if prop:
                values[prop.group(1)] = float(prop.group(2))
            elif text.startswith(("polygon:", "box:", "edge-pair:", "edge:")):
                polygon = text
            else:
                raise CheckError(f"unread value of a {rule} marker in {cell}: {text}")
        if rule not in limits:
            raise CheckError(f"marker of an unknown rule {rule} in {cell}")
        markers.append((rule, cell, polygon, values))
    return limits, markers


def centre(polygon):
    points = re.findall(r"(-?[0-9.]+),(-?[0-9.]+)", polygon or "")
    if not points:
        return "?"
    xs = [float(x) for x, _ in points]
    ys = [float(y) for _, y in points]
    return f"({(min(xs) + max(xs)) / 2:.1f}, {(min(ys) + max(ys)) / 2:.1f})"


def judge(limits, markers):
    """Per gate (cell and polygon): its worst rule and ratio, and whether it fails."""
    gates = {}
    for rule, cell, polygon, values in markers:
        key = (cell, polygon)
        if rule.startswith("Ant.b_"):
            layer = METALS.index(rule[len("Ant.b_"):])
            names = METAL_RATIOS[:layer + 1]
            standing = limits[rule] * STANDING_FACTOR
        elif rule.startswith("Ant.d_"):
            layer = VIAS.index(rule[len("Ant.d_"):])
            names = VIA_RATIOS[:layer + 1]
            standing = limits[rule]
        else:
            names = None
            standing = limits[rule]
        if names is not None:
            missing = [name for name in names if name not in values]
            if missing:
                raise CheckError(f"a {rule} marker in {cell} lacks {', '.join(missing)}")
            ratio = sum(values[name] for name in names)
            if ratio < limits[rule]:
                raise CheckError(f"a {rule} marker in {cell} sums to {ratio:.2f}, below the rule's {limits[rule]}")
        else:
            ratio = None
        fails = ratio is None or ratio > standing
        gate = gates.setdefault(key, {"cell": cell, "at": centre(polygon), "rules": [], "worst": None,
                                      "worst_rule": rule, "fails": False, "shares": {}})
        gate["rules"].append(rule)
        gate["fails"] = gate["fails"] or fails
        if ratio is not None and (gate["worst"] is None or ratio > gate["worst"]):
            gate["worst"] = ratio
            gate["worst_rule"] = rule
            gate["shares"] = {name: values[name] for name in names if values[name] > 0}
    return list(gates.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("out")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--kit-decks", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                            "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    summary_path = os.path.join(args.out, "summary.txt")
    lines = []
    try:
        if not os.path.isfile(args.gds):
            raise CheckError(f"no GDS at {args.gds}")
        deck = os.path.join(args.out, "strict.drc")
        strict_deck(args.kit_decks, deck)
        report = os.path.join(args.out, f"{args.topcell}.lyrdb")
        log = os.path.join(args.out, f"{args.topcell}.log")
        if os.path.exists(report):
            os.remove(report)
        command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
                   "-rd", f"topcell={args.topcell}", "-rd", f"report={os.path.abspath(report)}",
                   "-rd", f"threads={args.threads}"]
        try:
            with open(log, "w") as handle:
                result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
        except FileNotFoundError:
            raise CheckError("klayout is not on PATH")
        except subprocess.TimeoutExpired:
            raise CheckError(f"klayout took more than {args.timeout} s")
        if result.returncode != 0:
            raise CheckError(f"klayout exited {result.returncode} (log {log})")
        limits, markers = read_report(report)
        gates = judge(limits, markers)
        failing = [gate for gate in gates if gate["fails"]]
        standing = [gate for gate in gates if not gate["fails"]]
        lines.append(f"strict antenna check of {args.gds} (top cell {args.topcell}): {len(markers)} markers, "
                     f"{len(gates)} gate shapes, {len(failing)} above what may stand, {len(standing)} above the "
                     f"deck's limit that stand (Ant.b up to {STANDING_FACTOR:g} times its limit)")
        for gate in sorted(gates, key=lambda g: -(g["worst"] or 1e9)):
            worst = "no ratio" if gate["worst"] is None else f"{gate['worst']:.2f}"
            shares = ", ".join(f"{name} {value:.1f}" for name, value in gate["shares"].items())
            lines.append(f"  {'FAIL' if gate['fails'] else 'stands'}: cell {gate['cell']} at {gate['at']} um, "
                         f"{gate['worst_rule']} {worst} ({shares}); rules {', '.join(gate['rules'])}")
        verdict = "FAIL" if failing else "PASS"
    except CheckError as error:
        lines.append(f"strict antenna check of {args.gds} can't run: {error}")
        verdict = "FAIL"
    lines.append(f"ANTENNA STRICT {verdict}")
    with open(summary_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
