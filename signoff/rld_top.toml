include = ["signoff/rld_top.limits.toml", "signoff/rld_top_common.toml"]
design = "designs/rld_top.json"
# The top's decks read the four slices and the die flat, about five times the slice's area.
patience = 4

# The views of the slice after its ECO round; an early run before the slice is routed takes the views
# of the slice after its clock tree (-D slice_views=build/flow/rld_slice/abstract).
[vars]
slice_views = "build/flow/rld_slice/results/ihp-sg13g2/rld_slice/eco/views"
top_final = "build/flow/rld_top/results/ihp-sg13g2/rld_top/eco5/6_final"

[files]
synth = "build/flow/rld_top/results/ihp-sg13g2/rld_top/base/1_2_yosys.v"
odb = "$top_final.odb"
gds = "$top_final.gds"

[[macro]]
name = "rld_slice"
lef = "$slice_views/rld_slice.lef"
gds = "build/flow/rld_slice/results/ihp-sg13g2/rld_slice/eco/6_final.gds"
lib = { slow = "$slice_views/rld_slice_slow.lib", typical = "$slice_views/rld_slice_typ.lib", fast = "$slice_views/rld_slice_fast.lib" }
