# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 straps run east-west over the whole die and are the top's supply pins. TopMetal1 straps
# feed the cell rails of the cross between the slices. Metal5 carries no straps: in the cross they
# leave the rails between the turned plans and the east slices without a connection (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SLICE GRID
# The slices bring their own grid up to TopMetal1 straps, which are their supply pins; the top's
# TopMetal2 straps drop onto them.
define_pdn_grid -macro -name slices -cells rld_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

# PLAN GRID
# The plans are turned, so their Metal4 supply pins run east-west and the TopMetal1 straps cross them.
define_pdn_grid -macro -name plans -cells RM_IHPSG13_1P_512x32_c2_bm_bist -voltage_domains CORE
add_pdn_connect -grid plans -layers {Metal4 TopMetal1}
