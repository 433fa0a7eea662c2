# SETTINGS
set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out
source $env(PLATFORM_DIR)/platform.tcl
set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# The slow corner's cell library comes first, since it sets the units.
read_liberty -dont_use $::kit::synth_dont_use $::kit::cell_lib_slow
foreach macro $::kit::macros {
    read_liberty $::kit::macro_lib($macro,slow)
}
foreach lib $env(SYNTH_BLOCK_LIBS) {
    read_liberty $lib
}
read_lef $::kit::tech_lef $::kit::cell_lef
foreach macro $::kit::macros {
    read_lef $::kit::macro_lef($macro)
}
foreach lef $env(SYNTH_BLOCK_LEFS) {
    read_lef $lef
}
flow_source $env(PLATFORM_DIR)/rc.tcl
set_tie_cells -high $::kit::tie_high -low $::kit::tie_low

# DESIGN RULES
# Registers keep their names and polarity so that the netlist pairs with the RTL register
# by register, also where they are constant or equal from reset on.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {$env(SYNTH_KEEP) ne ""} {
    set_keep_hierarchy -in_place {*}$env(SYNTH_KEEP)
}
# Hardened blocks stay instances, timed by their own views where these exist.
set boxes {}
foreach module $env(SYNTH_BLACKBOX) {
    lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$env(SYNTH_RTL)

# CONSTRAINTS
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# BUILD
set effort {}
if {$env(SYNTH_EFFORT) ne ""} {
    set effort [list -effort $env(SYNTH_EFFORT)]
}
synthesize {*}$effort -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist -flat $out/netlist.v
write_reference -findings $out/reference.findings $out/reference.v
