source flow/lib/flow.tcl
source flow/lib/spares.tcl
source flow/$::flow_block/setup.tcl

load_stage route
set spares [spare_states]
set ::clock_tree_built 1
read_constraints
read_corner_parasitics route
flow_hook eco_start

# TIMING AT THE RC CORNERS
# Slow cells with the largest capacitance and fast cells with the smallest, on the same
# extraction as sign-off's, so the repair below starts from what sign-off would see.
report_stage eco
set setup_margin [setup_margin route]
set hold_margin $::block(eco_hold_margin)
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set decision [format "setup %.3f ns against a margin of %.3f, hold %.3f ns against %.3f" \
    $setup_slack $setup_margin $hold_slack $hold_margin]
puts "eco: $decision"

# REPAIR
# Only cells that are new, resized or moved lose their wires; the router then joins them
# again and leaves the rest of the layout as it was.
# A block whose clock is drawn and padded by its own script balances it again here, on the
# extraction, since the global route's estimates leave its branches up to 0.14 ns apart.
set electrical [electrical_violations]
append decision ", $electrical capacitance, slew or fanout violations"
set repaired 0
set clock_edits [file exists flow/$::flow_block/route_clock.tcl]
if {$clock_edits || $electrical || $setup_slack < $setup_margin || $hold_slack < $hold_margin} {
    remove_fillers
    set before [instance_states]
    global_route -start_incremental
    if {$clock_edits} {
        source flow/$::flow_block/route_clock.tcl
    }
    set cap_margin [expr {[info exists ::block(eco_cap_margin)] ? $::block(eco_cap_margin) : 0}]
    if {$electrical} {
        repair_design -cap_margin $cap_margin
    }
    if {$setup_slack < $setup_margin || $hold_slack < $hold_margin} {
        repair_timing -setup {*}[setup_repair_options] -setup_margin $setup_margin
        repair_timing -hold -hold_margin $hold_margin
        # The timing repair's larger and new loads can bring a net near its limit again.
        if {$cap_margin > 0} {
            repair_design -cap_margin $cap_margin
        }
    }
    detailed_placement
    set nets [nets_of_changed_instances $before]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    set repaired [llength $nets]
    set_routing_layers -signal [join $::kit::signal_layers -] -clock [join $::kit::clock_layers -]
    detailed_route -output_drc [stage_file eco drc.rpt] -verbose 1
    filler_placement $::kit::fill_cells
    connect_supplies
    check_placement -verbose
    check_supply_pins
}
append_report [stage_file eco rpt] [list "eco $decision" "eco nets routed again $repaired"]
report_spares eco
check_spares $spares 1

flow_hook eco_end
save_stage final
