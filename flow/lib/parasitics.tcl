# RC CORNERS
# The kit's extraction rules are nominal only. Sign-off takes their capacitance 1.12 times at
# the slow corner and 0.88 times at the fast one, so a stage has a SPEF for each of those RC
# corners, which differs from the nominal one only in the capacitance unit of its header.
proc spef_file {stage corner} {
    set folder $::env(FLOW_BUILD)
    switch $corner {
        slow {
            return [file join $folder $stage.rc_max.spef]
        }
        fast {
            return [file join $folder $stage.rc_min.spef]
        }
        default {
            return [file join $folder $stage.spef]
        }
    }
}

proc write_corner_parasitics {stage} {
    set nominal [spef_file $stage typ]
    write_spef $nominal
    set channel [open $nominal]
    set text [read $channel]
    close $channel
    foreach {corner scale} $::kit::extraction_scale {
        if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
            error "parasitics: $nominal gives no capacitance unit of 1 PF"
        }
        set channel [open [spef_file $stage $corner] w]
        puts -nonewline $channel $scaled
        close $channel
    }
}

proc read_corner_parasitics {stage {corners {slow fast}}} {
    foreach corner $corners {
        read_spef -corner $corner [spef_file $stage $corner]
    }
}
