# OUTLINE
# Rows are 3.78 um (one site high, 0.48 um wide). The die has four tiers from south to north,
# each a register band of 7 rows (26.46 um) under an SRAM slot of 59 rows (223.02 um) that
# holds the 219.77 um macro, so a tier is 66 rows and the die 264 rows (997.92 um) tall.
#
# The outline is fixed at RTL freeze from the routed partition of run r04 (452,147 um2 of
# cells). Each band holds 7,500 to 8,340 um2 of its own SRAM's registers and logic, which six
# free rows 695.49 um wide (15,774 um2) hold at 48 to 53%. The column holds the other
# 420,514 um2, which at 52% needs 808,700 um2, or 810.4 um over the full height. The die is
# 3,138 sites (1,506.24 um) wide.
set ::block(tiers) 4
set ::block(band_rows) 7
set ::block(slot_rows) 59
set ::block(die_sites) 3138
set ::block(sram_master) RM_IHPSG13_2P_512x32_c2_bm_bist

# KEEP-OUTS
# Rows are cut 10 um east of each SRAM and 2 um below it; that drops the band row under the
# pins and keeps it for the router. The north edge of a slot already leaves 3.25 um.
set ::block(halo_x) 10.0
set ::block(halo_y) 2.0

# Read data go straight from each SRAM pin into its capture register, so these nets take no
# buffers from placement or repair.
proc untouched_nets {} {
    set srams [get_cells -hierarchical -filter "ref_name == $::block(sram_master)" *]
    return [get_nets -of_objects [get_pins -of_objects $srams -filter "direction == output"]]
}

# PINS
set ::block(pin_sides) {
    bottom {hit_* guard_* bx_* rst_n}
    top {cand_* cfg_* stat_* scan_*}
    right {clk}
}

# PLACEMENT
# Each band holds only the cells of its own SRAM: the registers at its pins and the logic that
# serves them alone. Logic shared by the layers, such as the time reconstruction that reads all
# four SRAMs, otherwise settles in the middle bands and crosses the SRAMs on the few tracks
# above them, which overflowed global routing by 4,600 tracks. The column takes the rest, at
# 53% after placement and 55% once routed.
proc placement_fences {} {
    set row_height [ord::dbu_to_microns [[find_site $::kit::site] getHeight]]
    set band_height [expr {$::block(band_rows) * $row_height}]
    lassign [sram_regions $::block(sram_master) $band_height $::block(halo_x)] bands column
    set fences {}
    foreach sram [lsort -command compare_y [macro_instances $::block(sram_master)]] band $bands {
        lappend fences $band [macro_local_cells $sram]
    }
    return $fences
}
set ::block(place_density) 0.56

# SCAN
set ::block(scan_inputs) {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set ::block(scan_outputs) {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set ::block(scan_domains) {clk 4}
set ::block(scan_tail_exclude) {*sync*stage1*}
set ::block(scan_options) {}

# SPARE CELLS
# Regions that take islands of spare cells, by instance name. The history store has one island
# in each SRAM band among the capture registers, beside the SRAM's pins, and the rest among its
# flags in the column.
set ::block(spare_regions) {
    hit_input {u_hit_input.*}
    lane_0 {g_lane[0].*}
    lane_1 {g_lane[1].*}
    lane_2 {g_lane[2].*}
    fitter {u_beta_fitter.*}
    arbiter {u_ghost_arbiter.*}
    store {u_hit_store.*}
}
set ::block(spare_places) {
    store {u_hit_store.g_capture[0].* u_hit_store.g_capture[1].* u_hit_store.g_capture[2].* u_hit_store.g_capture[3].*
        u_hit_store.g_flags*}
}
set ::block(spare_share) 0.01

# POWER GRID
set ::block(rail_width) 0.44
set ::block(m5_width) 1.6
set ::block(tm1_width) 2.2
set ::block(tm1_pitch) 75.6
set ::block(sram_m5_pitch) 15.12
set ::block(strap_pin_gap) 3.0

# TARGETS
# Checked on the placed design: the capture registers of each SRAM lie in its band, and the
# column and each band, grown by what the tree, hold repair and routing add, come within the
# tolerance of the final 52%. From placement to the routed database run r04 grew the column's
# cell area by 4.1% and the bands' by 9.5%, where the hold buffers of the SRAM inputs sit.
set ::block(column_utilization) 0.52
set ::block(growth) 1.041
set ::block(band_growth) 1.095
set ::block(utilization_tolerance) 0.06

# CLOCK TREE
# The partition takes 2.2 ns of the clock budget from its clk pin, and every SRAM's clock pins
# stay within 0.3 ns of the registers that capture its read data. The tree's own skew is held
# to 0.2 ns, to which routing adds about a third.
set ::block(clock_budget) 2.2
set ::block(sram_capture_skew) 0.3
set ::block(clock_cluster_size) 8
set ::block(clock_max_skew) 0.2

# HOLD
# Repair keeps 0.1 ns of hold in hand at every end, the margin that the kit's SRAM inputs need
# beyond the estimates; they ask for about 1.0 ns of hold at the slow corner.
set ::block(hold_margin) 0.1

# ECO
# The routed stage is timed with the RC corners' extraction that sign-off uses, so the ECO
# repairs hold only where sign-off would fail.
set ::block(eco_hold_margin) 0.0

# ROUTING
# Global routing keeps a share of each layer free for the detailed router: most on the
# crowded lower layers, whose pin access it needs.
set ::block(route_adjustment) {Metal2 0.65 Metal3 0.5 Metal4-TopMetal1 0.15}
set ::block(antenna_margin) 10
