# Lopper-LSU, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Functional operation
# Scan and the reset bypass are off here, and the shift mode times them. With test_mode at 0 the raw resets
# reach only their synchronisers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view alone, so it takes 10% where the cells take 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# The same 10% on the SRAM's own pin checks. A hold check takes the early factor, so it is
# above 1 there.
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_256x32]

# Port budgets count from the mean clock arrival at the registers
set core_edge [at_mean_arrival clk]
set port_edge [at_mean_arrival reg_clk]

# Dispatch, north
set dispatch_in [get_ports {disp_valid* disp_store* disp_age* disp_pc* disp_src_tag* disp_src_ready*}]
set_input_delay {*}$core_edge -max 560 $dispatch_in
set_input_delay {*}$core_edge -min 0 $dispatch_in
set dispatch_out [get_ports {disp_iq_free* disp_lq_free*}]
set_output_delay {*}$core_edge -max 680 $dispatch_out
set_output_delay {*}$core_edge -min 0 $dispatch_out

# Retire and squash, north
set retire [get_ports {ret_ptr* ret_flush_valid ret_flush_age*}]
set_input_delay {*}$core_edge -max 440 $retire
set_input_delay {*}$core_edge -min 0 $retire

# Flush, north
set flush [get_ports {flush_valid flush_age*}]
set_output_delay {*}$core_edge -max 500 $flush
set_output_delay {*}$core_edge -min 0 $flush

# Wakeup, west
set wakeup [get_ports {wake_valid* wake_tag*}]
set_input_delay {*}$core_edge -max 625 $wakeup
set_input_delay {*}$core_edge -min 0 $wakeup

# Issue grants, south
set grants [get_ports {iss_ld_valid* iss_ld_age* iss_ld_lq* iss_st_valid* iss_st_age*}]
set_output_delay {*}$core_edge -max 680 $grants
set_output_delay {*}$core_edge -min 0 $grants

# Load and store pipes, south
set pipes [get_ports {ld_valid* ld_lq* ld_addr* ld_mask* st_valid* st_age* st_addr* st_mask*}]
set_input_delay {*}$core_edge -max 500 $pipes
set_input_delay {*}$core_edge -min 0 $pipes

# Register port, east, 40% of reg_clk
set register_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$port_edge -max 4000 $register_in
set_input_delay {*}$port_edge -min 0 $register_in
set register_out [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$port_edge -max 4000 $register_out
set_output_delay {*}$port_edge -min 0 $register_out

# Test, east, 40% of the clock of each chain (chain 7 is on reg_clk)
set test_core_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_edge -max 500 $test_core_in
set_input_delay {*}$core_edge -min 0 $test_core_in
set test_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_edge -max 500 $test_core_out
set_output_delay {*}$core_edge -min 0 $test_core_out
set_input_delay {*}$port_edge -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$port_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$port_edge -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$port_edge -min 0 [get_ports {scan_out[7]}]

# Crossings between clk and reg_clk
# The clocks are asynchronous. Every path between them ends on a synchroniser's first stage or on a
# register that loads only after a synchronised handshake, so we bound it to one clk period and drop its hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Asynchronous resets
# rst_n and reg_rst_n assert asynchronously and are released through two-flop synchronisers.
# We bound them like the crossings, with no hold or removal check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
