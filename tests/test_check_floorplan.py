import pathlib
import subprocess

ROOT = pathlib.Path(__file__).resolve().parent.parent
PLACED = ROOT / "build/flow/rld_slice/results/ihp-sg13g2/rld_slice/base/3_place.odb"
CONFIG = ROOT / "flow/rld_slice/config.mk"


def check(config):
    assert PLACED.is_file(), f"{PLACED} is missing: run make slice-place first"
    return subprocess.run(["openroad", "-python", "-no_splash", "-exit", "scripts/check_floorplan.py",
                           "rld_slice", str(PLACED), str(config)],
                          cwd=ROOT, capture_output=True, text=True, timeout=600)


def test_placed_slice_meets_its_floorplan():
    result = check(CONFIG)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "FLOORPLAN PASS" in result.stdout


def test_fails_on_signals_above_metal5(tmp_path):
    # Bad input: the slice may route up to TopMetal1, where its supply pins and the top's grid are.
    config = tmp_path / "config.mk"
    config.write_text(CONFIG.read_text().replace("MAX_ROUTING_LAYER = Metal5", "MAX_ROUTING_LAYER = TopMetal1"))
    result = check(config)
    assert result.returncode == 1
    assert "layers: routing layers Metal2..TopMetal1, not Metal2..Metal5" in result.stdout
    assert "FLOORPLAN FAIL" in result.stdout


def test_fails_on_a_chain_domain_that_does_not_exist(tmp_path):
    # Bad input: a chain named for a clock that reaches no flop leaves every flop out of the chains.
    config = tmp_path / "config.mk"
    config.write_text(CONFIG.read_text().replace("SCAN_CHAINS = clk_core:0,1,2,3", "SCAN_CHAINS = pclk:0,1,2,3"))
    result = check(config)
    assert result.returncode == 1
    assert "on pclk holds" in result.stdout
