# WIRE VALUES IN USE
# Per-layer resistance (kohm/um) and capacitance (pF/um) as the flow sets them before routing, at
# the slow corner where the file gives that corner its own.
proc wire_values {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set values [dict create]
    foreach pattern {{^set_layer_rc -layer} {^\s*set_layer_rc -corner slow -layer}} {
        foreach {- layer resistance capacitance} [regexp -all -inline -line \
            "$pattern (\\S+) -resistance (\\S+) -capacitance (\\S+)" $text] {
            dict set values $layer [list [expr {double($resistance)}] [expr {double($capacitance)}]]
        }
    }
    return $values
}

# ROUTED WIRES
# Length in um on each routing layer, and the vias by their lower layer, of one routed net.
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc routed_layers {wire dbu} {
    global path_iterator wire_path path_shape
    set lengths [dict create]
    set vias [dict create]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $wire_path]} {
        set point [$wire_path cget -point]
        set x [$point getX]
        set y [$point getY]
        while {[$path_iterator getNextShape $path_shape]} {
            set point [$path_shape cget -point]
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                dict incr vias [[$via getBottomLayer] getName]
            } else {
                set layer [[$path_shape cget -layer] getName]
                set step [expr {double(abs([$point getX] - $x) + abs([$point getY] - $y)) / $dbu}]
                if {![dict exists $lengths $layer]} {
                    dict set lengths $layer 0.0
                }
                dict set lengths $layer [expr {[dict get $lengths $layer] + $step}]
            }
            set x [$point getX]
            set y [$point getY]
        }
    }
    return [list $lengths $vias]
}

# EXTRACTED NETS
# Ground and coupling capacitance (pF) and the sum of the resistors (kohm) of each net of a SPEF
# file, by name without escapes. The timer counts couplings to ground; they are kept apart here
# only to tell how much of each net they make.
proc spef_totals {file} {
    set channel [open $file]
    set names [dict create]
    set totals [dict create]
    set capacitance_unit 1.0
    set resistance_unit 1e-3
    set net ""
    set section ""
    while {[gets $channel line] >= 0} {
        set words [split [string trim $line] " "]
        switch -glob -- $line {
            {\*C_UNIT *} {
                set capacitance_unit [expr {[lindex $words 1] * [dict get {PF 1.0 FF 1e-3} [lindex $words 2]]}]
            }
            {\*R_UNIT *} {
                set resistance_unit [expr {[lindex $words 1] * [dict get {OHM 1e-3 KOHM 1.0} [lindex $words 2]]}]
            }
            {\*NAME_MAP*} {
                set section names
            }
            {\*PORTS*} {
                set section ""
            }
            {\*D_NET *} {
                set net [lindex $words 1]
                if {[dict exists $names $net]} {
                    set net [dict get $names $net]
                }
                set net [string map {\\ {}} $net]
                lassign {0.0 0.0 0.0} ground coupling resistance
                set section ""
            }
            {\*CONN*} {
                set section conn
            }
            {\*CAP*} {
                set section cap
            }
            {\*RES*} {
                set section res
            }
            {\*END*} {
                dict set totals $net [list [expr {$ground * $capacitance_unit}] \
                    [expr {$coupling * $capacitance_unit}] [expr {$resistance * $resistance_unit}]]
                set net ""
                set section ""
            }
            default {
                if {$net eq ""} {
                    if {$section eq "names" && [regexp {^\*(\d+)\s+(\S+)} $line -> index name]} {
                        dict set names *$index $name
                    }
                } elseif {$section eq "cap"} {
                    if {[llength $words] == 3} {
                        set ground [expr {$ground + [lindex $words 2]}]
                    } elseif {[llength $words] == 4} {
                        set coupling [expr {$coupling + [lindex $words 3]}]
                    }
                } elseif {$section eq "res" && [llength $words] == 4} {
                    set resistance [expr {$resistance + [lindex $words 3]}]
                }
            }
        }
    }
    close $channel
    return $totals
}

proc net_capacitances {nets corner} {
    set found [dict create]
    foreach net $nets {
        dict set found [get_full_name $net] [list [expr {[$net wire_capacitance $corner max] * 1e12}] \
            [expr {[$net pin_capacitance $corner max] * 1e12}]]
    }
    return $found
}

# STATISTICS
proc quantile {values share} {
    set ordered [lsort -real $values]
    set index [expr {min([llength $ordered] - 1, max(0, int(ceil($share * [llength $ordered])) - 1))}]
    return [lindex $ordered $index]
}

proc median {values} {
    return [quantile $values 0.5]
}

proc fraction_within {errors limit} {
    set inside 0
    foreach value $errors {
        if {abs($value) <= $limit} {
            incr inside
        }
    }
    return [expr {double($inside) / [llength $errors]}]
}
