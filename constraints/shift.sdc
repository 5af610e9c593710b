# CLOCKS
# The tester drives both clocks at the shift rate, in phase, so paths between them are timed
# as synchronous, as is the lockup latch at the end of the chain that holds the ring registers.
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode: every scan multiplexer selects its scan input, and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset synchronizers are bypassed, so the chains shift through them.
set_case_analysis 1 [get_ports test_mode]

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
# As in functional mode, this holds the memory address and mask pins.
set_max_transition 0.75 [current_design]

# PORT BUDGETS
# Every budget counts from the mean clock arrival at the registers. The functional ports keep
# their functional delays, and the scan ports get half the shift period.
source /opt/signoff/sdc.tcl
set clk_ref [at_mean_arrival clk]
set ring_ref [at_mean_arrival ring_clk]

# scan chains
set scan_in [get_ports scan_in[*]]
set scan_out [get_ports scan_out[*]]
set_input_delay {*}$clk_ref -max 25.0 $scan_in
set_input_delay {*}$clk_ref -min 0.0 $scan_in
set_output_delay {*}$clk_ref -max 25.0 $scan_out
set_output_delay {*}$clk_ref -min 0.0 $scan_out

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

# RESETS
# The tester holds both resets high while it shifts. With the synchronizers bypassed each
# reset pin reaches the reset of every register in its domain.
set_input_delay {*}$clk_ref 0.0 [get_ports rst_n]
set_input_delay {*}$ring_ref 0.0 [get_ports ring_rst_n]
# rst_n is asynchronous: bounded by one shift period.
set_max_delay 50.0 -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous: it changes only between shift sequences, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous: bounded by one shift period.
set_max_delay 50.0 -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n is asynchronous: it changes only between shift sequences, so it has no hold check.
set_false_path -hold -from [get_ports ring_rst_n]
