include = "signoff/rugao_tpg.limits.toml"
design = "designs/rugao_tpg.json"
patience = 4

[files]
synth = "build/rugao_tpg/synth/netlist.v"
def = "build/rugao_tpg/final.def"
gds = "build/rugao_tpg/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rugao_tpg.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rugao_tpg.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "tpg_partition"
lef = "build/tpg_partition/views/tpg_partition.lef"
gds = "build/tpg_partition/final.gds"
lib = { slow = "build/tpg_partition/views/tpg_partition_slow.lib", typical = "build/tpg_partition/views/tpg_partition_typ.lib", fast = "build/tpg_partition/views/tpg_partition_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow after the first placement"

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "scan lockup latch on chain 0 between the last core flop and the AHB slave's fabric flops; it is open while clk is low, and only scan data pass it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, released through the reset synchronizers of the top and of each partition"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan mode the tester drives the resets directly through the synchronizers' bypass"

# Ports that the specification gives no budget: half the period, as inside the chip.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.158]
output_ns = [0.0, 4.158]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "seg_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10
