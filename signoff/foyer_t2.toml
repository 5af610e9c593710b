include = "signoff/foyer_t2.limits.toml"
name = "foyer_t2-$revision"
design = "designs/foyer_t2_$revision.json"

[vars]
revision = "cinema"

[files]
synth = "build/flow/synth/foyer_t2.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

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
