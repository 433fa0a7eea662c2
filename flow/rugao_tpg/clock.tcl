# The core clock has two parts below the clk pin. A trunk of buffers, one chain for each
# partition, runs east or west along the south band and up the channel to the partition's
# east-edge clock pin; the top's own registers hang on a tree that the builder makes under a
# tap of their own. Both are then padded with buffers at their root until the partitions'
# flops and the top's flops see the same mean latency. The builder alone put the partitions'
# pins 0.35 ns apart and the late-hold SRAMs on the partitions' macro tree.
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

# TOP REGISTERS
# With the partitions and SRAMs off the net, the builder makes the top's own tree from the
# pin, balancing the clock gates' branches with the rest; given only some nets to build, it
# left the gated branches 1.2 ns behind. Over the top's two long bands its own clustering
# made a tree of 29 levels and 4.2 ns; three levels of clusters up to 200 um across give 21
# levels and 3.4 ns. The fabric clock gets its tree in the same build.
set_cts_config -sink_clustering_size $::block(clock_cluster_size) -buf_list $::kit::clock_buffers \
    -root_buf $::kit::clock_root_buffer
build_clock_tree $::block(clock_max_skew) -sink_clustering_levels $::block(clock_cluster_levels) \
    -sink_clustering_max_diameter $::block(clock_cluster_diameter)

# ROOT AND TAP
# A root buffer at the pin drives the trunk, and a tap buffer below it takes every load that
# the builder hung on the pin, so that the top's tree can be padded on its own.
set root [clock_buffer clock_root $::kit::clock_root_buffer $port_x [expr {$port_y + 2}] $port_net]
set top_tap [clock_buffer clock_top_tap $::kit::clock_root_buffer $port_x [expr {$port_y + 6}] \
    [buffer_output $root]]
foreach iterm [$port_net getITerms] {
    if {[$iterm getInst] ne $root} {
        $iterm disconnect
        $iterm connect [buffer_output $top_tap]
    }
}

# TRUNK
# Each chain runs from the root along the middle of the south band to the channel east of its
# partition, then up the channel to the pin, with a buffer every trunk_spacing um and the last
# one in the channel beside the pin.
set band_y [expr {$::block(south_rows) * [ord::dbu_to_microns [[find_site $::kit::site] getHeight]] / 2}]
set channel [expr {$::block(channel_sites) * [ord::dbu_to_microns [[find_site $::kit::site] getWidth]]}]
foreach iterm $partition_pins {
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set pin_x [ord::dbu_to_microns [$box xMax]]
    set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set lane_x [expr {$pin_x + $channel / 2}]
    set along [expr {abs($lane_x - $port_x)}]
    set length [expr {$along + abs($pin_y - $band_y)}]
    set count [expr {max(1, int(ceil($length / $::block(trunk_spacing))))}]
    set input [buffer_output $root]
    for {set step 1} {$step <= $count} {incr step} {
        set distance [expr {$length * $step / $count}]
        if {$distance <= $along} {
            set x [expr {$port_x + ($lane_x > $port_x ? $distance : -$distance)}]
            set y $band_y
        } else {
            set x $lane_x
            set y [expr {$band_y + ($distance - $along)}]
        }
        set buffer [clock_buffer clock_trunk_[$inst getName]_$step $::kit::clock_root_buffer \
            [expr {$x - 2}] $y $input]
        set input [buffer_output $buffer]
    }
    $iterm connect $input
    puts [format "clock: trunk to %s, %.0f um in %d buffers" [$inst getName] $length $count]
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
    # whole design (run r14). Where every count passes them, the nearest is kept.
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
    if {$best_ahead ne ""} {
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
