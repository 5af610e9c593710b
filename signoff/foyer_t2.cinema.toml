[files]
synth = "build/flow/synth/foyer_t2.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Cinema writes spill slots alone, whole 64-byte bursts with ID 0.
[[allow]]
what = "constant_output"
names = ["axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awid[0]", "axi_awlen[3]", "axi_awlen[4]",
  "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "Without the PLT table every write is a whole 64-byte spill slot with ID 0, so write address bits 5:3, ID bit 0 and length bits 7:3 (at most 8 beats) are zero in this revision. The archive PLT writer computes its burst length at eight bits, so those length bits are not constant there."
