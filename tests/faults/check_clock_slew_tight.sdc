# Clock-path slew fault, tight limit

# Limit every clock path to 50 ps, well under what the routed trees reach
set_max_transition -clock_path 0.05 [all_clocks]
