source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source flow/$::flow_block/setup.tcl

load_stage groute
set spares [spare_states]
set ::clock_tree_built 1
read_constraints
flow_hook route_start

# DETAILED ROUTE
set_routing_layers -signal [join $::kit::signal_layers -] -clock [join $::kit::clock_layers -]
detailed_route -output_drc [stage_file route drc.rpt] -verbose 1

# ANTENNAS AFTER ROUTING
# The detailed router's detours can leave antenna faults that global routing did not show
# (163 nets in one run of the top); diodes go in and the router runs again, up to three times.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas [lindex $::kit::antenna_cell 0] -ratio_margin $::block(antenna_margin)
    detailed_route -output_drc [stage_file route drc.rpt] -verbose 1
}

# FILL
# Plain fill cells only, since decoupling cells break rule M1.b.
filler_placement $::kit::fill_cells
connect_supplies
check_placement -verbose
check_supply_pins
check_spares $spares 1

flow_hook route_end
save_stage route
check_scan_paths route

# CHECKS
# Timing follows in the ECO stage, on the extraction of this layout.
check_routed_layout [stage_file route check.rpt]
set violations [count_markers [stage_file route check.rpt]]
set antennas [check_antennas -report_file [stage_file route antenna.rpt]]
set wiring [check_wiring]
set file [open [stage_file route rpt] w]
puts $file "stage route\nrouter violations $violations\nantenna violations $antennas\nwiring faults $wiring"
close $file
report_spares route

if {$violations || $antennas || $wiring} {
    error "route: $violations router violations, $antennas antenna violations, $wiring wiring faults"
}
