add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The TopMetal1 straps are the block's supply pins. Most of the static drop is along the Metal1 rails
# between two straps of one net and grows with the square of the pitch. At 75 um the trial placement
# dropped 0.9%, and the full design is expected near half of the 3% limit.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 75.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# Two straps of 1.0 um every 18 um take 8 of the 43 Metal5 tracks over a macro (19%), and put at
# least two VDD straps across the 38.8 um of VDD! pins at the macro's pin edge.
define_pdn_grid -name sram -macro -default -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 1.0 -pitch 18.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
