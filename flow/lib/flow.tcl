source $::env(PLATFORM_DIR)/platform.tcl

set ::flow_block $::env(FLOW_BLOCK)
set ::flow_dir $::env(FLOW_BUILD)
set ::flow_sdc $::env(FLOW_SDC)

# VIEWS
proc read_physical_views {} {
    read_lef $::kit::tech_lef
    read_lef $::kit::cell_lef
    foreach lef $::env(FLOW_EXTRA_LEFS) {
        read_lef $lef
    }
    foreach macro $::kit::macros {
        read_lef $::kit::macro_lef($macro)
    }
}

# Setup is judged at the slow corner and hold at both ends, so both are loaded by default.
proc read_timing_views {{corners {slow fast}}} {
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner [set ::kit::cell_lib_$corner]
        foreach macro $::kit::macros {
            read_liberty -corner $corner $::kit::macro_lib($macro,$corner)
        }
        foreach lib $::env(FLOW_EXTRA_LIBS_[string toupper $corner]) {
            read_liberty -corner $corner $lib
        }
    }
    set_dont_use $::kit::dont_use
}

proc read_wire_values {} {
    source $::env(PLATFORM_DIR)/rc.tcl
}

# CONSTRAINTS
# Every warning of the timer while reading constraints or checking them is an error, so that
# a constraint that matches nothing or an endpoint left untimed stops the stage.
proc read_constraints {{sdc ""}} {
    if {$sdc eq ""} {
        set sdc $::flow_sdc
    }
    with_output_to_variable text { read_sdc $sdc }
    puts -nonewline $text
    if {[regexp -line {^\[WARNING STA-\d+\].*$} $text warning]} {
        error "constraints: $warning"
    }
    check_constraints
}

proc check_constraints {} {
    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    }
    puts -nonewline $text
    set left {}
    foreach line [split $text \n] {
        if {[regexp {^\[WARNING (\S+)\]} $line -> code] && $code in $::accepted_warnings} {
            continue
        }
        if {[string trim $line] ne ""} {
            lappend left $line
        }
    }
    if {[llength $left]} {
        error "constraints: check_setup is not clean"
    }
}

# STAGES
proc stage_file {stage suffix} {
    return [file join $::flow_dir $stage.$suffix]
}

proc load_netlist {netlist} {
    read_physical_views
    read_timing_views
    read_verilog $netlist
    link_design $::flow_block
    read_wire_values
}

proc load_stage {stage {corners {slow fast}}} {
    read_timing_views $corners
    read_db [stage_file $stage odb]
    read_wire_values
}

proc save_stage {stage} {
    write_db [stage_file $stage odb]
    write_def [stage_file $stage def]
    write_verilog [stage_file $stage v]
    write_sdc [stage_file $stage sdc]
}

proc connect_supplies {} {
    global_connect
}

# Every supply pin of every instance must sit on a supply net; the grid check alone does not
# see a pin that is on no net at all.
proc check_supply_pins {{options {}}} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
                incr open
                if {$open <= 10} {
                    puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net of its kind"
                }
            }
        }
    }
    if {$open} {
        error "supplies: $open supply pins are not connected"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$options
    }
}

# Warnings of the timer that the tool's hooks accept, each with its reason there.
set ::accepted_warnings {}

# Tool hooks are optional; each stage offers one at the start, one after loading and one
# before saving.
proc flow_hook {name} {
    set hook [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $hook]} {
        puts "hook: $hook"
        uplevel #0 [list source $hook]
    }
}

proc find_site {name} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $name]
        if {$site ne "NULL"} {
            return $site
        }
    }
    error "no site $name"
}

# Macros must be fixed, inside the die, on the manufacturing grid and apart from each other.
proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            error "macro $name lies outside the die"
        }
        lassign [$inst getOrigin] x y
        if {$grid > 0 && ($x % $grid || $y % $grid)} {
            error "macro $name is off the manufacturing grid"
        }
        foreach other $macros {
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                error "macros $name and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }
    puts "macros: [llength $macros] legal"
}

# REPORTS
proc report_stage {stage} {
    set lines [list "stage $stage"]
    lappend lines [format "setup worst slack slow %.3f ns" [worst_slack -max -corner slow]]
    lappend lines [format "setup wns slow %.3f ns" [min_zero [worst_slack -max -corner slow]]]
    lappend lines [format "setup tns slow %.3f ns" [total_negative_slack -max -corner slow]]
    lappend lines [format "hold worst slack slow %.3f ns" [worst_slack -min -corner slow]]
    lappend lines [format "hold worst slack fast %.3f ns" [worst_slack -min -corner fast]]
    set file [open [stage_file $stage rpt] w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
    report_checks -corner slow -path_delay max -group_path_count 50 -sort_by_slack -format end > [stage_file $stage setup.rpt]
    report_checks -corner slow -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap input_pins} \
        > [stage_file $stage paths.rpt]
    report_checks -corner fast -path_delay min -group_path_count 50 -sort_by_slack -format end > [stage_file $stage hold.rpt]
}

proc min_zero {value} {
    return [expr {min(0.0, $value)}]
}

proc instance_area {inst} {
    set master [$inst getMaster]
    return [expr {[$master getWidth] * [$master getHeight]}]
}

# Area of placed standard cells whose centre lies in a box, over the row area left free by
# blockages and macros there. Boxes are in database units.
proc box_utilization {block box} {
    lassign $box x1 y1 x2 y2
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
            continue
        }
        set bbox [$inst getBBox]
        set cx [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
        set cy [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
        if {$cx >= $x1 && $cx < $x2 && $cy >= $y1 && $cy < $y2} {
            set cells [expr {$cells + [instance_area $inst]}]
        }
    }
    set free 0.0
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        set rx1 [expr {max($x1, [$rbox xMin])}]
        set rx2 [expr {min($x2, [$rbox xMax])}]
        set ry1 [expr {max($y1, [$rbox yMin])}]
        set ry2 [expr {min($y2, [$rbox yMax])}]
        if {$rx2 > $rx1 && $ry2 > $ry1} {
            set free [expr {$free + double($rx2 - $rx1) * ($ry2 - $ry1) - [blocked_area $block $rx1 $ry1 $rx2 $ry2]}]
        }
    }
    if {$free <= 0} {
        return 0.0
    }
    return [expr {$cells / $free}]
}

proc blocked_area {block x1 y1 x2 y2} {
    set area 0.0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        set bbox [$blockage getBBox]
        set wx [expr {min($x2, [$bbox xMax]) - max($x1, [$bbox xMin])}]
        set wy [expr {min($y2, [$bbox yMax]) - max($y1, [$bbox yMin])}]
        if {$wx > 0 && $wy > 0} {
            set area [expr {$area + double($wx) * $wy}]
        }
    }
    return $area
}

# The proof compares mission mode, so the scan outputs that stitching added leave its copy of
# the netlist. Only the copy is written; the database is not saved after this.
proc write_equivalence_netlist {file ports} {
    set block [ord::get_db_block]
    foreach name $ports {
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL"} {
            odb::dbBTerm_destroy $bterm
        }
    }
    write_verilog $file
}

# Placement regions of a block with SRAMs on its west edge: for each SRAM, the band under it
# across the SRAM and its east keep-out, and the column east of all of them. Boxes in um.
proc sram_regions {master band_height halo_x} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set east 0
    set bands {}
    foreach inst [lsort -command compare_y [macro_instances $master]] {
        set box [$inst getBBox]
        set right [expr {[ord::dbu_to_microns [$box xMax]] + $halo_x}]
        set east [expr {max($east, $right)}]
        set bottom [ord::dbu_to_microns [$box yMin]]
        lappend bands [list [ord::dbu_to_microns [$die xMin]] [expr {$bottom - $band_height}] $right $bottom]
    }
    set column [list $east [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] \
        [ord::dbu_to_microns [$die yMax]]]
    return [list $bands $column]
}

proc macro_instances {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return $found
}

proc compare_y {a b} {
    return [expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}]
}

proc microns_box {box} {
    return [lmap value $box { ord::microns_to_dbu $value }]
}

proc path_slack {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return NaN
    }
    return [get_property [lindex $ends 0] slack]
}

proc append_report {file lines} {
    set channel [open $file a]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

# The grid builder also makes pins of rails and straps that touch the die edge. The block's
# supply pins stay on the given layer only, so the level above joins them there.
proc keep_supply_pins_on {layer_name} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set kept {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $layer} {
                    lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        foreach box [lsort -unique $kept] {
            odb::dbBox_create $bpin $layer {*}$box
        }
        $bpin setPlacementStatus FIRM
    }
}

flow_hook setup
