# Stepping B taps: a role, the kind of object, and its name in the stepping A netlist.
# A net keeps its RTL name through synthesis and layout. A flop gives its inverted output.

# Change 1: ready VCs at each input of the switch allocator
ready_0_0 net u_allocator.g_input[0].vc_ready[0]
ready_0_1 net u_allocator.g_input[0].vc_ready[1]
ready_0_2 net u_allocator.g_input[0].vc_ready[2]
ready_0_3 net u_allocator.g_input[0].vc_ready[3]
ready_1_0 net u_allocator.g_input[1].vc_ready[0]
ready_1_1 net u_allocator.g_input[1].vc_ready[1]
ready_1_2 net u_allocator.g_input[1].vc_ready[2]
ready_1_3 net u_allocator.g_input[1].vc_ready[3]
ready_2_0 net u_allocator.g_input[2].vc_ready[0]
ready_2_1 net u_allocator.g_input[2].vc_ready[1]
ready_2_2 net u_allocator.g_input[2].vc_ready[2]
ready_2_3 net u_allocator.g_input[2].vc_ready[3]
ready_3_0 net u_allocator.g_input[3].vc_ready[0]
ready_3_1 net u_allocator.g_input[3].vc_ready[1]
ready_3_2 net u_allocator.g_input[3].vc_ready[2]
ready_3_3 net u_allocator.g_input[3].vc_ready[3]
ready_4_0 net u_allocator.g_input[4].vc_ready[0]
ready_4_1 net u_allocator.g_input[4].vc_ready[1]
ready_4_2 net u_allocator.g_input[4].vc_ready[2]
ready_4_3 net u_allocator.g_input[4].vc_ready[3]
ready_5_0 net u_allocator.g_input[5].vc_ready[0]
ready_5_1 net u_allocator.g_input[5].vc_ready[1]
ready_5_2 net u_allocator.g_input[5].vc_ready[2]
ready_5_3 net u_allocator.g_input[5].vc_ready[3]
ready_6_0 net u_allocator.g_input[6].vc_ready[0]
ready_6_1 net u_allocator.g_input[6].vc_ready[1]
ready_6_2 net u_allocator.g_input[6].vc_ready[2]
ready_6_3 net u_allocator.g_input[6].vc_ready[3]
ready_7_0 net u_allocator.g_input[7].vc_ready[0]
ready_7_1 net u_allocator.g_input[7].vc_ready[1]
ready_7_2 net u_allocator.g_input[7].vc_ready[2]
ready_7_3 net u_allocator.g_input[7].vc_ready[3]

# Change 2: heads and route compares at each input
write_head_0 net g_port[0].u_input.write_head
down_0 net g_port[0].u_input.in_vc[0]
mgmt_hit_0 net g_port[0].u_input.u_route.mgmt_hit
any_range_0 net g_port[0].u_input.u_route.any_range
write_head_1 net g_port[1].u_input.write_head
down_1 net g_port[1].u_input.in_vc[0]
mgmt_hit_1 net g_port[1].u_input.u_route.mgmt_hit
any_range_1 net g_port[1].u_input.u_route.any_range
write_head_2 net g_port[2].u_input.write_head
down_2 net g_port[2].u_input.in_vc[0]
mgmt_hit_2 net g_port[2].u_input.u_route.mgmt_hit
any_range_2 net g_port[2].u_input.u_route.any_range
write_head_3 net g_port[3].u_input.write_head
down_3 net g_port[3].u_input.in_vc[0]
mgmt_hit_3 net g_port[3].u_input.u_route.mgmt_hit
any_range_3 net g_port[3].u_input.u_route.any_range
write_head_4 net g_port[4].u_input.write_head
down_4 net g_port[4].u_input.in_vc[0]
mgmt_hit_4 net g_port[4].u_input.u_route.mgmt_hit
any_range_4 net g_port[4].u_input.u_route.any_range
write_head_5 net g_port[5].u_input.write_head
down_5 net g_port[5].u_input.in_vc[0]
mgmt_hit_5 net g_port[5].u_input.u_route.mgmt_hit
any_range_5 net g_port[5].u_input.u_route.any_range
write_head_6 net g_port[6].u_input.write_head
down_6 net g_port[6].u_input.in_vc[0]
mgmt_hit_6 net g_port[6].u_input.u_route.mgmt_hit
any_range_6 net g_port[6].u_input.u_route.any_range
write_head_7 net g_port[7].u_input.write_head
down_7 net g_port[7].u_input.in_vc[0]
mgmt_hit_7 net g_port[7].u_input.u_route.mgmt_hit
any_range_7 net g_port[7].u_input.u_route.any_range

# Change 2: flag clear and read select in the config agent
select_flags net u_agent.select_error_flags
is_read net u_agent.is_read
clear_flags net u_agent.flags_write
write_data16 flop u_agent.write_data[16]
