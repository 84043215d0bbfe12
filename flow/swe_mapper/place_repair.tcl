# swe_mapper setup repair after detailed placement

# Repair setup on the placed wires, then legalize what moved
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
