# CLOCK BALANCE ON THE EXTRACTION
# Pads are only added here, so that no routed wire is left on a net that a removed pad
# joined.
source flow/rugao_tpg/balance.tcl
balance_clock extracted 0
