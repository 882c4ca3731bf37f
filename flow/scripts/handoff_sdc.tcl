# MODE CONSTRAINTS
# The mode's SDC files as sign-off reads them, on the final database with its parasitics at every
# corner, written back as plain SDC: each port budget then names the register whose clock arrival it
# counts from, and the file no longer needs the sign-off command's helper.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_FINAL).odb
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(HANDOFF_FINAL)_$corner.spef
}

set ::clock_tree_built 1
cd $::env(PROJECT_ROOT)
foreach sdc $::env(HANDOFF_MODE_SDC) {
    source $sdc
}
write_sdc -digits 4 $::env(HANDOFF_SDC)
