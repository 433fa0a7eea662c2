source $::env(PLATFORM_DIR)/platform.tcl

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)

# LIBRARIES
# One corner a session: with several loaded, generated latencies and views mix corners.
read_liberty [set ::kit::cell_lib_$corner]
foreach macro $::kit::macros {
    read_liberty $::kit::macro_lib($macro,$corner)
}

# NETLISTS
# The partitions are linked from their own netlist, not their timing view. No LEF is read, so
# the design is linked from Liberty alone and can only be timed.
read_verilog $::env(TIMING_PART_NETLIST)
read_verilog $::env(TIMING_TOP_NETLIST)
link_design $::env(TIMING_TOP)

# PARASITICS
read_spef $::env(TIMING_TOP_SPEF)
set partitions [get_cells -filter "ref_name == $::env(TIMING_PART)" *]
if {![llength $partitions]} {
    error "no instance of $::env(TIMING_PART) in $::env(TIMING_TOP)"
}
foreach instance $partitions {
    read_spef -path [get_full_name $instance] $::env(TIMING_PART_SPEF)
}

# Every driver must be annotated, so that nothing is timed on estimates. Tie cells and drivers
# without a load are the only exceptions.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts -nonewline $annotation
set ties [list [lindex $::kit::tie_high 0] [lindex $::kit::tie_low 0]]
set missing {}
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        # An input port that drives nothing (an unread bus bit) has no net to annotate.
        set port [get_ports -quiet $name]
        if {![llength $port] || [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] \
                -filter "direction == input"]]} {
            lappend missing $name
        }
        continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {[llength $loads] && [get_property [get_property $pin instance] ref_name] ni $ties} {
        lappend missing [get_full_name $pin]
    }
}
if {[regexp {Found (\d+) partially} $annotation -> partial] && $partial} {
    lappend missing "$partial partially annotated drivers"
}
if {[llength $missing]} {
    error "parasitics: not annotated: [lrange $missing 0 9]"
}

# CONSTRAINTS
# The port budgets count from the mean arrival at the registers, which the SDC takes from the
# built tree only when it is told that there is one.
set ::clock_tree_built 1
# The top's constraints end some false paths at the partitions' pins, which are hierarchical
# pins here and end no path. Such a false path is set through the same pins instead, which cuts
# the same paths flat. Every warning stops the run.
set rewritten {}
set partition_pins [dict create]
foreach pin [get_pins -of_objects $partitions] {
    dict set partition_pins [get_full_name $pin] 1
}
rename ::set_false_path ::flat_set_false_path
proc ::set_false_path {args} {
    set index [lsearch -exact $args -to]
    if {$index >= 0} {
        set targets [lindex $args $index+1]
        if {![catch { lmap object $targets { get_full_name $object } } names] && [llength $names] &&
                [llength [lmap name $names { if {![dict exists $::partition_pins $name]} continue; set name }]] ==
                [llength $names]} {
            lset args $index -through
            lappend ::rewritten [join [list set_false_path {*}[lrange $args 0 $index-1] -through \
                "[llength $names] partition pins ([lindex $names 0] first)"]]
        }
    }
    uplevel 1 [list ::flat_set_false_path {*}$args]
}
with_output_to_variable text { read_sdc $::env(TIMING_SDC) }
rename ::set_false_path {}
rename ::flat_set_false_path ::set_false_path
puts -nonewline $text
foreach warning [regexp -all -inline -line {^\[WARNING .*$} $text] {
    error "constraints: $warning"
}
foreach flat $rewritten {
    puts "flat: applied as $flat"
}
set_propagated_clock [all_clocks]
# Listed for the log only: unloaded inputs count as unconstrained endpoints.
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

# SLACK
report_checks -path_delay max -format full_clock -digits 3 -group_path_count 5
report_checks -path_delay min -format full_clock -digits 3 -group_path_count 5

# Register-to-register paths through the hierarchy are judged here. Paths from and to the
# ports are listed apart: their budgets count from the mean clock arrival at the registers,
# which flat includes the partitions' registers, so the top's own sign-off judges them.
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"]
set registers [concat [all_registers] $macros]
proc slack_figures {side args} {
    with_output_to_variable ends {
        report_checks -path_delay $side {*}$args -group_path_count 1000000 -endpoint_path_count 1 \
            -format end -digits 6
    }
    set slacks {}
    foreach {line slack} [regexp -all -inline -line {^\S+.*\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $ends] {
        lappend slacks $slack
    }
    if {![llength $slacks]} {
        error "slack: no $side path found for [join $args { }]"
    }
    set worst [tcl::mathfunc::min {*}$slacks]
    set total 0.0
    set failing 0
    foreach slack $slacks {
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    return [list $worst $total $failing]
}
lassign [slack_figures max -from $registers -to $registers] setup_wns setup_tns setup_failing
lassign [slack_figures min -from $registers -to $registers] hold_wns hold_tns hold_failing
lassign [slack_figures max -from [all_inputs]] in_setup_wns in_setup_tns in_setup_failing
lassign [slack_figures min -from [all_inputs]] in_hold_wns in_hold_tns in_hold_failing
lassign [slack_figures max -to [all_outputs]] out_setup_wns out_setup_tns out_setup_failing
lassign [slack_figures min -to [all_outputs]] out_hold_wns out_hold_tns out_hold_failing

# TOP SIGN-OFF FIGURES
set signoff $::env(TIMING_SIGNOFF_REPORT)
set signoff_setup "absent"
set signoff_hold "absent"
if {[file exists $signoff]} {
    set channel [open $signoff]
    set json [read $channel]
    close $channel
    foreach side {setup hold} {
        set signoff_$side "n/a"
        set pattern [format {"%s_slack_%s_%s_[^"]*_ns": *(-?[0-9.eE+-]+)} $side $mode $corner]
        if {[regexp $pattern $json -> slack]} {
            set signoff_$side [format %.3f $slack]
        }
    }
}

# REPORT
set failed [expr {$setup_wns < 0 || $hold_wns < 0}]
set lines [list "flat timing, mode $mode, corner $corner ($::env(TIMING_TOP) with [llength $partitions] x $::env(TIMING_PART) by netlist and SPEF)"]
foreach flat $rewritten {
    lappend lines "exception on partition pins, applied flat: $flat"
}
lappend lines "register to register, through the hierarchy:"
lappend lines [format "%-6s %10s %10s %9s %16s" check "WNS (ns)" "TNS (ns)" failing "top sign-off WNS"]
lappend lines [format "%-6s %10.3f %10.3f %9d %16s" setup $setup_wns $setup_tns $setup_failing $signoff_setup]
lappend lines [format "%-6s %10.3f %10.3f %9d %16s" hold $hold_wns $hold_tns $hold_failing $signoff_hold]
lappend lines "ports, for information (judged by the top's sign-off against its own registers):"
lappend lines [format "  from inputs:  setup %.3f ns (%d failing), hold %.3f ns (%d failing)" \
    $in_setup_wns $in_setup_failing $in_hold_wns $in_hold_failing]
lappend lines [format "  to outputs:   setup %.3f ns (%d failing), hold %.3f ns (%d failing)" \
    $out_setup_wns $out_setup_failing $out_hold_wns $out_hold_failing]
if {![file exists $signoff]} {
    lappend lines "top sign-off report absent: $signoff"
}
lappend lines "flat timing $mode $corner: [expr {$failed ? "FAIL" : "PASS"}]"
set channel [open $::env(TIMING_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$failed} {
    exit 1
}
