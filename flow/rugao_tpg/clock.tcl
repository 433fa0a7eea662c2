# The core clock is drawn from the clk pin down to a tap in each region of the top and to each
# partition's clock pin: a trunk of buffers for each partition along the south band and up the
# channel east of it, an H-tree over the north band and a run along the south band to each
# group of its registers. The builder clusters the registers and clock gates under each tap.
# Every tap and trunk is then padded until all see the same mean latency at the slow corner.
set db_block [ord::get_db_block]
set db [ord::get_db]
source flow/rugao_tpg/balance.tcl
set clock_port [$db_block findBTerm clk]
set port_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [ord::dbu_to_microns [$port_box yMax]]

# SINKS LEFT FOR LATER
# The partitions' clock pins join the trunk below. The late-hold SRAMs' clock pins would go on
# the builder's macro tree, about 1.5 ns ahead of the registers that capture their read data,
# so they are taken off for the build and joined to those registers' leaves afterwards.
set partition_pins {}
set sram_pins {}
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::block(partition_master)} {
        lappend partition_pins $iterm
        $iterm disconnect
    }
}
foreach sram [macro_instances $::block(late_hold_master)] {
    foreach iterm [$sram getITerms] {
        if {[[$iterm getMTerm] getName] eq "A_CLK" && [$iterm getNet] ne "NULL"} {
            lappend sram_pins $sram $iterm
            $iterm disconnect
        }
    }
}

# ROOT
# The root buffer at the pin drives a launch buffer beside it for each drawn run: the
# partitions' trunks, the rise to the north band and the south runs.
set root [clock_buffer clock_root $::kit::clock_root_buffer $port_x [expr {$port_y + 2}] $port_net]
set top_sinks {}
foreach iterm [$port_net getITerms] {
    if {[$iterm getInst] ne $root} {
        lappend top_sinks $iterm
    }
}
foreach iterm $top_sinks {
    $iterm disconnect
}

# TOP REGISTERS BY BAND
# Left to itself over the whole top, the builder laid its own wires across the 6.2 mm bands,
# and whether it joined far clusters in twos to fours changed with small moves of the
# placement: 14 to 18 levels in run r15, 23 to 27 in run r19 from the same settings. The long
# wires are therefore drawn here, as an H-tree over the north band and a run along the south
# band to each group of its registers, and the builder only clusters the registers under
# each tap. The clock gates count as sinks of their tap, and the builder levels their branches
# with the rest of that tap's tree.
set site [find_site $::kit::site]
set row_height [ord::dbu_to_microns [$site getHeight]]
set north_edge [expr {[ord::dbu_to_microns [[$db_block getDieArea] yMax]] - $::block(north_rows) * $row_height}]
set north_sinks {}
set south_sinks {}
foreach iterm $top_sinks {
    lassign [sink_location $iterm] x y
    if {$y >= $north_edge} {
        lappend north_sinks [list $x $y $iterm]
    } else {
        lappend south_sinks [list $x $y $iterm]
    }
}

# NORTH H-TREE
# The tree rises in the channel nearest the pin to the middle of the registers' span, then
# halves the span at each level until it has north_taps taps, each at the middle of its share.
set xs [lmap sink $north_sinks {lindex $sink 0}]
set west [tcl::mathfunc::min {*}$xs]
set east [tcl::mathfunc::max {*}$xs]
set north_y [median [lmap sink $north_sinks {lindex $sink 1}]]
set channel_x [nearest_channel $port_x]
set hub_x [expr {($west + $east) / 2}]
set hub [clock_path clock_rise [buffer_output $root] [list [list $port_x [expr {$port_y + 6}]] \
    [list $channel_x [expr {$port_y + 6}]] [list $channel_x $north_y] [list $hub_x $north_y]] "" 1]
set spans [list [list $hub $hub_x $west $east]]
for {set level 0} {[llength $spans] < $::block(north_taps)} {incr level} {
    set halves {}
    set index 0
    foreach span $spans {
        lassign $span net from low high
        set middle [expr {($low + $high) / 2}]
        foreach {left right} [list $low $middle $middle $high] {
            set x [expr {($left + $right) / 2}]
            set tap [expr {2 * [llength $spans] >= $::block(north_taps) ? "clock_tap_north_$index" : ""}]
            set out [clock_path clock_htree_${level}_$index $net [list [list $from $north_y] [list $x $north_y]] $tap]
            lappend halves [list $out $x $left $right]
            incr index
        }
    }
    set spans $halves
}
set taps {}
foreach span $spans {
    lappend taps [list [lindex $span 0] [lindex $span 1] $north_y]
}

# SOUTH RUNS
# The south band's registers stand in groups under the partitions. Each group further than
# south_gap um from the next gets a run of its own from the tap along the middle of the band.
set south_y [expr {$::block(south_rows) * $row_height / 2}]
set groups {}
set group {}
set last ""
foreach sink [lsort -real -index 0 $south_sinks] {
    if {$last ne "" && [lindex $sink 0] - $last > $::block(south_gap)} {
        lappend groups $group
        set group {}
    }
    lappend group $sink
    set last [lindex $sink 0]
}
if {[llength $group]} {
    lappend groups $group
}
set index 0
foreach group $groups {
    set x [mean [lmap sink $group {lindex $sink 0}]]
    set out [clock_path clock_south_$index [buffer_output $root] [list [list $port_x $south_y] [list $x $south_y]] \
        clock_tap_south_$index 1]
    lappend taps [list $out $x $south_y]
    incr index
}

# WIDE CLOCK GATES
# Some gates clock registers across much of the north band (the correlator's boundary, relay
# and arrival gates span up to 3.1 mm), or stand far from them (a seam gate 2.4 mm away), so
# their own trees took up to 2 ns. Under a tap, the builder delayed the whole tap to level
# them, and such taps came out 1 ns late. Each gate whose registers and itself span more than
# wide_gate_span um moves to the middle of its registers' box and gets a run of its own from the
# hub, ending at the gate, and is padded like a tap.
set wide_gates {}
foreach sink $north_sinks {
    set iterm [lindex $sink 2]
    set inst [$iterm getInst]
    if {[string match $::block(clock_gate_master) [[$inst getMaster] getName]] && \
            [sink_span [[$inst findITerm GCLK] getNet] $inst] > $::block(wide_gate_span)} {
        lappend wide_gates $sink
    }
}
# The runs' launch buffers hang on feed buffers at the hub, at most the kit's fanout limit on
# each, since the hub's last buffer drove 17 pins in one run and sign-off refused it. Where the
# feeds and the H-tree's two halves would still be over the limit on the hub, the feeds hang on
# feed roots at the hub in turn: the sent list's eighteen place gates brought 49 wide gates
# and seven feeds.
set feed_count [expr {int(ceil([llength $wide_gates] / double($::kit::max_fanout)))}]
set feed_roots {}
if {$feed_count + 2 > $::kit::max_fanout} {
    for {set root_index 0} {$root_index * $::kit::max_fanout < $feed_count} {incr root_index} {
        lappend feed_roots [buffer_output [clock_buffer clock_gate_feed_root_$root_index \
            $::kit::clock_root_buffer $hub_x $north_y $hub]]
    }
}
set feeds {}
set index 0
foreach sink $wide_gates {
    if {$index % $::kit::max_fanout == 0} {
        set feed_input [expr {[llength $feed_roots] ? \
            [lindex $feed_roots [expr {[llength $feeds] / $::kit::max_fanout}]] : $hub}]
        lappend feeds [buffer_output [clock_buffer clock_gate_feed_[llength $feeds] $::kit::clock_root_buffer \
            $hub_x $north_y $feed_input]]
    }
    set iterm [lindex $sink 2]
    set inst [$iterm getInst]
    lassign [sink_middle [[$inst findITerm GCLK] getNet]] x y
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    set out [clock_path clock_gate_$index [lindex $feeds end] [list [list $hub_x $north_y] [list $x $north_y] \
        [list $x $y]] clock_tap_gate_$index 1]
    $iterm connect $out
    puts [format "clock: gate %s at %.0f %.0f um on a run of its own" [[$iterm getInst] getName] $x $y]
    incr index
}

# SINKS TO TAPS
# Each other sink goes to the nearest tap of its band.
set tap_nets {}
foreach sink [concat $north_sinks $south_sinks] {
    lassign $sink x y iterm
    if {$sink in $wide_gates} {
        continue
    }
    set best ""
    foreach tap $taps {
        lassign $tap net tap_x tap_y
        if {($y >= $north_edge) != ($tap_y >= $north_edge)} {
            continue
        }
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    $iterm connect [lindex $best 0]
    dict incr tap_nets [[lindex $best 0] getName]
}
foreach tap $taps {
    set name [[lindex $tap 0] getName]
    puts [format "clock: tap %s at %.0f %.0f um, %d sinks" $name [lindex $tap 1] [lindex $tap 2] \
        [expr {[dict exists $tap_nets $name] ? [dict get $tap_nets $name] : 0}]]
}

# No drawn buffer may drive more pins than the kit's fanout limit.
foreach inst [$db_block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        set loads [expr {[llength [[buffer_output $inst] getITerms]] - 1}]
        if {$loads > $::kit::max_fanout && ![dict exists $tap_nets [[buffer_output $inst] getName]]} {
            error "clock: [$inst getName] drives $loads pins, over the fanout limit of $::kit::max_fanout"
        }
    }
}

# TREES UNDER THE TAPS
# The drawn buffers and wires are held for the build, since the builder would otherwise move,
# copy and buffer them like its own.
set drawn_cells {}
set drawn_nets [list [$port_net getName]]
foreach inst [$db_block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        lappend drawn_cells [$inst getName]
        set out [buffer_output $inst]
        if {![dict exists $tap_nets [$out getName]]} {
            lappend drawn_nets [$out getName]
        }
    }
}
set_dont_touch [get_cells $drawn_cells]
set_dont_touch [get_nets $drawn_nets]
set_cts_config -sink_clustering_size $::block(clock_cluster_size) -buf_list $::kit::clock_buffers \
    -root_buf $::kit::clock_root_buffer
build_clock_tree $::block(clock_max_skew)
unset_dont_touch [get_cells $drawn_cells]
unset_dont_touch [get_nets $drawn_nets]

# TRUNK
# Each chain runs from the root along the middle of the south band to the channel east of its
# partition, then up the channel to the pin, with the last buffer in the channel beside it.
set band_y [expr {$::block(south_rows) * [ord::dbu_to_microns [[find_site $::kit::site] getHeight]] / 2}]
set channel [expr {$::block(channel_sites) * [ord::dbu_to_microns [[find_site $::kit::site] getWidth]]}]
foreach iterm $partition_pins {
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set pin_x [ord::dbu_to_microns [$box xMax]]
    set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set lane_x [expr {$pin_x + $channel / 2}]
    set input [clock_path clock_trunk_[$inst getName] [buffer_output $root] [list [list $port_x $band_y] \
        [list $lane_x $band_y] [list $lane_x $pin_y]] "" 1]
    $iterm connect $input
}

# SRAM LEAVES
# Each SRAM's clock pin gets a buffer of its own beside the pin, fed from the ungated branch
# that clocks most of the SRAM's capture registers, with as many buffers in front as bring
# it nearest the registers' mean arrival on the placed tree. Fed from the registers' own leaf,
# behind their clock gate, the SRAM lost every cycle in which that gate was closed.
set buffer_master [$db findMaster [lindex $::kit::clock_buffers end]]
set index 0
set sram_feeds {}
foreach {sram iterm} $sram_pins {
    set outputs [get_pins -of_objects [get_cells [$sram getName]] -filter "direction == output"]
    set leaves {}
    set capture_pins {}
    foreach cell [get_fanout -from $outputs -endpoints_only -only_cells] {
        set name [get_full_name $cell]
        if {$name eq ""} {
            continue
        }
        set inst [$db_block findInst $name]
        if {$inst eq "NULL" || [$inst isBlock] || ![is_sequential $inst]} {
            continue
        }
        set pin [$inst findITerm CLK]
        if {[$pin getNet] ne "NULL"} {
            dict incr leaves [[$pin getNet] getName]
            lappend capture_pins $name/CLK
        }
    }
    if {![dict size $leaves]} {
        error "clock: no capture registers for [$sram getName]"
    }
    set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
    set box [$iterm getBBox]
    set buffer [clock_buffer sram_clock_buffer_$index [$buffer_master getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$db_block findNet $leaf]]
    $iterm connect [buffer_output $buffer]
    lappend sram_feeds $sram $buffer $leaf $capture_pins
    incr index
}

# Every sink is on a tree now, so the clocks are propagated from here on.
set ::clock_tree_built 1
read_constraints
set index 0
foreach {sram buffer leaf capture_names} $sram_feeds {
    set capture_pins [get_pins $capture_names]
    set sram_pin [get_pins [$sram getName]/A_CLK]
    set input [$buffer findITerm A]

    # The feed must not pass a clock gate, or the SRAM would miss the cycles in which its
    # capture registers' gate is closed: it is the net above the highest gate on the way to
    # the pin, or else the net above the leaf.
    set feed "NULL"
    set net [$db_block findNet $leaf]
    while {$net ne "NULL" && [$net getName] ne [$port_net getName] && [$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        set clock_input [expr {[string match $::block(clock_gate_master) [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set above [[$driver findITerm $clock_input] getNet]
        if {$clock_input eq "CLK" || ($feed eq "NULL" && [$net getName] eq $leaf)} {
            set feed $above
        }
        set net $above
    }
    if {$feed eq "NULL"} {
        error "clock: no branch above the leaf of [$sram getName]"
    }

    # Buffers between the feed and the SRAM's own buffer bring it level with its capture
    # registers; the count that comes nearest is kept. The first stands beside the feed's
    # driver and the rest beside the SRAM, so that the feed takes one short branch: with the
    # whole chain beside the SRAM, the wire to it made the feed of the SL3 SRAM 0.29 ns slower
    # at placement, and the capture gate on that feed with it, whose registers then were the
    # latest clk sinks of the design (run r14, flat skew 0.656 ns).
    set chain [list $feed]
    lassign [$buffer getLocation] x y
    lassign [[[$feed getFirstOutput] getInst] getLocation] feed_x feed_y
    for {set step 0} {$step < $::block(late_hold_pad_limit)} {incr step} {
        set pad_x [expr {$step == 0 ? $feed_x : $x}]
        set pad_y [expr {$step == 0 ? $feed_y : $y}]
        set pad [clock_buffer sram_clock_pad_${index}_$step [lindex $::kit::clock_buffers 0] \
            [ord::dbu_to_microns $pad_x] [ord::dbu_to_microns $pad_y] [lindex $chain end]]
        lappend chain [buffer_output $pad]
    }
    # The count kept brings the pin nearest its capture registers without passing them: a pin
    # ahead of them leaves more time to the read path, which binds, and more margin to the
    # SRAM's input hold. Taking the nearest either way put the SL3 SRAM's pin 0.04 ns behind
    # its registers at placement and 0.10 ns behind after routing, the latest clock sink of the
    # whole design (run r14). Where every count passes them, or the nearest count ahead lies
    # further from them than the limit, the nearest is kept: the first pad beside the feed once
    # moved the pin 0.40 ns, from 0.37 ns ahead to 0.03 ns behind (run r25).
    set best ""
    set best_ahead ""
    for {set step 0} {$step < [llength $chain]} {incr step} {
        $input disconnect
        $input connect [lindex $chain $step]
        estimate_parasitics -placement
        set offset [expr {[midpoint_arrival $capture_pins] - [midpoint_arrival $sram_pin]}]
        puts [format "clock: %s with %d pad buffers, capture minus SRAM %.3f ns" [$sram getName] $step $offset]
        if {$best eq "" || abs($offset) < abs([lindex $best 1])} {
            set best [list $step $offset]
        }
        if {$offset >= 0 && ($best_ahead eq "" || $offset < [lindex $best_ahead 1])} {
            set best_ahead [list $step $offset]
        }
    }
    if {$best_ahead ne "" && [lindex $best_ahead 1] <= $::block(late_hold_capture_skew)} {
        set best $best_ahead
    }
    set kept [lindex $best 0]
    $input disconnect
    $input connect [lindex $chain $kept]
    for {set step [expr {[llength $chain] - 1}]} {$step > $kept} {incr step -1} {
        set net [lindex $chain $step]
        set pad [[$net getFirstOutput] getInst]
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $net
    }
    puts [format "clock: %s on buffer %s from %s with %d pad buffers" [$sram getName] [$buffer getName] \
        [$feed getName] $kept]
    incr index
}

# BALANCE
# With placement estimates; the global route stage balances again on its own estimates.
balance_clock placement 0
