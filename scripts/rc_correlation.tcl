source flow/lib/flow.tcl
source scripts/rc_lib.tcl

set database $::env(RC_DB)
set spef $::env(RC_SPEF)
set constraints $::env(FLOW_SDC)
set out $::env(RC_OUT)
set min_length $::env(RC_MIN_LENGTH)
set tolerance $::env(RC_TOLERANCE)
set share $::env(RC_SHARE)
set endpoint_count $::env(RC_ENDPOINTS)
set slack_tolerance $::env(RC_SLACK_TOLERANCE)
set judged_kind $::env(RC_CAPACITANCE)

foreach file [list $database $spef $constraints $::env(PLATFORM_DIR)/rc.tcl] {
    if {![file isfile $file]} {
        error "rc correlation: no input $file"
    }
}
if {$judged_kind ni {wire total}} {
    error "rc correlation: RC_CAPACITANCE is wire or total, not $judged_kind"
}
file mkdir $out

# TIMING
proc endpoint_slacks {} {
    set slacks [dict create]
    foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
        dict set slacks [list [get_full_name [$end pin]] [$end check_role]] [expr {[$end slack] * 1e9}]
    }
    return $slacks
}

# Least squares with each row weighted by the inverse of its target, so that every net counts by
# its relative error. Columns that no net uses are left out and come back as empty.
proc relative_fit {rows targets} {
    set width [llength [lindex $rows 0]]
    set used {}
    for {set column 0} {$column < $width} {incr column} {
        set total 0.0
        foreach row $rows {
            set total [expr {$total + [lindex $row $column]}]
        }
        if {$total > 0} {
            lappend used $column
        }
    }
    set size [llength $used]
    set normal [lrepeat $size [lrepeat [expr {$size + 1}] 0.0]]
    foreach row $rows target $targets {
        set weight [expr {1.0 / ($target * $target)}]
        for {set i 0} {$i < $size} {incr i} {
            set a [lindex $row [lindex $used $i]]
            for {set j 0} {$j < $size} {incr j} {
                lset normal $i $j [expr {[lindex $normal $i $j] + $weight * $a * [lindex $row [lindex $used $j]]}]
            }
            lset normal $i $size [expr {[lindex $normal $i $size] + $weight * $a * $target}]
        }
    }
    for {set i 0} {$i < $size} {incr i} {
        set pivot $i
        for {set k [expr {$i + 1}]} {$k < $size} {incr k} {
            if {abs([lindex $normal $k $i]) > abs([lindex $normal $pivot $i])} {
                set pivot $k
            }
        }
        set swap [lindex $normal $i]
        lset normal $i [lindex $normal $pivot]
        lset normal $pivot $swap
        if {abs([lindex $normal $i $i]) < 1e-30} {
            error "rc correlation: the fit is singular"
        }
        for {set k 0} {$k < $size} {incr k} {
            if {$k == $i} {
                continue
            }
            set factor [expr {[lindex $normal $k $i] / [lindex $normal $i $i]}]
            for {set j $i} {$j <= $size} {incr j} {
                lset normal $k $j [expr {[lindex $normal $k $j] - $factor * [lindex $normal $i $j]}]
            }
        }
    }
    set result [lrepeat $width {}]
    for {set i 0} {$i < $size} {incr i} {
        lset result [lindex $used $i] [expr {[lindex $normal $i $size] / [lindex $normal $i $i]}]
    }
    return $result
}

# Per-layer values that bring the most nets within the tolerance, on the routed lengths. The count
# is not smooth, so a least-squares fit does not maximize it; coordinate ascent does, one layer at a
# time: with the other layers fixed, each net accepts an interval of the layer's value, and a sweep
# over the interval ends finds the value inside the most intervals. It stops when no layer gains a
# net. The result is the best set found from the given starts, not a proof that none is better.
proc count_within {rows targets values tolerance} {
    set inside 0
    foreach row $rows target $targets {
        set estimate 0.0
        foreach length $row value $values {
            set estimate [expr {$estimate + $length * $value}]
        }
        incr inside [expr {abs($estimate / $target - 1) <= $tolerance}]
    }
    return $inside
}

proc best_window_values {rows targets start tolerance} {
    set width [llength $start]
    set values $start
    set best [count_within $rows $targets $values $tolerance]
    set rounds 0
    while {$rounds < 50} {
        incr rounds
        set gained 0
        for {set column 0} {$column < $width} {incr column} {
            set events {}
            foreach row $rows target $targets {
                set rest 0.0
                set position 0
                foreach length $row value $values {
                    if {$position != $column} {
                        set rest [expr {$rest + $length * $value}]
                    }
                    incr position
                }
                set length [lindex $row $column]
                if {$length <= 0} {
                    continue
                }
                set low [expr {((1 - $tolerance) * $target - $rest) / $length}]
                set high [expr {((1 + $tolerance) * $target - $rest) / $length}]
                if {$high < 0} {
                    continue
                }
                lappend events [list [expr {max(0.0, $low)}] 0] [list $high 1]
            }
            if {![llength $events]} {
                continue
            }
            set events [lsort -real -index 0 [lsort -integer -index 1 $events]]
            set open 0
            set most 0
            set at [lindex $values $column]
            foreach event $events next [lrange $events 1 end] {
                if {[lindex $event 1] == 0} {
                    incr open
                    if {$open > $most} {
                        set most $open
                        set upper [expr {$next eq "" ? [lindex $event 0] : [lindex $next 0]}]
                        set at [expr {([lindex $event 0] + $upper) / 2}]
                    }
                } else {
                    incr open -1
                }
            }
            set candidate [lreplace $values $column $column $at]
            set counted [count_within $rows $targets $candidate $tolerance]
            if {$counted > $best} {
                set values $candidate
                set best $counted
                set gained 1
            }
        }
        if {!$gained} {
            break
        }
    }
    return [list $best $values $rounds]
}

proc shown {value pattern} {
    if {$value eq ""} {
        return -
    }
    return [format $pattern $value]
}

proc ratio {value reference} {
    if {$value eq "" || $reference == 0} {
        return ""
    }
    return [expr {$value / $reference}]
}

# DESIGN
read_timing_views slow
read_db $database
read_wire_values
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set corner [sta::find_corner slow]
set values [wire_values $::env(PLATFORM_DIR)/rc.tcl]
set routing_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
    }
}
set via_layers [lrange $routing_layers 0 end-1]

set guided 0
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    incr guided [expr {[llength [$net getGuides]] > 0}]
    incr routed [expr {[$net getWire] ne "NULL"}]
}
if {!$guided || !$routed} {
    error "rc correlation: $database has $guided nets with global routing guides and $routed routed nets,\
        and both are needed"
}

# CONSTRAINTS
# Sign-off's constraints, read as sign-off reads them: port budgets count from the mean clock
# arrival with the extracted wires in place. Both readings below share them.
set ::clock_tree_built 1
read_spef $spef
read_sdc $constraints
read_spef $spef

# EXTRACTED
set nets [get_nets *]
set extracted [net_capacitances $nets $corner]
set extracted_slack [endpoint_slacks]
set spef_nets [spef_totals $spef]

# ESTIMATED
# The global routing guides kept in the routed database are those the flow estimated on after
# global routing, so the estimate is the one that the flow timed before detailed routing.
estimate_parasitics -global_routing
set estimated [net_capacitances $nets $corner]
set estimated_slack [endpoint_slacks]

# NETS OVER THE LENGTH
set rows {}
set length_rows {}
set via_rows {}
set targets {}
set resistances {}
set errors {}
set total_errors {}
set routed_errors {}
set coupled_errors [dict create]
set layer_errors [dict create]
set sums {0.0 0.0}
set clock_nets 0
set clock_errors {}
set kind_totals [dict create]
foreach net $nets {
    set name [get_full_name $net]
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] in {POWER GROUND} || [$db_net getWire] eq "NULL"} {
        continue
    }
    lassign [routed_layers [$db_net getWire] $dbu] lengths vias
    set length [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
    if {![dict exists $spef_nets $name]} {
        error "rc correlation: routed net $name is not in $spef"
    }
    lassign [dict get $spef_nets $name] ground coupling resistance
    set kind [expr {[$db_net getSigType] eq "CLOCK" ? "clock" : "signal"}]
    if {![dict exists $kind_totals $kind]} {
        dict set kind_totals $kind {0.0 0.0 0.0}
    }
    dict set kind_totals $kind [lmap total [dict get $kind_totals $kind] add [list $length $resistance \
        [expr {$ground + $coupling}]] { expr {$total + $add} }]
    if {$length <= $min_length} {
        continue
    }
    lassign [dict get $estimated $name] estimate pins
    lassign [dict get $extracted $name] extraction
    if {$extraction <= 0} {
        error "rc correlation: routed net $name has no extracted capacitance"
    }
    set offset [expr {$estimate / $extraction - 1}]
    set total_error [expr {($estimate + $pins) / ($extraction + $pins) - 1}]
    set reading 0.0
    dict for {layer length_on} $lengths {
        if {![dict exists $values $layer]} {
            error "rc correlation: no wire value for $layer in rc.tcl"
        }
        set reading [expr {$reading + $length_on * [lindex [dict get $values $layer] 1]}]
    }
    set routed_error [expr {$reading / $extraction - 1}]
    lappend errors $offset
    lappend total_errors $total_error
    lappend routed_errors $routed_error
    set sums [list [expr {[lindex $sums 0] + $estimate}] [expr {[lindex $sums 1] + $extraction}]]
    if {$kind eq "clock"} {
        incr clock_nets
        lappend clock_errors $offset
    }

    # Share of coupling and the layer that carries most of the net, for the split below.
    set coupling_share [expr {$coupling / ($ground + $coupling)}]
    dict lappend coupled_errors [expr {min(4, int($coupling_share * 5))}] $routed_error
    set main_layer [lindex [lsort -real -decreasing -stride 2 -index 1 $lengths] 0]
    dict lappend layer_errors $main_layer $routed_error

    lappend length_rows [lmap layer $routing_layers {
        expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}
    }]
    lappend via_rows [lmap layer $via_layers { expr {[dict exists $vias $layer] ? [dict get $vias $layer] : 0} }]
    lappend targets $extraction
    lappend resistances $resistance
    lappend rows [list $name [$db_net getSigType] $length $estimate $extraction $offset $pins $coupling_share \
        $reading $lengths]
}
set count [llength $rows]
if {!$count} {
    error "rc correlation: no routed net is longer than $min_length um"
}

# PER LAYER
# Capacitance and resistance per um that the extraction gives each layer, fitted over the nets
# above on their routed lengths; vias get their own terms in the resistance fit.
set capacitance_fit [relative_fit $length_rows $targets]
set resistance_rows [lmap lengths $length_rows vias $via_rows { concat $lengths $vias }]
set resistance_fit [relative_fit $resistance_rows $resistances]
set fitted_errors [lmap lengths $length_rows target $targets {
    set fitted 0.0
    foreach length $lengths value $capacitance_fit {
        if {$value ne ""} {
            set fitted [expr {$fitted + $length * $value}]
        }
    }
    expr {$fitted / $target - 1}
}]

# BEST PER-LAYER VALUES
# How many nets any per-layer values could bring within the tolerance even on the exact routed
# lengths: the search starts from the values in use, from the fitted ones, from the values in use
# scaled up and down, and from 24 sets drawn around them (fixed seed, each layer scaled by 0.6 to
# 1.5 on its own), and the best set found is reported.
set in_use_values [lmap layer $routing_layers {
    expr {[dict exists $values $layer] ? [lindex [dict get $values $layer] 1] : 0.0}
}]
set fitted_values [lmap value [lrange $capacitance_fit 0 [llength $routing_layers]-1] {
    expr {$value eq "" ? 0.0 : $value}
}]
set starts [list $in_use_values $fitted_values]
foreach scale {0.8 0.9 1.1 1.2 1.3} {
    lappend starts [lmap value $in_use_values { expr {$value * $scale} }]
}
expr {srand(1)}
for {set draw 0} {$draw < 24} {incr draw} {
    lappend starts [lmap value $in_use_values { expr {$value * (0.6 + 0.9 * rand())} }]
}
set best_search {0 {} 0}
foreach start $starts {
    set found [best_window_values $length_rows $targets $start $tolerance]
    if {[lindex $found 0] > [lindex $best_search 0]} {
        set best_search $found
    }
}
lassign $best_search best_count best_values best_rounds

# ENDPOINTS
set ranked_extracted [lsort -real -stride 2 -index 1 $extracted_slack]
set ranked_estimated [lsort -real -stride 2 -index 1 $estimated_slack]
set compared [dict create]
foreach ranked [list $ranked_extracted $ranked_estimated] {
    foreach {key -} [lrange $ranked 0 [expr {2 * $endpoint_count - 1}]] {
        dict set compared $key 1
    }
}
set differences {}
foreach key [dict keys $compared] {
    if {![dict exists $extracted_slack $key] || ![dict exists $estimated_slack $key]} {
        error "rc correlation: endpoint [lindex $key 0] is timed in one reading only"
    }
    set estimate [dict get $estimated_slack $key]
    set extraction [dict get $extracted_slack $key]
    lappend differences [list $key $estimate $extraction [expr {$estimate - $extraction}]]
}
set differences [lsort -real -decreasing -command {apply {{a b} {
    expr {abs([lindex $a 3]) < abs([lindex $b 3]) ? -1 : abs([lindex $a 3]) > abs([lindex $b 3]) ? 1 : 0}
}}} $differences]
set slack_faults 0
foreach item $differences {
    incr slack_faults [expr {abs([lindex $item 3]) > $slack_tolerance}]
}

# NET TABLE
set channel [open [file join $out nets.tsv] w]
puts $channel [join {net type length_um estimated_ff extracted_ff error pins_ff coupling routed_reading_ff
    layers_um} \t]
foreach row $rows {
    lassign $row name type length estimate extraction offset pins coupling reading lengths
    puts $channel [format "%s\t%s\t%.2f\t%.3f\t%.3f\t%.4f\t%.3f\t%.3f\t%.3f\t%s" $name $type $length \
        [expr {$estimate * 1e3}] [expr {$extraction * 1e3}] $offset [expr {$pins * 1e3}] $coupling \
        [expr {$reading * 1e3}] [join [lmap {layer value} $lengths { format "%s=%.1f" $layer $value }] " "]]
}
close $channel
set channel [open [file join $out endpoints.tsv] w]
puts $channel "endpoint\tcheck\testimated_ns\textracted_ns\tdifference_ns"
foreach item $differences {
    lassign $item key estimate extraction difference
    puts $channel [format "%s\t%s\t%.4f\t%.4f\t%.4f" {*}$key $estimate $extraction $difference]
}
close $channel

# SUMMARY
set judged $errors
if {$judged_kind eq "total"} {
    set judged $total_errors
}
set within [fraction_within $judged $tolerance]
set lines {}
lappend lines "database $database"
lappend lines "extraction $spef"
lappend lines "wire values $::env(PLATFORM_DIR)/rc.tcl, estimated on the global routing guides"
lappend lines ""
lappend lines [format "nets routed over %s um: %d (%d clock)" $min_length $count $clock_nets]
lappend lines [format "within %.0f%% of extraction, wire capacitance: %.1f%%" [expr {100 * $tolerance}] \
    [expr {100 * [fraction_within $errors $tolerance]}]]
lappend lines [format "within %.0f%% of extraction, with pin capacitance: %.1f%%" [expr {100 * $tolerance}] \
    [expr {100 * [fraction_within $total_errors $tolerance]}]]
if {$clock_nets} {
    lappend lines [format "within %.0f%% of extraction, wire capacitance of clock nets alone: %.1f%%" \
        [expr {100 * $tolerance}] [expr {100 * [fraction_within $clock_errors $tolerance]}]]
}
lappend lines [format "judged on %s capacitance: %.1f%%, limit %.0f%%" $judged_kind [expr {100 * $within}] \
    [expr {100 * $share}]]
lappend lines [format "sum over these nets: estimated %.2f pF, extracted %.2f pF, ratio %.3f" [lindex $sums 0] \
    [lindex $sums 1] [expr {[lindex $sums 0] / [lindex $sums 1]}]]
lappend lines ""
lappend lines "error of the wire capacitance (estimate over extraction, less one)"
lappend lines [format "  %-28s %7s %7s %7s %7s %7s  %s" reading 5% 25% median 75% 95% "within"]
foreach {label list} [list "global route estimate" $errors "per-layer values on routes" $routed_errors \
    "fitted values on routes" $fitted_errors] {
    lappend lines [format "  %-28s %+7.3f %+7.3f %+7.3f %+7.3f %+7.3f  %.1f%%" $label [quantile $list 0.05] \
        [quantile $list 0.25] [median $list] [quantile $list 0.75] [quantile $list 0.95] \
        [expr {100 * [fraction_within $list $tolerance]}]]
}
lappend lines [format "  best per-layer values found on routes (coordinate ascent from %d starts): %.1f%% within %.0f%%" \
    [llength $starts] [expr {100.0 * $best_count / $count}] [expr {100 * $tolerance}]]
lappend lines "    [join [lmap layer $routing_layers value $best_values {
        if {$value <= 0} continue; format %s=%.4e $layer $value }] {, }] pF/um"
set bins {-1e9 -0.3 -0.2 -0.1 0.0 0.1 0.2 0.3 1e9}
set histogram {}
foreach low [lrange $bins 0 end-1] high [lrange $bins 1 end] {
    set inside [llength [lmap value $errors { if {$value < $low || $value >= $high} continue; set value }]]
    lappend histogram [format "%s..%s %d" [expr {$low < -1e8 ? "" : $low}] [expr {$high > 1e8 ? "" : $high}] $inside]
}
lappend lines "  global route estimate by bin: [join $histogram {, }]"
lappend lines ""
lappend lines "per-layer values on routes, median error by share of coupling in the extraction"
dict for {bin list} [lsort -integer -stride 2 -index 0 $coupled_errors] {
    lappend lines [format "  %3d%% to %3d%%  %5d nets  median %+.3f" [expr {20 * $bin}] [expr {20 * $bin + 20}] \
        [llength $list] [median $list]]
}
# Nets with little coupling, by the layer that carries most of their length: how far their
# capacitance per um spreads about their own group's median, which no value of the layer can
# narrow.
set quiet [dict create]
foreach row $rows {
    lassign $row name type length estimate extraction offset pins coupling reading lengths
    if {$coupling >= 0.1} {
        continue
    }
    set main_layer [lindex [lsort -real -decreasing -stride 2 -index 1 $lengths] 0]
    dict lappend quiet $main_layer [expr {$extraction / $reading}]
}
lappend lines ""
lappend lines "nets under 10% coupling by main layer: share within 10% of the group's median"
lappend lines "(extraction over the per-layer values on routes)"
dict for {layer list} [lsort -stride 2 -index 0 $quiet] {
    set middle [median $list]
    lappend lines [format "  %-10s %5d nets  median %.3f  within %.1f%%" $layer [llength $list] $middle \
        [expr {100 * [fraction_within [lmap value $list { expr {$value / $middle - 1} }] $tolerance]}]]
}
lappend lines ""
lappend lines "per layer: value in use, value fitted to the extraction, and the median error of the nets"
lappend lines "that run mostly on the layer (per-layer values on routes)"
lappend lines [format "  %-10s %12s %12s %7s %12s %12s %7s %7s %9s" layer "C in use" "C fitted" ratio \
    "R in use" "R fitted" ratio nets median]
foreach layer $routing_layers fitted_c [lrange $capacitance_fit 0 [llength $routing_layers]-1] \
    fitted_r [lrange $resistance_fit 0 [llength $routing_layers]-1] {
    lassign {0.0 0.0} in_use_r in_use_c
    if {[dict exists $values $layer]} {
        lassign [dict get $values $layer] in_use_r in_use_c
    }
    set on_layer {}
    if {[dict exists $layer_errors $layer]} {
        set on_layer [dict get $layer_errors $layer]
    }
    if {$fitted_c eq "" && ![llength $on_layer]} {
        continue
    }
    lappend lines [format "  %-10s %12.4e %12s %7s %12.4e %12s %7s %7d %9s" $layer $in_use_c \
        [shown $fitted_c %.4e] [shown [ratio $fitted_c $in_use_c] %.3f] $in_use_r [shown $fitted_r %.4e] \
        [shown [ratio $fitted_r $in_use_r] %.3f] [llength $on_layer] \
        [shown [expr {[llength $on_layer] ? [median $on_layer] : ""}] %+.3f]]
}
set via_fit [lrange $resistance_fit [llength $routing_layers] end]
lappend lines "  via resistance fitted (kohm a via, by lower layer): [join [lmap layer $via_layers value $via_fit {
    if {$value eq ""} continue; format %s=%.4f $layer $value }] {, }]"
dict for {kind totals} $kind_totals {
    lassign $totals length resistance capacitance
    lappend lines [format "  every routed %s net, extraction over routed length: %.4e kohm/um with vias, %.4e pF/um" \
        $kind [expr {$resistance / $length}] [expr {$capacitance / $length}]]
}
lappend lines ""
lappend lines "worst nets (global route estimate)"
set worst_rows [lsort -real -decreasing -command {apply {{a b} {
    expr {abs([lindex $a 5]) < abs([lindex $b 5]) ? -1 : abs([lindex $a 5]) > abs([lindex $b 5]) ? 1 : 0}
}}} $rows]
foreach row [lrange $worst_rows 0 9] {
    lassign $row name type length estimate extraction offset pins coupling
    lappend lines [format "  %+7.3f %8.1f um %8.2f fF estimated %8.2f fF extracted, %2.0f%% coupling  %s" $offset \
        $length [expr {$estimate * 1e3}] [expr {$extraction * 1e3}] [expr {100 * $coupling}] $name]
}
lappend lines ""
set slack_errors [lmap item $differences { lindex $item 3 }]
lappend lines [format "endpoints: the %d worst by either reading, %d compared, estimate less extraction" \
    $endpoint_count [llength $differences]]
lappend lines [format "  worst setup slack: estimated %.3f ns, extracted %.3f ns" [lindex $ranked_estimated 1] \
    [lindex $ranked_extracted 1]]
lappend lines [format "  difference: median %+.3f ns, largest %+.3f ns, limit %.2f ns, %d over" \
    [median $slack_errors] [lindex $differences 0 3] $slack_tolerance $slack_faults]
foreach item [lrange $differences 0 4] {
    lassign $item key estimate extraction difference
    lappend lines [format "  %+.3f ns  estimated %.3f, extracted %.3f  %s (%s)" $difference $estimate $extraction \
        {*}$key]
}
lappend lines ""
set faults {}
if {$within < $share} {
    lappend faults [format "%.1f%% of the nets within %.0f%%, below %.0f%%" [expr {100 * $within}] \
        [expr {100 * $tolerance}] [expr {100 * $share}]]
}
if {$slack_faults} {
    lappend faults [format "%d of the worst endpoints differ by more than %.2f ns" $slack_faults $slack_tolerance]
}
foreach fault $faults {
    lappend lines "FAIL $fault"
}
lappend lines [expr {[llength $faults] ? "RC CORRELATION FAIL" : "RC CORRELATION PASS"}]
set channel [open [file join $out summary.rpt] w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {[llength $faults]} {
    error "rc correlation: [join $faults {; }]"
}
