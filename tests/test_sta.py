import json
import os
import pathlib
import re
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent

# SMALL TWO-LEVEL DESIGN
# Written by the tests: rld_top with a feed register, a reset register and an output register for each
# of four rld_slice instances, and a slice with a port buffer, pin registers and a one-buffer tree.
# Every net gets a parasitic star of 2 fF a pin and 10 ohm a branch.
SLICE_PORTS = {"clk_core": "I", "rst_n": "I", "rx_valid": "I", "rel_valid": "O"}


def slice_netlist(flops, registered=True):
    # Unregistered, the receive input passes through the slice to its release output, and the flops
    # shift the reset instead.
    released = "stage_last" if registered else "rx_in"
    cells = ["sg13g2_buf_8 clkbuf_0 (.A(clk_core), .X(clknet));",
             "sg13g2_buf_1 input1 (.A(rx_valid), .X(rx_in));",
             f"sg13g2_buf_1 output1 (.A({released}), .X(rel_valid));"]
    nets = {"clk_core": ["P clk_core I", "I clkbuf_0:A I"], "clknet": ["I clkbuf_0:X O"],
            "rx_valid": ["P rx_valid I", "I input1:A I"], "rx_in": ["I input1:X O"],
            "rst_n": ["P rst_n I"], "rel_valid": ["I output1:X O", "P rel_valid O"]}
    previous = "rx_in" if registered else "rst_n"
    for index in range(flops):
        name = f"stage{index}"
        output = "stage_last" if index == flops - 1 else name
        cells.append(f"sg13g2_dfrbpq_1 {name}_reg (.CLK(clknet), .D({previous}), .RESET_B(rst_n), .Q({output}));")
        nets["clknet"].append(f"I {name}_reg:CLK I")
        nets["rst_n"].append(f"I {name}_reg:RESET_B I")
        nets[previous].append(f"I {name}_reg:D I")
        nets[output] = [f"I {name}_reg:Q O"]
        previous = output
    nets[released].append("I output1:A I")
    wires = sorted(set(nets) - set(SLICE_PORTS))
    text = ["module rld_slice (clk_core, rst_n, rx_valid, rel_valid);",
            *(f" {'input' if way == 'I' else 'output'} {port};" for port, way in SLICE_PORTS.items()),
            *(f" wire {wire};" for wire in wires), *(" " + cell for cell in cells), "endmodule", ""]
    return "\n".join(text), nets


def top_netlist(registered=True):
    cells = ["sg13g2_buf_8 clkbuf_top (.A(clk_core), .X(clk_top));",
             "sg13g2_dfrbpq_1 reset_reg (.CLK(clk_top), .D(core_rst_n), .RESET_B(1'b1), .Q(rst_q));"]
    nets = {"clk_core": ["P clk_core I", "I clkbuf_top:A I"], "clk_top": ["I clkbuf_top:X O", "I reset_reg:CLK I"],
            "core_rst_n": ["P core_rst_n I", "I reset_reg:D I"], "rst_q": ["I reset_reg:Q O"],
            "din": ["P din I"]}
    for index in range(4):
        cells.append(f"rld_slice u_slice{index} (.clk_core(clk_top), .rst_n(rst_q), .rx_valid(feed{index}), "
                     f".rel_valid(rel{index}));")
        nets["clk_top"].append(f"I u_slice{index}:clk_core I")
        nets["rst_q"].append(f"I u_slice{index}:rst_n I")

        # Unregistered, buffers stand in for the feed and output registers.
        if registered:
            cells += [f"sg13g2_dfrbpq_1 feed{index}_reg (.CLK(clk_top), .D(din), .RESET_B(1'b1), .Q(feed{index}));",
                      f"sg13g2_dfrbpq_1 out{index}_reg (.CLK(clk_top), .D(rel{index}), .RESET_B(1'b1), "
                      f".Q(dout[{index}]));"]
            nets["clk_top"] += [f"I feed{index}_reg:CLK I", f"I out{index}_reg:CLK I"]
            feed, out = (f"feed{index}_reg:D", f"feed{index}_reg:Q"), (f"out{index}_reg:D", f"out{index}_reg:Q")
        else:
            cells += [f"sg13g2_buf_1 feed{index}_buf (.A(din), .X(feed{index}));",
                      f"sg13g2_buf_1 out{index}_buf (.A(rel{index}), .X(dout[{index}]));"]
            feed, out = (f"feed{index}_buf:A", f"feed{index}_buf:X"), (f"out{index}_buf:A", f"out{index}_buf:X")
        nets["din"].append(f"I {feed[0]} I")
        nets[f"feed{index}"] = [f"I {feed[1]} O", f"I u_slice{index}:rx_valid I"]
        nets[f"rel{index}"] = [f"I u_slice{index}:rel_valid O", f"I {out[0]} I"]
        nets[f"dout[{index}]"] = [f"I {out[1]} O", f"P dout[{index}] O"]
    wires = sorted(name for name in nets if name not in ("clk_core", "core_rst_n", "din") and not name.startswith("dout"))
    text = ["module rld_top (clk_core, core_rst_n, din, dout);", " input clk_core;", " input core_rst_n;",
            " input din;", " output [3:0] dout;", *(f" wire {wire};" for wire in wires),
            *(" " + cell for cell in cells), "endmodule", ""]
    return "\n".join(text), nets


def spef(design, ports, nets, skip=()):
    lines = [f'*SPEF "IEEE 1481-1998"', f'*DESIGN "{design}"', '*DATE "0"', '*VENDOR "test"', '*PROGRAM "test"',
             '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :",
             "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
    lines += [f"{port} {way}" for port, way in ports] + [""]
    for net, pins in nets.items():
        if net in skip:
            continue
        nodes = [pin.split()[1] for pin in pins]
        lines += [f"*D_NET {net} {0.002 * len(nodes):.3f}", "*CONN", *(f"*{pin}" for pin in pins), "*CAP"]
        lines += [f"{number} {node} 0.002" for number, node in enumerate(nodes, 1)]
        lines += ["*RES"] + [f"{number} {nodes[0]} {node} 0.01" for number, node in enumerate(nodes[1:], 1)]
        lines += ["*END", ""]
    return "\n".join(lines)


def level(folder, name, netlist, parasitics):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / f"{name}.v").write_text(netlist)
    (folder / f"{name}.spef").write_text(parasitics)
    inputs = {"level": name, "source": "test design", "netlist": str(folder / f"{name}.v"),
              "spef": {corner: str(folder / f"{name}.spef") for corner in ("slow", "fast")},
              "estimate": False, "tree": True}
    (folder / "inputs.json").write_text(json.dumps(inputs))
    return folder


SLICE_SDC = """create_clock -name clk_core -period 8.68 [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_input_delay -clock clk_core -max 4.6 [get_ports {rx_valid rst_n}]
set_input_delay -clock clk_core -min 0.0 [get_ports {rx_valid rst_n}]
set_output_delay -clock clk_core -max 5.6 [get_ports rel_valid]
set_output_delay -clock clk_core -min 0.0 [get_ports rel_valid]
"""

TOP_SDC = """create_clock -name clk_core -period 8.68 [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_input_delay -clock clk_core 1.0 [get_ports {din core_rst_n}]
set_output_delay -clock clk_core 1.0 [get_ports dout*]
"""


@pytest.fixture
def design(tmp_path):
    def build(flops=2, skip=(), top_sdc=TOP_SDC, slice_sdc=SLICE_SDC, slice_registered=True, top_registered=True):
        slice_text, slice_nets = slice_netlist(flops, slice_registered)
        top_text, top_nets = top_netlist(top_registered)
        top_ports = [("clk_core", "I"), ("core_rst_n", "I"), ("din", "I")] + [(f"dout[{i}]", "O") for i in range(4)]
        slice_folder = level(tmp_path / "slice", "rld_slice", slice_text,
                             spef("rld_slice", SLICE_PORTS.items(), slice_nets, skip))
        top_folder = level(tmp_path / "top", "rld_top", top_text, spef("rld_top", top_ports, top_nets, skip))
        (tmp_path / "top.sdc").write_text(top_sdc)
        (tmp_path / "slice.sdc").write_text(slice_sdc)
        return ["--top-inputs", str(top_folder), "--slice-inputs", str(slice_folder), "--modes", "func",
                "--threads", "2", "--sdc", f"func={tmp_path / 'top.sdc'}"], tmp_path
    return build


def run(script, arguments, out, *extra):
    return subprocess.run(["python3", f"scripts/{script}", *arguments, "--out", str(out), *extra],
                          cwd=ROOT, capture_output=True, text=True, timeout=600)


# ROUTED AND SIGN-OFF INPUTS
# The slice as the flow's final stage leaves it (a database, written here from the netlist, and one
# SPEF a corner), or as a sign-off run leaves it (its final netlist and one SPEF a corner).
def final_stage(folder, netlist, parasitics):
    results = folder / "flow/rld_slice/results/ihp-sg13g2/rld_slice/backend"
    results.mkdir(parents=True)
    (folder / "slice.v").write_text(netlist)
    platform = pathlib.Path(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef")
    script = folder / "write_db.tcl"
    script.write_text(f"read_lef {platform}/sg13g2_tech.lef\nread_lef {platform}/sg13g2_stdcell.lef\n"
                      f"read_verilog {folder}/slice.v\nlink_design rld_slice\nwrite_db {results}/6_final.odb\n")
    subprocess.run(["openroad", "-no_splash", "-exit", str(script)], capture_output=True, check=True, timeout=120)
    for corner in ("slow", "fast"):
        (results / f"6_final_{corner}.spef").write_text(parasitics)
    return results


def signoff_run(folder, level, netlist, parasitics):
    run = folder / "signoff/run"
    (run / "layout").mkdir(parents=True)
    (run / "parasitics").mkdir()
    (run / "report.json").write_text(json.dumps({"top": level, "verdict": "PASS"}))
    (run / "layout/final.v").write_text(netlist)
    for corner in ("slow_1p08V_125C", "fast_1p32V_m40C"):
        (run / f"parasitics/{corner}.spef").write_text(parasitics)
    return run


def slice_as(stage, arguments, folder):
    # The slice read from a stage in place of the test's own inputs.
    index = arguments.index("--slice-inputs")
    return arguments[:index] + ["--slice", stage] + arguments[index + 2:] + \
        ["--flow", str(folder / "flow"), "--work", str(folder / "work"), "--signoff-runs", str(folder / "signoff")]


def test_flat_timing_reads_the_final_stage(design):
    arguments, folder = design()
    netlist, nets = slice_netlist(2)
    final_stage(folder, netlist, spef("rld_slice", SLICE_PORTS.items(), nets))
    result = run("flat_timing.py", slice_as("6_final", arguments, folder), folder / "flat")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "backend/6_final.odb (extracted in its final report)" in result.stdout
    assert result.stdout.splitlines()[-1] == "FLAT PASS"


def test_final_stage_fails_without_a_corner_file(design):
    # Bad input: the final report has not written the fast corner's file.
    arguments, folder = design()
    netlist, nets = slice_netlist(2)
    results = final_stage(folder, netlist, spef("rld_slice", SLICE_PORTS.items(), nets))
    (results / "6_final_fast.spef").unlink()
    result = run("flat_timing.py", slice_as("6_final", arguments, folder), folder / "flat")
    assert result.returncode == 1
    assert "6_final_fast.spef is missing" in result.stdout
    assert result.stdout.splitlines()[-1] == "FLAT FAIL"


def test_final_stage_fails_on_parasitics_older_than_the_database(design):
    # Bad input: the slow corner's file is left from an earlier run of the stage.
    arguments, folder = design()
    netlist, nets = slice_netlist(2)
    results = final_stage(folder, netlist, spef("rld_slice", SLICE_PORTS.items(), nets))
    earlier = (results / "6_final.odb").stat().st_mtime - 600
    os.utime(results / "6_final_slow.spef", (earlier, earlier))
    result = run("flat_timing.py", slice_as("6_final", arguments, folder), folder / "flat")
    assert result.returncode == 1
    assert "6_final_slow.spef is older than" in result.stdout
    assert result.stdout.splitlines()[-1] == "FLAT FAIL"


def test_stage_of_an_unknown_variant_fails(design):
    # Bad input: a variant that the flow does not have.
    arguments, folder = design()
    result = run("flat_timing.py", slice_as("trial/6_final", arguments, folder), folder / "flat")
    assert result.returncode == 1
    assert "the flow has no variant trial" in result.stdout


def test_flat_timing_reads_a_signoff_run(design):
    arguments, folder = design()
    netlist, nets = slice_netlist(2)
    signoff_run(folder, "rld_slice", netlist, spef("rld_slice", SLICE_PORTS.items(), nets))
    result = run("flat_timing.py", slice_as("signoff/run", arguments, folder), folder / "flat")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "signoff/run (extracted)" in result.stdout
    assert result.stdout.splitlines()[-1] == "FLAT PASS"


def test_signoff_run_of_the_other_level_fails(design):
    # Bad input: the run named for the slice is a run of the top.
    arguments, folder = design()
    netlist, nets = slice_netlist(2)
    signoff_run(folder, "rld_top", netlist, spef("rld_slice", SLICE_PORTS.items(), nets))
    result = run("flat_timing.py", slice_as("signoff/run", arguments, folder), folder / "flat")
    assert result.returncode == 1
    assert "is a sign-off run of rld_top, not of rld_slice" in result.stdout
    assert result.stdout.splitlines()[-1] == "FLAT FAIL"


# FLAT TIMING
def test_flat_timing_passes_on_a_clean_design(design):
    arguments, folder = design()
    result = run("flat_timing.py", arguments, folder / "flat")
    assert result.returncode == 0, result.stdout + result.stderr
    assert re.search(r"^func +slow +\+\d", result.stdout, re.M)
    assert result.stdout.splitlines()[-1] == "FLAT PASS"


def test_flat_timing_fails_on_a_missing_spef(design):
    # Bad input: the slice's parasitics are gone.
    arguments, folder = design()
    (folder / "slice/rld_slice.spef").unlink()
    result = run("flat_timing.py", arguments, folder / "flat")
    assert result.returncode == 1
    assert "rld_slice.spef is missing" in result.stdout
    assert result.stdout.splitlines()[-1] == "FLAT FAIL"


def test_flat_timing_fails_on_a_net_without_parasitics(design):
    # Bad input: the SPEF leaves out one loaded net in every slice.
    arguments, folder = design(skip=("rx_in",))
    result = run("flat_timing.py", arguments, folder / "flat")
    assert result.returncode == 1
    assert "loaded nets have no parasitics" in result.stdout
    assert result.stdout.splitlines()[-1] == "FLAT FAIL"


def test_flat_timing_fails_on_an_unconstrained_path(design):
    # Bad input: the outputs lose their output delay.
    arguments, folder = design(top_sdc=TOP_SDC.replace("set_output_delay -clock clk_core 1.0 [get_ports dout*]\n", ""))
    result = run("flat_timing.py", arguments, folder / "flat")
    assert result.returncode == 1
    assert "the constraints leave paths untimed" in result.stdout
    assert result.stdout.splitlines()[-1] == "FLAT FAIL"


def test_flat_timing_fails_when_the_timer_stops(design):
    # Bad input: a slice netlist cut off in the middle, so the session ends on an error.
    arguments, folder = design()
    netlist = folder / "slice/rld_slice.v"
    netlist.write_text(netlist.read_text()[:300])
    result = run("flat_timing.py", arguments, folder / "flat")
    assert result.returncode == 1
    assert "Error" in result.stdout
    assert result.stdout.splitlines()[-1] == "FLAT FAIL"


# SLICE BUDGETS
def test_slice_budgets_pass_on_a_clean_design(design):
    arguments, folder = design()
    result = run("slice_budgets.py", arguments, folder / "budgets", "--slice-sdc", f"func={folder / 'slice.sdc'}")
    assert result.returncode == 0, result.stdout + result.stderr
    for instance in range(4):
        assert f"u_slice{instance}  +" in result.stdout
    assert result.stdout.splitlines()[-1] == "BUDGETS PASS"


def test_slice_budgets_fail_on_a_budget_tighter_than_the_arrival(design):
    # Bad input: the slice allows its receive input 0.1 ns after its mean clock arrival, less than the
    # feed register's clock to output.
    arguments, folder = design(slice_sdc=SLICE_SDC.replace("-max 4.6", "-max 0.1"))
    result = run("slice_budgets.py", arguments, folder / "budgets", "--slice-sdc", f"func={folder / 'slice.sdc'}")
    assert result.returncode == 1
    for instance in range(4):
        assert f"fail: u_slice{instance}/rx_valid: setup margin -" in result.stdout
    assert result.stdout.splitlines()[-1] == "BUDGETS FAIL"


# CLOCK FIGURES
def test_clock_report_measures_a_built_tree(design):
    arguments, folder = design()
    result = run("clock_report.py", arguments, folder / "clocks", "--levels", "rld_slice",
                 "--slice-sdc", f"func={folder / 'slice.sdc'}")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "clk_core  registers" in result.stdout
    assert result.stdout.splitlines()[-1] == "CLOCKS PASS"


def test_clock_report_fails_without_a_tree(design):
    # Bad input: 80 registers hang on one clock net, as in a placed database.
    arguments, folder = design(flops=80)
    result = run("clock_report.py", arguments, folder / "clocks", "--levels", "rld_slice",
                 "--slice-sdc", f"func={folder / 'slice.sdc'}")
    assert result.returncode == 1
    assert "no clock tree: one clock net drives 80 register clock pins" in result.stdout
    assert result.stdout.splitlines()[-1] == "CLOCKS FAIL"


def test_clock_report_reads_both_levels_flat(design):
    arguments, folder = design()
    result = run("clock_report.py", arguments, folder / "clocks", "--levels", "flat")
    assert result.returncode == 0, result.stdout + result.stderr
    for instance in range(4):
        assert re.search(rf"^flat +slow +clk_core +u_slice{instance} registers +2 ", result.stdout, re.M)
        assert f"clk_core: u_slice{instance} registers lead the top's registers' mean by" in result.stdout
    assert result.stdout.splitlines()[-1] == "CLOCKS PASS"


def test_flat_clock_report_gives_both_sides_of_the_slice_pins(design):
    arguments, folder = design(flops=3)
    result = run("clock_report.py", arguments, folder / "clocks", "--levels", "flat")
    assert result.returncode == 0, result.stdout + result.stderr
    for instance in range(4):
        # stage0 takes rx_valid and stage2 drives rel_valid. The feed and output registers face them.
        assert re.search(rf"^flat +slow +clk_core +u_slice{instance} port registers +2 ", result.stdout, re.M)
        assert re.search(rf"^flat +slow +clk_core +u_slice{instance} top port registers +2 ", result.stdout, re.M)
        assert re.search(rf"clk_core: u_slice{instance} port registers lead the top registers at its 2 data and "
                         rf"control pins by -?\d+\.\d+ ns", result.stdout)
    assert result.stdout.splitlines()[-1] == "CLOCKS PASS"


def test_flat_clock_report_fails_without_slice_port_registers(design):
    # Bad input: every slice passes rx_valid straight to rel_valid, so no register inside faces a pin.
    arguments, folder = design(slice_registered=False)
    result = run("clock_report.py", arguments, folder / "clocks", "--levels", "flat")
    assert result.returncode == 1
    assert "u_slice0: no port register found inside from its 2 data and control pins" in result.stdout
    assert result.stdout.splitlines()[-1] == "CLOCKS FAIL"


def test_flat_clock_report_fails_without_top_registers_at_the_slice_pins(design):
    # Bad input: the top buffers din into every slice and its release output onto dout.
    arguments, folder = design(top_registered=False)
    result = run("clock_report.py", arguments, folder / "clocks", "--levels", "flat")
    assert result.returncode == 1
    assert "u_slice0: no top register drives or receives its 2 data and control pins" in result.stdout
    assert result.stdout.splitlines()[-1] == "CLOCKS FAIL"


def test_flat_clock_report_fails_without_a_tree(design):
    # Bad input: in every slice 80 registers hang on one clock net.
    arguments, folder = design(flops=80)
    result = run("clock_report.py", arguments, folder / "clocks", "--levels", "flat")
    assert result.returncode == 1
    assert "no clock tree: one clock net drives 80 register clock pins" in result.stdout
    assert result.stdout.splitlines()[-1] == "CLOCKS FAIL"
