[files]
synth = "build/flow/synth/foyer_t2.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Cinema writes spill slots alone, whole 64-byte bursts with ID 0.
[[allow]]
what = "constant_output"
names = ["axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awid[0]"]
reason = "Without the PLT table every write is a whole 64-byte spill slot with ID 0, so write address bits 5:3 and ID bit 0 are zero in this revision."
