# Mark the spares that an earlier change uses: a gate whose output drives a net,
# and a flop whose data input no tie cell drives
set in_use 0
foreach inst [[spare::block] getInsts] {
    if {![regexp {^spare_\d+_(\w+)$} [$inst getName] -> role] || $role eq "tie"} continue
    if {$role eq "flop"} {
        set driver [spare::driver [[$inst findITerm D] getNet]]
        set used [expr {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]}]
    } else {
        set used [expr {[spare::driver_net $inst] ne "NULL"}]
    }
    if {$used} {
        dict set spare::used [$inst getName] 1
        incr in_use
    }
}
puts "spare: $in_use spares in use before this change"
