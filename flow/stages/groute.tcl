source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source flow/$::flow_block/setup.tcl

load_stage cts
set spares [spare_states]
set ::clock_tree_built 1
read_constraints
flow_hook groute_start

# BLOCK EDITS
if {[file exists flow/$::flow_block/eco.tcl]} {
    source flow/$::flow_block/eco.tcl
}

# GLOBAL ROUTE
set_routing_layers -signal [join $::kit::signal_layers -] -clock [join $::kit::clock_layers -]
foreach {layers share} $::block(route_adjustment) {
    set_global_routing_layer_adjustment $layers $share
}
global_route_checked -congestion_report_file [stage_file groute congestion.rpt] -verbose

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_stage groute_before
global_route -start_incremental
if {[file exists flow/$::flow_block/route_edits.tcl]} {
    source flow/$::flow_block/route_edits.tcl
}
repair_design {*}[design_repair_options]
repair_setup [setup_margin groute]
repair_timing -hold -hold_margin $::block(hold_margin)
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas [lindex $::kit::antenna_cell 0] -ratio_margin $::block(antenna_margin)
check_placement -verbose
connect_supplies
check_supply_pins

# REPORTS
estimate_parasitics -global_routing
check_constraints
report_stage groute
set ::flow_stage groute
source flow/$::flow_block/report.tcl
report_clock_tree groute
append_report [stage_file groute rpt] [concat $::global_route_figures [list "antenna nets [check_antennas]"]]

report_spares groute
check_spares $spares 1

flow_hook groute_end
save_stage groute
check_scan_paths groute
