# Respin reserve in the allocation loop

# Reserve setup time for stepping B on every register that a grant loads.
# Change 1 puts two spare gates and their wires between each input's ready VCs
# and its arbiter, about 130 ps in a trial on the routed estimate, and the
# sign-off constraints leave the loop no room for them. Placement and repair
# read this file after the functional constraints and work to 150 ps more there.
# Sign-off and the hand-off views use the constraints without it.
set loop_registers [get_cells {
    g_port*.u_input.count* g_port*.u_input.read_pointer* g_port*.u_input.front_*
    g_port*.u_input.in_progress* g_port*.u_input.pending* g_port*.u_input.credit_out*
    g_port*.u_input.read_address* g_port*.u_input.read_enable* g_port*.u_input.packet_dropped*
    g_port*.u_credit.*
    g_port*.u_output.read_*
    u_allocator.*
    u_crossbar.select_read* u_crossbar.agent_read* u_crossbar.take_read*
    u_agent.request_ready* u_agent.link_lost* u_agent.drop_events* u_agent.flit_events*
    u_agent.response_valid* u_agent.awaiting*
}]
set_clock_uncertainty -setup 180 [get_pins -of_objects $loop_registers -filter "direction == input && is_clock"]
