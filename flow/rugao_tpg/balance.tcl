# CLOCK BALANCE
# The partitions' flops sit partition_latency behind their clock pin. Pad buffers go in at the
# root of every branch that is early, each tap of the top's tree and each partition's trunk,
# until the mean latencies agree at the slow corner. Where removal is allowed, a branch that is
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

# A chain of buffers along a path of straight legs, one every trunk_spacing um and the last at
# the end; the last takes the name given, if any. A launch buffer at the start keeps the long
# first leg off the driver.
proc clock_path {name input points {last_name ""} {launch 0}} {
    if {$launch} {
        lassign [lindex $points 0] x y
        set input [buffer_output [clock_buffer ${name}_0 $::kit::clock_root_buffer $x $y $input]]
    }
    set legs {}
    set length 0.0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lassign $from x1 y1
        lassign $to x2 y2
        set leg [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        lappend legs [list $x1 $y1 $x2 $y2 $leg]
        set length [expr {$length + $leg}]
    }
    set count [expr {max(1, int(ceil($length / $::block(trunk_spacing))))}]
    for {set step 1} {$step <= $count} {incr step} {
        set distance [expr {$length * $step / $count}]
        foreach leg $legs {
            lassign $leg x1 y1 x2 y2 leg_length
            if {$distance <= $leg_length + 1e-6 || $leg eq [lindex $legs end]} {
                set share [expr {$leg_length > 0 ? min(1.0, $distance / $leg_length) : 0.0}]
                set x [expr {$x1 + ($x2 - $x1) * $share}]
                set y [expr {$y1 + ($y2 - $y1) * $share}]
                break
            }
            set distance [expr {$distance - $leg_length}]
        }
        set buffer_name [expr {$step == $count && $last_name ne "" ? $last_name : "${name}_$step"}]
        set buffer [clock_buffer $buffer_name $::kit::clock_root_buffer $x $y $input]
        set input [buffer_output $buffer]
    }
    return $input
}

proc sink_location {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Width plus height of the box around the loads of a net and the given instance.
proc sink_span {net inst} {
    lassign [sink_location [$inst findITerm CLK]] x y
    set xs [list $x]
    set ys [list $y]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [sink_location $iterm] x y
            lappend xs $x
            lappend ys $y
        }
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Place of the load of a net nearest the median of them all, which stands where cells may be
# placed. The middle of their box fell on an SRAM once, and the gate moved there came out
# 1.2 ns late after legalization. With a few loads far from the rest, the load nearest the
# box's middle stood among those few: a queue slot gate with seven of its 56 registers in the
# south band went there, 1.1 mm from the others, and its run came out 1.2 ns late (run r25).
proc sink_middle {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [sink_location $iterm]
        }
    }
    set middle_x [median [lmap load $loads {lindex $load 0}]]
    set middle_y [median [lmap load $loads {lindex $load 1}]]
    set best ""
    foreach load $loads {
        lassign $load x y
        set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x $y]
        }
    }
    return [lrange $best 1 2]
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Middle of the channel between two partitions, or at the die's edge, nearest to x.
proc nearest_channel {x} {
    set edges [list 0.0]
    foreach partition [lsort -command compare_x [macro_instances $::block(partition_master)]] {
        set box [$partition getBBox]
        lappend edges [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
    }
    lappend edges [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
    set best ""
    foreach {left right} $edges {
        set middle [expr {($left + $right) / 2}]
        if {$best eq "" || abs($middle - $x) < abs($best - $x)} {
            set best $middle
        }
    }
    return $best
}

proc compare_x {a b} {
    return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
}

# Register clock pins below a clock net, through buffers and clock gates.
proc registers_below {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[$inst isBlock] || [[$inst getMaster] getType] ne "CORE"} {
                continue
            }
            if {[is_sequential $inst] && ![string match $::block(clock_gate_master) [[$inst getMaster] getName]]} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $pins
}

# The tap above a clock pin, if any.
proc tap_above {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        if {[string match clock_tap_* [$driver getName]]} {
            return [$driver getName]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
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

# Pads stand in a row beside the root's buffer, since a stack of them at one point was spread
# by legalization and came out up to 0.3 ns later than balanced.
proc pad_root {name input_pin count} {
    set net [$input_pin getNet]
    set inst [$input_pin getInst]
    lassign [$inst getLocation] x y
    set master [lindex $::kit::clock_buffers 0]
    set width [ord::dbu_to_microns [[[ord::get_db] findMaster $master] getWidth]]
    $input_pin disconnect
    for {set step 0} {$step < $count} {incr step} {
        set buffer [clock_buffer ${name}_$step $master \
            [expr {[ord::dbu_to_microns $x] - ($count - $step) * $width}] [ord::dbu_to_microns $y] $net]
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

# Roots of the core clock: each tap of the top's tree and each partition's trunk, with the
# clock pins whose mean arrival it sets, a sample of them for a tap unless sample is 0. A
# partition's flops sit partition_latency behind its pin.
proc clock_roots {{sample 64}} {
    set db_block [ord::get_db_block]
    set roots {}
    foreach inst [$db_block getInsts] {
        if {[string match clock_tap_* [$inst getName]]} {
            set pins [registers_below [buffer_output $inst]]
            if {$sample} {
                set step [expr {max(1, [llength $pins] / $sample)}]
                set counter 0
                set pins [lmap {pin} $pins {expr {[incr counter] % $step ? [continue] : $pin}}]
            }
            if {[llength $pins]} {
                dict set roots [$inst getName] [list [$inst findITerm A] [get_pins $pins] 0.0]
            }
        }
    }
    foreach partition [macro_instances $::block(partition_master)] {
        set name [$partition getName]
        dict set roots $name [list [[$db_block findInst clock_trunk_${name}_0] findITerm A] \
            [get_pins $name/clk] $::block(partition_latency)]
    }
    return $roots
}

proc root_arrival {root} {
    lassign $root pin pins offset
    return [expr {[midpoint_arrival $pins] + $offset}]
}

# Pads go in whole buffers at the slow corner until no root is a pad's delay from the target,
# then the buffers nearest each root take the size that brings it closest.
# Parasitics are placement or global_routing estimates, or extracted, which the routed
# stages read from their SPEF files.
proc update_parasitics {parasitics} {
    if {$parasitics ne "extracted"} {
        estimate_parasitics -$parasitics
    }
}

proc balance_clock {parasitics allow_removal} {
    set roots [clock_roots]
    for {set round 0} {$round < 4} {incr round} {
        update_parasitics $parasitics
        set arrivals [dict map {name root} $roots {root_arrival $root}]
        puts [format "clock: %s round %d, %s ns" $parasitics $round \
            [join [lmap {name value} $arrivals {format "%s %.3f" $name $value}] ", "]]
        if {$round == 0} {
            set target [balance_target $roots $arrivals $allow_removal]
        }
        set changed 0
        dict for {name root} $roots {
            set pin [lindex $root 0]
            set count [expr {int(floor(($target - [dict get $arrivals $name]) / $::block(pad_delay) + 0.3))}]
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

    # A root's pads load the net above it a little, so the trim runs twice.
    update_parasitics $parasitics
    for {set pass 0} {$pass < 2} {incr pass} {
        dict for {name root} $roots {
            trim_root $name $root $target
        }
    }
    set arrivals [dict map {name root} $roots {root_arrival $root}]
    puts [format "clock: %s trimmed to %.3f ns, %s ns from it" $parasitics $target \
        [join [lmap {name value} $arrivals {format "%s %+.3f" $name [expr {$value - $target}]}] ", "]]
}

# The target is the latest root that has no pads, which nothing can bring earlier; where
# pads may not be taken out, it is the latest root of all. The target stays for every round,
# since one taken anew after each round climbed by the pads' overshoot.
proc balance_target {roots arrivals allow_removal} {
    set fixed {}
    dict for {name root} $roots {
        if {!$allow_removal || [llength [root_pads $name [lindex $root 0]]] == 0} {
            lappend fixed [dict get $arrivals $name]
        }
    }
    if {![llength $fixed]} {
        set fixed [dict values $arrivals]
    }
    return [tcl::mathfunc::max {*}$fixed]
}

# The last two pads before a root take the pair of sizes from the clock buffer list that
# brings the root nearest the target. Where even the best pair leaves it early by more than
# the span of sizes, or where it has no pad, one more pad goes in; it stays only if it helps.
proc trim_root {name root target} {
    set pin [lindex $root 0]
    for {set round 0} {$round < 3} {incr round} {
        set before [expr {[root_arrival $root] - $target}]
        set added 0
        if {$round > 0 || [llength [root_pads $name $pin]] == 0} {
            pad_root clock_pad_${name}_trim_$round $pin 1
            set added 1
        }
        set pads [root_pads $name $pin]
        set best ""
        foreach combination [size_combinations [llength $pads]] {
            foreach pad $pads master $combination {
                replace_cell [get_cells [$pad getName]] $master
            }
            set offset [expr {[root_arrival $root] - $target}]
            if {$best eq "" || abs($offset) < abs([lindex $best 1])} {
                set best [list $combination $offset]
            }
        }
        foreach pad $pads master [lindex $best 0] {
            replace_cell [get_cells [$pad getName]] $master
        }
        if {$added && abs($before) <= abs([lindex $best 1])} {
            unpad_root $pin 1
            break
        }
        if {[lindex $best 1] > -$::block(trim_step)} {
            break
        }
    }
}

# Up to two pads just ahead of a root's pin, nearest first.
proc root_pads {name pin} {
    set pads {}
    set net [$pin getNet]
    while {[llength $pads] < 2} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clock_pad_${name}_* [[$driver getInst] getName]]} {
            break
        }
        lappend pads [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $pads
}

proc size_combinations {count} {
    set result [list {}]
    for {set index 0} {$index < $count} {incr index} {
        set longer {}
        foreach combination $result {
            foreach master $::kit::clock_buffers {
                lappend longer [concat $combination [list $master]]
            }
        }
        set result $longer
    }
    return $result
}
