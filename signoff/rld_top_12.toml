include = ["signoff/rld_top.limits.toml", "signoff/rld_top_common.toml"]
design = "designs/rld_top.json"
# The top's decks read the four slices and the die flat, about five times the slice's area.
patience = 4

# Run from the patched copy's root (build/eco/src), as the ECO's configurations are, since the slice
# of record is release 1.1's ECO'd slice. The release 1.2 top is linked into the copy's build/eco.
[vars]
slice_eco = "build/eco/rld_slice"

[files]
synth = "build/base/rld_top/1_2_yosys.v"
odb = "build/eco/rld_top12/6_final.odb"
gds = "build/eco/rld_top12/6_final.gds"

[frozen]
# Release 1.1's top database. Release 1.2 builds the top's grid, placement, clock tree and routing
# again from release 1.0's floorplan and keeps its scan chains, so its ports, pins, outline and logic
# are release 1.1's. Sizes, buffers, the clock tree and the diodes differ.
start = "build/eco/rld_top/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "release 1.2 recovers the top's power through its grid, placement, clock tree, repair and antenna diodes; the RTL, netlist logic, pins and outline stay release 1.1's"

# The slice of record, judged by its own sign-off run.
[[macro]]
name = "rld_slice"
lef = "$slice_eco/views/rld_slice.lef"
gds = "$slice_eco/6_final.gds"
lib = { slow = "$slice_eco/views/rld_slice_slow.lib", typical = "$slice_eco/views/rld_slice_typ.lib", fast = "$slice_eco/views/rld_slice_fast.lib" }
report = "build/signoff/rld_slice_eco/report.json"

# RELEASE 1.2 GOALS
# Power at least 3% below release 1.1's 108.96 mW, the clock tree's power below release 1.1's
# 18.797 mW (run record power-01), and fast hold above release 1.1's +0.014 ns.
[[goal]]
figure = "power_mw"
max = 105.7

[[goal]]
figure = "hold_slack_ns"
min = 0.015

[[goal]]
figure = "clock_power_mw"
max = 18.79
