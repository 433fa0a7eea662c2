source $::env(PLATFORM_DIR)/platform.tcl
set block_name $::env(FLOW_BLOCK)
source flow/$block_name/setup.tcl
set def [file join $::env(FLOW_BUILD) $::env(FLOW_STAGE).def]

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}
proc pass {text} {
    puts "pass $text"
}

# A miss listed in signoff/pending under the item's key is reported as open and does not fail
# the check, as sign-off does with its own listed misses.
set listed {}
set pending_file [open signoff/pending]
foreach line [split [read $pending_file] \n] {
    if {[regexp {^(\S+)\s+\S} $line -> key]} {
        lappend listed $key
    }
}
close $pending_file
set open_items 0
proc fail_unless_listed {key text} {
    if {$key in $::listed} {
        incr ::open_items
        puts "OPEN $text (listed in signoff/pending as $key)"
    } else {
        fail $text
    }
}

# DESIGN
read_lef $::kit::tech_lef
read_lef $::kit::cell_lef
foreach macro $::kit::macros {
    read_lef $::kit::macro_lef($macro)
}
read_def $def
set db_block [ord::get_db_block]
set die [$db_block getDieArea]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

set srams {}
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] eq $::block(sram_master)} {
        lappend srams $inst
    }
}
set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $srams]

# MACROS
# Each SRAM sits flush with the west edge, in its drawn orientation, at the foot of its slot.
set before [llength $failures]
set row_height 3.78
set band_height [expr {$::block(band_rows) * $row_height}]
set tier_height [expr {($::block(band_rows) + $::block(slot_rows)) * $row_height}]
if {[llength $srams] != $::block(tiers)} {
    fail "[llength $srams] SRAMs, expected $::block(tiers)"
}
set tier 0
foreach sram $srams {
    set box [$sram getBBox]
    set name [$sram getName]
    if {[$sram getOrient] ne "R0"} {
        fail "$name is in [$sram getOrient], not R0"
    }
    if {[$box xMin] != [$die xMin]} {
        fail "$name is not flush with the west edge"
    }
    set expected [expr {$tier * $tier_height + $band_height}]
    if {abs([um [$box yMin]] - $expected) > 0.01} {
        fail "$name starts at y [um [$box yMin]], expected $expected"
    }
    if {[$sram getPlacementStatus] ni {FIRM LOCKED}} {
        fail "$name is not fixed"
    }
    incr tier
}
if {[llength $failures] == $before} {
    pass "SRAM placement and orientation"
}

# KEEP-OUTS
# No cell overlaps an SRAM or comes within the keep-out east of and below it.
set intruders 0
foreach sram $srams {
    set box [$sram getBBox]
    set x1 [$box xMin]
    set y1 [expr {[$box yMin] - int($::block(halo_y) * $dbu)}]
    set x2 [expr {[$box xMax] + int($::block(halo_x) * $dbu)}]
    set y2 [$box yMax]
    foreach inst [$db_block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} {
            incr intruders
            if {$intruders <= 5} {
                fail "[$inst getName] lies in the keep-out of [$sram getName]"
            }
        }
    }
}
if {!$intruders} {
    pass "SRAM keep-outs"
}

# UTILIZATION
# The capture registers of each SRAM have their centres in its band. The column and each band, on
# their own, must reach the final target within the tolerance once the planned growth is added.
set first_box [[lindex $srams 0] getBBox]
set column_x [expr {[$first_box xMax] + int($::block(halo_x) * $dbu)}]
set regions {}
set tier 0
foreach sram $srams {
    set bottom [[$sram getBBox] yMin]
    set band [list [$die xMin] [expr {$bottom - int($band_height * $dbu)}] $column_x $bottom]
    lappend regions "band $tier" $band
    set strays 0
    set captures 0
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            incr captures
            set cell [[$load getInst] getBBox]
            set cx [expr {([$cell xMin] + [$cell xMax]) / 2}]
            set cy [expr {([$cell yMin] + [$cell yMax]) / 2}]
            lassign $band x1 y1 x2 y2
            if {$cx < $x1 || $cx >= $x2 || $cy < $y1 || $cy >= $y2} {
                incr strays
                if {$strays <= 5} {
                    fail "[[$load getInst] getName] captures [$sram getName] outside band $tier"
                }
            }
        }
    }
    if {!$strays} {
        pass "band $tier holds the $captures capture registers of its SRAM"
    }
    incr tier
}
lappend regions column [list $column_x [$die yMin] [$die xMax] [$die yMax]]

proc region_utilization {box} {
    lassign $box x1 y1 x2 y2
    set cells 0.0
    foreach inst [$::db_block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
            continue
        }
        set bbox [$inst getBBox]
        set cx [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
        set cy [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
        if {$cx >= $x1 && $cx < $x2 && $cy >= $y1 && $cy < $y2} {
            set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set free 0.0
    foreach row [$::db_block getRows] {
        set rbox [$row getBBox]
        set w [expr {min($x2, [$rbox xMax]) - max($x1, [$rbox xMin])}]
        set h [expr {min($y2, [$rbox yMax]) - max($y1, [$rbox yMin])}]
        if {$w > 0 && $h > 0} {
            set free [expr {$free + double($w) * $h}]
        }
    }
    return [expr {$free > 0 ? $cells / $free : 0.0}]
}

foreach {name box} $regions {
    set growth [expr {$name eq "column" ? $::block(growth) : $::block(band_growth)}]
    set low [expr {($::block(column_utilization) - $::block(utilization_tolerance)) / $growth}]
    set high [expr {($::block(column_utilization) + $::block(utilization_tolerance)) / $growth}]
    set value [region_utilization $box]
    set text [format "%s utilization %.1f %% (%.1f %% projected)" $name [expr {100 * $value}] \
        [expr {100 * $value * $growth}]]
    if {$value < $low || $value > $high} {
        fail_unless_listed ${::block_name}_[string map {" " _} $name]_utilization \
            "$text, outside [format %.1f [expr {100 * $low}]] to [format %.1f [expr {100 * $high}]] %"
    } else {
        pass $text
    }
}

# PINS
# Pins stand on the edge that the floorplan gives their group, north ones over the column.
proc pin_box {bterm} {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
        }
    }
    return {}
}
set misplaced 0
set allowed_layers [list $::kit::pin_layer_horizontal $::kit::pin_layer_vertical]
foreach bterm [$db_block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [pin_box $bterm]
    if {$box eq ""} {
        fail "pin $name is not placed"
        incr misplaced
        continue
    }
    lassign $box x1 y1 x2 y2 layer
    set side ""
    foreach {edge patterns} $::block(pin_sides) {
        foreach pattern $patterns {
            if {$side eq "" && [string match $pattern $name]} {
                set side $edge
            }
        }
    }
    set ok 1
    switch $side {
        bottom { set ok [expr {$y1 == [$die yMin]}] }
        top { set ok [expr {$y2 == [$die yMax] && $x1 >= $column_x}] }
        right {
            set middle [expr {([$die yMin] + [$die yMax]) / 2}]
            set ok [expr {$x2 == [$die xMax] && abs(($y1 + $y2) / 2 - $middle) <= 10 * $dbu}]
        }
        default { set ok 0 }
    }
    if {!$ok || $layer ni $allowed_layers} {
        fail "pin $name ($layer) is not on its $side edge"
        incr misplaced
    }
}
if {!$misplaced} {
    pass "pin sides and layers"
}

# SUPPLY PINS AND LAYERS
# Supply pins are on TopMetal1, and no wire of the block reaches above it.
set supply_layers {}
foreach net [$db_block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > [[[[ord::get_db] getTech] findLayer TopMetal1] getRoutingLevel]} {
                fail "supply wire of [$net getName] on [$layer getName]"
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
if {$supply_layers ne "TopMetal1"} {
    fail "supply pins on [join $supply_layers {, }], expected TopMetal1"
} else {
    pass "supply pins on TopMetal1"
}
if {[lindex $::kit::signal_layers 1] ne "TopMetal1"} {
    fail "signal routing reaches [lindex $::kit::signal_layers 1], expected TopMetal1"
} else {
    pass "signal layers [join $::kit::signal_layers { to }]"
}

# SCAN CHAINS
# Each chain runs from its scan input through scan data pins and buffers to its scan output.
proc is_buffer {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm SCD] ne "NULL"} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} { incr inputs }
        if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The next scan flop and whether the scan output is reached, seen through buffers.
proc follow {net output} {
    set found {}
    set reached 0
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $output} {
                set reached 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $inst
            } elseif {[is_buffer $inst]} {
                lappend pending [output_of $inst]
            }
        }
    }
    return [list $found $reached]
}

set lengths {}
set seen {}
foreach input $::block(scan_inputs) output $::block(scan_outputs) {
    set bterm [$db_block findBTerm $input]
    if {$bterm eq "NULL"} {
        fail "no port $input"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    set broken 0
    while {1} {
        lassign [follow $net $output] next reached
        if {$reached && ![llength $next]} {
            break
        }
        if {[llength $next] != 1} {
            fail "chain from $input forks or stops after $length flops ([llength $next] next)"
            set broken 1
            break
        }
        set last [lindex $next 0]
        if {[dict exists $seen [$last getName]]} {
            fail "[$last getName] is in two chains"
            set broken 1
            break
        }
        dict set seen [$last getName] 1
        incr length
        set qnet "NULL"
        foreach iterm [$last getITerms] {
            if {[[$iterm getMTerm] getName] eq "Q"} {
                set qnet [$iterm getNet]
            }
        }
        set net $qnet
    }
    if {$broken} {
        continue
    }
    foreach pattern $::block(scan_tail_exclude) {
        if {$last ne "" && [string match $pattern [$last getName]]} {
            fail "chain $input ends on [$last getName], a synchronizer's first stage"
        }
    }
    lappend lengths $length
}

set plain_flops [dict keys $::kit::scan_equivalent]
set flops 0
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL"} {
        incr flops
    } elseif {[$master getName] in $plain_flops} {
        fail "[$inst getName] is not a scan flop"
    }
}
if {[llength $lengths] == [llength $::block(scan_inputs)]} {
    set total [tcl::mathop::+ {*}$lengths]
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$total != $flops} {
        fail "chains hold $total of $flops scan flops"
    } elseif {$spread > 1} {
        fail "chains are unbalanced: [join $lengths {, }]"
    } else {
        pass "scan chains of [join $lengths {, }] flops"
    }
}

# VERDICT
if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures"
    exit 1
}
if {$open_items} {
    puts "check_floorplan: $open_items open, listed in signoff/pending; the other checks passed"
} else {
    puts "check_floorplan: all checks passed"
}
