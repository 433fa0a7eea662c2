source $::env(PLATFORM_DIR)/platform.tcl
source flow/lib/parasitics.tcl

# LAYOUT
# The routed layout is read from its DEF, with the same views as sign-off reads it.
read_lef $::kit::tech_lef
read_lef $::kit::cell_lef
foreach macro $::kit::macros {
    read_lef $::kit::macro_lef($macro)
}
foreach lef $::env(FLOW_EXTRA_LEFS) {
    read_lef $lef
}
set stage $::env(FLOW_STAGE)
read_def [file join $::env(FLOW_BUILD) $stage.def]

# EXTRACTION
# Cut resistances come from the technology LEF, and the rules hold one nominal model.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::kit::rcx_rules
write_corner_parasitics $stage
