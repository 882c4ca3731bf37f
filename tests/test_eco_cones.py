import json
import os
import pathlib
import subprocess

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow/scripts/eco_cones.py"

# SMALL SLICE
# Two input registers and an output register that takes their AND. The restructured copy builds the
# AND from other cells and names its output flop with another yosys suffix. The broken copy has one
# gate changed, so the output register takes their OR.
BASE = r"""module rld_slice (clk_core, rst_n, a, b, y);
  input clk_core, rst_n, a, b;
  output y;
  wire qa, qb, n1, d;
  sg13g2_dfrbpq_1 \qa$_DFF_PN0_ (.CLK(clk_core), .RESET_B(rst_n), .D(a), .Q(qa));
  sg13g2_dfrbpq_1 \qb$_DFF_PN0_ (.CLK(clk_core), .RESET_B(rst_n), .D(b), .Q(qb));
  sg13g2_nand2_1 g1 (.A(qa), .B(qb), .Y(n1));
  sg13g2_inv_1 g2 (.A(n1), .Y(d));
  sg13g2_dfrbpq_1 \out[0]$_DFF_PN0_ (.CLK(clk_core), .RESET_B(rst_n), .D(d), .Q(y));
endmodule
"""
RESTRUCTURED = BASE.replace("sg13g2_nand2_1 g1 (.A(qa), .B(qb), .Y(n1));\n", "") \
    .replace("sg13g2_inv_1 g2 (.A(n1), .Y(d));", "sg13g2_and2_1 g7 (.A(qb), .B(qa), .X(d));") \
    .replace(r"\out[0]$_DFF_PN0_", r"\out[0]$_DFFE_PN0P_")
BROKEN = BASE.replace("sg13g2_nand2_1 g1", "sg13g2_nor2_1 g1")
UNKNOWN_CELL = BASE.replace("sg13g2_inv_1 g2", "sg13g2_inv_3 g2")


def compare(tmp_path, base, patched, *extra):
    (tmp_path / "base.v").write_text(base)
    (tmp_path / "patched.v").write_text(patched)
    return subprocess.run(["python3", str(SCRIPT), "--base", str(tmp_path / "base.v"), "--patched",
                           str(tmp_path / "patched.v"), "--macro-liberty=", "--jobs", "2", "--expect-equal", *extra],
                          capture_output=True, text=True, timeout=300)


def test_restructured_logic_is_equal(tmp_path):
    result = compare(tmp_path, BASE, RESTRUCTURED)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "endpoints compared 7, equal 7, changed 0" in result.stdout


def test_one_changed_gate_is_found(tmp_path):
    # Bad input: one gate of the cone changed.
    result = compare(tmp_path, BASE, BROKEN)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "changed 1 (refuted by simulation 1" in result.stdout
    assert "  out: 1 (D; refuted)" in result.stdout


def test_unknown_cell_fails(tmp_path):
    result = compare(tmp_path, BASE, UNKNOWN_CELL)
    assert result.returncode == 2
    assert "sg13g2_inv_3' referenced in module `\\rld_slice' in cell `\\g2' is not part of the design" in result.stderr


# DATABASE ECO
# The base netlist as a database, the cones of the broken netlist applied to it, and the edited
# database written out again: it must equal the broken netlist, and the unedited one must not.
def make_database(tmp_path, base):
    (tmp_path / "base.v").write_text(base)
    lef = pathlib.Path(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef")
    script = tmp_path / "database.tcl"
    script.write_text(f"read_lef {lef}/sg13g2_tech.lef\nread_lef {lef}/sg13g2_stdcell.lef\n"
                      f"read_verilog {tmp_path}/base.v\nlink_design rld_slice\nwrite_db {tmp_path}/base.odb\n"
                      f"write_verilog {tmp_path}/unedited.v\n")
    subprocess.run(["openroad", "-no_splash", "-exit", str(script)], capture_output=True, check=True, timeout=120)


def apply_cones(tmp_path):
    script = tmp_path / "eco.tcl"
    script.write_text(f"read_db {tmp_path}/base.odb\nsource {ROOT}/flow/scripts/eco_cones.tcl\n"
                      f"puts [eco_apply_cones {tmp_path}/cones.json {tmp_path}/eco.txt]\n"
                      f"write_verilog {tmp_path}/edited.v\n")
    return subprocess.run(["openroad", "-no_splash", "-exit", str(script)], capture_output=True, text=True,
                          timeout=120)


def test_applied_cones_equal_the_patched_netlist(tmp_path):
    make_database(tmp_path, BASE)
    result = compare(tmp_path, BASE, BROKEN, "--database", str(tmp_path / "base.odb"),
                     "--json", str(tmp_path / "cones.json"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "cones: 2 cells, 1 endpoints" in result.stdout

    applied = apply_cones(tmp_path)
    assert "added 2 removed 2 reconnected 1" in applied.stdout, applied.stdout + applied.stderr

    edited = compare(tmp_path, (tmp_path / "edited.v").read_text(), BROKEN)
    assert edited.returncode == 0, edited.stdout + edited.stderr
    unedited = compare(tmp_path, (tmp_path / "unedited.v").read_text(), BROKEN)
    assert unedited.returncode == 1


# REUSE
# The output register takes (qa AND qb) AND (qc XOR qe) in the base and (qa AND qb) OR (qc XNOR qe) in
# the patched netlist, both built two cells deep. Its cone stops at the base's AND and at its XOR,
# through one inverter, so only the OR is copied.
REUSE_BASE = r"""module rld_slice (clk_core, rst_n, a, b, c, e, y);
  input clk_core, rst_n, a, b, c, e;
  output y;
  wire qa, qb, qc, qe, n1, both, differ, d;
  sg13g2_dfrbpq_1 \qa$_DFF_PN0_ (.CLK(clk_core), .RESET_B(rst_n), .D(a), .Q(qa));
  sg13g2_dfrbpq_1 \qb$_DFF_PN0_ (.CLK(clk_core), .RESET_B(rst_n), .D(b), .Q(qb));
  sg13g2_dfrbpq_1 \qc$_DFF_PN0_ (.CLK(clk_core), .RESET_B(rst_n), .D(c), .Q(qc));
  sg13g2_dfrbpq_1 \qe$_DFF_PN0_ (.CLK(clk_core), .RESET_B(rst_n), .D(e), .Q(qe));
  sg13g2_nand2_1 g1 (.A(qa), .B(qb), .Y(n1));
  sg13g2_inv_1 g2 (.A(n1), .Y(both));
  sg13g2_xor2_1 g3 (.A(qc), .B(qe), .X(differ));
  sg13g2_and2_1 g4 (.A(both), .B(differ), .X(d));
  sg13g2_dfrbpq_1 \out$_DFF_PN0_ (.CLK(clk_core), .RESET_B(rst_n), .D(d), .Q(y));
endmodule
"""
REUSE_PATCHED = REUSE_BASE.replace("wire qa, qb, qc, qe, n1, both, differ, d;", "wire qa, qb, qc, qe, both, same, d;") \
    .replace("""  sg13g2_nand2_1 g1 (.A(qa), .B(qb), .Y(n1));
  sg13g2_inv_1 g2 (.A(n1), .Y(both));
  sg13g2_xor2_1 g3 (.A(qc), .B(qe), .X(differ));
  sg13g2_and2_1 g4 (.A(both), .B(differ), .X(d));
""", """  sg13g2_nand2_1 g7 (.A(qb), .B(qa), .Y(n7));
  sg13g2_inv_1 g10 (.A(n7), .Y(both));
  sg13g2_xor2_1 g8 (.A(qc), .B(qe), .X(n8));
  sg13g2_inv_1 g11 (.A(n8), .Y(same));
  sg13g2_or2_1 g9 (.A(both), .B(same), .X(d));
""").replace("wire qa, qb, qc, qe, both, same, d;", "wire qa, qb, qc, qe, n7, n8, both, same, d;")

# The same change made one cell shallower in the patched netlist: the base's two-cell AND and its XOR
# with an inverter would stand deeper than the patched nets, so neither is reused.
SHALLOW_PATCHED = REUSE_PATCHED.replace("""  sg13g2_nand2_1 g7 (.A(qb), .B(qa), .Y(n7));
  sg13g2_inv_1 g10 (.A(n7), .Y(both));
  sg13g2_xor2_1 g8 (.A(qc), .B(qe), .X(n8));
  sg13g2_inv_1 g11 (.A(n8), .Y(same));
""", """  sg13g2_and2_1 g7 (.A(qb), .B(qa), .X(both));
  sg13g2_xnor2_1 g8 (.A(qc), .B(qe), .Y(same));
""")

# The base's output register takes a == 20'h00fff and the patched one's a == 20'h0ffff
# (ports as sources). Both are zero in every simulated vector at every bias, so the base net is a
# candidate for the patched one, and only the proof tells them apart.
MATCH_BASE = r"""module rld_slice (clk_core, rst_n, a, y);
  input clk_core, rst_n;
  input [19:0] a;
  output y;
  wire p0, p1, p2, p3, p4, head, match;
  sg13g2_and4_1 g1 (.A(a[0]), .B(a[1]), .C(a[2]), .D(a[3]), .X(p0));
  sg13g2_and4_1 g2 (.A(a[4]), .B(a[5]), .C(a[6]), .D(a[7]), .X(p1));
  sg13g2_and4_1 g3 (.A(a[8]), .B(a[9]), .C(a[10]), .D(a[11]), .X(p2));
  sg13g2_nor4_1 g4 (.A(a[12]), .B(a[13]), .C(a[14]), .D(a[15]), .Y(p3));
  sg13g2_nor4_1 g5 (.A(a[16]), .B(a[17]), .C(a[18]), .D(a[19]), .Y(p4));
  sg13g2_and4_1 g6 (.A(p0), .B(p1), .C(p2), .D(p3), .X(head));
  sg13g2_and2_1 g7 (.A(head), .B(p4), .X(match));
  sg13g2_dfrbpq_1 \out$_DFF_PN0_ (.CLK(clk_core), .RESET_B(rst_n), .D(match), .Q(y));
endmodule
"""
MATCH_PATCHED = MATCH_BASE.replace("sg13g2_nor4_1 g4 (.A(a[12]), .B(a[13]), .C(a[14]), .D(a[15]), .Y(p3));",
                                   "sg13g2_and4_1 g4 (.A(a[12]), .B(a[13]), .C(a[14]), .D(a[15]), .X(p3));")


def test_cone_stops_at_existing_nets(tmp_path):
    make_database(tmp_path, REUSE_BASE)
    result = compare(tmp_path, REUSE_BASE, REUSE_PATCHED, "--database", str(tmp_path / "base.odb"),
                     "--json", str(tmp_path / "cones.json"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "2 taken at the cut (1 through an inverter)" in result.stdout
    assert "cones: 2 cells, 1 endpoints" in result.stdout
    cones = json.loads((tmp_path / "cones.json").read_text())
    copied = {cell["master"]: cell["pins"] for cell in cones["cells"]}
    assert copied["sg13g2_or2_1"]["A"] == {"inst": "g2", "pin": "Y"}
    assert copied["sg13g2_inv_1"]["A"] == {"inst": "g3", "pin": "X"}
    assert copied["sg13g2_or2_1"]["B"] == copied["sg13g2_inv_1"]["Y"]

    applied = apply_cones(tmp_path)
    assert "added 2 removed 1 reconnected 1" in applied.stdout, applied.stdout + applied.stderr
    edited = compare(tmp_path, (tmp_path / "edited.v").read_text(), REUSE_PATCHED)
    assert edited.returncode == 0, edited.stdout + edited.stderr
    without = compare(tmp_path, REUSE_BASE, REUSE_PATCHED, "--database", str(tmp_path / "base.odb"),
                      "--json", str(tmp_path / "whole.json"), "--no-reuse")
    assert "cones: 5 cells, 1 endpoints" in without.stdout


def test_deeper_net_is_refused(tmp_path):
    make_database(tmp_path, REUSE_BASE)
    result = compare(tmp_path, REUSE_BASE, SHALLOW_PATCHED, "--database", str(tmp_path / "base.odb"),
                     "--json", str(tmp_path / "cones.json"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "reuse refused, deeper than in the patched netlist" in result.stdout
    assert "0 taken at the cut" in result.stdout
    assert "cones: 3 cells, 1 endpoints" in result.stdout


def test_net_equal_only_in_simulation_is_refused(tmp_path):
    # Bad input: a base net that simulates like the patched one but has another function.
    make_database(tmp_path, MATCH_BASE)
    result = compare(tmp_path, MATCH_BASE, MATCH_PATCHED, "--database", str(tmp_path / "base.odb"),
                     "--json", str(tmp_path / "cones.json"))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "(refuted by simulation 0, unproven 1," in result.stdout
    assert "  patched net match against g7/X (net match)" in result.stdout
    cones = json.loads((tmp_path / "cones.json").read_text())
    assert cones["endpoints"][0]["net"] != {"inst": "g7", "pin": "X"}
    assert all(entry["inst"] != "g7" for entry in cones["reused"])

    applied = apply_cones(tmp_path)
    assert "reconnected 1" in applied.stdout, applied.stdout + applied.stderr
    edited = compare(tmp_path, (tmp_path / "edited.v").read_text(), MATCH_PATCHED)
    assert edited.returncode == 0, edited.stdout + edited.stderr


def test_database_cell_of_another_function_is_refused(tmp_path):
    # A resized cell is reused as it stands.
    make_database(tmp_path, REUSE_BASE.replace("sg13g2_inv_1 g2", "sg13g2_inv_2 g2"))
    resized = compare(tmp_path, REUSE_BASE, REUSE_PATCHED, "--database", str(tmp_path / "base.odb"),
                      "--json", str(tmp_path / "cones.json"))
    assert "2 taken at the cut (1 through an inverter)" in resized.stdout, resized.stdout + resized.stderr
    assert "reuse refused, database cell" not in resized.stdout
    assert "reuse refused, not proven" not in resized.stdout

    # Bad input: the database's g1 is a NOR where the base netlist has a NAND. g1 fails the master
    # check, and g2 keeps its master but not its function, which the proof on the database finds.
    make_database(tmp_path, REUSE_BASE.replace("sg13g2_nand2_1 g1", "sg13g2_nor2_1 g1"))
    result = compare(tmp_path, REUSE_BASE, REUSE_PATCHED, "--database", str(tmp_path / "base.odb"),
                     "--json", str(tmp_path / "cones.json"))
    assert "reuse refused, database cell of another function: 2 candidates of 1 base cells, 2 nets left" \
        in result.stdout, result.stdout + result.stderr
    assert "  patched net both against g2/Y (net both)" in result.stdout
    assert "1 taken at the cut (1 through an inverter)" in result.stdout
    assert "cones: 4 cells, 1 endpoints" in result.stdout

    applied = apply_cones(tmp_path)
    assert "reconnected 1" in applied.stdout, applied.stdout + applied.stderr
    edited = compare(tmp_path, (tmp_path / "edited.v").read_text(), REUSE_PATCHED)
    assert edited.returncode == 0, edited.stdout + edited.stderr
