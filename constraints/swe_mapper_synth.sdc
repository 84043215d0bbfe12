# swe_mapper synthesis constraints

# Time synthesis as the functional mode
source [file join [file dirname [file normalize [info script]]] swe_mapper_func.sdc]

# Channel partial read data
# Keep each pin channel's partial select of the read data as its own nets, so that the channel's
# AND-OR holds only the banks whose pins face that channel and the port columns OR the three
# channels. Flattened, the sixteen-bank OR was regrouped across channels and its gates pulled read
# data between the channels through the column gaps. The flow reads the functional file and is
# free to buffer these nets.
set_dont_touch [get_nets u_xbar.channel_data*]
