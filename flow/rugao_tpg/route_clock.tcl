# CLOCK BALANCE ON THE EXTRACTION
# Pads are only added here, so that no routed wire is left on a net that a removed pad
# joined.
source flow/rugao_tpg/balance.tcl

# ROOT FANOUT
# The root drives the rise, the partitions' trunks and a run for each group of south
# registers. Where that is over the kit's fanout limit (a fourth south group made it nine),
# the south runs move onto a feed beside the root before the tree is balanced again.
set root [[ord::get_db_block] findInst clock_root]
set root_net [[$root findITerm X] getNet]
set loads {}
foreach iterm [$root_net getITerms] {
    if {[$iterm getInst] ne $root} {
        lappend loads $iterm
    }
}
if {[llength $loads] > $::kit::max_fanout} {
    lassign [$root getLocation] root_x root_y
    set feed [clock_buffer clock_south_feed $::kit::clock_root_buffer [ord::dbu_to_microns $root_x] \
        [expr {[ord::dbu_to_microns $root_y] + 3.78}] $root_net]
    foreach iterm $loads {
        if {[string match clock_south_* [[$iterm getInst] getName]]} {
            $iterm disconnect
            $iterm connect [buffer_output $feed]
        }
    }
    puts "clock: south runs moved onto a feed, the root drove [llength $loads] pins"
}
balance_clock extracted 0
