# Stepping B roles: a name and the RTL signals it carries, joined by & (~ for the complement).
# A name that ends in ? may find no net; the change then forms it from other roles.

# Change 1: ready VCs at each input of the switch allocator
ready_0_0 u_allocator.g_input[0].vc_ready[0]
ready_0_1 u_allocator.g_input[0].vc_ready[1]
ready_0_2 u_allocator.g_input[0].vc_ready[2]
ready_0_3 u_allocator.g_input[0].vc_ready[3]
ready_1_0 u_allocator.g_input[1].vc_ready[0]
ready_1_1 u_allocator.g_input[1].vc_ready[1]
ready_1_2 u_allocator.g_input[1].vc_ready[2]
ready_1_3 u_allocator.g_input[1].vc_ready[3]
ready_2_0 u_allocator.g_input[2].vc_ready[0]
ready_2_1 u_allocator.g_input[2].vc_ready[1]
ready_2_2 u_allocator.g_input[2].vc_ready[2]
ready_2_3 u_allocator.g_input[2].vc_ready[3]
ready_3_0 u_allocator.g_input[3].vc_ready[0]
ready_3_1 u_allocator.g_input[3].vc_ready[1]
ready_3_2 u_allocator.g_input[3].vc_ready[2]
ready_3_3 u_allocator.g_input[3].vc_ready[3]
ready_4_0 u_allocator.g_input[4].vc_ready[0]
ready_4_1 u_allocator.g_input[4].vc_ready[1]
ready_4_2 u_allocator.g_input[4].vc_ready[2]
ready_4_3 u_allocator.g_input[4].vc_ready[3]
ready_5_0 u_allocator.g_input[5].vc_ready[0]
ready_5_1 u_allocator.g_input[5].vc_ready[1]
ready_5_2 u_allocator.g_input[5].vc_ready[2]
ready_5_3 u_allocator.g_input[5].vc_ready[3]
ready_6_0 u_allocator.g_input[6].vc_ready[0]
ready_6_1 u_allocator.g_input[6].vc_ready[1]
ready_6_2 u_allocator.g_input[6].vc_ready[2]
ready_6_3 u_allocator.g_input[6].vc_ready[3]
ready_7_0 u_allocator.g_input[7].vc_ready[0]
ready_7_1 u_allocator.g_input[7].vc_ready[1]
ready_7_2 u_allocator.g_input[7].vc_ready[2]
ready_7_3 u_allocator.g_input[7].vc_ready[3]

# Change 2: heads routed at each input
write_head_0 g_port[0].u_input.write_head
down_0 g_port[0].u_input.in_vc[0]
mgmt_hit_0 g_port[0].u_input.u_route.mgmt_hit
route_down_0 g_port[0].u_input.route_down
any_range_0? g_port[0].u_input.u_route.any_range
no_target_0? ~g_port[0].u_input.u_route.mgmt_hit & ~g_port[0].u_input.u_route.any_range
write_head_1 g_port[1].u_input.write_head
down_1 g_port[1].u_input.in_vc[0]
mgmt_hit_1 g_port[1].u_input.u_route.mgmt_hit
route_down_1 g_port[1].u_input.route_down
any_range_1? g_port[1].u_input.u_route.any_range
no_target_1? ~g_port[1].u_input.u_route.mgmt_hit & ~g_port[1].u_input.u_route.any_range
write_head_2 g_port[2].u_input.write_head
down_2 g_port[2].u_input.in_vc[0]
mgmt_hit_2 g_port[2].u_input.u_route.mgmt_hit
route_down_2 g_port[2].u_input.route_down
any_range_2? g_port[2].u_input.u_route.any_range
no_target_2? ~g_port[2].u_input.u_route.mgmt_hit & ~g_port[2].u_input.u_route.any_range
write_head_3 g_port[3].u_input.write_head
down_3 g_port[3].u_input.in_vc[0]
mgmt_hit_3 g_port[3].u_input.u_route.mgmt_hit
route_down_3 g_port[3].u_input.route_down
any_range_3? g_port[3].u_input.u_route.any_range
no_target_3? ~g_port[3].u_input.u_route.mgmt_hit & ~g_port[3].u_input.u_route.any_range
write_head_4 g_port[4].u_input.write_head
down_4 g_port[4].u_input.in_vc[0]
mgmt_hit_4 g_port[4].u_input.u_route.mgmt_hit
route_down_4 g_port[4].u_input.route_down
any_range_4? g_port[4].u_input.u_route.any_range
no_target_4? ~g_port[4].u_input.u_route.mgmt_hit & ~g_port[4].u_input.u_route.any_range
write_head_5 g_port[5].u_input.write_head
down_5 g_port[5].u_input.in_vc[0]
mgmt_hit_5 g_port[5].u_input.u_route.mgmt_hit
route_down_5 g_port[5].u_input.route_down
any_range_5? g_port[5].u_input.u_route.any_range
no_target_5? ~g_port[5].u_input.u_route.mgmt_hit & ~g_port[5].u_input.u_route.any_range
write_head_6 g_port[6].u_input.write_head
down_6 g_port[6].u_input.in_vc[0]
mgmt_hit_6 g_port[6].u_input.u_route.mgmt_hit
route_down_6 g_port[6].u_input.route_down
any_range_6? g_port[6].u_input.u_route.any_range
no_target_6? ~g_port[6].u_input.u_route.mgmt_hit & ~g_port[6].u_input.u_route.any_range
write_head_7 g_port[7].u_input.write_head
down_7 g_port[7].u_input.in_vc[0]
mgmt_hit_7 g_port[7].u_input.u_route.mgmt_hit
route_down_7 g_port[7].u_input.route_down
any_range_7? g_port[7].u_input.u_route.any_range
no_target_7? ~g_port[7].u_input.u_route.mgmt_hit & ~g_port[7].u_input.u_route.any_range

# Change 2: flag clear and read select in the config agent
select_flags u_agent.select_error_flags
is_read u_agent.is_read
clear_flags u_agent.write_enable & u_agent.select_error_flags
write_data16 u_agent.write_data[16]
