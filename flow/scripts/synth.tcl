source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# COARSE SYNTHESIS
synth -top $::env(DESIGN_NAME) -run :fine

# KEPT HIERARCHY
# A module with several instances stays whole, so that equal registers of different copies (the reset
# and fan-out registers next to each slice) are never merged into one flop that serves them all across
# the die. The frontend gives each instance a module of its own (NAME$PATH), so copies are counted by
# the name before the $. Large modules stay whole too, which keeps their names for placement queries.
set modules [split [string trim [tee -q -s result.string select -list-mod =* =A:blackbox %d =A:liberty_cell %d]] "\n"]
set copies {}
foreach module $modules {
    set base [lindex [split $module \$] 0]
    set pattern [string map {\[ \\\[ \] \\\]} $module]
    dict incr copies $base [llength [tee -q -s result.string select -list t:$pattern]]
}
foreach module $modules {
    set base [lindex [split $module \$] 0]
    set pattern [string map {\[ \\\[ \] \\\]} $module]
    set registers [llength [tee -q -s result.string select -list =$pattern/t:\$*dff*]]
    if {[dict get $copies $base] > 1 && $registers > 0} {
        select -module $module
        setattr -mod -set keep_hierarchy 1
        select -clear
    }
}
convert_liberty_areas
set blackboxes [tee -q -s result.string select -list-mod =A:blackbox =A:liberty_cell %d]
foreach module [split [string trim $blackboxes] "\n"] {
    if {$module ne ""} {
        rtlil::set_attr -mod -uint $module gate_cost_equivalent 1
    }
}
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
foreach module [env_var_or_empty SYNTH_KEEP_MODULES] {
    select -module $module
    setattr -mod -set keep_hierarchy 1
    select -clear
}
synth -top $::env(DESIGN_NAME) -flatten -run coarse:fine

# FINE SYNTHESIS
synth -top $::env(DESIGN_NAME) -run fine:
chformal -remove
delete t:\$print
opt -purge

# REGISTER NAMES
# Flops take the names of their registers, so equivalence matches them by name.
splitnets
renames -wire t:\$_*DFF*

# MAPPING
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)

# BLACKBOX PARAMETERS
# The frontend copies a blackbox's parameters onto its instances (the slice at the top). They are
# dropped, so the slice is instantiated as in the RTL, with its own defaults.
foreach module [split [string trim $blackboxes] "\n"] {
    if {$module eq ""} continue
    set dump [tee -q -s result.string dump t:$module]
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
        setparam -unset $name t:$module
    }
}

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
