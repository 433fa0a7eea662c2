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

# A block may have its wires estimated from the extraction rules that sign-off's extractor
# reads, in place of the fitted values per layer, which then serve only as a fallback.
proc read_wire_values {} {
    if {[info exists ::block(estimate_from_rules)] && $::block(estimate_from_rules)} {
        estimate_from_extraction_rules $::kit::rcx_rules
    }
    source $::env(PLATFORM_DIR)/rc.tcl
}

source flow/lib/parasitics.tcl

# Setup margin of a stage in ns, from FLOW_SETUP_MARGINS (place=0.5 cts=0.05 ...).
proc setup_margin {stage} {
    foreach item $::env(FLOW_SETUP_MARGINS) {
        lassign [split $item =] name value
        if {$name eq $stage} {
            return $value
        }
    }
    error "flow: no setup margin for $stage"
}

# Slew, capacitance and fan-out repair; a block may also cut long wires with buffers.
proc design_repair_options {} {
    if {[info exists ::block(max_wire_length)]} {
        return [list -max_wire_length $::block(max_wire_length)]
    }
    return {}
}

# Setup repair keeps the netlist's logic and pins unless the block lets it rebuild them.
proc rebuilds_logic {} {
    return [expr {[info exists ::block(rebuild_logic)] && $::block(rebuild_logic)}]
}

proc setup_repair_options {} {
    if {[rebuilds_logic]} {
        return {}
    }
    return {-skip_pin_swap}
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
    foreach warning [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $text] {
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
    set listing ""
    foreach line [split $text \n] {
        # Once port delays count from a reference pin, the timer lists inputs that drive
        # nothing (the dropped low bits of a hit's fine time) as unconstrained endpoints.
        if {[regexp {unconstrained endpoints} $line]} {
            set listing $line
            continue
        }
        if {$listing ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
            if {![unloaded_input $name]} {
                lappend left "$listing $name"
            }
            continue
        }
        set listing ""
        if {[string trim $line] ne ""} {
            lappend left $line
        }
    }
    if {[llength $left]} {
        error "constraints: check_setup is not clean"
    }
}

proc unloaded_input {name} {
    set port [get_ports -quiet $name]
    if {![llength $port] || [get_property $port direction] ne "input"} {
        return 0
    }
    set net [get_nets -quiet -of_objects $port]
    return [expr {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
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
    lassign [cell_count_area] count area
    lappend lines [format "cells %d, %.0f um2 without fill" $count $area]
    foreach corner {slow fast} {
        lappend lines [format "setup worst slack %s %.3f ns" $corner [worst_slack -max -corner $corner]]
        lappend lines [format "setup wns %s %.3f ns" $corner [min_zero [worst_slack -max -corner $corner]]]
        lappend lines [format "setup tns %s %.3f ns" $corner [total_negative_slack -max -corner $corner]]
    }
    foreach corner {slow fast} {
        lappend lines [format "hold worst slack %s %.3f ns" $corner [worst_slack -min -corner $corner]]
        lappend lines [format "hold tns %s %.3f ns" $corner [total_negative_slack -min -corner $corner]]
    }
    set file [open [stage_file $stage rpt] w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
    report_checks -corner slow -path_delay max -group_path_count 50 -sort_by_slack -format end > [stage_file $stage setup.rpt]
    report_checks -corner slow -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap input_pins} \
        > [stage_file $stage paths.rpt]
    report_checks -corner fast -path_delay min -group_path_count 50 -sort_by_slack -format end > [stage_file $stage hold.rpt]
}

# Standard cells without fill, and their area in um2.
proc cell_count_area {} {
    set count 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} {
            continue
        }
        incr count
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return [list $count $area]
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
foreach command {build_clock_tree check_routed_layout write_block_timing write_block_abstract estimate_from_extraction_rules} {
    if {[info commands $command] eq ""} {
        error "flow: the tool hooks define no $command"
    }
}

# CLOCK TREE
# Early and late arrival of the rising clock edge at a pin, at one corner; empty where no
# rising edge of a clock reaches it.
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {[regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pins of the flops, without the macros and memories.
proc register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![get_property $cell is_macro] && ![get_property $cell is_memory]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Latency of the flops at each corner: the earliest and the latest arrival, and the mean and
# the spread of the midpoints between early and late.
proc clock_latencies {corner pins} {
    set early {}
    set late {}
    set middle {}
    foreach pin $pins {
        set times [clock_arrival $pin $corner]
        if {![llength $times]} {
            continue
        }
        lappend early [lindex $times 0]
        lappend late [lindex $times 1]
        lappend middle [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
    }
    return [dict create count [llength $middle] first [tcl::mathfunc::min {*}$early] \
        last [tcl::mathfunc::max {*}$late] mean [mean $middle] \
        spread [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]]
}

# For each macro, the largest distance between the midpoint arrival at one of its clock pins
# and the mean arrival at the registers that capture its outputs.
proc macro_capture_skew {master corner} {
    set result {}
    foreach macro [get_cells -hierarchical -filter "ref_name == $master" *] {
        set outputs [get_pins -of_objects $macro -filter "direction == output"]
        set loads [get_pins -of_objects [get_nets -of_objects $outputs] -filter "direction == input"]
        set capture {}
        foreach cell [get_cells -of_objects $loads] {
            foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
                set times [clock_arrival $pin $corner]
                if {[llength $times]} {
                    lappend capture [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
                }
            }
        }
        set worst 0.0
        set capture_mean [mean $capture]
        foreach pin [get_pins -of_objects $macro -filter "is_clock"] {
            set times [clock_arrival $pin $corner]
            if {[llength $times]} {
                set offset [expr {$capture_mean - ([lindex $times 0] + [lindex $times 1]) / 2}]
                if {abs($offset) > abs($worst)} {
                    set worst $offset
                }
            }
        }
        lappend result [get_full_name $macro] [llength $capture] $worst
    }
    return $result
}

# Insertion delay and spread of the flops, and the offset of each SRAM's clock pins from its
# capture registers, at both corners. Limits of the block that are broken are kept for
# check_clock_tree, which runs once the stage is saved.
set ::clock_tree_faults {}
proc report_clock_tree {stage} {
    set flops [register_clock_pins]
    set lines {}
    foreach corner {slow fast} {
        set latency [clock_latencies $corner $flops]
        lappend lines [format "clock %s latency %.3f to %.3f ns, mean %.3f ns, spread %.3f ns over %d flops" \
            $corner [dict get $latency first] [dict get $latency last] [dict get $latency mean] \
            [dict get $latency spread] [dict get $latency count]]
        if {[dict get $latency last] > $::block(clock_budget)} {
            lappend ::clock_tree_faults [format "latency at %s reaches %.3f ns, over the budget of %.3f ns" \
                $corner [dict get $latency last] $::block(clock_budget)]
        }
        if {![info exists ::block(sram_master)]} {
            continue
        }
        foreach {macro count offset} [macro_capture_skew $::block(sram_master) $corner] {
            lappend lines [format "clock %s capture minus SRAM %.3f ns, %s, %d registers" $corner $offset \
                $macro $count]
            if {abs($offset) > $::block(sram_capture_skew)} {
                lappend ::clock_tree_faults [format "%s is clocked %.3f ns from its capture registers at %s" \
                    $macro $offset $corner]
            }
        }
    }
    append_report [stage_file $stage rpt] $lines
}

proc check_clock_tree {} {
    foreach fault $::clock_tree_faults {
        puts "clock tree: $fault"
    }
    if {[llength $::clock_tree_faults]} {
        error "clock tree: [llength $::clock_tree_faults] limits broken"
    }
}

# FENCES
# Cells that serve one macro alone: those on its signal nets of a few pins, then every
# combinational cell whose loads all serve it already.
proc macro_local_cells {macro} {
    set members [dict create]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 8} {
            continue
        }
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst ne $macro && ![[$inst getMaster] isBlock]} {
                dict set members [$inst getName] $inst
            }
        }
    }
    while {1} {
        set added 0
        foreach driver [driving_cells [dict values $members]] {
            if {![dict exists $members [$driver getName]] && [serves_only $driver $members]} {
                dict set members [$driver getName] $driver
                incr added
            }
        }
        if {!$added} {
            break
        }
    }
    return [dict values $members]
}

# Combinational cells that drive inputs of the given cells.
proc driving_cells {cells} {
    set found [dict create]
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach other [[$iterm getNet] getITerms] {
                set driver [$other getInst]
                if {[$other isOutputSignal] && ![is_sequential $driver]} {
                    dict set found [$driver getName] $driver
                }
            }
        }
    }
    return [dict values $found]
}

proc serves_only {inst members} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
                return 0
            }
        }
    }
    return 1
}

proc is_sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
}

# Fences hold groups of cells in their boxes (um) during global placement. The placer closes
# a fenced box to all other cells, tree and repair buffers included, so the fences are removed
# once the cells have their places.
proc create_fences {fences} {
    set block [ord::get_db_block]
    set created {}
    set index 0
    foreach {box cells} $fences {
        set region [odb::dbRegion_create $block fence_$index]
        odb::dbBox_create $region {*}[microns_box $box]
        set group [odb::dbGroup_create $region fence_$index]
        foreach inst $cells {
            $group addInst $inst
        }
        puts [format "fence %d: %d cells in %s" $index [llength $cells] $box]
        lappend created $group $region
        incr index
    }
    return $created
}

proc remove_fences {created} {
    foreach {group region} $created {
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }
}

# Markers in a report of the router's checker.
# ECO
# Master and place of every placed cell but fill, and the signal nets of those that an edit
# added, resized or moved since.
proc instance_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isFiller]} {
            dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
    }
    return $states
}

proc nets_of_changed_instances {before} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isFiller]} {
            continue
        }
        set name [$inst getName]
        set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $state} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
            }
        }
    }
    return [lsort -unique $nets]
}

proc count_markers {file} {
    set channel [open $file]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

# GLOBAL ROUTE
# The router goes on from a route whose wires outnumber the free tracks of some gcell edges,
# with a warning only (GRT-9016). This stops the stage there instead. Edges above the capacity
# left after the layer adjustments, with free tracks still, are reported and accepted.
proc global_route_checked {args} {
    with_output_to_variable text { global_route {*}$args }
    puts -nonewline $text
    set overflow 0
    regexp {(\d+) have more wires than free tracks} $text -> overflow
    if {[regexp {GRT-0115} $text]} {
        set overflow [expr {max($overflow, 1)}]
    }
    set adjusted 0
    regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> adjusted
    set ::global_route_figures [list "overflow $overflow gcell edges" \
        "tracks over the adjusted capacity $adjusted"]
    if {$overflow} {
        error "global route: $overflow gcell edges carry more wires than free tracks"
    }
}

# Pins of standard cells over their capacitance, slew or fanout limit. The SRAMs' Liberty
# puts a zero capacitance limit on their outputs, which sign-off leaves out, and so do we.
proc electrical_violations {} {
    with_output_to_variable text {
        report_check_types -max_capacitance -max_slew -max_fanout -violators
    }
    set count 0
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] == 1} {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
                continue
            }
        }
        incr count
    }
    return $count
}
