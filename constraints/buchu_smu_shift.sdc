# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode holds scan on.
set_case_analysis 1 [get_ports scan_en]
# Shift mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {lsu_st_ready lsu_ld_ready lsu_ldr_* reg_ack reg_rdata* scan_out*}]
set_load 10 [get_ports l2_wr_*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# LOAD-STORE UNIT
set lsu_inputs [get_ports {lsu_st_valid lsu_st_data* lsu_st_be* lsu_st_bank* lsu_st_row* lsu_st_word*
  lsu_ld_valid lsu_ld_bank* lsu_ld_row* lsu_ld_tag*}]
set lsu_outputs [get_ports {lsu_st_ready lsu_ld_ready lsu_ldr_*}]
set_input_delay {*}$core -max 350 $lsu_inputs
set_input_delay {*}$core -min 0 $lsu_inputs
set_output_delay {*}$core -max 350 $lsu_outputs
set_output_delay {*}$core -min 0 $lsu_outputs

# L2 LINK
set_input_delay {*}$core -max 500 [get_ports {l2_credit l2_drained}]
set_input_delay {*}$core -min 0 [get_ports {l2_credit l2_drained}]
set_output_delay {*}$core -max 500 [get_ports l2_wr_*]
set_output_delay {*}$core -min 0 [get_ports l2_wr_*]

# SCAN CHAINS
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 64} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 1000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 1000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# Chain 64 holds the reg_clk flops, so its ports are timed on reg_clk.
set_input_delay {*}$register_port -max 1000 [get_ports {scan_in[64]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[64]}]
set_output_delay {*}$register_port -max 1000 [get_ports {scan_out[64]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[64]}]

# REGISTER PORT
# Request, direction, address and data are registered on reg_clk beside the pins.
set_input_delay {*}$register_port -max 4000 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register_port -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$register_port -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_port -min 0 [get_ports {reg_ack reg_rdata*}]

# CROSSINGS
# The request reaches the core through a two-flop synchronizer. Direction,
# address and data wait in reg_clk registers that the handshake holds stable
# until the core has taken them. One core period bounds every path from reg_clk
# flops to clk flops, so the data has settled before the synchronized request
# uses it.
set_max_delay 833 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The clocks are asynchronous, so hold is not checked from reg_clk to clk.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The acknowledge returns through a two-flop synchronizer, and the read data is
# held by the core until the request falls. One core period bounds every path
# from clk flops to reg_clk flops.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The clocks are asynchronous, so hold is not checked from clk to reg_clk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# RESETS
# Both resets are asserted asynchronously and released through the reset
# synchronizers, so one core period bounds them like a crossing.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# The asynchronous resets have no hold check.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
