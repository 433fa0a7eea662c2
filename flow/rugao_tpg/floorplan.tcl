set db_block [ord::get_db_block]
set site [find_site $::kit::site]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# DIE
set partition_master [[ord::get_db] findMaster $::block(partition_master)]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]
set channel [expr {$::block(channel_sites) * $site_width}]
set south_height [expr {$::block(south_rows) * $row_height}]
set north_height [expr {$::block(north_rows) * $row_height}]
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $::block(partition_master)" *] {
    get_full_name $cell
}]]
set count [llength $partitions]
set die_width [expr {($count + 1) * $channel + $count * $partition_width}]
set die_height [expr {$south_height + $partition_height + $north_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site $::kit::site
source $::env(PLATFORM_DIR)/tracks.tcl

# PARTITIONS
set index 0
foreach name $partitions {
    set x [expr {$channel + $index * ($partition_width + $channel)}]
    place_macro -macro_name $name -location [list $x $south_height] -orientation R0 -exact
    [$db_block findInst $name] setPlacementStatus FIRM
    set partition_x($index) $x
    incr index
}

# PARTITION OUTLINES
# The partitions' abstracts show their own wiring only near the edge, and the top's router
# then dropped Metal2 vias onto the edge pins that left 5 nm notches against that wiring in
# the merged GDS (13 markers, run r08a). The edge pins lie on Metal3 and Metal4, so Metal1
# and Metal2 are closed over each partition and its pins are reached from Metal3 and above.
set tech [[ord::get_db] getTech]
foreach name $partitions {
    set box [[$db_block findInst $name] getBBox]
    foreach layer $::block(partition_closed_layers) {
        odb::dbObstruction_create $db_block [$tech findLayer $layer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# CHANNELS
# The placer filled the channels with the correlator's logic, and the 40 um between two
# partitions then carried more wires than they have tracks. Soft blockages keep global
# placement out of them, while the clock trunk and repair buffers may still stand there.
for {set index 0} {$index <= $count} {incr index} {
    set x [expr {$index * ($partition_width + $channel)}]
    set blockage [odb::dbBlockage_create $db_block [ord::microns_to_dbu $x] [ord::microns_to_dbu $south_height] \
        [ord::microns_to_dbu [expr {$x + $channel}]] [ord::microns_to_dbu [expr {$south_height + $partition_height}]]]
    $blockage setSoft
}

# LATE-HOLD SRAMS
set sram_master [[ord::get_db] findMaster $::block(late_hold_master)]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_y [expr {$die_height - [ord::dbu_to_microns [$sram_master getHeight]]}]
foreach side {west east} {
    set matches [get_cells -hierarchical -filter "ref_name == $::block(late_hold_master)" $::block(sram_$side)]
    if {[llength $matches] != 1} {
        error "floorplan: [llength $matches] SRAMs match $::block(sram_$side)"
    }
    set centre [expr {$die_width / 2}]
    set x [expr {$side eq "west" ? $centre - $::block(sram_offset) - $sram_width : $centre + $::block(sram_offset)}]
    set x [expr {round($x / $site_width) * $site_width}]
    set name [get_full_name [lindex $matches 0]]
    place_macro -macro_name $name -location [list $x $sram_y] -orientation R0 -exact
    [$db_block findInst $name] setPlacementStatus FIRM

    # Pin escape strip
    odb::dbBlockage_create $db_block [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {$sram_y - $::block(sram_pin_strip)}]] \
        [ord::microns_to_dbu [expr {$x + $sram_width}]] [ord::microns_to_dbu $sram_y]
}
cut_rows -halo_width_x $::block(halo_x) -halo_width_y $::block(halo_y)

# PINS
set centre [expr {$die_width / 2}]
set half_span [expr {$::block(centre_span) / 2}]
set north_low [expr {$south_height + $partition_height}]
foreach {group patterns} $::block(pin_groups) {
    switch -glob $group {
        south_centre { set region bottom:[expr {$centre - $half_span}]-[expr {$centre + $half_span}] }
        south_* {
            set index [string range $group 6 end]
            set region bottom:$partition_x($index)-[expr {$partition_x($index) + $partition_width}]
        }
        north_centre { set region top:[expr {$centre - $half_span}]-[expr {$centre + $half_span}] }
        west_north { set region left:$north_low-$die_height }
        west_scan { set region left:[expr {$north_low - $::block(scan_span)}]-$north_low }
    }
    set_io_pin_constraint -pin_names [get_ports $patterns] -region $region
}
# The TopMetal1 straps, VDD and VSS in turn at half their pitch, drop via stacks onto the
# rails at the south and north edges, whose Metal4 pads the edge pins would short.
set excluded {}
for {set x [expr {$::block(tm1_pitch) / 2}]} {$x < $die_width} {set x [expr {$x + $::block(tm1_pitch) / 2}]} {
    set span [format "%.2f-%.2f" [expr {$x - $::block(strap_pin_gap)}] [expr {$x + $::block(strap_pin_gap)}]]
    lappend excluded -exclude bottom:$span -exclude top:$span
}
place_pins -hor_layers $::kit::pin_layer_horizontal -ver_layers $::kit::pin_layer_vertical \
    -corner_avoidance 10 -min_distance 2 {*}$excluded

# POWER GRID
# Metal1 rails and TopMetal1 straps feed the top's own cells, and TopMetal2 straps across the
# die, whose shapes are the supply pins, join them to the partitions' TopMetal1 pins. The
# late-hold SRAMs get Metal5 straps over their Metal4 supply pins, as in the partitions.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .*u_macro -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .*u_macro -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .*u_macro -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins TopMetal2 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $::block(rail_width) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::block(tm1_width) -pitch $::block(tm1_pitch) \
    -offset [expr {$::block(tm1_pitch) / 2}] -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $::block(tm2_width) -pitch $::block(tm2_pitch) \
    -offset [expr {$::block(tm2_pitch) / 2}] -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

define_pdn_grid -name partition -macro -cells $::block(partition_master) -starts_with POWER -halo 0
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

define_pdn_grid -name sram -macro -cells $::block(late_hold_master) -starts_with POWER -halo 0
add_pdn_stripe -grid sram -layer Metal5 -width $::block(m5_width) -pitch $::block(sram_m5_pitch) \
    -offset 2.0 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen -failed_via_report [file join $::flow_dir floorplan.vias.rpt]
keep_supply_pins_on TopMetal2
