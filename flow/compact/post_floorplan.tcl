# After the floorplan
source [file join [file dirname [info script]] .. scan_swap.tcl]

# Put the loop reserve on the new flops, which took the place of those that the constraints named
read_sdc [file join [file dirname [info script]] loop_reserve.sdc]
