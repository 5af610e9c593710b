# CLOCKS
create_clock -name clk -period 12.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: the scan multiplexers select their data inputs.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers are in the reset paths.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memories have a typical view only, so they get 10% at every corner.
foreach macro {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# SLEW LIMIT
# The memory Liberty limits address and mask pins to 0.04 ns, which no cell can drive, and the
# flow reads a copy without it. This design-wide limit holds those pins instead, and keeps every
# slew well inside the 1.5 ns of the cell tables at the slow corner.
set_max_transition 0.75 [current_design]

# PORT BUDGETS
# Every budget counts from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_ref [at_mean_arrival clk]
set ring_ref [at_mean_arrival ring_clk]

# ingest, west
set ingest_in [get_ports {ing*_valid ing*_data[*]}]
set ingest_out [get_ports ing*_ready]
set_input_delay {*}$clk_ref -max 4.8 $ingest_in
set_input_delay {*}$clk_ref -min 0.0 $ingest_in
set_output_delay {*}$clk_ref -max 4.8 $ingest_out
set_output_delay {*}$clk_ref -min 0.0 $ingest_out

# AXI4 master, south
set axi_in [get_ports {axi_awready axi_wready axi_bid[*] axi_bresp[*] axi_bvalid axi_arready
                       axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid}]
set axi_out [get_ports {axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_awvalid
                        axi_wdata[*] axi_wstrb[*] axi_wlast axi_wvalid axi_bready
                        axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arvalid
                        axi_rready}]
set_input_delay {*}$clk_ref -max 5.4 $axi_in
set_input_delay {*}$clk_ref -min 0.0 $axi_in
set_output_delay {*}$clk_ref -max 5.4 $axi_out
set_output_delay {*}$clk_ref -min 0.0 $axi_out

# header and descriptor streams, east
set east_in [get_ports {hdr_ready dsc_ready}]
set east_out [get_ports {hdr_valid hdr_data[*] hdr_bytes[*] hdr_last hdr_count[*] hdr_eof dsc_valid dsc_data[*]}]
set_input_delay {*}$clk_ref -max 4.2 $east_in
set_input_delay {*}$clk_ref -min 0.0 $east_in
set_output_delay {*}$clk_ref -max 4.2 $east_out
set_output_delay {*}$clk_ref -min 0.0 $east_out

# register ring, north
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_ref -max 20.0 $ring_in
set_input_delay {*}$ring_ref -min 0.0 $ring_in
set_output_delay {*}$ring_ref -max 20.0 $ring_out
set_output_delay {*}$ring_ref -min 0.0 $ring_out

# scan chains, idle here, at half the period
set scan_in [get_ports scan_in[*]]
set scan_out [get_ports scan_out[*]]
set_input_delay {*}$clk_ref -max 6.0 $scan_in
set_input_delay {*}$clk_ref -min 0.0 $scan_in
set_output_delay {*}$clk_ref -max 6.0 $scan_out
set_output_delay {*}$clk_ref -min 0.0 $scan_out

# RESETS
# Both resets are asserted asynchronously and released through a two-flop synchronizer in
# their own domain.
set_input_delay {*}$clk_ref 0.0 [get_ports rst_n]
set_input_delay {*}$ring_ref 0.0 [get_ports ring_rst_n]
# rst_n is asynchronous: bounded by one clk period to its synchronizer.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous: its release is resampled, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous: bounded by one ring_clk period to its synchronizer.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n is asynchronous: its release is resampled, so it has no hold check.
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK DOMAIN CROSSINGS
# The configuration handshake crosses on two-flop synchronizers, and its data is held while the
# other side samples it. Each path is bounded by one clk period, which keeps the data ahead of
# the synchronized request.
# clk to ring_clk is asynchronous: bounded by one clk period.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# clk to ring_clk is asynchronous: sampled on a synchronizer or held, so no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# ring_clk to clk is asynchronous: bounded by one clk period.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# ring_clk to clk is asynchronous: sampled on a synchronizer or held, so no hold check.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
