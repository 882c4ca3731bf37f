import pathlib
import shutil
import subprocess

ROOT = pathlib.Path(__file__).resolve().parent.parent


def run_xcheck(rtl_dir, out_dir):
    return subprocess.run(["scripts/xcheck.sh", "--rtl", str(rtl_dir), "--out", str(out_dir)],
                          cwd=ROOT, capture_output=True, text=True, timeout=900)


def test_rtl_has_no_unknown_control_output():
    result = run_xcheck(ROOT / "rtl", ROOT / "build/xcheck/rtl")
    assert result.returncode == 0, result.stdout + result.stderr


def test_fails_on_valid_register_without_reset(tmp_path):
    # Bad input: the east valid register loses its reset and loads only on a beat,
    # so it stays unknown after reset and the check must fail.
    rtl = tmp_path / "rtl"
    shutil.copytree(ROOT / "rtl", rtl)
    east = rtl / "rld_top_east_register.sv"
    text = east.read_text()
    text = text.replace("            tx_valid <= 1'b0;\n", "")
    text = text.replace("            tx_valid <= in_valid;\n", "            if (in_valid) tx_valid <= in_valid;\n")
    east.write_text(text)
    result = run_xcheck(rtl, tmp_path / "out")
    assert result.returncode != 0
    assert "XCHECK unknown tx0_valid" in result.stdout
