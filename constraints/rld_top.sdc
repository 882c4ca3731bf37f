# CLOCKS
if {![info exists clk_core_period]} {
    set clk_core_period 8.68
}
if {![info exists pclk_period]} {
    set pclk_period 20.0
}
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT GROUPS
set receive_inputs [get_ports {rx*_valid rx*_start rx*_end rx*_carrier[*] rx*_data[*]}]
set output_ports [get_ports {tx*_valid tx*_tag[*] tx*_data[*]}]
set credit_inputs [get_ports tx*_credit]
set timing_inputs [get_ports {sf_strobe sf_number[*]}]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set reset_inputs [get_ports {core_rst_n presetn}]
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[6]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set apb_outside [at_mean_arrival pclk]

# West receive ports
set_input_delay {*}$core_outside -max 3.9 $receive_inputs
set_input_delay {*}$core_outside -min 0.0 $receive_inputs

# East output ports and credit returns
set_output_delay {*}$core_outside -max 4.3 $output_ports
set_output_delay {*}$core_outside -min 0.0 $output_ports
set_input_delay {*}$core_outside -max 4.3 $credit_inputs
set_input_delay {*}$core_outside -min 0.0 $credit_inputs

# North superframe timing
set_input_delay {*}$core_outside -max 3.5 $timing_inputs
set_input_delay {*}$core_outside -min 0.0 $timing_inputs

# South APB3 and interrupt
set_input_delay {*}$apb_outside -max 9.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# South test ports, chain 5 on pclk
set_input_delay {*}$core_outside -max 4.0 $core_test_inputs
set_input_delay {*}$core_outside -min 0.0 $core_test_inputs
set_output_delay {*}$core_outside -max 4.0 $core_test_outputs
set_output_delay {*}$core_outside -min 0.0 $core_test_outputs
set_input_delay {*}$apb_outside -max 4.0 [get_ports scan_in[5]]
set_input_delay {*}$apb_outside -min 0.0 [get_ports scan_in[5]]
set_output_delay {*}$apb_outside -max 4.0 [get_ports scan_out[5]]
set_output_delay {*}$apb_outside -min 0.0 [get_ports scan_out[5]]

# ASYNCHRONOUS RESETS
# Both resets are asynchronous pins that reach only reset synchronizers, which release them on their own clock.
# The bound keeps the assertion within one core period, and hold has no meaning for an asynchronous pin.
set_max_delay 8.68 -from $reset_inputs
set_false_path -hold -from $reset_inputs

# CLOCK DOMAIN CROSSINGS
# APB requests and core acknowledges cross through two-stage synchronizers, with data held until the handshake ends.
# The bound keeps each crossing within one core period, so the held data settles before its qualifier is synchronized.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
