# Deliberately late output tap
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set tap [$block findInst clock_port_3_out_gate]
if {$tap eq "NULL"} { error "clock fault: no tap clock_port_3_out_gate in $::env(STAGE_ODB)" }
$tap setDoNotTouch 0
set term [$tap findITerm A]
set net [$term getNet]
$net setDoNotTouch 0
$term disconnect
# Put six delay buffers in front of the tap, which moves port 3's output registers far more than 55 ps after the mean
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set index 0} {$index < 6} {incr index} {
    set inst [odb::dbInst_create $block $master clock_fault_$index]
    $inst setLocation [[$tap getBBox] xMin] [[$tap getBBox] yMin]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block clock_fault_${index}_net]
    [$inst findITerm Y] connect $net
}
$term connect $net
global_connect

# Write the copy for the clock report to refuse
write_db $::env(FAULT_ODB)
puts "clock fault: six buffers in front of clock_port_3_out_gate, written to $::env(FAULT_ODB)"
