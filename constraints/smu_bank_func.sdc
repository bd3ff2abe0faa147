# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode holds scan off.
set_case_analysis 0 [get_ports scan_en]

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
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
# Each input's minimum delay is the earliest that the spine delivers it after the
# mean clock arrival at the partition's registers: the smallest early leg over the
# four partitions in flat timing at FF, of release 1.2 and of the first layout at
# 833 ps, less 10 ps, rounded down to 10 ps.

# STORE AND LOAD REQUESTS
set_input_delay {*}$outside -max 490 [get_ports {st_valid st_row* st_data* st_be* ld_valid ld_row* ld_tag* ld_count*}]
set_input_delay {*}$outside -min 0 [get_ports {st_valid st_row* st_data* st_be* ld_valid ld_row* ld_tag* ld_count*}]
set_output_delay {*}$outside -max 420 [get_ports st_credit]
set_output_delay {*}$outside -min 0 [get_ports st_credit]

# SECTOR-OUT BUS
set_output_delay {*}$outside -max 520 [get_ports {rd_valid ev_valid rd_tag* rd_data* rd_mask* ev_row*}]
set_output_delay {*}$outside -min 0 [get_ports {rd_valid ev_valid rd_tag* rd_data* rd_mask* ev_row*}]
set_input_delay {*}$outside -max 330 [get_ports ev_credit]
set_input_delay {*}$outside -min 0 [get_ports ev_credit]

# CONFIGURATION, STATUS AND RESET
# The reset and the clock enable reach the partition's root clock gate, whose clock is early.
set_input_delay {*}$outside -max 410 [get_ports {rst_n cfg_clk_en cfg_flush}]
set_input_delay {*}$outside -min 10 [get_ports {rst_n cfg_clk_en cfg_flush}]
set_input_delay {*}$outside -max 570 [get_ports cfg_evict_thresh*]
set_input_delay {*}$outside -min 110 [get_ports cfg_evict_thresh*]
set_output_delay {*}$outside -max 500 [get_ports {sts_idle sts_walking}]
set_output_delay {*}$outside -min 0 [get_ports {sts_idle sts_walking}]

# SCAN CHAINS
set_input_delay {*}$outside -max 580 [get_ports scan_in*]
set_input_delay {*}$outside -min 60 [get_ports scan_in*]
set_output_delay {*}$outside -max 550 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
