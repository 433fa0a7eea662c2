source flow/lib/flow.tcl
source scripts/rc_lib.tcl
source flow/$::flow_block/setup.tcl

set database $::env(RC_DB)
set spef $::env(RC_SPEF)
set constraints $::env(FLOW_SDC)
set out $::env(RC_OUT)
set min_length $::env(RC_MIN_LENGTH)
set tolerance $::env(RC_TOLERANCE)
set weak_coupling $::env(RC_WEAK_COUPLING)
set bin $::env(RC_GRID)

foreach file [list $database $spef $constraints $::env(PLATFORM_DIR)/rc.tcl] {
    if {![file isfile $file]} {
        error "rc surroundings: no input $file"
    }
}
file mkdir $out

# DESIGN
read_timing_views slow
read_db $database
read_wire_values
set db_block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set corner [sta::find_corner slow]
set values [wire_values $::env(PLATFORM_DIR)/rc.tcl]
set die [$db_block getDieArea]
set columns [expr {int(ceil(double([$die xMax]) / $dbu / $bin))}]
set rows [expr {int(ceil(double([$die yMax]) / $dbu / $bin))}]

# Routing layers in order, with direction and track grid (origin and pitch in dbu).
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set name [$layer getName]
    lappend routing_layers $name
    set horizontal($name) [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set grid [$db_block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "rc surroundings: $name has no tracks"
    }
    set lines [expr {$horizontal($name) ? [$grid getGridY] : [$grid getGridX]}]
    set track_origin($name) [lindex $lines 0]
    set track_pitch($name) [expr {[lindex $lines 1] - [lindex $lines 0]}]
}
foreach name $routing_layers {
    set index [lsearch $routing_layers $name]
    set below($name) [expr {$index > 0 ? [lindex $routing_layers $index-1] : ""}]
    set above($name) [lindex $routing_layers $index+1]
}

# OCCUPANCY
# Each routing layer is cut into square bins; a bin holds the share of its area that metal covers,
# from signal wires, supply wires, cell pins and obstructions, and the SRAMs' obstructions. A second
# set of grids holds the supply shapes alone.
foreach name $routing_layers {
    set metal($name) [lrepeat $rows [lrepeat $columns 0.0]]
    set supply($name) [lrepeat $rows [lrepeat $columns 0.0]]
}

proc add_area {grid layer x1 y1 x2 y2} {
    upvar #0 $grid occupancy
    set bin $::bin
    set x1 [expr {double($x1) / $::dbu}]
    set y1 [expr {double($y1) / $::dbu}]
    set x2 [expr {double($x2) / $::dbu}]
    set y2 [expr {double($y2) / $::dbu}]
    set area [expr {$bin * $bin}]
    for {set row [expr {max(0, int($y1 / $bin))}]} {$row <= min($::rows - 1, int($y2 / $bin))} {incr row} {
        set height [expr {min($y2, ($row + 1) * $bin) - max($y1, $row * $bin)}]
        if {$height <= 0} {
            continue
        }
        for {set column [expr {max(0, int($x1 / $bin))}]} {$column <= min($::columns - 1, int($x2 / $bin))} \
            {incr column} {
            set width [expr {min($x2, ($column + 1) * $bin) - max($x1, $column * $bin)}]
            if {$width <= 0} {
                continue
            }
            lset occupancy($layer) $row $column \
                [expr {[lindex $occupancy($layer) $row $column] + $width * $height / $area}]
        }
    }
}

# TRACKS
# Metal on each track of a layer as intervals along it, so that a wire's neighbours one and two
# tracks away can be measured. A shape counts on every track whose centre line it covers, and a
# narrow one off the grid on its nearest track.
proc add_track {kind layer x1 y1 x2 y2} {
    upvar #0 $kind tracks
    if {$::horizontal($layer)} {
        lassign [list $y1 $y2 $x1 $x2] across_low across_high along_low along_high
    } else {
        lassign [list $x1 $x2 $y1 $y2] across_low across_high along_low along_high
    }
    set origin $::track_origin($layer)
    set pitch $::track_pitch($layer)
    set first [expr {int(ceil(double($across_low - $origin) / $pitch))}]
    set last [expr {int(floor(double($across_high - $origin) / $pitch))}]
    if {$last < $first} {
        set first [expr {int(round((($across_low + $across_high) / 2.0 - $origin) / $pitch))}]
        set last $first
    }
    for {set track $first} {$track <= $last} {incr track} {
        lappend tracks($layer,$track) [list $along_low $along_high]
    }
}

# Sorts and merges the intervals of every track, keeping their starts apart for bisection.
proc merge_tracks {kind} {
    upvar #0 $kind tracks ${kind}_starts starts
    foreach key [array names tracks] {
        set merged {}
        foreach interval [lsort -integer -index 0 $tracks($key)] {
            lassign $interval low high
            if {[llength $merged] && $low <= [lindex $merged end 1]} {
                lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
            } else {
                lappend merged [list $low $high]
            }
        }
        set tracks($key) $merged
        set starts($key) [lmap interval $merged { lindex $interval 0 }]
    }
}

# Length in dbu of the stretch from low to high that metal on the track covers.
proc track_cover {kind layer track low high} {
    upvar #0 $kind tracks ${kind}_starts starts
    if {![info exists tracks($layer,$track)]} {
        return 0
    }
    set covered 0
    set index [lsearch -integer -sorted -bisect $starts($layer,$track) $high]
    while {$index >= 0} {
        lassign [lindex $tracks($layer,$track) $index] start end
        if {$end <= $low} {
            break
        }
        set covered [expr {$covered + min($end, $high) - max($start, $low)}]
        incr index -1
    }
    return $covered
}

# SHAPES
foreach net [$db_block getNets] {
    set supply_net [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {![info exists metal($layer)]} {
                continue
            }
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            add_area metal $layer {*}$corners
            add_track all_tracks $layer {*}$corners
            if {$supply_net} {
                add_area supply $layer {*}$corners
                add_track supply_tracks $layer {*}$corners
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set shape_iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set layer [[$shape getTechLayer] getName]
        set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        add_area metal $layer {*}$corners
        add_track all_tracks $layer {*}$corners
    }
}

# Pin and obstruction shapes of each master, in its own frame, with a flag for supply pins.
proc master_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        set supply_pin [expr {[$mterm getSigType] in {POWER GROUND}}]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                    lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $supply_pin]
                }
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
        }
    }
    return $shapes
}

set sram_boxes {}
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![info exists shapes_of($master_name)]} {
        set shapes_of($master_name) [master_shapes $master]
    }
    set outline [$inst getBBox]
    set left [$outline xMin]
    set bottom [$outline yMin]
    set width [$master getWidth]
    set height [$master getHeight]
    if {[$master isBlock]} {
        lappend sram_boxes [list $left $bottom [$outline xMax] [$outline yMax]]
    }
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
        error "rc surroundings: [$inst getName] is placed $orient"
    }
    foreach item $shapes_of($master_name) {
        lassign $item layer x1 y1 x2 y2 supply_pin
        if {$orient in {MY R180}} {
            lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
        }
        if {$orient in {MX R180}} {
            lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
        }
        set corners [list [expr {$left + $x1}] [expr {$bottom + $y1}] [expr {$left + $x2}] [expr {$bottom + $y2}]]
        add_area metal $layer {*}$corners
        if {$supply_pin} {
            add_area supply $layer {*}$corners
        }
    }
}
merge_tracks all_tracks
merge_tracks supply_tracks

# Occupancy met along a wire's centre line: the length in um through each bin times the bin's
# share of metal, capped at one, summed.
proc occupancy_along {grid layer horizontal along_low along_high across} {
    upvar #0 $grid occupancy
    if {$layer eq "" || ![info exists occupancy($layer)]} {
        return 0.0
    }
    set bin $::bin
    set low [expr {double($along_low) / $::dbu}]
    set high [expr {double($along_high) / $::dbu}]
    set fixed [expr {min(int(double($across) / $::dbu / $bin), ($horizontal ? $::rows : $::columns) - 1)}]
    set limit [expr {($horizontal ? $::columns : $::rows) - 1}]
    set total 0.0
    for {set step [expr {max(0, int($low / $bin))}]} {$step <= min($limit, int($high / $bin))} {incr step} {
        set inside [expr {min($high, ($step + 1) * $bin) - max($low, $step * $bin)}]
        if {$inside <= 0} {
            continue
        }
        set share [expr {$horizontal ? [lindex $occupancy($layer) $fixed $step] : [lindex $occupancy($layer) $step $fixed]}]
        set total [expr {$total + $inside * min(1.0, $share)}]
    }
    return $total
}

# Length in um of the stretch that lies over an SRAM, and that lies within the halo beside one.
proc sram_cover {horizontal along_low along_high across halo} {
    set over 0
    set beside 0
    foreach box $::sram_boxes {
        lassign $box x1 y1 x2 y2
        if {$horizontal} {
            lassign [list $x1 $x2 $y1 $y2] low high side_low side_high
        } else {
            lassign [list $y1 $y2 $x1 $x2] low high side_low side_high
        }
        set inside 0
        if {$across >= $side_low && $across <= $side_high} {
            set inside [expr {max(0, min($along_high, $high) - max($along_low, $low))}]
            incr over $inside
        }
        if {$across >= $side_low - $halo && $across <= $side_high + $halo} {
            incr beside [expr {max(0, min($along_high, $high + $halo) - max($along_low, $low - $halo)) - $inside}]
        }
    }
    return [list [expr {double($over) / $::dbu}] [expr {double($beside) / $::dbu}]]
}

# EXTRACTED AND ESTIMATED
set spef_nets [spef_totals $spef]
set ::clock_tree_built 1
read_sdc $constraints
estimate_parasitics -global_routing
set nets [get_nets *]
set estimated [net_capacitances $nets $corner]

# SURROUNDINGS OF EACH NET
set halo [expr {int($::block(halo_x) * $dbu)}]
set table {}
foreach net $nets {
    set name [get_full_name $net]
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] in {POWER GROUND} || [$db_net getWire] eq "NULL"} {
        continue
    }
    lassign [routed_layers [$db_net getWire] $dbu] lengths vias
    set length [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
    if {$length <= $min_length} {
        continue
    }
    if {![dict exists $spef_nets $name]} {
        error "rc surroundings: routed net $name is not in $spef"
    }
    lassign [dict get $spef_nets $name] ground coupling
    set extraction [expr {$ground + $coupling}]
    if {$extraction <= 0} {
        error "rc surroundings: routed net $name has no extracted capacitance"
    }
    set reading 0.0
    dict for {layer length_on} $lengths {
        set reading [expr {$reading + $length_on * [lindex [dict get $values $layer] 1]}]
    }
    set estimate [lindex [dict get $estimated $name] 0]

    lassign {0.0 0.0 0.0 0.0 0.0 0.0 0.0 0.0 0.0 0.0} measured under over supply_under supply_over \
        neighbours supply_beside on_sram beside_sram wrong_way
    set shape_iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shape_iterator begin [$db_net getWire]
    while {[$shape_iterator next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set layer [[$shape getTechLayer] getName]
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x1 y1 x2 y2
        set horizontal_shape [expr {$x2 - $x1 >= $y2 - $y1}]
        if {$horizontal_shape} {
            lassign [list $x1 $x2 [expr {($y1 + $y2) / 2}] [expr {$y2 - $y1}]] along_low along_high across width
        } else {
            lassign [list $y1 $y2 [expr {($x1 + $x2) / 2}] [expr {$x2 - $x1}]] along_low along_high across width
        }
        set along_low [expr {$along_low + $width / 2}]
        set along_high [expr {$along_high - $width / 2}]
        if {$along_high <= $along_low} {
            continue
        }
        set span [expr {double($along_high - $along_low) / $dbu}]
        set measured [expr {$measured + $span}]
        set under [expr {$under + [occupancy_along metal $below($layer) $horizontal_shape $along_low $along_high $across]}]
        set over [expr {$over + [occupancy_along metal $above($layer) $horizontal_shape $along_low $along_high $across]}]
        set supply_under [expr {$supply_under + \
            [occupancy_along supply $below($layer) $horizontal_shape $along_low $along_high $across]}]
        set supply_over [expr {$supply_over + \
            [occupancy_along supply $above($layer) $horizontal_shape $along_low $along_high $across]}]
        lassign [sram_cover $horizontal_shape $along_low $along_high $across $halo] sram_over sram_beside
        set on_sram [expr {$on_sram + $sram_over}]
        set beside_sram [expr {$beside_sram + $sram_beside}]
        if {$horizontal_shape != $horizontal($layer)} {
            set wrong_way [expr {$wrong_way + $span}]
            continue
        }
        set track [expr {int(round(double($across - $track_origin($layer)) / $track_pitch($layer)))}]
        set side 0
        set strap 0
        foreach offset {-1 1} {
            incr side [track_cover all_tracks $layer [expr {$track + $offset}] $along_low $along_high]
        }
        foreach offset {-2 -1 1 2} {
            set strap [expr {max($strap, [track_cover supply_tracks $layer [expr {$track + $offset}] \
                $along_low $along_high])}]
        }
        set neighbours [expr {$neighbours + double($side) / $dbu / 2}]
        set supply_beside [expr {$supply_beside + double($strap) / $dbu}]
    }
    if {$measured <= 0} {
        continue
    }
    set via_count [tcl::mathop::+ 0 {*}[dict values $vias]]
    set main_layer [lindex [lsort -real -decreasing -stride 2 -index 1 $lengths] 0]
    set main_share [expr {[dict get $lengths $main_layer] / $length}]
    set layer_count [llength [lmap {layer on} $lengths { if {$on < 0.1 * $length} continue; set layer }]]
    lappend table [dict create name $name length $length extraction $extraction reading $reading \
        estimate $estimate coupling [expr {$coupling / $extraction}] main_layer $main_layer \
        under [expr {$under / $measured}] over [expr {$over / $measured}] \
        crossing [expr {($under + $over) / $measured / 2}] \
        supply [expr {($supply_under + $supply_over + $supply_beside) / $measured}] \
        supply_beside [expr {$supply_beside / $measured}] \
        supply_crossing [expr {($supply_under + $supply_over) / $measured}] \
        neighbours [expr {$neighbours / $measured}] via_density [expr {100.0 * $via_count / $length}] \
        main_share $main_share layer_count $layer_count \
        sram_over [expr {$on_sram / $measured}] sram_beside [expr {$beside_sram / $measured}] \
        wrong_way [expr {$wrong_way / $measured}]]
}
if {![llength $table]} {
    error "rc surroundings: no routed net is longer than $min_length um"
}

# NET TABLE
set fields {length extraction reading estimate coupling main_layer under over crossing supply supply_beside
    supply_crossing neighbours via_density main_share layer_count sram_over sram_beside wrong_way}
set channel [open [file join $out surroundings.tsv] w]
puts $channel [join [concat net $fields] \t]
foreach row $table {
    puts $channel [join [concat [list [dict get $row name]] [lmap field $fields {
        set value [dict get $row $field]
        expr {[string is double -strict $value] ? [format %.4g $value] : $value}
    }]] \t]
}
close $channel

# TABLES BY FACTOR
# For every bin of a factor: the nets, the median of extraction over the per-layer values on the
# routed wires, the share within the tolerance of those values, the share within the tolerance of
# the bin's own median (how far the bin itself spreads), and the share within the tolerance on the
# global route estimate, which the correlation judges.
proc factor_table {rows factor edges label} {
    set lines {}
    lappend lines [format "  %-34s %6s %7s %8s %8s %8s" $label nets median "on wire" "own med" judged]
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
        set ratios {}
        set judged {}
        foreach row $rows {
            set value [dict get $row $factor]
            if {$value < $low || $value >= $high} {
                continue
            }
            lappend ratios [expr {[dict get $row extraction] / [dict get $row reading]}]
            lappend judged [expr {[dict get $row estimate] / [dict get $row extraction] - 1}]
        }
        if {![llength $ratios]} {
            continue
        }
        set middle [median $ratios]
        lappend lines [format "  %-34s %6d %7.3f %7.1f%% %7.1f%% %7.1f%%" [bin_label $low $high] [llength $ratios] \
            $middle [expr {100 * [fraction_within [lmap value $ratios { expr {1 / $value - 1} }] $::tolerance]}] \
            [expr {100 * [fraction_within [lmap value $ratios { expr {$value / $middle - 1} }] $::tolerance]}] \
            [expr {100 * [fraction_within $judged $::tolerance]}]]
    }
    return $lines
}

proc bin_label {low high} {
    if {$low <= -1e8} {
        return "under $high"
    }
    if {$high >= 1e8} {
        return "$low and over"
    }
    return "$low to $high"
}

set factors {
    crossing {0 0.1 0.2 0.3 0.4 0.6 1e9} "metal above and below, mean share"
    under {0 0.1 0.2 0.3 0.4 0.6 1e9} "metal below, share"
    over {0 0.1 0.2 0.3 0.4 0.6 1e9} "metal above, share"
    supply {0 0.02 0.1 0.2 0.4 1e9} "supply under, over or beside"
    supply_beside {0 0.02 0.1 0.3 1e9} "supply within two tracks, share"
    supply_crossing {0 0.05 0.1 0.2 0.4 1e9} "supply under or over, share"
    neighbours {0 0.1 0.2 0.4 0.6 0.8 1e9} "same layer at one track, share"
    via_density {0 2 4 6 10 1e9} "vias per 100 um"
    layer_count {1 2 3 4 1e9} "layers with 10% of the length"
    main_share {0 0.5 0.7 0.9 1e9} "share of the main layer"
    sram_over {0 0.01 0.25 0.5 0.75 1e9} "length over an SRAM, share"
    sram_beside {0 0.01 0.25 1e9} "length within the halo of one"
    wrong_way {0 0.05 0.15 1e9} "length against the layer direction"
    coupling {0 0.1 0.2 0.4 0.6 1e9} "coupling share of the extraction"
}

set weak [lmap row $table { if {[dict get $row coupling] >= $weak_coupling} continue; set row }]
set lines {}
lappend lines "database $database"
lappend lines "extraction $spef"
lappend lines [format "nets routed over %s um: %d, of which %d under %.0f%% coupling" $min_length \
    [llength $table] [llength $weak] [expr {100 * $weak_coupling}]]
lappend lines [format "occupancy on %.1f um bins; neighbours at one track, supply within two tracks" $bin]
lappend lines ""
lappend lines "columns: median of extraction over the per-layer values on the routed wires; share within"
lappend lines [format "%.0f%% of those values, of the bin's own median, and of the global route estimate (judged)" \
    [expr {100 * $tolerance}]]
foreach {title population} [list "NETS UNDER [expr {round(100 * $weak_coupling)}]% COUPLING" $weak \
    "EVERY NET OVER $min_length UM" $table] {
    lappend lines ""
    lappend lines $title
    foreach {factor edges label} $factors {
        if {$factor eq "coupling" && $population eq $weak} {
            continue
        }
        lappend lines {*}[factor_table $population $factor $edges $label]
    }
    foreach layer $routing_layers {
        set group [lmap row $population { if {[dict get $row main_layer] ne $layer} continue; set row }]
        if {[llength $group] < 20} {
            continue
        }
        lappend lines ""
        lappend lines "  main layer $layer, [llength $group] nets"
        foreach {factor edges label} $factors {
            if {$factor in {crossing supply neighbours sram_over coupling}} {
                lappend lines {*}[factor_table $group $factor $edges $label]
            }
        }
    }
}
set channel [open [file join $out surroundings.rpt] w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
