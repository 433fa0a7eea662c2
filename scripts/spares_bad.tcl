source flow/lib/flow.tcl
source flow/lib/spares.tcl
source flow/$::flow_block/setup.tcl

load_stage cts
set before [spare_states]
set db_block [ord::get_db_block]

# BAD EDITS
# One spare gate resized, one removed, and one spare flop taken off its leaf onto the clock
# port, as a repair or a tree that ignored them would leave them.
set resized [lindex [spare_cells spare_*_nand0] 0]
$resized setDoNotTouch 0
$resized swapMaster [[ord::get_db] findMaster sg13g2_nand2_2]
set removed [lindex [spare_cells spare_*_nor0] 0]
$removed setDoNotTouch 0
odb::dbInst_destroy $removed
set clock [[lindex [spare_cells spare_*_flop0] 0] findITerm CLK]
$clock disconnect
$clock connect [[$db_block findBTerm clk] getNet]

if {[catch {check_spares $before 1} message]} {
    puts "spares-bad: rejected, $message"
} else {
    error "spares-bad: check_spares passed a resized, a removed and an unclocked spare"
}
