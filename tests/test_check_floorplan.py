import os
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


def test_fails_on_a_missing_database(tmp_path):
    # Bad input: the routed database has not been written yet.
    result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", "scripts/check_floorplan.py",
                             "rld_slice", str(tmp_path / "6_final.odb"), str(CONFIG)],
                            cwd=ROOT, capture_output=True, text=True, timeout=600)
    assert result.returncode == 1
    assert "6_final.odb is missing" in result.stdout
    assert "FLOORPLAN FAIL" in result.stdout


# SMALL TOP
# Four 600 x 400 um slices in the corners of a 1260 x 840 um die, with a channel of 16.48 um between the
# north and south ones and of 39.84 um between the west and east ones, and no top cell anywhere.
SLICE_LEF = """VERSION 5.8 ;
MACRO rld_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 600 BY 400 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 599 200 600 200.5 ;
    END
  END clk_core
END rld_slice
END LIBRARY
"""

TOP_NETLIST = "module rld_top (clk_core);\n input clk_core;\n" + "".join(
    f" rld_slice u_slice{index} (.clk_core(clk_core));\n" for index in range(4)) + "endmodule\n"


def test_fails_on_a_wide_channel_without_top_logic(tmp_path):
    lef = pathlib.Path(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef")
    (tmp_path / "rld_slice.lef").write_text(SLICE_LEF)
    (tmp_path / "rld_top.v").write_text(TOP_NETLIST)
    script = [f"read_lef {lef}/sg13g2_tech.lef", f"read_lef {lef}/sg13g2_stdcell.lef", "read_lef rld_slice.lef",
              "read_verilog rld_top.v", "link_design rld_top",
              "initialize_floorplan -die_area {0 0 1260 840} -core_area {10.08 11.34 1249.92 828.66} -site CoreSite"]
    for name, orient, x, y in (("u_slice0", "R0", 10.08, 427.82), ("u_slice1", "MX", 10.08, 11.34),
                               ("u_slice2", "MY", 649.92, 427.82), ("u_slice3", "R180", 649.92, 11.34)):
        script.append(f"place_inst -name {name} -orient {orient} -location {{{x} {y}}} -status FIRM")
    script.append("write_db rld_top.odb")
    (tmp_path / "top.tcl").write_text("\n".join(script) + "\n")
    subprocess.run(["openroad", "-no_splash", "-exit", "top.tcl"], cwd=tmp_path, capture_output=True, check=True,
                   timeout=120)
    result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", "scripts/check_floorplan.py", "rld_top",
                             str(tmp_path / "rld_top.odb"), str(ROOT / "flow/rld_top/config.mk")],
                            cwd=ROOT, capture_output=True, text=True, timeout=600)
    assert result.returncode == 1
    assert "outline: die 1260.00 x 840.00 um, width 1.50000 times the height" in result.stdout
    assert "channels: u_slice0 to u_slice2 is 39.84 um wide and holds no top logic" in result.stdout
    assert "channels: u_slice1 to u_slice3 is 39.84 um wide and holds no top logic" in result.stdout
    assert "channels: u_slice1 to u_slice0 is" not in result.stdout
    assert "FLOORPLAN FAIL" in result.stdout
