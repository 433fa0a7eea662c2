source $::env(PLATFORM_DIR)/platform.tcl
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

set name $stage
if {[info exists ::env(FLOW_PICTURE)]} {
    set name $::env(FLOW_PICTURE)
}
save_image -width 2000 [file join $::env(FLOW_BUILD) $name.png]
