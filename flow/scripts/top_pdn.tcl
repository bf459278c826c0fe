# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid: rails, TopMetal1 straps beside the partitions, TopMetal2 straps over the die
# The TopMetal2 straps are 10 um wide, so every gap between them is kept at 20 um, well over
# the 5 um that the kit asks of wide lines running side by side.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch 75.6 -offset 4.0
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -spacing 20.0 -pitch 60.0 -offset 10.0
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# partitions: their TopMetal1 supply pins join the TopMetal2 straps that cross them
define_pdn_grid -name partitions -macro -cells link_port -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
