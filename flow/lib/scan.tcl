# SCAN REPLACEMENT
# Each flop becomes its scan twin in place, with the enable on scan_en. Until the chains are
# stitched after the first global placement, each scan data pin reads its own flop's output,
# which keeps it timed and pulls on no other cell.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [port_net $block scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $::kit::scan_equivalent $plain]} {
            continue
        }
        set master [$db findMaster [dict get $::kit::scan_equivalent $plain]]
        set twin [replace_master $block $inst $master]
        [$twin findITerm SCE] connect $enable
        [$twin findITerm SCD] connect [output_net $block $twin Q]
        incr swapped
    }
    set left [scan_flops $block 0]
    if {[llength $left]} {
        error "scan: [llength $left] flops have no scan twin, such as [[lindex $left 0] getName]"
    }
    puts "scan: $swapped flops replaced"
    return $swapped
}

# The scan twin has more pins, so the instance is made anew under the same name, on the same
# nets, and the old one goes.
proc replace_master {block inst master} {
    set name [$inst getName]
    set twin [odb::dbInst_create $block $master "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    return $twin
}

# Standard cell area in um2 once every flop is its scan twin.
proc scan_cell_area {} {
    set db [ord::get_db]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[dict exists $::kit::scan_equivalent [$master getName]]} {
            set master [$db findMaster [dict get $::kit::scan_equivalent [$master getName]]]
        }
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

# Flops of the block; with scan 1 those that have a scan data pin, with 0 the others.
proc scan_flops {block scan} {
    set found {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock]} {
            continue
        }
        if {[string match *lgcp* [$master getName]]} {
            continue
        }
        set has_scan [expr {[$master findMTerm SCD] ne "NULL"}]
        if {$has_scan == $scan} {
            lappend found $inst
        }
    }
    return $found
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# STITCHING
# Chains keep to one clock domain: domains gives each clock port the number of chains that its
# flops fill, in the order of the scan ports. Within a domain, flops are ordered along a
# serpentine over bands of rows, so that neighbours in a chain are neighbours on the die, and
# the order is cut into chains of equal length. A chain never ends on a flop whose name
# matches one of the tail patterns (first stages of synchronizers).
#
# Options: heads maps a chain to the instance pin whose net starts it (a partition's last
# scan output) in place of its scan input; columns 1 cuts the domain into chains by x before
# the serpentine, so that each chain stays near its head; appended maps another clock port to
# the chain whose tail takes its flops, behind a lockup latch clocked by the chain's own clock.
proc stitch_scan_chains {inputs outputs domains tail_patterns {options {}}} {
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set band [expr {4 * [$site getHeight]}]
    set heads [expr {[dict exists $options heads] ? [dict get $options heads] : {}}]
    set columns [expr {[dict exists $options columns] ? [dict get $options columns] : 0}]
    set appended [expr {[dict exists $options appended] ? [dict get $options appended] : {}}]

    set members {}
    foreach inst [scan_flops $block 1] {
        set root [clock_root $inst]
        if {![dict exists $domains $root] && ![dict exists $appended $root]} {
            error "scan: [$inst getName] is clocked from '$root', which has no chains"
        }
        dict lappend members $root $inst
    }

    # Flops of an appended clock count towards their chain's length.
    set extra {}
    dict for {root chain} $appended {
        dict incr extra $chain [llength [dict get $members $root]]
    }

    set chain 0
    set lengths {}
    dict for {root chains} $domains {
        set flops [dict get $members $root]
        set total [llength $flops]
        set shares {}
        set grand $total
        for {set part 0} {$part < $chains} {incr part} {
            set grand [expr {$grand + ([dict exists $extra [expr {$chain + $part}]] ? [dict get $extra [expr {$chain + $part}]] : 0)}]
        }
        for {set part 0} {$part < $chains} {incr part} {
            set share [expr {($part + 1) * $grand / $chains - $part * $grand / $chains}]
            if {[dict exists $extra [expr {$chain + $part}]]} {
                set share [expr {$share - [dict get $extra [expr {$chain + $part}]]}]
            }
            lappend shares $share
        }
        if {$columns} {
            set keyed {}
            foreach inst $flops {
                lappend keyed [list [lindex [$inst getLocation] 0] [$inst getName] $inst]
            }
            set by_x [lmap entry [lsort -integer -index 0 [lsort -index 1 $keyed]] {lindex $entry 2}]
            set groups {}
            set first 0
            foreach share $shares {
                lappend groups [serpentine [lrange $by_x $first [expr {$first + $share - 1}]] $band]
                incr first $share
            }
        } else {
            set ordered [serpentine $flops $band]
            set groups {}
            set first 0
            foreach share $shares {
                lappend groups [lrange $ordered $first [expr {$first + $share - 1}]]
                incr first $share
            }
        }
        foreach group $groups {
            set chain_members [move_tail $group $tail_patterns]
            set start [chain_start $block $chain $inputs $heads]
            set length [llength $chain_members]
            set tail_root ""
            dict for {other target} $appended {
                if {$target == $chain} {
                    set tail_root $other
                }
            }
            if {$tail_root eq ""} {
                connect_chain $block $chain_members $start [lindex $outputs $chain]
            } else {
                set last [connect_segment $block $chain_members $start]
                set latch [lockup_latch $block [lindex $chain_members end] $last $chain]
                set tail [move_tail [serpentine [dict get $members $tail_root] $band] $tail_patterns]
                connect_chain $block $tail $latch [lindex $outputs $chain]
                incr length [llength $tail]
                puts "scan: chain $chain takes [llength $tail] $tail_root flops behind [lindex $::kit::lockup_latch 0]"
            }
            lappend lengths $length
            incr chain
        }
    }
    if {$chain != [llength $inputs]} {
        error "scan: $chain chains for [llength $inputs] scan ports"
    }
    puts "scan: $chain chains of [join $lengths {, }] flops of this level"
    return $lengths
}

# Net that starts a chain: the head pin's net where one is given, else the scan input's.
proc chain_start {block chain inputs heads} {
    if {![dict exists $heads $chain]} {
        return [port_net $block [lindex $inputs $chain]]
    }
    lassign [split [dict get $heads $chain] /] name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "scan: no instance $name heads chain $chain"
    }
    return [output_net $block $inst $pin]
}

# A latch that is open while the chain's own clock is low holds the last bit of that clock's
# segment for half a period, so the next clock's flops can take it without a hold race.
proc lockup_latch {block flop net chain} {
    lassign $::kit::lockup_latch master_name data_pin enable_pin reset_pin output_pin
    lassign $::kit::tie_high tie_name tie_pin
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] scan_lockup_$chain]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_name] scan_lockup_tie_$chain]
    foreach inst [list $latch $tie] {
        $inst setLocation {*}[$flop getLocation]
        $inst setPlacementStatus PLACED
    }
    [$latch findITerm $data_pin] connect $net
    [$latch findITerm $enable_pin] connect [[$flop findITerm CLK] getNet]
    set high [odb::dbNet_create $block scan_lockup_high_$chain]
    [$tie findITerm $tie_pin] connect $high
    [$latch findITerm $reset_pin] connect $high
    return [output_net $block $latch $output_pin]
}

proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row_band [expr {$y / $band}]
        set along [expr {$row_band % 2 ? -$x : $x}]
        lappend keyed [list $row_band $along [$inst getName] $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
        lappend ordered [lindex $entry 3]
    }
    return $ordered
}

# The clock port behind a flop, through clock gates and buffers.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set next "NULL"
        foreach iterm [$driver getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && ($pin in {CLK A})} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
    return ""
}

proc tail_forbidden {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

proc move_tail {members patterns} {
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
        if {![tail_forbidden [lindex $members $index] $patterns]} {
            set tail [lindex $members $index]
            return [concat [lreplace $members $index $index] [list $tail]]
        }
    }
    error "scan: every flop of a chain is a forbidden tail"
}

proc connect_segment {block members previous} {
    foreach inst $members {
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} {
            $scan_data disconnect
        }
        $scan_data connect $previous
        set previous [output_net $block $inst Q]
    }
    return $previous
}

proc connect_chain {block members previous output} {
    set previous [connect_segment $block $members $previous]

    # The RTL drives the scan output low until stitching; that driver goes.
    set bterm [$block findBTerm $output]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_dead_driver $old
    }
    $bterm connect $previous
}

proc remove_dead_driver {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}

# SCAN PATHS
# From stitching on, each scan input must be fed from its flop, latch, port or block through
# buffers and inverters alone. Setup repair at the higher effort writes logic anew from nets
# near by, and it took one such path for logic of its own: the path came out as NAND gates
# that a functional net enters, equal in value but no longer a scan path. The paths' nets are
# therefore held while such a repair runs, and every stage checks the paths again. A block
# whose repair keeps the netlist's logic holds nothing, since there no cone is rebuilt and the
# paths' buffers stay free to be sized.
proc repeater_kind {master} {
    set name [$master getName]
    if {![info exists ::scan_repeater_kind($name)]} {
        set kind ""
        set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
        if {$lib_cell ne ""} {
            if {[get_property $lib_cell is_buffer]} {
                set kind buffer
            } elseif {[get_property $lib_cell is_inverter]} {
                set kind inverter
            }
        }
        set ::scan_repeater_kind($name) $kind
    }
    return $::scan_repeater_kind($name)
}

# Nets that enter a chain, each with a label: scan data pins of flops, data pins of lockup
# latches, scan inputs of hardened blocks and the level's scan outputs.
proc scan_entries {block} {
    set latch_master [lindex $::kit::lockup_latch 0]
    set latch_data [lindex $::kit::lockup_latch 1]
    set entries {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set pins {}
        if {[$master findMTerm SCD] ne "NULL" && [$master isSequential]} {
            set pins SCD
        } elseif {[$master getName] eq $latch_master} {
            set pins $latch_data
        } elseif {[$master isBlock]} {
            foreach mterm [$master getMTerms] {
                if {[string match scan_in* [$mterm getName]]} {
                    lappend pins [$mterm getName]
                }
            }
        }
        foreach pin $pins {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                lappend entries $net "[$inst getName]/$pin"
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
            lappend entries [$bterm getNet] [$bterm getName]
        }
    }
    return $entries
}

# Walks back from each entry through buffers and inverters. Returns the repeaters and the nets
# that they drive, and the entries whose walk ends at any other combinational cell.
proc scan_paths {} {
    set block [ord::get_db_block]
    set cells [dict create]
    set nets [dict create]
    set faults {}
    foreach {net label} [scan_entries $block] {
        while {1} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                break
            }
            set master [$driver getMaster]
            if {[$master isBlock] || [$master isSequential]} {
                break
            }
            if {[repeater_kind $master] eq ""} {
                lappend faults "$label is fed through [$driver getName] ([$master getName])"
                break
            }
            dict set nets [$net getName] $net
            if {[dict exists $cells [$driver getName]]} {
                break
            }
            dict set cells [$driver getName] $driver
            set net "NULL"
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
            if {$net eq "NULL"} {
                lappend faults "$label is fed through [$driver getName], whose input is open"
                break
            }
        }
    }
    return [list [dict values $cells] [dict values $nets] $faults]
}

proc check_scan_paths {stage} {
    lassign [scan_paths] cells nets faults
    foreach fault [lrange $faults 0 9] {
        puts "scan path: $fault"
    }
    if {[llength $faults]} {
        error "scan paths: [llength $faults] scan inputs are fed through logic at $stage"
    }
    puts "scan paths: [llength $cells] buffers and inverters, [llength $nets] nets, none through logic at $stage"
}

# Marks the scan paths' nets as not to be touched and returns those that were not marked
# already, for release_scan_paths. The cells stay free, so that repair can still size the
# buffers of a long path (the scan outputs carry half the period in mission mode too), but no
# cell can leave or join a held net, which keeps each path's cells where they are.
proc hold_scan_paths {} {
    separate_scan_paths
    lassign [scan_paths] cells nets faults
    if {[llength $faults]} {
        error "scan paths: [llength $faults] scan inputs are fed through logic before setup repair, such as [lindex $faults 0]"
    }
    set held {}
    foreach net $nets {
        if {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    puts "scan paths: [llength $held] nets of [llength $cells] buffers and inverters held for setup repair"
    return $held
}

proc release_scan_paths {held} {
    foreach object $held {
        $object setDoNotTouch 0
    }
}

# Setup repair, with the scan paths held where it may rebuild logic.
proc repair_setup {margin} {
    set held {}
    if {[rebuilds_logic]} {
        set held [hold_scan_paths]
    }
    repair_timing -setup {*}[setup_repair_options] -setup_margin $margin
    release_scan_paths $held
}

set ::scan_split_index 0
set ::scan_split_nets {}

# A path net that functional logic reads too would hold that logic's repair as well, and the
# rebuilding repair joins such loads to the paths' nets. Before each hold, the scan loads of
# such a net move to a copy of its driver, so that every held net serves the chain alone. The
# nets that lost or gained loads are kept for a stage that routes changed nets again.
proc separate_scan_paths {} {
    set block [ord::get_db_block]
    set latch_master [lindex $::kit::lockup_latch 0]
    set latch_data [lindex $::kit::lockup_latch 1]
    set copies 0
    for {set round 0} {$round < 32} {incr round} {
        lassign [scan_paths] cells nets faults
        set path_cells [dict create]
        foreach inst $cells {
            dict set path_cells [$inst getName] 1
        }
        set split 0
        foreach net $nets {
            set scan_loads {}
            set other 0
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                    continue
                }
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin [[$iterm getMTerm] getName]
                if {($pin eq "SCD" && [$master isSequential]) || [dict exists $path_cells [$inst getName]] \
                    || ([$master getName] eq $latch_master && $pin eq $latch_data) \
                    || ([$master isBlock] && [string match scan_in* $pin])} {
                    lappend scan_loads $iterm
                } else {
                    incr other
                }
            }
            set ports [$net getBTerms]
            if {!$other || $driver eq "" || (![llength $scan_loads] && ![llength $ports])} {
                continue
            }
            set input "NULL"
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set input [$iterm getNet]
                }
            }
            while {[$block findInst "scan_split_$::scan_split_index"] ne "NULL"} {
                incr ::scan_split_index
            }
            set name "scan_split_$::scan_split_index"
            set copy [odb::dbInst_create $block [$driver getMaster] $name]
            $copy setLocation {*}[$driver getLocation]
            $copy setPlacementStatus PLACED
            set new [odb::dbNet_create $block "${name}_net"]
            foreach iterm [$copy getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $input
                } elseif {[$iterm isOutputSignal]} {
                    $iterm connect $new
                }
            }
            foreach iterm $scan_loads {
                $iterm disconnect
                $iterm connect $new
            }
            lappend ::scan_split_nets $net $new
            foreach bterm $ports {
                if {[string match scan_out* [$bterm getName]]} {
                    $bterm disconnect
                    $bterm connect $new
                }
            }
            incr split
        }
        incr copies $split
        if {!$split} {
            break
        }
    }
    puts "scan paths: $copies path nets shared with functional logic given a driver of their own"
}
