source flow/lib/flow.tcl
source flow/$::flow_block/setup.tcl

# The mode's constraints, read on the routed database and written out with every budget
# resolved to a number, so that the hand-off SDC stands alone. Budgets refer to the mean
# clock arrival at the slow corner, where setup is judged.
load_stage final [list slow]
set ::clock_tree_built 1
read_constraints $::env(FLOW_MODE_SDC)
read_spef [stage_file final spef]
write_sdc -no_timestamp $::env(FLOW_SDC_OUT)
