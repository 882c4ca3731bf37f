foreach liberty $::env(STA_LIBERTY) {
    read_liberty $liberty
}
read_db $::env(STA_DB)

# PARASITICS
# A routed database is extracted with the kit's nominal rules, its vias at the resistance of the
# technology LEF, which the flow's layer RC has overwritten in the database. An unrouted one is
# estimated with the flow's layer RC. Either way the driver scales the capacitance for each corner.
# The final stage keeps the files of its own final report, and only its netlist is written here.
if {$::env(STA_PARASITICS) eq "extracted"} {
    foreach {layer ohms} $::env(STA_CUTS) {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    write_spef $::env(STA_SPEF)
} elseif {$::env(STA_PARASITICS) ne "final"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -$::env(STA_PARASITICS) -spef_file $::env(STA_SPEF)
}

write_verilog $::env(STA_NETLIST)
