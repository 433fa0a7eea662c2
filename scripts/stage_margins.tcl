source flow/lib/flow.tcl

set stage $::env(MARGIN_STAGE)
set database $::env(MARGIN_DB)
set constraints $::env(MARGIN_SDC)
set parasitics $::env(MARGIN_PARASITICS)
set table $::env(MARGIN_TABLE)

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
        set net [sta::sta_to_db_net [get_nets -of_objects $object]]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            lappend found [$net getName]
        }
    }
    return $found
}

# DESIGN AND CONSTRAINTS
# Setup is judged at the slow corner alone, as sign-off loads one corner a session.
read_timing_views slow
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
set ends [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1]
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
foreach end $ends {
    puts $channel [format "%s\t%s\t%.6f" [get_full_name [$end pin]] [$end check_role] [expr {[$end slack] * 1e9}]]
}
close $channel
puts [format "stage %s: %d endpoints, worst setup slack %.3f ns" $stage [llength $ends] [worst_slack -max]]
