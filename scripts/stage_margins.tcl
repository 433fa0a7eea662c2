source flow/lib/flow.tcl

set stage $::env(MARGIN_STAGE)
set database $::env(MARGIN_DB)
set constraints $::env(MARGIN_SDC)
set parasitics $::env(MARGIN_PARASITICS)
set table $::env(MARGIN_TABLE)
set corner slow
if {[info exists ::env(MARGIN_CORNER)]} {
    set corner $::env(MARGIN_CORNER)
}
set delay max
if {[info exists ::env(MARGIN_DELAY)]} {
    set delay $::env(MARGIN_DELAY)
}
if {$delay ni {max min}} {
    error "stage margins: path delay $delay is neither max nor min"
}

foreach file [list $database $constraints] {
    if {![file isfile $file]} {
        error "stage margins: $stage has no input $file"
    }
}
set spef [expr {$parasitics ni {placement global_routing}}]
if {$stage eq "signoff" && !$spef} {
    error "stage margins: sign-off is timed on extracted parasitics only, not on $parasitics estimates"
}
if {$spef && ![file isfile $parasitics]} {
    error "stage margins: $stage has no parasitics file $parasitics"
}

# Routed nets whose drivers the timer lists as having no parasitics.
proc unannotated_routed_nets {} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set found {}
    foreach line [lrange [split $text \n] 1 end] {
        set name [string trim $line]
        set object [get_pins -quiet $name]
        if {![llength $object]} {
            set object [get_ports -quiet $name]
        }
        if {![llength $object]} {
            continue
        }
        # A pin on no net (a spare gate's open output) has no wire to annotate.
        set sta_net [get_nets -quiet -of_objects $object]
        if {![llength $sta_net] || $sta_net eq "NULL"} {
            continue
        }
        set net [sta::sta_to_db_net $sta_net]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            lappend found [$net getName]
        }
    }
    return $found
}

# DESIGN AND CONSTRAINTS
# One corner a session, as sign-off loads them.
read_timing_views [list $corner]
read_db $database
read_wire_values

# Port budgets count from the mean clock arrival, so a routed design has its extracted wires
# in place before the constraints are read, as sign-off does, and again after them.
if {$spef} {
    read_spef $parasitics
}
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $constraints

# PARASITICS
switch $parasitics {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        estimate_parasitics -global_routing
    }
    default {
        read_spef $parasitics
        set open [unannotated_routed_nets]
        if {[llength $open]} {
            error "stage margins: [llength $open] routed nets are not in $parasitics, [lindex $open 0] first"
        }
    }
}

# ENDPOINT SLACK
set ends [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1]
if {![llength $ends]} {
    error "stage margins: no timed endpoint at $stage"
}
file mkdir [file dirname $table]
set channel [open $table w]
puts $channel "# stage $stage"
puts $channel "# database [file normalize $database]"
puts $channel "# constraints [file normalize $constraints]"
puts $channel "# parasitics $parasitics"
puts $channel "# period [get_property [lindex [all_clocks] 0] period]"
puts $channel "# corner $corner"
puts $channel "# delay $delay"
foreach end $ends {
    puts $channel [format "%s\t%s\t%.6f" [get_full_name [$end pin]] [$end check_role] [expr {[$end slack] * 1e9}]]
}
close $channel
puts [format "stage %s: %d endpoints, worst %s slack %.3f ns at the %s corner" $stage [llength $ends] \
    [expr {$delay eq "max" ? "setup" : "hold"}] [worst_slack -$delay] $corner]
