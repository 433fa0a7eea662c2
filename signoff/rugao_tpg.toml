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

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "every register is a 32-bit word and only word transfers are served, so the byte address bits are not decoded; NONSEQ and SEQ are told from IDLE and BUSY by htrans[1] alone"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register field lies in bits 6, 7 or 24 to 31 of the register map (CONTROL bit 0, WIDTH bits 5:0 and 13:8, FIT bits 5:0, 15:8 and 23:16); written values there are dropped"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_part*.rst_n"]
modes = ["func"]
reason = "each partition releases rst_n through its own reset synchronizer, which the partition's own sign-off run checks; the top sees only the macro's pin"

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

# REGISTER ACCESS
# The four-phase handshake of the specification's configuration and status section.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.state[3]", "u_register_file.ack"]
reason = "req (the slave's request state) into the core and ack back into the fabric clock, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_register_file.core_ready"]
reason = "the core's ready status, cleared by the core reset, into the fabric clock through a two-stage synchronizer without reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.held_write", "u_ahb_slave.held_addr", "u_ahb_slave.held_wdata"]
reason = "the held direction, address and write data stay stable while req is high, and the core takes them only on the synchronized rising edge of req"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.rdata"]
reason = "the read data stay in a core register while ack is high, and the slave takes them only once the synchronized ack is high"

