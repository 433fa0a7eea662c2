source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/$::flow_block/setup.tcl

load_netlist $::env(FLOW_NETLIST)
flow_hook floorplan_start

source flow/$::flow_block/floorplan.tcl

# SCAN REPLACEMENT
# Flops are made anew as scan flops, so the constraints are read after the swap, when every
# register they name is in place.
swap_scan_flops
if {[llength [info procs untouched_nets]]} {
    set_dont_touch [untouched_nets]
}
connect_supplies
read_constraints

# CHECKS
check_macros
check_supply_pins -floorplanning

flow_hook floorplan_end
save_stage floorplan
