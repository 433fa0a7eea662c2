set db_block [ord::get_db_block]
set site [find_site $::kit::site]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# DIE
set srams [lsort -dictionary [get_cells -filter "ref_name == $::block(sram_master)" -hierarchical *]]
if {[llength $srams] != $::block(tiers)} {
    error "floorplan: expected $::block(tiers) SRAMs, found [llength $srams]"
}
set sram_master [[ord::get_db] findMaster $::block(sram_master)]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set tier_height [expr {($::block(band_rows) + $::block(slot_rows)) * $row_height}]
set band_height [expr {$::block(band_rows) * $row_height}]
set die_height [expr {$::block(tiers) * $tier_height}]
set column_left [expr {$sram_width + $::block(halo_x)}]
set die_width [expr {$::block(die_sites) * $site_width}]
puts [format "floorplan: %.0f um2 of scan cells, column %.2f um, die %.2f x %.2f um" \
    [scan_cell_area] [expr {$die_width - $column_left}] $die_width $die_height]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site $::kit::site
source $::env(PLATFORM_DIR)/tracks.tcl

# SRAMS
# One per tier, flush with the west edge, drawn orientation so that the pins face the band.
set tier 0
foreach sram $srams {
    set name [get_full_name $sram]
    set y [expr {$tier * $tier_height + $band_height}]
    place_macro -macro_name $name -location [list 0 $y] -orientation R0 -exact
    [$db_block findInst $name] setPlacementStatus FIRM
    incr tier
}
cut_rows -halo_width_x $::block(halo_x) -halo_width_y $::block(halo_y)

# PINS
# Hits, guard copies, the crossing number and the reset come from the south; candidates,
# configuration, status and scan leave to the north over the column; the clock enters
# mid-height on the east edge.
set clock_low [expr {$die_height / 2 - 10}]
set clock_high [expr {$die_height / 2 + 10}]
foreach {side patterns} $::block(pin_sides) {
    switch $side {
        bottom { set region bottom:* }
        top { set region top:$column_left-$die_width }
        right { set region right:$clock_low-$clock_high }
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
# Metal1 rails and TopMetal1 straps, whose shapes are the block's supply pins. Metal5 straps
# across the core left the rails near them without via stacks to TopMetal1 (PDN-0178), so
# Metal5 carries supply only over the SRAMs, where it crosses their Metal4 pins; its pitch
# crosses the short VDD! pins (the lowest 47 um of the macro) at least three times.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .*u_macro -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .*u_macro -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .*u_macro -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $::block(rail_width) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::block(tm1_width) -pitch $::block(tm1_pitch) \
    -offset [expr {$::block(tm1_pitch) / 2}] -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

define_pdn_grid -name sram -macro -cells $::block(sram_master) -starts_with POWER -halo 0
add_pdn_stripe -grid sram -layer Metal5 -width $::block(m5_width) -pitch $::block(sram_m5_pitch) \
    -offset 2.0 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen -failed_via_report [file join $::flow_dir floorplan.vias.rpt]
keep_supply_pins_on TopMetal1

set ::block(column_box) [list $column_left 0 $die_width $die_height]
