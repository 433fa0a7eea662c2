# UTILIZATION BY REGION
set db_block [ord::get_db_block]
set die [$db_block getDieArea]
set rows [ord::dbu_to_microns [[find_site $::kit::site] getHeight]]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set south [expr {$::block(south_rows) * $rows}]
set north [expr {$height - $::block(north_rows) * $rows}]
set lines {}
foreach {name box} [list "south band" [list 0 0 $width $south] \
        channels [list 0 $south $width $north] "north band" [list 0 $north $width $height]] {
    lappend lines [format "%s utilization %.1f %%" $name [expr {100 * [box_utilization $db_block [microns_box $box]]}]]
}
append_report [stage_file $::flow_stage rpt] $lines

# LATE-HOLD SRAM PATHS
set srams [get_cells -hierarchical -filter "ref_name == $::block(late_hold_master)" *]
set lines {}
foreach corner {slow fast} {
    lappend lines [format "sram read setup %s %.3f ns" $corner [path_slack -corner $corner -path_delay max \
        -through [get_pins -of_objects $srams -filter "direction == output"]]]
    lappend lines [format "sram input hold %s %.3f ns" $corner [path_slack -corner $corner -path_delay min \
        -to [get_pins -of_objects $srams -filter "direction == input"]]]
}
append_report [stage_file $::flow_stage rpt] $lines

# LATE-HOLD SRAM CLOCK
# Read data pass a multiplexer before their capture registers, so these are found through the
# fan-out of the read pins rather than on their nets.
if {$::flow_stage ne "place"} {
    set lines {}
    foreach corner {slow fast} {
        foreach sram $srams {
            set capture {}
            foreach cell [get_fanout -from [get_pins -of_objects $sram -filter "direction == output"] \
                    -endpoints_only -only_cells] {
                foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
                    set times [clock_arrival $pin $corner]
                    if {[llength $times] && ![get_property $cell is_memory]} {
                        lappend capture [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
                    }
                }
            }
            set times [clock_arrival [get_pins -of_objects $sram -filter "name == A_CLK"] $corner]
            set offset [expr {[mean $capture] - ([lindex $times 0] + [lindex $times 1]) / 2}]
            lappend lines [format "clock %s capture minus SRAM %.3f ns, %s, %d registers" $corner $offset \
                [get_full_name $sram] [llength $capture]]
            if {abs($offset) > $::block(late_hold_capture_skew)} {
                lappend ::clock_tree_faults [format "%s is clocked %.3f ns from its capture registers at %s" \
                    [get_full_name $sram] $offset $corner]
            }
        }
    }
    append_report [stage_file $::flow_stage rpt] $lines
}

# CLOCK BRANCHES
# Mean arrival at the slow corner of each tap's registers and each partition's flops against
# the latest of them, and of each clock gate's registers against their tap's mean.
if {$::flow_stage ne "place"} {
    source flow/rugao_tpg/balance.tcl
    set roots [clock_roots 0]
    set arrivals [dict map {name root} $roots {root_arrival $root}]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set lines {}
    dict for {name arrival} $arrivals {
        lappend lines [format "clock branch %s mean %.3f ns, %+.3f ns from the latest" $name $arrival \
            [expr {$arrival - $latest}]]
    }
    set gate_offsets {}
    foreach inst [$db_block getInsts] {
        if {![string match $::block(clock_gate_master) [[$inst getMaster] getName]]} {
            continue
        }
        set tap [tap_above [$inst findITerm CLK]]
        set pins [registers_below [[$inst findITerm GCLK] getNet]]
        if {$tap ne "" && [llength $pins]} {
            lappend gate_offsets [expr {[midpoint_arrival [get_pins $pins]] - [dict get $arrivals $tap]}]
        }
    }
    lappend lines [format "clock gated branches %d, %+.3f to %+.3f ns from their tap's mean" \
        [llength $gate_offsets] [tcl::mathfunc::min {*}$gate_offsets] [tcl::mathfunc::max {*}$gate_offsets]]
    append_report [stage_file $::flow_stage rpt] $lines
}
