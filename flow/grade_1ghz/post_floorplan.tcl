# After the floorplan
source [file join [file dirname [info script]] .. scan_swap.tcl]

# Put the reserves on the new flops, which took the place of those that the constraints named
read_sdc [file join [file dirname [info script]] loop_reserve.sdc]
read_sdc [file join [file dirname [info script]] reset_reserve.sdc]
