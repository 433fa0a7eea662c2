source flow/lib/flow.tcl
source flow/lib/spares.tcl
source flow/$::flow_block/setup.tcl

load_stage final
set ::clock_tree_built 1
read_constraints
read_corner_parasitics final

# CHECKS
check_routed_layout [stage_file final check.rpt]
set violations [count_markers [stage_file final check.rpt]]
set antennas [check_antennas -report_file [stage_file final antenna.rpt]]
set wiring [check_wiring]

# REPORTS
check_constraints
report_stage final
set ::flow_stage final
source flow/$::flow_block/report.tcl
report_clock_tree final
report_spares final
write_spare_list [stage_file final spares.rpt]
check_spares [spare_states] 1
append_report [stage_file final rpt] [list "router violations $violations" "antenna violations $antennas" \
    "wiring faults $wiring" "electrical violations [electrical_violations]"]

if {$violations || $antennas || $wiring} {
    error "final: $violations router violations, $antennas antenna violations, $wiring wiring faults"
}
check_clock_tree
