# Partition power grid

# Metal1 rails under the rows and TopMetal1 straps, which are the partition's supply pins. The
# via stacks between them leave small pads on Metal2 to Metal5 under each strap, and nothing else
# of the grid lies on Metal5, so the top can route across the partition there.

# Connect the cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name partition -voltage_domains CORE -pins TopMetal1

# Rails
add_pdn_stripe -grid partition -layer Metal1 -width 0.44 -followpins

# Straps, a VSS and VDD pair every 75.6 um, 37.8 um apart
add_pdn_stripe -grid partition -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 18.90

# Via stacks from the rails to the straps; the flow runs pdngen after this file
add_pdn_connect -grid partition -layers {Metal1 TopMetal1}
