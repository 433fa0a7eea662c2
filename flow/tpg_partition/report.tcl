# UTILIZATION BY REGION
set db_block [ord::get_db_block]
set band_height [expr {$::block(band_rows) * [ord::dbu_to_microns [[find_site $::kit::site] getHeight]]}]
lassign [sram_regions $::block(sram_master) $band_height $::block(halo_x)] bands column
set lines {}
set index 0
foreach band $bands {
    lappend lines [format "band %d utilization %.1f %%" $index [expr {100 * [box_utilization $db_block [microns_box $band]]}]]
    incr index
}
lappend lines [format "column utilization %.1f %%" [expr {100 * [box_utilization $db_block [microns_box $column]]}]]
set file [open [stage_file $::flow_stage util.rpt] w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

# SRAM PATHS
# Read data go from the macro pins straight into capture registers, and the macro inputs need
# hold at both corners.
set srams [get_cells -hierarchical -filter "ref_name == $::block(sram_master)" *]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set lines {}
foreach corner {slow fast} {
    lappend lines [format "sram read setup %s %.3f ns" $corner \
        [path_slack -corner $corner -path_delay max -through $sram_outputs]]
}
foreach corner {slow fast} {
    lappend lines [format "sram input hold %s %.3f ns" $corner \
        [path_slack -corner $corner -path_delay min -to $sram_inputs]]
}
append_report [stage_file $::flow_stage rpt] $lines
report_checks -corner slow -path_delay max -through $sram_outputs -fields {slew cap} \
    > [stage_file $::flow_stage sram_read.rpt]
report_checks -corner fast -path_delay min -to $sram_inputs -group_path_count 5 \
    > [stage_file $::flow_stage sram_hold.rpt]
