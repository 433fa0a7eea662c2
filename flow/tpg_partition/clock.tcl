# CLOCK TREE
# Leaves drive at most eight sinks, the fanout limit of the kit's Liberty, which also holds on
# clock nets. The capture registers of each SRAM sit behind their own clock gate, and the
# builder balances gated branches against the SRAM pins on the ungated trunk.
set_cts_config -sink_clustering_size $::block(clock_cluster_size) -buf_list $::kit::clock_buffers \
    -root_buf $::kit::clock_root_buffer
build_clock_tree $::block(clock_max_skew)
