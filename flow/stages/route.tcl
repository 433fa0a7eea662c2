source flow/lib/flow.tcl
source flow/$::flow_block/setup.tcl

load_stage groute
set ::clock_tree_built 1
read_constraints
flow_hook route_start

# DETAILED ROUTE
set_routing_layers -signal [join $::kit::signal_layers -] -clock [join $::kit::clock_layers -]
detailed_route -output_drc [stage_file route drc.rpt] -verbose 1

# FILL
# Plain fill cells only, since decoupling cells break rule M1.b.
filler_placement $::kit::fill_cells
connect_supplies
check_placement -verbose
check_supply_pins

# The database and the DEF are written before extraction, which drops the router's patches.
flow_hook route_end
save_stage final

# CHECKS
check_routed_layout [stage_file final drc.rpt]
set violations [count_markers [stage_file final drc.rpt]]
set antennas [check_antennas -report_file [stage_file final antenna.rpt]]
set wiring [check_wiring]

# REPORTS
extract_routed_layout $::kit::rcx_rules
write_spef [stage_file final spef]
foreach corner {slow fast} {
    read_spef -corner $corner [stage_file final spef]
}
check_constraints
report_stage final
set ::flow_stage final
source flow/$::flow_block/report.tcl
report_clock_tree final
append_report [stage_file final rpt] [list "router violations $violations" "antenna violations $antennas" \
    "wiring faults $wiring"]

if {$violations || $antennas || $wiring} {
    error "route: $violations router violations, $antennas antenna violations, $wiring wiring faults"
}
check_clock_tree
