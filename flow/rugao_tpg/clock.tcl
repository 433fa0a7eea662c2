# SRAM CLOCK PINS
# The builder would put the late-hold SRAMs on the macro tree with the partitions, about
# 1.5 ns ahead of the registers that capture their read data. Their clock pins are taken off
# the net for the build and then driven beside the capture registers' own leaf.
set db_block [ord::get_db_block]
set sram_pins {}
foreach sram [macro_instances $::block(late_hold_master)] {
    foreach iterm [$sram getITerms] {
        if {[[$iterm getMTerm] getName] eq "A_CLK" && [$iterm getNet] ne "NULL"} {
            lappend sram_pins $sram $iterm
            $iterm disconnect
        }
    }
}

# TREE
# The builder balances the top's registers against the partitions' clock tree paths, which
# their timing views give, on a trunk from the south clk pin to the east-edge pins.
set_cts_config -sink_clustering_size $::block(clock_cluster_size) -buf_list $::kit::clock_buffers \
    -root_buf $::kit::clock_root_buffer
clock_tree_synthesis -max_skew $::block(clock_max_skew)

# SRAM LEAVES
# Each SRAM's clock pin joins the leaf that clocks most of its capture registers where that leaf
# has room, or else gets a buffer of its own, fed from the tree a given number of levels above
# that leaf.
set buffer_master [[ord::get_db] findMaster [lindex $::kit::clock_buffers end]]
set index 0
foreach {sram iterm} $sram_pins {
    set outputs [get_pins -of_objects [get_cells [$sram getName]] -filter "direction == output"]
    set leaves {}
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
        }
    }
    if {![dict size $leaves]} {
        error "clock: no capture registers for [$sram getName]"
    }
    set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
    set leaf_net [$db_block findNet $leaf]
    set sinks [expr {[llength [$leaf_net getITerms]] - 1}]
    if {$sinks < $::block(clock_cluster_size)} {
        $iterm connect $leaf_net
        puts "clock: [$sram getName] on leaf $leaf ($sinks sinks)"
        continue
    }
    set feed $leaf_net
    for {set level 0} {$level < $::block(late_hold_feed_levels)} {incr level} {
        foreach pin [[[$feed getFirstOutput] getInst] getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                set feed [$pin getNet]
            }
        }
    }
    set buffer [odb::dbInst_create $db_block $buffer_master sram_clock_buffer_$index]
    set net [odb::dbNet_create $db_block sram_clock_net_$index]
    $net setSigType CLOCK
    set box [$iterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    $iterm connect $net
    puts "clock: [$sram getName] on buffer [$buffer getName] beside leaf $leaf"
    incr index
}
