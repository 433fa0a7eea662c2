# A net that repair splits afterwards keeps the rule on one part only.
create_ndr -name spaced -spacing $::block(spaced_rule)
set spaced 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set xs {}
    set ys {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        continue
    }
    set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {$span >= $::block(spaced_span)} {
        assign_ndr -ndr spaced -net [$net getName]
        incr spaced
    }
}
puts "spacing: $spaced nets spanning $::block(spaced_span) um or more take the rule spaced"
