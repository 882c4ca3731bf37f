include = ["signoff/rld_top.limits.toml", "signoff/rld_top_common.toml"]
design = "designs/rld_top.json"
# The top's decks read the four slices and the die flat, about five times the slice's area.
patience = 4

# Run from the patched copy's root (build/eco/src). The top of release 1.0 is linked into the copy's
# build/base, and its layout stays as it is. Only its GDS is merged again, with the ECO'd slice.
[vars]
slice_eco = "build/eco/rld_slice"

[files]
synth = "build/base/rld_top/1_2_yosys.v"
# The top's database as the ECO variant holds it, a copy of release 1.0's (frozen compares the two).
odb = "build/eco/rld_top/6_final.odb"
gds = "build/eco/rld_top/6_final.gds"

[frozen]
# Release 1.0's top as its final report wrote it in DEF: the database itself is the same file as the
# ECO's, which sign-off does not take as a start.
start = "build/base/rld_top/6_final.def"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the ECO changes the inside of the slice alone, whose pins, outline and budgets stay as in release 1.0"

# The ECO'd slice, judged by its own ECO sign-off run.
[[macro]]
name = "rld_slice"
lef = "$slice_eco/views/rld_slice.lef"
gds = "$slice_eco/6_final.gds"
lib = { slow = "$slice_eco/views/rld_slice_slow.lib", typical = "$slice_eco/views/rld_slice_typ.lib", fast = "$slice_eco/views/rld_slice_fast.lib" }
report = "build/signoff/rld_slice_eco/report.json"
