# Stepping C taps: a role, the kind of object, and its name in the stepping A netlist.
# write_enable and select_mgmt_id keep the names that synthesis gave them, which the build repeats
# exactly. Change 3 checks that both drive the MGMT_ID clock gate's enable, and equivalence proves them.

# Change 3: write strobe, read-back and write data of MGMT_ID bit 31
is_read net u_agent.is_read
select_mgmt_id net _13398_
write_enable net _13393_
write_data31 flop u_agent.write_data[31]
