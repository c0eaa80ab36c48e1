# Power grid

# Connect the supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Define the core grid with its supply pins on M9
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}

# Add the rails
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins

# Add straps at an M5 pitch under the macro width, to give every macro both supplies
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}

# Add the mesh, with each supply's M9 straps 50 um apart and offset by 25 um like the bumps
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.544} -pitch {10.8} -offset {2.0}
add_pdn_stripe -grid {core} -layer {M8} -width {1.6} -spacing {1.6} -pitch {10.8} -offset {4.0}

# Lay each M9 strap as two 2 um wires under its bump, because a bump feeds the grid through M9
# alone, M9 is thin, and the rule deck allows no M9 wire wider than 2 um. A third wire between
# them, 1 um from each, was dropped by the grid generator for spacing.
foreach offset {2.8 8.8} {
    add_pdn_stripe -grid {core} -layer {M9} -width {2.0} -spacing {23.0} -pitch {50.0} -offset $offset
}

# Connect the layers
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# pdngen's default V6 and V7 arrays put cuts 34 nm apart, and the rule deck wants 45 nm.
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {core} -layers {M7 M8} -cut_pitch {0.078 0.078}

# Default V8 arrays break the GDS wire check; this pitch passed it.
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114 0.114}

# Drop the core M5 straps onto each macro's M4 supply pins
define_pdn_grid -name {macros} -voltage_domains {CORE} -macro -cells {fakeregfile_32x46} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid {macros} -layers {M4 M5}
