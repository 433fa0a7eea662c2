include = "signoff/tpg_partition.limits.toml"
design = "designs/tpg_partition.json"
patience = 3

[files]
synth = "build/tpg_partition/synth/netlist.v"
def = "build/tpg_partition/final.def"
gds = "build/tpg_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tpg_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpg_partition.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Only the testbench's top level holds this one; the partition's bench runs the whole chip.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow after the first placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, released through the partition's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan mode the tester drives the resets directly through the synchronizer's bypass"

# Port budgets of the partition: each side of the boundary takes half the period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.158]
output_ns = [0.0, 4.158]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["hit_data[0]", "hit_data[1]", "guard_data[0]", "guard_data[1]"]
reason = "the two low fine-time bits are dropped: the store keeps hit times to one tick (3.125 ns), as the specification's hit input section states"
