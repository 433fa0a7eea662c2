source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source flow/$::flow_block/setup.tcl

load_stage place
set spares [spare_states]
read_constraints
flow_hook cts_start

# CLOCK TREE
source flow/$::flow_block/clock.tcl

# PORT BUDGETS ON THE TREE
# Port delays count from the mean clock arrival at the registers, which only the built tree
# gives, so the constraints are read again before any repair.
set ::clock_tree_built 1
read_constraints

# REPAIR
# Both corners are loaded: setup is repaired at the slow one and hold at both.
estimate_parasitics -placement
repair_setup [setup_margin cts]
repair_timing -hold -hold_margin $::block(hold_margin)
connect_supplies

# LEGALIZATION
detailed_placement
check_placement -verbose
check_macros
check_supply_pins

# REPORTS
estimate_parasitics -placement
check_constraints
report_stage cts
set ::flow_stage cts
source flow/$::flow_block/report.tcl
report_clock_tree cts

report_spares cts
check_spares $spares 1

flow_hook cts_end
save_stage cts
check_scan_paths cts
check_clock_tree
