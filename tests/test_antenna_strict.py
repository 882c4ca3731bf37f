import os
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import antenna_strict  # noqa: E402

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# Lines of the kit's deck that the strict copy changes
DECK = """\
def get_drc_values(logger)
  script_dir = File.expand_path(File.dirname(__FILE__))
end
  antenna_ratios[ratio_name] = evaluate_nets(
    gate,
    { var => eval(layer.to_s) },
    "put('#{ratio_name}', area(#{var}) / area)"
  )
diode_presence = evaluate_nets(gate, { 'd' => diode }, "put('has_diode', area(d) > 0.16 ? 1 : 0)")
"""


# SYNTHETIC REPORTS
def category(name, description):
    return f"<category><name>{name}</name><description>{description}</description><categories/></category>"


def report_text(markers=(), top="rld_top"):
    categories = [category("Ant.a", "7.1 Ant.a: Max. ratio of GatPoly: 200.0"),
                  category("Ant.c", "7.1 Ant.c: Max. ratio of Cont area: 20.0")]
    categories += [category(f"Ant.b_{name}", f"7.1 Ant.b_{name}: cumulative {name} (without protection diode) = 200.0.")
                   for name in METALS]
    categories += [category(f"Ant.d_{name}", f"7.1 Ant.d_{name}: cumulative {name} (without protection diode) = 20.0.")
                   for name in VIAS]
    categories += [category("Ant.g", "7.1 Ant.g: Minimum Size of protection diode: 0.16"),
                   category("Ant.h", "7.1. Ant.h: dantenna in NWell not allowed."),
                   category("Ant.i", "7.1. Ant.i: dpantenna in PWell not allowed.")]
    items = []
    for rule, values in markers:
        body = "".join(f"<value>{value}</value>" for value in values)
        items.append(f"<item><tags/><category>'{rule}'</category><cell>{top}</cell><visited>false</visited>"
                     f"<multiplicity>1</multiplicity><values>{body}</values></item>")
    return (f"<?xml version=\"1.0\" encoding=\"utf-8\"?>\n<report-database><description>DRC</description>"
            f"<top-cell>{top}</top-cell><tags/><categories>{''.join(categories)}</categories>"
            f"<cells><cell><name>{top}</name><variant/><references/></cell></cells>"
            f"<items>{''.join(items)}</items></report-database>\n")


def gate_marker(rule, key, ratio, x=100.0, y=200.0):
    return (rule, [f"polygon: ({x},{y};{x},{y + 0.2};{x + 0.5},{y + 0.2};{x + 0.5},{y})",
                   "[#m1_ratio] float: 1.5", "[#has_diode] float: 0", f"[#{key}] float: {ratio}"])


def judge(tmp_path, text):
    path = tmp_path / "antenna.lyrdb"
    path.write_text(text)
    return subprocess.run([sys.executable, "scripts/antenna_strict.py", "--report", str(path), "--top", "rld_top"],
                          cwd=ROOT, capture_output=True, text=True, timeout=60)


# VERDICT
def test_clean_report_passes(tmp_path):
    result = judge(tmp_path, report_text())
    assert result.returncode == 0, result.stdout
    assert "no marker" in result.stdout
    assert "ANTENNA PASS rld_top: 0 markers" in result.stdout


def test_ratio_under_220_stands(tmp_path):
    result = judge(tmp_path, report_text([gate_marker("Ant.b_Metal4", "sum_m1_m4", 210.5),
                                          gate_marker("Ant.b_Metal5", "sum_m1_m5", 210.5)]))
    assert result.returncode == 0, result.stdout
    assert "standing 210.50 at 100.25, 200.10 in rld_top (Ant.b_Metal4, Ant.b_Metal5)" in result.stdout
    assert "ANTENNA PASS rld_top: 2 markers, 2 standing" in result.stdout


def test_ratio_of_230_fails(tmp_path):
    result = judge(tmp_path, report_text([gate_marker("Ant.b_Metal3", "sum_m1_m3", 204.0, y=50.0),
                                          gate_marker("Ant.b_TopMetal1", "sum_m1_tm1", 230.0)]))
    assert result.returncode == 1, result.stdout
    assert "fail 230.00 at 100.25, 200.10 in rld_top (Ant.b_TopMetal1): above 220" in result.stdout
    assert "ANTENNA FAIL rld_top: 1 of 2 markers fail" in result.stdout


def test_via_ratio_over_its_allowance_fails(tmp_path):
    result = judge(tmp_path, report_text([gate_marker("Ant.d_Via2", "sum_v1_v2", 23.0)]))
    assert result.returncode == 1, result.stdout
    assert "above 22" in result.stdout


def test_marker_without_ratio_fails(tmp_path):
    result = judge(tmp_path, report_text([("Ant.h", ["polygon: (0,0;0,1;1,1;1,0)"])]))
    assert result.returncode == 1, result.stdout
    assert "no ratio reported" in result.stdout


@pytest.mark.parametrize("damage, message", [
    (lambda text: text[: len(text) // 2], "cannot be read"),
    (lambda text: text.replace("<name>Ant.b_Metal5</name>", "<name>Ant.b_Metal5x</name>"), "lacks the rules"),
    (lambda text: text.replace("[#sum_m1_m4] float: 210", "[#sum_m1_m4] text: 210"), "unparsed value"),
    (lambda text: text.replace("[#sum_m1_m4]", "[#sum_m1_m5]"), "without its ratio sum_m1_m4"),
    (lambda text: text.replace("<top-cell>rld_top</top-cell>", "<top-cell>rld_slice</top-cell>"), "top cell"),
])
def test_malformed_report_fails(tmp_path, damage, message):
    text = report_text([gate_marker("Ant.b_Metal4", "sum_m1_m4", 210)])
    result = judge(tmp_path, damage(text))
    assert result.returncode == 1, result.stdout
    assert message in result.stdout
    assert "ANTENNA FAIL rld_top: the check could not run to its end" in result.stdout


# STRICT DECK
def test_deck_substitutions():
    strict = antenna_strict.strict_deck(DECK, "/kit/rule_decks")
    assert "script_dir = '/kit/rule_decks'" in strict
    assert '{ "d" => diode, var => eval(layer.to_s) }' in strict
    assert "area(d) > 0.16 ? 0 : area(#{var}) / area" in strict
    assert "put('has_diode', 0)" in strict


@pytest.mark.parametrize("line", ["{ var => eval(layer.to_s) },", "area(d) > 0.16 ? 1 : 0", "script_dir = "])
def test_deck_with_a_pattern_missing_fails(line):
    deck = DECK.replace(line, "changed")
    with pytest.raises(antenna_strict.CheckError, match="matched 0 lines"):
        antenna_strict.strict_deck(deck, "/kit/rule_decks")


def test_kit_deck_takes_every_substitution():
    assert os.environ.get("PDK_ROOT"), "PDK_ROOT is not set"
    deck = pathlib.Path(os.environ["PDK_ROOT"]) / antenna_strict.KIT_DECK
    strict = antenna_strict.strict_deck(deck.read_text(), deck.parent)
    assert "put('has_diode', 0)" in strict


# RUN FAILURES
def run_with_klayout(tmp_path, body, gds=True, timeout=60):
    tools = tmp_path / "bin"
    tools.mkdir()
    stand_in = tools / "klayout"
    stand_in.write_text("#!/bin/sh\n" + body + "\n")
    stand_in.chmod(0o755)
    deck = tmp_path / "antenna.drc"
    deck.write_text(DECK)
    layout = tmp_path / "top.gds"
    if gds:
        layout.write_bytes(b"\0")
    environment = {**os.environ, "PATH": f"{tools}:{os.environ['PATH']}"}
    return subprocess.run([sys.executable, "scripts/antenna_strict.py", "--gds", str(layout), "--top", "rld_top",
                           "--deck", str(deck), "--out", str(tmp_path / "out"), "--timeout", "2"],
                          cwd=ROOT, env=environment, capture_output=True, text=True, timeout=timeout)


def test_missing_gds_fails(tmp_path):
    result = run_with_klayout(tmp_path, "exit 0", gds=False)
    assert result.returncode == 1
    assert "is missing" in result.stdout


def test_klayout_error_fails(tmp_path):
    result = run_with_klayout(tmp_path, "echo 'ERROR: cell rld_top not found'; exit 1")
    assert result.returncode == 1
    assert "klayout exited with 1" in result.stdout


def test_klayout_time_out_fails(tmp_path):
    result = run_with_klayout(tmp_path, "sleep 30")
    assert result.returncode == 1
    assert "timed out after 2 s" in result.stdout


def test_klayout_error_with_exit_code_0_fails(tmp_path):
    # klayout exits 0 when the report cannot be saved
    result = run_with_klayout(tmp_path, "echo 'ERROR: RuntimeError: Unable to open file: antenna.lyrdb'; exit 0")
    assert result.returncode == 1
    assert "klayout reported an error: ERROR: RuntimeError" in result.stdout
