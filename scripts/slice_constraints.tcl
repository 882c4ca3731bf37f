foreach liberty $::env(FLAT_LIBERTY) {
    read_liberty $liberty
}
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design rld_slice

# The budgets as the slice's sign-off reads them, counted from the clock edge before the tree exists.
set here [pwd]
cd $::env(FLAT_ROOT)
foreach sdc $::env(FLAT_SDC) {
    source $sdc
}
cd $here
write_sdc -digits 4 $::env(BUDGETS_SDC)

puts "CONSTRAINTS DONE"
