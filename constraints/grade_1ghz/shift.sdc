# Switch tile at 1 GHz, scan shift mode
source /opt/signoff/sdc.tcl

# Define core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]

# Hold scan_en high so that every scan flop shifts from its scan input.
set_case_analysis 1 [get_ports scan_en]

# Derate cells and nets by 5%
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the buffer macro by 10%, because it has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# Drive the inputs and load the outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {flit_in_* credit_in_* rst_n scan_en scan_in*}]
set_load 3 [get_ports {flit_out_* credit_out_*}]
set_load 5 [get_ports scan_out*]

# Count port budgets from the mean clock arrival at the registers
set outside [at_mean_arrival core_clk]

# Time the flits
set_input_delay {*}$outside -max 400 [get_ports flit_in_*]
set_input_delay {*}$outside -min 0 [get_ports flit_in_*]
set_output_delay {*}$outside -max 400 [get_ports flit_out_*]
set_output_delay {*}$outside -min 0 [get_ports flit_out_*]

# Time the credits
set_input_delay {*}$outside -max 450 [get_ports credit_in_*]
set_input_delay {*}$outside -min 0 [get_ports credit_in_*]
set_output_delay {*}$outside -max 450 [get_ports credit_out_*]
set_output_delay {*}$outside -min 0 [get_ports credit_out_*]

# Time the reset
set_input_delay {*}$outside -max 550 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Time the scan ports
set_input_delay {*}$outside -max 550 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 550 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
