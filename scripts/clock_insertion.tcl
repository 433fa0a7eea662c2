source $::env(PLATFORM_DIR)/platform.tcl

set corner $::env(TIMING_CORNER)

# LIBRARIES
read_liberty [set ::kit::cell_lib_$corner]
foreach macro $::kit::macros {
    read_liberty $::kit::macro_lib($macro,$corner)
}

# NETLISTS
# The partitions are linked from their own netlist, so their flops and SRAMs are sinks of the
# top's clock like any other.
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

# Every driver must be annotated; tie cells and drivers without a load are the only exceptions.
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
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# SINKS
# Insertion is taken midway between the early and the late arrival, which takes the on-chip
# derates of the SDC back out.
proc sinks {clock} {
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        dict set times [get_full_name $pin] \
            [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    }
    if {![dict size $times]} {
        error "no register is clocked by $clock"
    }
    return $times
}

proc extremes {times} {
    set order [lsort -real -stride 2 -index 1 $times]
    return [list {*}[lrange $order 0 1] {*}[lrange $order end-1 end]]
}

set core [sinks clk]
set fabric [sinks hclk]
if {[llength [all_registers -fall_clock clk -edge_triggered -clock_pins]]} {
    error "falling-edge sinks of clk are not handled"
}

# SRAMS
# Each SRAM clock pin is compared with the mean insertion of the registers that take its read
# data, past any buffers.
set srams {}
foreach macro $::kit::macros {
    lappend srams {*}[get_cells -quiet -hierarchical -filter "ref_name == $macro" *]
}
set offsets {}
set sram_pins 0
foreach sram $srams {
    set name [get_full_name $sram]
    set captures {}
    set outputs [get_pins -of_objects $sram -filter "direction == output"]
    while {[llength $outputs]} {
        set next {}
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $outputs] -filter "direction == input"] {
            set cell [get_property $load instance]
            set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
            if {[llength $clock_pin] == 1 && [dict exists $core [get_full_name $clock_pin]]} {
                dict set captures [get_full_name $clock_pin] [dict get $core [get_full_name $clock_pin]]
            } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
            }
        }
        set outputs $next
    }
    if {![dict size $captures]} {
        error "$name: no register captures its read data"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $captures]] / [dict size $captures]}]
    foreach pin [get_pins -quiet -of_objects $sram -filter "name == A_CLK || name == B_CLK"] {
        set pin_name [get_full_name $pin]
        if {![dict exists $core $pin_name]} {
            error "$pin_name is not clocked by clk"
        }
        incr sram_pins
        lappend offsets [list $pin_name [dict get $core $pin_name] $mean [dict size $captures] \
            [expr {[dict get $core $pin_name] - $mean}]]
    }
}

# REPORT
report_clock_latency -clock {clk hclk} -digits 3

set max_insertion $::env(CLOCK_MAX_INSERTION)
set max_skew $::env(CLOCK_MAX_SKEW)
set max_offset $::env(CLOCK_MAX_SRAM_OFFSET)
lassign [extremes $core] first_name first last_name last
set skew [expr {$last - $first}]
set failures {}
if {$last > $max_insertion} {
    lappend failures "insertion [format %.3f $last] ns over $max_insertion"
}
if {$skew > $max_skew} {
    lappend failures "skew [format %.3f $skew] ns over $max_skew"
}

set lines [list "clock insertion, corner $corner, flat ($::env(TIMING_TOP) with [llength $partitions] x $::env(TIMING_PART))"]
lappend lines "limits judged on clk from its port: insertion $max_insertion ns, skew $max_skew ns, SRAM offset $max_offset ns"
lappend lines [format "%-5s %6s %9s %9s %9s %9s" clock flops "SRAM pins" "min (ns)" "max (ns)" "skew (ns)"]
lappend lines [format "%-5s %6d %9d %9.3f %9.3f %9.3f" clk [expr {[dict size $core] - $sram_pins}] $sram_pins \
    $first $last $skew]
lassign [extremes $fabric] fabric_first_name fabric_first fabric_last_name fabric_last
lappend lines [format "%-5s %6d %9d %9.3f %9.3f %9s" hclk [dict size $fabric] 0 $fabric_first $fabric_last -]
# By level: the top's own sinks and each partition's, for balancing the trunk.
set groups {}
dict for {name time} $core {
    set group [expr {[regexp {^(u_part\d+)/} $name -> instance] ? $instance : "top"}]
    dict lappend groups $group $time
}
foreach group [lsort [dict keys $groups]] {
    set times [dict get $groups $group]
    lappend lines [format "clk %-8s %6d sinks  min %.3f  mean %.3f  max %.3f ns" $group [llength $times] \
        [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::max {*}$times]]
}
lappend lines "clk earliest:  $first_name"
lappend lines "clk latest:    $last_name"
lappend lines "hclk earliest: $fabric_first_name"
lappend lines "hclk latest:   $fabric_last_name"
lappend lines ""
lappend lines [format "%-60s %9s %9s %8s %11s" "SRAM clock pin" "pin (ns)" "mean (ns)" captures "offset (ns)"]
foreach row $offsets {
    lassign $row pin_name time mean count offset
    lappend lines [format "%-60s %9.3f %9.3f %8d %11.3f" $pin_name $time $mean $count $offset]
    if {abs($offset) > $max_offset} {
        lappend failures "$pin_name offset [format %.3f $offset] ns"
    }
}
lappend lines ""
lappend lines "clock insertion $corner: [expr {[llength $failures] ? "FAIL ([join $failures {, }])" : "PASS"}]"
set channel [open $::env(TIMING_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {[llength $failures]} {
    exit 1
}
