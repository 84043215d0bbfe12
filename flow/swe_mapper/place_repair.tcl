# swe_mapper setup repair after detailed placement

# Repair setup on the placed wires
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Repair slew and load again, since the setup repair can leave a resized gate on a long wire
repair_design

# Legalize what moved
detailed_placement
estimate_parasitics -placement
