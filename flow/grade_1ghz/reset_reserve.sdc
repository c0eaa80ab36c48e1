# Reset reserve
source /opt/signoff/sdc.tcl

# Time the reset input 25 ps later in placement and repair, because its tree and the gates behind it
# met by only 4.5 ps once routed with no reserve. Sign-off and the hand-off views use the 550 ps budget.
set_input_delay {*}[at_mean_arrival core_clk] -max 575 [get_ports rst_n]
