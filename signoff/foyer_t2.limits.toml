kind = "block"
kit = "sky130hd"
cells = 72000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0
sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.36]
optional = true

# PORTS
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "ing*"
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]

[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "dsc_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 20.0]

# THROUGHPUT
[[goal]]
figure = "cycles_per_cbl"
value = "bench_pack_cycles / bench_pack_cbls"
max = 2.025

# OUTLINE
# Fixed at RTL freeze from the archive revision's area at 47% starting utilization and 1.5:1
# (core 2,177.64 x 1,449.76 um, die 2,197.88 x 1,471.52 um). Both revisions use this outline.
[[goal]]
figure = "die_area_um2"
max = 3234300
