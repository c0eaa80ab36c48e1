# Loop reserve

# Reserve setup time on every register that a grant loads, so that a metal-only change can later
# put spare gates into the allocation loop. Change 1 of stepping B cost about 40 ps once routed.
# Placement and repair read this file after the functional constraints and work to 60 ps more
# there, which gave between 38.9 and 71.5 ps once routed in trials. Sign-off and the hand-off
# views use the constraints without it.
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
set_clock_uncertainty -setup 90 [get_pins -of_objects $loop_registers -filter "direction == input && is_clock"]
