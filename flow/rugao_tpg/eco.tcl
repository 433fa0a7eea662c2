# PARTITION DIODES
# The partitions' abstract carries no antenna values, so the router cannot see the gates
# behind their input pins, nor judge the wires that their outputs drive. Each input pin of a
# partition gets a diode beside it, and each gate that a partition drives gets one beside it too.
# The clock pins are left out, since their short leaf wires need none and a diode there would
# load the tree after it was balanced.
set db_block [ord::get_db_block]
lassign $::kit::antenna_cell diode_name diode_pin
set diode_master [[ord::get_db] findMaster $diode_name]
set diodes 0
proc place_diode {block master pin net x y} {
    set diode [odb::dbInst_create $block $master partition_diode_$::partition_diodes]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm $pin] connect $net
    incr ::partition_diodes
}
set ::partition_diodes 0
foreach partition [macro_instances $::block(partition_master)] {
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[$iterm getIoType] eq "INPUT"} {
            set box [$iterm getBBox]
            place_diode $db_block $diode_master $diode_pin $net [$box xMin] [$box yMin]
        } elseif {[$iterm getIoType] eq "OUTPUT"} {
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {$load eq $iterm || [$inst isBlock] || ![$load isInputSignal]} {
                    continue
                }
                lassign [$inst getLocation] x y
                place_diode $db_block $diode_master $diode_pin $net $x $y
            }
        }
    }
}
puts "eco: $::partition_diodes partition diodes"
connect_supplies
detailed_placement
