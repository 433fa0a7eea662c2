# SPARE CELLS
# Islands of the kit's spare mix among the cells of each region, for fixes in metal alone.
# Every spare and every net made for one is named spare_<region>_<island>_..., by which later
# stages and a later fix find them.
#
# A region is a list of instance name patterns. It counts the cells that they name and every
# gate whose output reaches those cells before another region's cell or any register, and takes
# a share of that count in whole islands, at least one. Where a region has place patterns, each
# takes an equal whole share of its islands and the last one the rest.
proc add_spares {regions places share} {
    set owned [region_cells $regions]
    set island_size 0
    foreach {kind master count} $::kit::spare_mix {
        incr island_size $count
    }
    set kept {}
    set total 0
    dict for {region patterns} $regions {
        set cells [dict get $owned $region]
        set area [cells_area $cells]
        set islands [expr {max(1, int(round($share * [llength $cells] / $island_size)))}]
        set named [named_cells $patterns]
        set clock [port_net [ord::get_db_block] [region_clock $named]]
        set reset [region_reset $named]

        set groups {}
        if {[dict exists $places $region]} {
            set place_patterns [dict get $places $region]
            set count [llength $place_patterns]
            for {set part 0} {$part < $count} {incr part} {
                set share_of_part [expr {$islands / $count}]
                if {$part == $count - 1} {
                    set share_of_part [expr {$islands - ($count - 1) * ($islands / $count)}]
                }
                lappend groups [named_cells [lindex $place_patterns $part]] $share_of_part
            }
        } else {
            lappend groups $cells $islands
        }

        set island 0
        foreach {group count} $groups {
            foreach location [island_places $group $count] {
                lappend kept {*}[create_island spare_${region}_$island $location $clock $reset]
                incr island
            }
        }
        set spare_area [cells_area [spare_cells spare_${region}_*]]
        puts [format "spares: %s, %d cells of %.0f um2, %d islands of %.0f um2 (%.2f%%) on %s, reset %s" \
            $region [llength $cells] $area $islands $spare_area [expr {100 * $spare_area / $area}] \
            [$clock getName] [$reset getName]]
        incr total $islands
    }

    # Gates and tie cells are kept from repair, resizing and removal. The flops are not, since
    # the tree builder stops on a flop that it may not touch.
    if {!$total} {
        error "spares: no region given"
    }
    set_dont_touch [get_cells $kept]
    puts "spares: $total islands, [llength [spare_cells spare_*]] cells"
    return $total
}

# Region of every cell that a region's patterns name, then of the gates behind them, nearest
# first. The walk stops at registers, blocks and tie cells.
proc region_cells {regions} {
    set owner [dict create]
    set queue {}
    dict for {region patterns} $regions {
        foreach inst [named_cells $patterns] {
            if {![is_tie $inst] && ![dict exists $owner [$inst getName]]} {
                dict set owner [$inst getName] $region
                lappend queue $inst
            }
        }
    }
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set inst [lindex $queue $index]
        set region [dict get $owner [$inst getName]]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set gate [$driver getInst]
            if {[dict exists $owner [$gate getName]] || [is_sequential $gate] || [is_tie $gate]} {
                continue
            }
            dict set owner [$gate getName] $region
            lappend queue $gate
        }
    }
    set cells [dict create]
    dict for {region patterns} $regions {
        dict set cells $region {}
    }
    foreach inst $queue {
        dict lappend cells [dict get $owner [$inst getName]] $inst
    }
    return $cells
}

proc named_cells {patterns} {
    set block [ord::get_db_block]
    set found {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet $pattern] {
            set inst [$block findInst [get_full_name $cell]]
            if {![[$inst getMaster] isBlock]} {
                lappend found $inst
            }
        }
    }
    if {![llength $found]} {
        error "spares: no cells match [join $patterns {, }]"
    }
    return $found
}

proc is_tie {inst} {
    return [expr {[[$inst getMaster] getName] in [list [lindex $::kit::tie_low 0] [lindex $::kit::tie_high 0]]}]
}

proc cells_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

# The clock port that most of the region's flops are clocked from, through clock gates.
proc region_clock {insts} {
    set roots [dict create]
    foreach inst $insts {
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
            dict incr roots [clock_root $inst]
        }
    }
    dict unset roots ""
    if {![dict size $roots]} {
        error "spares: no flop of the region reaches a clock port"
    }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $roots] 0]
}

# The reset net that most of the region's flops use. Flops without a reset have the pin tied
# high, and those nets do not count.
proc region_reset {insts} {
    set nets [dict create]
    foreach inst $insts {
        set iterm [$inst findITerm RESET_B]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [is_tie [$driver getInst]]} {
            continue
        }
        dict incr nets [$net getName]
    }
    if {![dict size $nets]} {
        error "spares: no flop of the region has a reset"
    }
    return [[ord::get_db_block] findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $nets] 0]]
}

# The cells are split into equal groups along x, and an island stands on the middle cell of
# each group, so that it never lands on a macro or in a keep-out.
proc island_places {insts count} {
    set keyed {}
    foreach inst $insts {
        lappend keyed [list {*}[$inst getLocation] [$inst getName]]
    }
    set keyed [lsort -integer -index 0 [lsort -index 2 $keyed]]
    set places {}
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * [llength $keyed] / $count}]
        set last [expr {($part + 1) * [llength $keyed] / $count - 1}]
        lappend places [lrange [lindex $keyed [expr {($first + $last) / 2}]] 0 1]
    }
    return $places
}

# One island at a location in DBU. The flops take the region's clock and reset and scan_en,
# their data pins and every gate input are tied low, and gate outputs stay open. Stitching
# joins the scan data pins later. Returns the names of the gates and tie cells.
proc create_island {name location clock reset} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [port_net $block scan_en]
    set tied {}
    set kept {}
    foreach {kind master_name count} $::kit::spare_mix {
        set master [$db findMaster $master_name]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${name}_$kind$index]
            $inst setLocation {*}$location
            $inst setPlacementStatus PLACED
            if {[$master isSequential]} {
                [$inst findITerm CLK] connect $clock
                [$inst findITerm RESET_B] connect $reset
                [$inst findITerm SCE] connect $enable
                lappend tied [$inst findITerm D]
                continue
            }
            lappend kept [$inst getName]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend tied $iterm
                }
            }
        }
    }

    lassign $::kit::tie_low tie_name tie_pin
    set tie_master [$db findMaster $tie_name]
    for {set first 0} {$first < [llength $tied]} {incr first $::kit::max_fanout} {
        set index [expr {$first / $::kit::max_fanout}]
        set tie [odb::dbInst_create $block $tie_master ${name}_tie$index]
        $tie setLocation {*}$location
        $tie setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_low$index]
        [$tie findITerm $tie_pin] connect $net
        foreach iterm [lrange $tied $first [expr {$first + $::kit::max_fanout - 1}]] {
            $iterm connect $net
        }
        lappend kept [$tie getName]
    }
    return $kept
}

proc spare_cells {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# CHECKS AND REPORTS
# Master of every spare, to compare a stage's end with its start.
proc spare_states {} {
    set states [dict create]
    foreach inst [spare_cells spare_*] {
        dict set states [$inst getName] [[$inst getMaster] getName]
    }
    return $states
}

# Every spare of the start is still there. Gates and tie cells keep their master and their
# dont_touch. Flops may be resized but stay scan flops, and once the tree is built each one
# hangs on a leaf of it rather than on the clock port.
proc check_spares {before {leaves 0}} {
    set block [ord::get_db_block]
    set faults {}
    if {![dict size $before]} {
        lappend faults "the stage started with no spare cells"
    }
    dict for {name master} $before {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "$name is gone"
            continue
        }
        set now [$inst getMaster]
        if {[$now isSequential]} {
            if {[$now findMTerm SCD] eq "NULL"} {
                lappend faults "$name is now [$now getName], without scan"
            }
            set clock [[$inst findITerm CLK] getNet]
            if {$leaves && ($clock eq "NULL" || [$clock getFirstOutput] eq "NULL" || [llength [$clock getBTerms]])} {
                lappend faults "$name is on no leaf of the clock tree"
            }
            continue
        }
        if {[$now getName] ne $master} {
            lappend faults "$name changed from $master to [$now getName]"
        }
        if {![$inst isDoNotTouch]} {
            lappend faults "$name lost its dont_touch"
        }
    }
    foreach fault [lrange $faults 0 9] {
        puts "spares: $fault"
    }
    if {[llength $faults]} {
        error "spares: [llength $faults] faults"
    }
}

# Islands, flops, gates and tie cells with their area, per region and for the level, added
# to the stage's report.
proc report_spares {stage} {
    lassign [cell_count_area] count level_area
    set totals [dict create]
    foreach region [concat [dict keys $::block(spare_regions)] total] {
        dict set totals $region [dict create islands {} flops 0 gates 0 ties 0 area 0.0]
    }
    foreach inst [spare_cells spare_*] {
        regexp {^(spare_.*_\d+)_[a-z]+\d+$} [$inst getName] -> island
        set master [$inst getMaster]
        set kind [expr {[$master isSequential] ? "flops" : [is_tie $inst] ? "ties" : "gates"}]
        foreach region [list [spare_region $inst] total] {
            dict with totals $region {
                lappend islands $island
                incr $kind
                set area [expr {$area + [cells_area [list $inst]]}]
            }
        }
    }
    set lines {}
    dict for {region figures} $totals {
        dict with figures {
            lappend lines [format "spares %s %d islands, %d flops, %d gates, %d tie cells, %.0f um2, %.2f%% of the cell area" \
                $region [llength [lsort -unique $islands]] $flops $gates $ties $area [expr {100 * $area / $level_area}]]
        }
    }
    append_report [stage_file $stage rpt] $lines
}

proc spare_region {inst} {
    foreach region [dict keys $::block(spare_regions)] {
        if {[regexp "^spare_${region}_\\d+_" [$inst getName]]} {
            return $region
        }
    }
    error "spares: [$inst getName] belongs to no region"
}

# Every spare with its cell, place in um and region.
proc write_spare_list {file} {
    set block [ord::get_db_block]
    set channel [open $file w]
    puts $channel [format "%-32s %-18s %10s %10s  %s" instance cell x_um y_um region]
    foreach name [lsort -dictionary [lmap inst [spare_cells spare_*] {$inst getName}]] {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        puts $channel [format "%-32s %-18s %10.2f %10.2f  %s" $name [[$inst getMaster] getName] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [spare_region $inst]]
    }
    close $channel
}
