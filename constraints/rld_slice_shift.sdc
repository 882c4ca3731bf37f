# SHIFT CLOCK
set clk_core_period 40.0

# TEST CONTROLS
# Shift mode: the tester holds scan_en high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test_mode is high, so every reset comes straight from the pin.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: the tester holds the reset inactive, so no flop resets mid-shift.
set_case_analysis 1 [get_ports rst_n]
