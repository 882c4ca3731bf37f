import pathlib
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow/scripts/eco_frozen.py"

# A change list as the layout ECO writes it (flow/scripts/eco_slice.tcl): counts, then one line per
# cell or net. One new flop, two removed logic cells, one removed filler, one cell resized and moved.
CHANGES = r"""cells added 3
cells removed 3
cells resized 1
cells moved 1
nets rerouted 2
nets removed 1
added eco_cell_1 sg13g2_nand2_1
added eco_fanout7 sg13g2_buf_2
added u_sequencer.entry_cut\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1
removed u_descriptors/_2280_ sg13g2_nand3_1
removed _3000_ sg13g2_inv_1
removed FILLER_12_40 sg13g2_fill_2
resized descriptor_row\[1\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
moved descriptor_row\[1\]$_DFFE_PN0P_
rerouted _0001_
rerouted net12
"""

TOML = """[frozen]
except = [
    # BEGIN CELLS FROM THE CHANGE LIST (flow/scripts/eco_frozen.py)
    # END CELLS FROM THE CHANGE LIST
]
reason = "test"
"""


def run(tmp_path, changes, toml, *extra):
    (tmp_path / "changes.rpt").write_text(changes)
    (tmp_path / "eco.toml").write_text(toml)
    return subprocess.run(["python3", str(SCRIPT), str(tmp_path / "changes.rpt"), str(tmp_path / "eco.toml"), *extra],
                          capture_output=True, text=True, timeout=60)


def test_write_lists_flops_removed_logic_and_moved_cells(tmp_path):
    result = run(tmp_path, CHANGES, TOML, "--write")
    assert result.returncode == 0, result.stderr
    text = (tmp_path / "eco.toml").read_text()
    names = [line.strip().rstrip(",") for line in text.splitlines() if line.strip().startswith("'")]
    # Literal strings, so that the escaped brackets stay as the database has them.
    assert names == ["'u_sequencer.entry_cut\\[0\\]$_DFF_PN0_'", "'_3000_'", "'u_descriptors/_2280_'",
                     "'descriptor_row\\[1\\]$_DFFE_PN0P_'"]
    assert "FILLER_12_40" not in text and "eco_cell_1" not in text
    # The written block then checks equal.
    again = subprocess.run(["python3", str(SCRIPT), str(tmp_path / "changes.rpt"), str(tmp_path / "eco.toml")],
                           capture_output=True, text=True, timeout=60)
    assert again.returncode == 0, again.stderr


def test_check_fails_when_the_list_differs(tmp_path):
    result = run(tmp_path, CHANGES, TOML)
    assert result.returncode != 0
    assert "differ" in result.stderr


@pytest.mark.parametrize("changes, message", [
    (CHANGES.replace("cells moved 1", "cells moved 2"), "moved"),
    (CHANGES + "swapped _3001_\n", "not understood"),
    (CHANGES.replace("nets rerouted 2\n", ""), "no count"),
], ids=["count disagrees with the lines", "unread line", "missing count"])
def test_bad_change_list_fails(tmp_path, changes, message):
    result = run(tmp_path, changes, TOML, "--write")
    assert result.returncode != 0
    assert message in result.stderr


def test_missing_markers_fail(tmp_path):
    result = run(tmp_path, CHANGES, "[frozen]\nexcept = []\n", "--write")
    assert result.returncode != 0
    assert "markers" in result.stderr
