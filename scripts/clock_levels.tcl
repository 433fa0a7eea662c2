# CLOCK TREE LEVELS BY KIND
# Walks from every sink of clk up to the pin and counts the cells on the way: the drawn root,
# runs and taps, partition trunks, pads, SRAM feeds, clock gates, and the builder's cells,
# which count as branches where they drive several loads, as repeaters where they drive one
# load over 60 um away and as delay buffers where that load is nearer.
read_db $::env(CLOCK_LEVELS_ODB)
set block [ord::get_db_block]
set kinds {drawn trunk pad sram_feed gate branch repeater delay leaf}

proc cell_kind {inst} {
    set name [$inst getName]
    if {[string match *slgcp* [[$inst getMaster] getName]]} {
        return gate
    }
    foreach {pattern kind} {clock_trunk_* trunk clock_pad_* pad sram_clock_* sram_feed clock_* drawn clkbuf_leaf_* leaf} {
        if {[string match $pattern $name]} {
            return $kind
        }
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1} {
        return branch
    }
    lassign [$inst getLocation] x1 y1
    lassign [[lindex $loads 0] getLocation] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2) > [ord::microns_to_dbu 60] ? "repeater" : "delay"}]
}

set groups [dict create]
foreach inst [$block getInsts] {
    set pin ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK clk A_CLK} && [$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
            set pin $iterm
            break
        }
    }
    if {$pin eq "" || [string match *slgcp* [[$inst getMaster] getName]]} {
        continue
    }
    set counts [dict create]
    foreach kind $kinds {
        dict set counts $kind 0
    }
    set net [$pin getNet]
    set depth 0
    while {[$net getFirstOutput] ne "NULL" && $depth < 100} {
        set driver [[$net getFirstOutput] getInst]
        dict incr counts [cell_kind $driver]
        incr depth
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        set net [$input getNet]
    }
    set ports [$net getBTerms]
    if {![llength $ports] || [[lindex $ports 0] getName] ne "clk"} {
        continue
    }
    if {![$inst isBlock]} {
        set group registers
    } elseif {[[$pin getMTerm] getName] eq "clk"} {
        set group partition_pins
    } else {
        set group sram_pins
    }
    dict lappend groups $group [concat $depth [dict values $counts]]
}

puts "clock levels of [file tail $::env(CLOCK_LEVELS_ODB)], clk from its pin"
puts [format "%-15s %6s %5s %5s %6s  %s" group sinks min max mean [join [lmap kind $kinds {format %10s $kind}] ""]]
dict for {group rows} $groups {
    set depths [lmap row $rows {lindex $row 0}]
    set means {}
    for {set index 1} {$index <= [llength $kinds]} {incr index} {
        lappend means [format %10.2f [expr {[tcl::mathop::+ {*}[lmap row $rows {lindex $row $index}]] / double([llength $rows])}]]
    }
    puts [format "%-15s %6d %5d %5d %6.2f  %s" $group [llength $rows] [tcl::mathfunc::min {*}$depths] \
        [tcl::mathfunc::max {*}$depths] [expr {[tcl::mathop::+ {*}$depths] / double([llength $depths])}] [join $means ""]]
}
