# OUTLINE
# The four partitions stand in a row on the south band, in the order of their names, with a channel between each pair and
# one at each end. The south band holds the hit ports and the crossing counter, the north band
# the correlator, the late-hold SRAMs, the sorter and the AHB slave. A channel is 83 sites
# (39.84 um); the bands are 22 rows (83.16 um) and 80 rows (302.4 um) tall.
set ::block(partition_master) tpg_partition
set ::block(channel_sites) 83
set ::block(south_rows) 22
set ::block(north_rows) 80

# The late-hold SRAMs sit flush with the north edge, pins facing south: SL1's at the west end,
# SL3's at the east end.
set ::block(late_hold_master) RM_IHPSG13_1P_256x48_c2_bm_bist
set ::block(sram_west) {g_late_hold[0].*}
set ::block(sram_east) {g_late_hold[1].*}

# KEEP-OUTS
set ::block(halo_x) 2.0
set ::block(halo_y) 2.0

# PINS
# Each partition's hits enter under it; the clock, the core reset and the orbit marker enter
# at the centre of the south edge; the segments leave at the centre of the north edge; the bus
# and the fabric clock and reset enter on the west edge in the north band, with scan under it.
set ::block(pin_groups) {
    south_0 {hit0_*}
    south_1 {hit1_*}
    south_2 {hit2_*}
    south_3 {hit3_*}
    south_centre {clk rst_n hit_bc0}
    north_centre {seg_*}
    west_north {ahb_* hclk hresetn}
    west_scan {scan_*}
}
set ::block(centre_span) 400.0
set ::block(scan_span) 200.0

# PLACEMENT
set ::block(place_density) 0.50

# SCAN
# The top's own flops form eight chains, seven of core flops and one of the AHB slave's
# fabric flops; the partitions keep theirs until the chains are joined at this level.
set ::block(scan_inputs) {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
set ::block(scan_outputs) {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
set ::block(scan_domains) {clk 7 hclk 1}
set ::block(scan_tail_exclude) {*sync*stage1*}

# POWER GRID
# TopMetal2 carries supply only, in straps across the whole die that also join the
# partitions' TopMetal1 pins.
set ::block(rail_width) 0.44
set ::block(m5_width) 1.6
set ::block(sram_m5_pitch) 15.12
set ::block(tm1_width) 2.2
set ::block(tm1_pitch) 75.6
set ::block(tm2_width) 4.0
set ::block(tm2_pitch) 60.48

# CLOCK TREE
# The requirements allow 5.1 ns from the clk pin to every flop and SRAM clock pin, and the
# plan holds each SRAM clock pin within 0.3 ns of its capture registers. The partitions' own
# trees take 1.5 to 1.9 ns from their clk pins, and the top's flops are balanced to that.
# Leaves drive at most eight sinks, the kit's fanout limit.
set ::block(clock_budget) 5.1
set ::block(late_hold_capture_skew) 0.3
set ::block(late_hold_feed_levels) 3
set ::block(clock_cluster_size) 8
set ::block(clock_max_skew) 0.2

# HOLD
set ::block(hold_margin) 0.1

# ROUTING
set ::block(route_adjustment) {Metal2 0.65 Metal3 0.5 Metal4-TopMetal1 0.15}
set ::block(antenna_margin) 10
