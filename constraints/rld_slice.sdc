# CLOCKS
if {![info exists clk_core_period]} {
    set clk_core_period 8.68
}
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT GROUPS
set receive_inputs [get_ports {rx_valid rx_start rx_end rx_carrier[*] rx_data[*]}]
set slot_inputs [get_ports {slot_start slot_index[*] slot_seq[*] sf_number[*] dwell_*}]
set release_inputs [get_ports rel_ready]
set release_outputs [get_ports {rel_valid rel_tag[*] rel_data[*]}]
set event_outputs [get_ports ev_*]
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs [get_ports scan_out[*]]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X \
    [concat $receive_inputs $slot_inputs $release_inputs $test_inputs [get_ports rst_n]]
# The slice's timing views are written with an undriven clock, because write_timing_model would add
# the driver's delay to every arc of the view.
if {![info exists abstract_views]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk_core]
}
set_load 0.010 [concat $release_outputs $event_outputs $test_outputs]

# BUDGETS
# Derived from the placed top in the floorplan notes (Slice port budgets): each side keeps about the
# same slack in every one of the four placements.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set slice_input_budget 4.6
set slice_output_budget 5.6
# The top's registers are clocked up to 0.3 ns after the slice's mean arrival and its feed registers
# up to 0.05 ns before it, so the slice holds its outputs 0.4 ns past its mean and takes inputs that
# change 0.2 ns before it.
set slice_input_hold -0.2
set slice_output_hold -0.4
# Scan comes from the south pins (4 ns outside) and runs across the die between the slices.
set slice_test_budget 6.0

# Receive, slot and release interfaces
set_input_delay {*}$outside -max $slice_input_budget [concat $receive_inputs $slot_inputs $release_inputs]
set_input_delay {*}$outside -min $slice_input_hold [concat $receive_inputs $slot_inputs $release_inputs]
set_output_delay {*}$outside -max $slice_output_budget [concat $release_outputs $event_outputs]
set_output_delay {*}$outside -min $slice_output_hold [concat $release_outputs $event_outputs]

# Reset from the register next to the slice in the top
set_input_delay {*}$outside -max $slice_input_budget [get_ports rst_n]
set_input_delay {*}$outside -min $slice_input_hold [get_ports rst_n]

# Test interface
set_input_delay {*}$outside -max $slice_test_budget $test_inputs
set_input_delay {*}$outside -min $slice_input_hold $test_inputs
set_output_delay {*}$outside -max $slice_test_budget $test_outputs
set_output_delay {*}$outside -min $slice_output_hold $test_outputs
