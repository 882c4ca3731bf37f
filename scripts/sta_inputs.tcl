foreach liberty $::env(STA_LIBERTY) {
    read_liberty $liberty
}
read_db $::env(STA_DB)

# ESTIMATED PARASITICS
# The flow's layer RC, nominal. The driver scales the capacitance for each corner, as the sign-off
# extraction does with the kit's rules.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -$::env(STA_PARASITICS) -spef_file $::env(STA_SPEF)

write_verilog $::env(STA_NETLIST)
