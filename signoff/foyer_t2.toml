include = ["signoff/foyer_t2.limits.toml", "signoff/foyer_t2.$revision.toml"]
name = "foyer_t2-$revision"
design = "designs/foyer_t2_$revision.json"

[vars]
revision = "cinema"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "The memory Liberty sets 0.04 ns on its address and mask pins, outside what any cell drives and at the top of its own tables, whose values are flat. The SDC limit of 0.75 ns holds them."

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "The lockup latch between the last clk flip-flop of scan chain 0 and the ring_clk flip-flops that end it, open while clk is low, so that shifting across the two clocks has no hold race."

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
  "axi_araddr[5]", "axi_arburst", "axi_arid", "axi_arlen", "axi_arsize", "axi_awaddr[0]",
  "axi_awaddr[1]", "axi_awaddr[2]", "axi_awburst", "axi_awid[1]", "axi_awid[2]", "axi_awid[3]",
  "axi_awsize",
  "axi_wstrb", "dsc_data[12]", "dsc_data[13]", "dsc_data[14]", "dsc_data[15]", "dsc_data[28]",
  "dsc_data[29]", "dsc_data[30]", "dsc_data[31]", "dsc_data[32]"]
reason = "AXI4 fields that the master never varies: one ID for reads and IDs 0 and 1 only for writes, INCR bursts of 8-byte beats with every strobe set, reads of whole 64-byte slots (8 beats, address bits 5:0 zero) and writes aligned to beats (bits 2:0 zero). Descriptor byte counts and offsets stay under 4,096 (interface note, section Descriptor stream), so bits 15:12 and 32:28 are zero."

[[allow]]
what = "unread_input"
names = ["axi_rid", "ing0_data[44]", "ing0_data[45]", "ing0_data[46]", "ing0_data[47]",
  "ing0_data[48]", "ing1_data[44]", "ing1_data[45]", "ing1_data[46]", "ing1_data[47]",
  "ing1_data[48]", "ing2_data[44]", "ing2_data[45]", "ing2_data[46]", "ing2_data[47]",
  "ing2_data[48]", "ing3_data[44]", "ing3_data[45]", "ing3_data[46]", "ing3_data[47]",
  "ing3_data[48]"]
reason = "The read ID is not used, since every read is issued with ID 0 and the AXI4 rules keep one ID's responses in order. Record bits 48:44 are reserved and ignored (interface note, section Ingest ports)."

# CROSSINGS
# The scan output of chain 0 comes from its last ring_clk flip-flop, and is used in shift alone.
[[crossing]]
scheme = "static"
from = ["u_ring_config.u_config_crossing.holding[*]_reg"]
to = ["scan_out"]
reason = "Chain 0 ends on a ring_clk holding register, whose output reaches scan_out[0] through the scan path. scan_out is read only while shifting, at 50 ns on both clocks."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_config.u_config_crossing.req_reg", "u_ring_config.u_config_crossing.ack_reg", "u_ring_config.u_config_crossing.copy_request_reg"]
reason = "Four-phase request and acknowledge of the configuration handshake, and the clk side's request for a copy after its reset, each into a two-flop synchronizer (specification, section Clocking, reset and test)."

[[crossing]]
scheme = "qualified"
from = ["u_ring_config.u_config_crossing.holding[*]_reg", "u_ring_config.u_config_crossing.holding_copy_reg"]
reason = "The holding register and its copy flag are loaded one ring_clk cycle before the request rises and held until the acknowledge returns. The clk side takes them only under copy_now, which follows from the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_ring_config.status_return[*]_reg"]
to = ["u_ring_config.u_ring_node.status_word[*]_reg"]
reason = "The clk side loads the status word with the copy and holds it while the acknowledge is high. The ring node takes it only under status_load, the request and the synchronized acknowledge."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stages[*]_reg"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-flop reset synchronizer of the clk domain."

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.stages[*]_reg"]
modes = ["func"]
reason = "ring_rst_n is asserted asynchronously and released through the two-flop reset synchronizer of the ring_clk domain."

[[crossing]]
scheme = "other"
from = ["u_rst_sync.stages[1]_reg"]
to = ["u_ring_config.u_config_crossing.ack_seen_reg", "u_ring_config.u_config_crossing.armed_reg", "u_ring_config.u_config_crossing.copy_seen_reg", "u_ring_config.u_config_crossing.req_reg", "u_ring_config.u_config_crossing.u_ack_sync.first_stage_reg", "u_ring_config.u_config_crossing.u_copy_sync.first_stage_reg"]
reason = "The ring side of the handshake is reset only while both resets are asserted (the AND of rst_n and ring_rst_n, active low). When the clk reset is released first, ring_rst_n still holds the ring node, so every input of the handshake flags is at its reset value and the release, asynchronous to ring_clk, cannot change them, while the two synchronizer first stages resolve it as they resolve any input. When ring_rst_n is released first, its own synchronizer times the release."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flip-flops replace the plain ones after the floorplan, and the chains are stitched by location after global placement."

# Shift mode keeps the functional port delays.
[[timing.port]]
name = "ing*"
modes = ["shift"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]

[[timing.port]]
name = "hdr_*"
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "dsc_*"
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 20.0]

# Scan ports: half the period in each mode; idle in functional mode.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 25.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 25.0]
