source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source flow/$::flow_block/setup.tcl

load_stage floorplan
read_constraints
flow_hook place_start

# TIE CELLS
# Every load of a tie cell gets its own before placement, or the placer's repairs buffer the
# constant: flops without a reset have their reset pin tied high, nearly 3,000 of them on one
# cell after synthesis.
repair_tie_fanout

# GLOBAL PLACEMENT
set fences {}
if {[llength [info procs placement_fences]]} {
    set fences [create_fences [placement_fences]]
}
set options [expr {[info exists ::block(place_options)] ? $::block(place_options) : {}}]
global_placement -timing_driven {*}$options -density $::block(place_density)
remove_fences $fences

# SPARE CELLS
# Placed among the cells of their regions before stitching, so that the spare flops take
# their place on the chains.
add_spares $::block(spare_regions) $::block(spare_places) $::block(spare_share)
set spares [spare_states]

# SCAN CHAINS
stitch_scan_chains $::block(scan_inputs) $::block(scan_outputs) $::block(scan_domains) \
    $::block(scan_tail_exclude) $::block(scan_options)

# REPAIR
# Port buffers first, then slew, capacitance and fan-out, which also builds the scan_en tree.
# Setup repair follows at once, since the reset and bus nets that cross the whole top need
# buffers placed for delay, not only for slew.
estimate_parasitics -placement
buffer_ports
repair_design {*}[design_repair_options]
repair_setup [setup_margin place]
connect_supplies

# LEGALIZATION
if {[llength [info procs placement_moves]]} {
    placement_moves
}
detailed_placement
check_placement -verbose
check_macros
check_supply_pins

# REPORTS
estimate_parasitics -placement
check_constraints
report_stage place
set ::flow_stage place
source flow/$::flow_block/report.tcl
report_spares place
check_spares $spares

flow_hook place_end
save_stage place
check_scan_paths place
write_equivalence_netlist [stage_file place_equiv v] $::block(scan_outputs)
