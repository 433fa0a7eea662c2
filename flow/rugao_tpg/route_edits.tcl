# CLOCK BALANCE ON GLOBAL ROUTES
# Balanced on placement estimates, the partitions' flops came out 0.22 to 0.58 ns after the
# top's own flops once routed and extracted (run r08a), since the estimates overrate the long
# wires of the trunk and of the builder's tree. Global routing's estimates follow extraction
# closely, so the pads are set again here, taking off those that are no longer needed.
source flow/rugao_tpg/balance.tcl
balance_clock global_routing 1
