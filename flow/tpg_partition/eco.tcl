# PORT DIODES
# The partition's abstract carries no antenna values, so the router of the top level cannot see
# the gates behind an input pin. Each input that drives a cell gets a diode beside its first
# load, which protects the wire that the top level brings to the pin.
set db_block [ord::get_db_block]
lassign $::kit::antenna_cell diode_name diode_pin
set diode_master [[ord::get_db] findMaster $diode_name]
set diodes 0
foreach bterm [$db_block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} {
        continue
    }
    set load [[lindex [$net getITerms] 0] getInst]
    set diode [odb::dbInst_create $db_block $diode_master port_diode_$diodes]
    $diode setLocation {*}[$load getLocation]
    $diode setPlacementStatus PLACED
    [$diode findITerm $diode_pin] connect $net
    incr diodes
}
puts "eco: $diodes port diodes"
connect_supplies
detailed_placement
