# UTILIZATION BY REGION
set db_block [ord::get_db_block]
set die [$db_block getDieArea]
set rows [ord::dbu_to_microns [[find_site $::kit::site] getHeight]]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set south [expr {$::block(south_rows) * $rows}]
set north [expr {$height - $::block(north_rows) * $rows}]
set lines {}
foreach {name box} [list "south band" [list 0 0 $width $south] \
        channels [list 0 $south $width $north] "north band" [list 0 $north $width $height]] {
    lappend lines [format "%s utilization %.1f %%" $name [expr {100 * [box_utilization $db_block [microns_box $box]]}]]
}
append_report [stage_file $::flow_stage rpt] $lines

# LATE-HOLD SRAM PATHS
set srams [get_cells -hierarchical -filter "ref_name == $::block(sram_master)" *]
set lines {}
foreach corner {slow fast} {
    lappend lines [format "sram read setup %s %.3f ns" $corner [path_slack -corner $corner -path_delay max \
        -through [get_pins -of_objects $srams -filter "direction == output"]]]
    lappend lines [format "sram input hold %s %.3f ns" $corner [path_slack -corner $corner -path_delay min \
        -to [get_pins -of_objects $srams -filter "direction == input"]]]
}
append_report [stage_file $::flow_stage rpt] $lines
