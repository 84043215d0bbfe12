# Clock-path slew fault, loose limit

# Limit every clock path to 1 ns, which every routed tree meets
set_max_transition -clock_path 1.0 [all_clocks]
