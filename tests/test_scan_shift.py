import os
import pathlib
import re
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
PLACED = ROOT / "build/flow/rld_slice/results/ihp-sg13g2/rld_slice/base/3_place.odb"


def scan(netlist, out):
    return subprocess.run(["python3", "scripts/scan_shift.py", "rld_slice", "--netlist", str(netlist),
                           "--out", str(out), "--seeds", "1", "--threads", "2"],
                          cwd=ROOT, capture_output=True, text=True, timeout=900)


@pytest.fixture(scope="module")
def placed(tmp_path_factory):
    assert PLACED.is_file(), f"{PLACED} is missing: run make slice-place first"
    folder = tmp_path_factory.mktemp("scan")
    netlist = folder / "rld_slice.v"
    subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "1", "scripts/scan_netlist.tcl"], cwd=ROOT,
                   env={**os.environ, "SCAN_DB": str(PLACED), "SCAN_NETLIST": str(netlist)},
                   capture_output=True, check=True, timeout=300)
    return netlist, folder, scan(netlist, folder / "good")


def chain_flop(folder, chain, position):
    listing = (folder / "good/chains.txt").read_text()
    flops = re.search(rf"^chain {chain}: .*\n((?:    .*\n)+)", listing, re.M).group(1).split("\n")
    return flops[position].strip()


def rewire(netlist, flop, pin, net, copy):
    # Change one pin of one instance in a copy of the netlist.
    text = netlist.read_text()
    start = re.search(r"\s\\?" + re.escape(flop) + r"\s+\(", text).end()
    end = text.index(";", start)
    instance = text[start:end]
    changed = re.sub(r"\." + pin + r"\([^)]*\)", f".{pin}({net})", instance)
    assert changed != instance
    copy.write_text(text[:start] + changed + text[end:])
    return copy


def test_placed_slice_shifts_every_chain(placed):
    netlist, folder, result = placed
    assert result.returncode == 0, result.stdout + result.stderr
    for chain in range(4):
        assert re.search(rf"^chain {chain}: length +\d+, clk_core, \d+ bits compared, pass$", result.stdout, re.M)
    assert result.stdout.splitlines()[-1] == "SCAN PASS"


def test_fails_on_a_flop_whose_scan_enable_is_held_low(placed):
    # Bad input: one flop in the middle of chain 2 keeps loading D during the shift.
    netlist, folder, _ = placed
    flop = chain_flop(folder, 2, 400)
    bad = rewire(netlist, flop, "SCE", "1'b0", folder / "scan_enable_low.v")
    result = scan(bad, folder / "scan_enable_low")
    assert result.returncode == 1
    assert re.search(r"^chain 2: length +\d+, clk_core, .* wrong, .*fail$", result.stdout, re.M)
    assert re.search(r"^chain 1: .*, pass$", result.stdout, re.M)
    assert result.stdout.splitlines()[-1] == "SCAN FAIL"


def test_fails_on_a_scan_input_tied_high(placed):
    # Bad input: one flop's scan input is tied high, so chain 1 breaks in front of it.
    netlist, folder, _ = placed
    flop = chain_flop(folder, 1, 100)
    before = chain_flop(folder, 1, 99)
    bad = rewire(netlist, flop, "SCD", "1'b1", folder / "scan_input_tied.v")
    result = scan(bad, folder / "scan_input_tied")
    assert result.returncode == 1
    assert f"chain breaks after {before}" in result.stdout
    assert result.stdout.splitlines()[-1] == "SCAN FAIL"


def test_fails_on_a_missing_final_database(tmp_path):
    # Bad input: the flow has not routed the slice, so its final database does not exist.
    result = subprocess.run(["make", "--no-print-directory", "scan-slice", "SCAN_STAGE=6_final", f"FLOW_BUILD={tmp_path}"],
                            cwd=ROOT, capture_output=True, text=True, timeout=300)
    assert result.returncode != 0
    assert f"{tmp_path}/rld_slice/results/ihp-sg13g2/rld_slice/backend/6_final.odb is missing" in result.stdout
