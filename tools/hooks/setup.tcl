# COMMANDS WITH OPTIONS OF THIS TOOL
# The flow calls these under its own names, so that another place-and-route tool only
# redefines them here.
proc build_clock_tree {max_skew args} {
    # Unbounded, the tree builder spends skew on timing.
    clock_tree_synthesis -max_skew $max_skew {*}$args
}

proc raise_repair_effort {} {
    # Not kept in the database, so each stage sets it again.
    set_effort high
}

proc check_routed_layout {report} {
    detailed_route -check_only -output_drc $report
}

proc write_block_timing {corner library file} {
    write_timing_model -corner $corner -library_name $library $file
}

proc write_block_abstract {file} {
    # Busy layers are closed except along the edge, which keeps the pins open to the router
    # of the level above.
    write_abstract_lef -edge_detail 2.0 $file
}

proc estimate_from_extraction_rules {rules} {
    # Estimates then foretell the extraction from the rules, neighbours and crowding included;
    # the per-layer values that the platform sets afterwards are kept only as a fallback.
    set_extraction_rules_file -flow $rules
}
