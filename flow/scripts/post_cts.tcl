# PORT BUDGETS ON THE TREE
# The budgets count from the registers' mean clock arrival, which exists only now. SDC_FILE is gone
# at this stage, so the flow passes the path as FLOW_SDC.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# EARLY SRAM CLOCK
# Each SRAM takes its clock from a point of the tree about SRAM_CLOCK_EARLY ns ahead of the registers'
# mean arrival at the slow corner, through a buffer of its own at the clock pin. That adds the lead to
# the read path (clock to output plus the read register's setup) and takes it off the SRAM's input
# hold, which needs about 1 ns at the slow corner.
set block [ord::get_db_block]
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set mean [mean_clock_arrival clk_core slow]
set wanted [expr {$mean - $::env(SRAM_CLOCK_EARLY)}]
set buffer_delay 0.15
foreach sram [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} continue
    set clock_pin [$sram findITerm A_CLK]
    set net [$clock_pin getNet]
    set best $net
    set best_arrival [get_property [get_pins [$sram getName]/A_CLK] arrival_max_rise]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            set arrival 0.0
        } else {
            set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
        }
        if {abs($arrival + $buffer_delay - $wanted) < abs($best_arrival - $wanted)} {
            set best $net
            set best_arrival [expr {$arrival + $buffer_delay}]
        }
        if {$driver eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$best eq [$clock_pin getNet]} continue
    set name "sram_clock_[$sram getId]"
    set buffer [odb::dbInst_create $block $clock_buffer $name]
    set early_net [odb::dbNet_create $block "${name}_net"]
    $early_net setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $early_net
    [$buffer findITerm X] connect $early_net
    [$buffer findITerm A] connect $best
    lassign [$clock_pin getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "sram clock: %s from %s, about %.2f ns against a register mean of %.2f ns" \
        [$sram getName] [$best getName] $best_arrival $mean]
}
global_connect
estimate_parasitics -placement

# REPAIR
# Where REPAIR_SKIP_TEST_SETUP is 1 (the top), setup from scan_en and test_mode is left out while the
# repair runs: the flow's SDC times those pins at 8.68 ns, which neither mode needs, and the top's
# test_mode paths to the APB read data held the repair at -2.4 ns for thousands of iterations.
set skip_test_setup [expr {[info exists ::env(REPAIR_SKIP_TEST_SETUP)] && $::env(REPAIR_SKIP_TEST_SETUP)}]
if {$skip_test_setup} {
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}
repair_timing_helper
if {$skip_test_setup} {
    unset_path_exceptions -setup -from [get_ports {scan_en test_mode}]
}
detailed_placement
check_placement -verbose

# SUPPLY PINS OF NEW CELLS
global_connect
