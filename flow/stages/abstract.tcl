source flow/lib/flow.tcl
source flow/$::flow_block/setup.tcl

# One corner a session: with several loaded, every view would take the slow corner's
# clock-to-output and hide hold misses at the level above.
set corner $::env(FLOW_CORNER)
set stage $::env(FLOW_STAGE)
load_stage $stage [list $corner]
set ::clock_tree_built [expr {$stage ni {floorplan place}}]
read_constraints $::env(FLOW_VIEW_SDC)
if {[file exists [spef_file $stage $corner]]} {
    read_spef [spef_file $stage $corner]
} else {
    estimate_parasitics -placement
}

# A view of another mode than the mission mode carries its own name, and no abstract.
set view_name $::flow_block
if {[info exists ::env(FLOW_VIEW_NAME)]} {
    set view_name $::env(FLOW_VIEW_NAME)
}
set views [file join $::flow_dir views]
file mkdir $views
write_block_timing $corner ${view_name}_$corner [file join $views ${view_name}_$corner.lib]
if {$corner eq "slow" && $view_name eq $::flow_block} {
    write_block_abstract [file join $views $::flow_block.lef]
}
