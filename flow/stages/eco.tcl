source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source flow/$::flow_block/setup.tcl

# ROUNDS
# A round loads one stage and saves the next: by default the routed layout into the final one.
# A block may take a second round on the extraction of the first round's result.
set eco_from [expr {[info exists ::env(FLOW_ECO_FROM)] ? $::env(FLOW_ECO_FROM) : "route"}]
set eco_to [expr {[info exists ::env(FLOW_ECO_TO)] ? $::env(FLOW_ECO_TO) : "final"}]
set eco_name [expr {[info exists ::env(FLOW_ECO_NAME)] ? $::env(FLOW_ECO_NAME) : "eco"}]

load_stage $eco_from
set spares [spare_states]
set ::clock_tree_built 1
read_constraints
read_corner_parasitics $eco_from
flow_hook eco_start

# TIMING AT THE RC CORNERS
# Slow cells with the largest capacitance and fast cells with the smallest, on the same
# extraction as sign-off's, so the repair below starts from what sign-off would see.
report_stage $eco_name
set setup_margin [setup_margin route]
set hold_margin $::block(eco_hold_margin)
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set decision [format "setup %.3f ns against a margin of %.3f, hold %.3f ns against %.3f" \
    $setup_slack $setup_margin $hold_slack $hold_margin]
puts "$eco_name: $decision"

# REPAIR
# Only cells that are new, resized or moved lose their wires; the router then joins them
# again and leaves the rest of the layout as it was.
# A block whose clock is drawn and padded by its own script balances it again here, on the
# extraction, since the global route's estimates leave its branches up to 0.14 ns apart.
set electrical [electrical_violations]
append decision ", $electrical capacitance, slew or fanout violations"
set repaired 0
# The clock is balanced in the first round only; a later one keeps the tree as it stands.
set clock_edits [expr {$eco_from eq "route" && [file exists flow/$::flow_block/route_clock.tcl]}]
if {$clock_edits || $electrical || $setup_slack < $setup_margin || $hold_slack < $hold_margin} {
    remove_fillers
    set before [instance_states]
    global_route -start_incremental
    if {$clock_edits} {
        source flow/$::flow_block/route_clock.tcl
    }
    set cap_margin [expr {[info exists ::block(eco_cap_margin)] ? $::block(eco_cap_margin) : 0}]
    set slew_margin [expr {[info exists ::block(eco_slew_margin)] ? $::block(eco_slew_margin) : 0}]
    if {$electrical} {
        repair_design -cap_margin $cap_margin -slew_margin $slew_margin
    }
    if {$setup_slack < $setup_margin || $hold_slack < $hold_margin} {
        repair_setup $setup_margin
        repair_timing -hold -hold_margin $hold_margin
        # The timing repair's larger and new loads can bring a net near its limit again.
        if {$cap_margin > 0} {
            repair_design -cap_margin $cap_margin -slew_margin $slew_margin
        }
    }
    detailed_placement
    set nets [lsort -unique [concat [nets_of_changed_instances $before] $::scan_split_nets]]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    set repaired [llength $nets]
    set_routing_layers -signal [join $::kit::signal_layers -] -clock [join $::kit::clock_layers -]
    detailed_route -output_drc [stage_file $eco_name drc.rpt] -verbose 1
    # The routes of the changed nets can break antenna rules as the first routes did (one net
    # of the top after its ECO, run r28), so diodes go in the same way.
    for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
        repair_antennas [lindex $::kit::antenna_cell 0] -ratio_margin $::block(antenna_margin)
        detailed_route -output_drc [stage_file $eco_name drc.rpt] -verbose 1
    }
    filler_placement $::kit::fill_cells
    connect_supplies
    check_placement -verbose
    check_supply_pins
}
append_report [stage_file $eco_name rpt] [list "$eco_name $decision" "$eco_name nets routed again $repaired"]
report_spares $eco_name
check_spares $spares 1

flow_hook eco_end
save_stage $eco_to
check_scan_paths $eco_to
