# TEST CONTROLS
# Functional mode: scan and test mode are off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: resets come from the reset registers, not the pin bypass.
set_case_analysis 0 [get_ports test_mode]
