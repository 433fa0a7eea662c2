source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/$::flow_block/setup.tcl

load_stage place
set db_block [ord::get_db_block]

# BAD EDIT
# The first scan flop that its neighbour feeds directly gets an AND gate in front of its scan
# data pin, whose other input is a functional net, as a rebuilding repair could leave it.
set target ""
foreach inst [scan_flops $db_block 1] {
    set net [[$inst findITerm SCD] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            set target $inst
        }
    }
    if {$target ne ""} {
        break
    }
}
if {$target eq ""} {
    error "scan-paths-bad: no scan flop is fed directly by another"
}
set scan_data [$target findITerm SCD]
set chain_net [$scan_data getNet]
set functional [[$target findITerm D] getNet]
set gate [odb::dbInst_create $db_block [[ord::get_db] findMaster sg13g2_and2_1] scan_paths_bad_and]
$gate setLocation {*}[$target getLocation]
$gate setPlacementStatus PLACED
[$gate findITerm A] connect $chain_net
[$gate findITerm B] connect $functional
set gated [odb::dbNet_create $db_block scan_paths_bad_net]
[$gate findITerm X] connect $gated
$scan_data disconnect
$scan_data connect $gated
puts "scan-paths-bad: [$target getName]/SCD now behind an AND gate with [$functional getName]"

if {[catch {check_scan_paths place} message]} {
    puts "scan-paths-bad: rejected, $message"
} else {
    error "scan-paths-bad: check_scan_paths passed a scan input behind an AND gate"
}
