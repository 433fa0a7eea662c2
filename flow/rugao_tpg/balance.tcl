# CLOCK BALANCE
# The partitions' flops sit partition_latency behind their clock pin. Buffers are added at the
# root of whichever side is early, the partitions' chains one by one or the top's own tap,
# until the mean latencies agree at the slow corner. Where removal is allowed, a side that is
# late loses pad buffers first.
proc clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $net
    return $buffer
}

proc buffer_output {buffer} {
    return [[$buffer findITerm X] getNet]
}

proc midpoint_arrival {pins} {
    set times {}
    foreach pin $pins {
        set arrival [clock_arrival $pin slow]
        if {[llength $arrival]} {
            lappend times [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
        }
    }
    return [mean $times]
}

proc pad_root {name input_pin count} {
    set net [$input_pin getNet]
    set inst [$input_pin getInst]
    lassign [$inst getLocation] x y
    $input_pin disconnect
    for {set step 0} {$step < $count} {incr step} {
        set buffer [clock_buffer ${name}_$step [lindex $::kit::clock_buffers 0] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $net]
        set net [buffer_output $buffer]
    }
    $input_pin connect $net
}

# Takes out up to count pad buffers just ahead of the pin; returns how many went.
proc unpad_root {input_pin count} {
    set removed 0
    while {$removed < $count} {
        set net [$input_pin getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clock_pad_* [[$driver getInst] getName]]} {
            break
        }
        set pad [$driver getInst]
        set upstream [[$pad findITerm A] getNet]
        $input_pin disconnect
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $net
        $input_pin connect $upstream
        incr removed
    }
    return $removed
}

proc balance_clock {parasitics allow_removal} {
    set db_block [ord::get_db_block]
    set top_flops {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![get_property $cell is_macro] && ![get_property $cell is_memory]} {
            lappend top_flops $pin
        }
    }
    set roots [dict create top [[$db_block findInst clock_top_tap] findITerm A]]
    foreach partition [macro_instances $::block(partition_master)] {
        set name [$partition getName]
        dict set roots $name [[$db_block findInst clock_trunk_${name}_1] findITerm A]
    }
    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics -$parasitics
        set arrivals [dict create top [midpoint_arrival $top_flops]]
        foreach name [dict keys $roots] {
            if {$name ne "top"} {
                dict set arrivals $name [expr {[midpoint_arrival [get_pins $name/clk]] + $::block(partition_latency)}]
            }
        }
        set values [dict values $arrivals]
        if {$allow_removal} {
            set target [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2}]
        } else {
            set target [tcl::mathfunc::max {*}$values]
        }
        puts [format "clock: %s round %d, %s ns" $parasitics $round \
            [join [lmap {name value} $arrivals {format "%s %.3f" $name $value}] ", "]]
        set changed 0
        dict for {name pin} $roots {
            set count [expr {int(round(($target - [dict get $arrivals $name]) / $::block(pad_delay)))}]
            if {$count > 0} {
                pad_root clock_pad_${name}_${parasitics}_$round $pin $count
                incr changed $count
            } elseif {$count < 0 && $allow_removal} {
                incr changed [unpad_root $pin [expr {-$count}]]
            }
        }
        if {!$changed} {
            break
        }
    }
}
