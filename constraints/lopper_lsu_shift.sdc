# Lopper-LSU, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift
# Every flop takes its scan input and every clock gate is open. test_mode takes the resets past their synchronisers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Core ports and chains 0 to 6, 40% of the period
set core_in [get_ports {disp_valid* disp_store* disp_age* disp_pc* disp_src_tag* disp_src_ready*
  ret_ptr* ret_flush_valid ret_flush_age* wake_valid* wake_tag*
  ld_valid* ld_lq* ld_addr* ld_mask* st_valid* st_age* st_addr* st_mask*
  rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_edge -max 4000 $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set core_out [get_ports {disp_iq_free* disp_lq_free* flush_valid flush_age*
  iss_ld_valid* iss_ld_age* iss_ld_lq* iss_st_valid* iss_st_age*
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_edge -max 4000 $core_out
set_output_delay {*}$core_edge -min 0 $core_out

# Register port and chain 7, 40% of the period
set port_in [get_ports {reg_req reg_write reg_addr* reg_wdata* reg_rst_n scan_in[7]}]
set_input_delay {*}$port_edge -max 4000 $port_in
set_input_delay {*}$port_edge -min 0 $port_in
set port_out [get_ports {reg_ack reg_rdata* scan_out[7]}]
set_output_delay {*}$port_edge -max 4000 $port_out
set_output_delay {*}$port_edge -min 0 $port_out

# Crossings between clk and reg_clk
# Each chain holds the flops of one clock, so the only paths between the clocks are the functional crossings,
# which end on a synchroniser's first stage or a register loaded after a synchronised handshake.
# We bound them as in the functional mode and drop their hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Reset synchronisers
# With test_mode at 1 the synchronisers' outputs are deselected and the resets come straight from the
# ports, so the release of the synchronisers' own flops reaches no other register in this mode. We drop
# their removal check, which the functional mode drops too.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}] \
  -to [get_pins {core_reset.stage*_q*/RESETN port_reset.stage*_q*/RESETN}]
