# OUTLINE
# The four partitions stand in a row on the south band, in the order of their names, with a
# channel between each pair and one at each end. The south band holds the hit ports, the
# crossing counter and the clock trunk, the north band the correlator, the late-hold SRAMs,
# the sorter and the AHB slave. A channel is 83 sites (39.84 um). The south band is 12 rows
# (45.36 um), which leaves it a sixth full, since its hit and crossing buses only cross it
# to the partitions' south pins. The north band is 96 rows (362.88 um): with the write lists
# in, 80 rows overflowed global routing beside the SL1 SRAM (run r07). With the partition
# frozen at 1,506.24 x 997.92 um, the die is 6,224.16 x 1,406.16 um.
set ::block(partition_master) tpg_partition
set ::block(channel_sites) 83
set ::block(south_rows) 12
set ::block(north_rows) 96

# The late-hold SRAMs sit flush with the north edge, pins facing south, SL1's west of the
# centre and SL3's east of it, each 450 um from the centre, which leaves the sorter and the
# segment pins between them. The plan had them at the two ends, but the die is 6.2 mm wide,
# and the look-up result then crossed 3 mm to the sorter: -1.2 ns at placement (run r07).
# At 300 um the logic under them overflowed global routing.
set ::block(late_hold_master) RM_IHPSG13_1P_256x48_c2_bm_bist
set ::block(sram_west) {g_late_hold[0].*}
set ::block(sram_east) {g_late_hold[1].*}
set ::block(sram_offset) 450.0

# Each late-hold SRAM has 266 signal pins along its south edge, which escape downwards on
# Metal2 and Metal3. A strip of 10 um under each SRAM is kept free of cells for them: with the
# rows there full, the pins' routes and those of the logic on both sides of the SL3 SRAM went
# over it on Metal5, and detailed routing left 64 to 128 markers there in three builds; with
# the strip the top routed clean (run r30).
set ::block(sram_pin_strip) 10.0

# KEEP-OUTS
set ::block(partition_closed_layers) {Metal1 Metal2}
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
# The bands hold the top's logic at 15 to 35%. At a target density of 0.5 the placer spread
# the north band's logic over the whole 6.2 mm and the builder's tree for it reached 4.5 ns;
# at 0.65 the logic under the SRAMs overflowed global routing. At 0.6 the tree takes 3.0 ns.
# With the spare cells the partition's views changed, and the top's synthesis and placement
# with them: at 0.6 the placed wire grew by 8% over run r19 and global routing first
# overflowed by 51,000 tracks against 28,500, which detailed routing paid for in detours on
# the sorter's nets. Routability-driven placement at 0.55 brought it to 30,000 (run r20).
# The sent list's second lane raised the movable area by 10.5% (840,000 against 760,000 um2 at
# global placement). At 0.55 the band's logic then spread wall to wall: the late holds' row
# flags settled up to 2.2 mm west of their SRAMs and their list identifiers up to 2.6 mm east,
# the sorter's places 1.3 mm east of its entries, and the detailed router could not close
# around the SL3 SRAM (2,027 violations after three starts, with 13,081 tracks of global
# overflow after hold repair). At 0.61 that overflow is 3,173 (run r27).
set ::block(place_density) 0.61
set ::block(place_options) {-routability_driven}

# The registers of the north band's units stay in it. With the sent list's second lane, 200 of
# them stood below the band when the repairs were done, over the partitions, in the channels or
# in the south band, and legalization put some in the south band (a correlator relay's 58
# registers with their clock gate, and three of an arrival word). A wide clock gate's tree then
# reached 1,100 um down to them, which made its branch the slowest of the top (run r27). A
# fence cannot hold them, since a fenced band is closed to the units' logic cells, whose names
# do not tell their unit. Before legalization each such register moves straight up to the
# band's south edge, and legalization finds it a place there.
set ::block(north_units) {u_correlator.* u_sorter.* g_late_hold*}

proc placement_moves {} {
    set block [ord::get_db_block]
    set row_height [ord::dbu_to_microns [[find_site $::kit::site] getHeight]]
    set north_edge [expr {[ord::dbu_to_microns [[$block getDieArea] yMax]] - $::block(north_rows) * $row_height}]
    set moved 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {[ord::dbu_to_microns $y] >= $north_edge} {
            continue
        }
        foreach pattern $::block(north_units) {
            if {[string match $pattern [$inst getName]]} {
                $inst setLocation $x [ord::microns_to_dbu $north_edge]
                incr moved
                break
            }
        }
    }
    puts "placement: $moved registers of the north band's units moved up to it"

    # Each SRAM's capture registers stand under its own data pins, as the read path needs
    # (0.75 ns left for wire and skew), and so that their clock gate stays narrow.
    set captured 0
    foreach sram [macro_instances $::block(late_hold_master)] {
        lassign [$sram getLocation] sram_x sram_y
        foreach iterm [$sram getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            lassign [$iterm getAvgXY] found pin_x pin_y
            foreach register [capture_registers [$iterm getNet]] {
                $register setLocation $pin_x [expr {$sram_y - [ord::microns_to_dbu $row_height]}]
                incr captured
            }
        }
    }
    puts "placement: $captured SRAM capture registers moved under their pins"
}

# Registers that a net reaches directly or through buffers and inverters.
proc capture_registers {net {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock]} {
            lappend found $inst
        } elseif {$depth < 2 && [regexp {_(buf|inv)_} [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[capture_registers [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

# SCAN
# Each of the eight chains starts with two whole partition chains, joined in the RTL, and
# ends with a share of the top's own flops nearest that partition, so that all eight come out
# equal. The AHB slave's fabric flops close chain 0, on the west side with the slave, behind a
# lockup latch.
set ::block(scan_inputs) {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
set ::block(scan_outputs) {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
set ::block(scan_domains) {clk 8}
set ::block(scan_tail_exclude) {*sync*stage1*}
set ::block(scan_options) {
    heads {
        0 u_part0/scan_out[1] 1 u_part0/scan_out[3]
        2 u_part1/scan_out[1] 3 u_part1/scan_out[3]
        4 u_part2/scan_out[1] 5 u_part2/scan_out[3]
        6 u_part3/scan_out[1] 7 u_part3/scan_out[3]
    }
    columns 1
    appended {hclk 0}
}

# SPARE CELLS
# Regions that take islands of spare cells, by instance name. The AHB slave's island is
# clocked by hclk like the slave, and its flops close chain 0 with the slave's own.
set ::block(spare_regions) {
    registers {u_register_file.*}
    ahb_slave {u_ahb_slave.*}
    correlator {u_correlator.*}
    late_hold {g_late_hold*}
    sorter {u_sorter.*}
    hit_ports {g_hit_port*}
}
set ::block(spare_places) {}
set ::block(spare_share) 0.01

# POWER GRID
# TopMetal2 carries supply only, in straps across the whole die that also join the
# partitions' TopMetal1 pins.
set ::block(rail_width) 0.44
set ::block(m5_width) 1.6
# The late-hold SRAMs' Metal5 straps stand at twice the partitions' pitch. Over an SRAM Metal5
# is the only free layer along the band, and at 15.12 um the detailed router left 15 shorts on
# it over the SL3 SRAM, where the sorter's sent list crosses (run r27).
set ::block(sram_m5_pitch) 30.24
set ::block(tm1_width) 2.2
set ::block(tm1_pitch) 75.6
set ::block(strap_pin_gap) 3.0
set ::block(tm2_width) 4.0
set ::block(tm2_pitch) 60.48

# CLOCK TREE
# The requirements allow 5.1 ns from the clk pin to every flop and SRAM clock pin, and the
# plan holds each SRAM clock pin within 0.3 ns of its capture registers. The drawn runs have
# a buffer every 800 um at most: at 300 um a run took 0.50 ns a millimetre on placement
# estimates, at 800 um 0.38. The H-tree ends in eight taps, each 740 um of the north band
# wide; sixteen gave the same latency under the tap. South registers more than 300 um apart
# get runs of their own, as does each clock gate whose registers and itself span over
# 1,500 um (the correlator's and late hold's widest gates). At 800 um the sorter's entry
# gates had runs too, and their clock came 0.74 ns ahead of their registers, which their
# enable paths could not meet (run r20). The builder's trees under the taps keep their own
# skew to 0.1 ns, which took 0.1 ns off the worst routed setup path against 0.2 ns. The
# partitions' own trees put their flops partition_latency behind their clk pin at the slow
# corner, read from the partition's final report, which times the routed partition on the
# extraction that sign-off uses. An SRAM's own buffer may take up to fourteen pad buffers in
# front to meet its capture registers: at a density of 0.61 the SL1 SRAM's capture gate has a
# run of its own, and its registers came 0.66 ns after the SRAM with eight (run r27). Padding
# adds a buffer of about 0.12 ns at a time, and sizing the last two pads of a branch trims it
# to within about trim_step. Leaves drive at most eight sinks, the kit's fanout limit.
set ::block(clock_budget) 5.1
set ::block(late_hold_capture_skew) 0.3
set ::block(late_hold_pad_limit) 14
set ::block(clock_gate_master) sg13g2_slgcp_*
set ::block(clock_cluster_size) 8
set ::block(clock_max_skew) 0.1
set ::block(trunk_spacing) 800.0
set ::block(north_taps) 8
set ::block(south_gap) 300.0
set ::block(wide_gate_span) 1500.0
set ::block(pad_delay) 0.12
set ::block(trim_step) 0.04

set partition_report [file join [file dirname $::env(FLOW_BUILD)] $::block(partition_master) final.rpt]
set report_file [open $partition_report]
set report_text [read $report_file]
close $report_file
if {![regexp {clock slow latency \S+ to \S+ ns, mean (\S+) ns} $report_text -> ::block(partition_latency)]} {
    error "setup: no slow clock latency in $partition_report"
}

# WIRE ESTIMATES
# The per-layer values were fitted on the routed partition. In the top's crowded north band
# sign-off's slow extraction of the routed top read 1.56 times the capacitance that global
# routing's estimate gave a signal net over 300 um (4,060 nets; 1.6 to 1.7 around the SL3
# SRAM and the sorter, 0.9 at the band's ends), so repairs left inv_1 cells on 0.36 pF of
# routed wire and routing lost 2.5 ns (run r28). Estimated from the extraction rules, the same
# nets read 1.16 times as much on the slow extraction (median 1.14, clock nets 1.07), which is
# that corner's capacitance scale of 1.12 within 4%. The rules are taken at their nominal
# values: scaled to the slow corner, they read those nets within 4% (1.035), but the repairs
# then ended global routing 0.58 to 0.97 ns short, against +0.37 ns, and left more to routing.
# The ECO's two rounds, on the extraction, take up the rest.
set ::block(estimate_from_rules) 1
# With the estimates true, nets of 0.57 and 0.64 pF across the band kept one driver each and
# read 0.7 and 0.8 ns of wire delay at global routing. Repair cuts every wire over 800 um:
# global routing then ends at +0.37 ns against -0.83 ns, and routing at -0.45 ns against
# -1.04 ns (run r28).
set ::block(max_wire_length) 800

# HOLD
set ::block(hold_margin) 0.1

# ECO
# The routed stage is timed with the RC corners' extraction that sign-off uses, so the ECO
# repairs hold only where sign-off would fail.
set ::block(eco_hold_margin) 0.0
# The ECO's repair keeps a fifth of each capacitance limit in hand (run r25). On a routed net
# of 2 mm that an inv_2 drove at 0.588 pF of its 0.6 pF limit, the router's timer read
# 1.49 ns at the far end and sign-off 2.63 ns, over the 2.51 ns limit; with a tenth kept,
# the ECO's own routing took another net from 0.219 to 0.268 pF of wire and its inv_1 over
# its 0.3 pF limit.
set ::block(eco_cap_margin) 20
# It keeps a fifth of each slew limit in hand too: the second round's routes took a net of the
# correlator's arrival word 2% over its 2.51 ns limit (run r28).
set ::block(eco_slew_margin) 20

# ROUTING
# The top's logic sits in two long bands, whose horizontal wires share few layers under the
# SRAMs. Global routing keeps less of Metal2 and Metal3 in reserve than in the partition,
# which cleared its overflow under the SRAMs from 1,260 crowded places to 160; with the
# channels kept free of logic none remain.
set ::block(route_adjustment) {Metal2 0.5 Metal3 0.3 Metal4-TopMetal1 0.15}
set ::block(antenna_margin) 10

# SETUP REPAIR
# The sorter's entry writes take 28 to 32 gates from the correlator's arrivals and the
# registered search match, through the in-flight pairing and the port selects, and run
# between the correlator and the sorter and back. With the logic kept as synthesized the
# routed top missed setup by 0.13 to 0.33 ns at the slow corner (run r22). Repair may
# therefore rebuild logic and swap pins here, at the higher effort, which adds rounds of
# setup repair and places the new logic again: the routed top then met with +0.127 ns.
set ::block(rebuild_logic) 1
raise_repair_effort
