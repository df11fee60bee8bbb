# vdisp scan shift mode

# Clocks
# Both ports run at 50 ns in shift, edge-aligned from the same source as in functional mode.
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name axil_clk -period 50.0 [get_ports axil_clk]

set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The same 0.1 ns allowance for skew between the two clock ports as in functional mode.
set_clock_uncertainty -from clk -to axil_clk -setup 0.475
set_clock_uncertainty -from axil_clk -to clk -setup 0.475
set_clock_uncertainty -from clk -to axil_clk -hold 0.15
set_clock_uncertainty -from axil_clk -to clk -hold 0.15

# Scan enable held high
# Shift only: every flop takes SCD, every clock gate is open and the SRAMs are deselected.
set_case_analysis 1 [get_ports scan_en]

# Port electrical environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAM has only a typical view, so its delays get 10% either way in place of the corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# SRAM address and mask slew, as in functional mode
set_max_transition 0.5 [current_design]

# Port budgets: a fifth of the shift period outside the block, from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axil_outside [at_mean_arrival axil_clk]

# Core ports and chains 0 to 6 (clk)
set clk_inputs [get_ports {s_disp_* rst_n m_res_tready
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {m_res_tdata* m_res_tvalid m_res_tlast m_res_tuser
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 10.0 $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max 10.0 $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs

# AXI4-Lite ports and chain 7 (axil_clk)
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
    s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready axil_rst_n scan_in[7]}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
    s_axil_rdata* s_axil_rresp* s_axil_rvalid scan_out[7]}]
set_input_delay {*}$axil_outside -max 10.0 $axil_inputs
set_input_delay {*}$axil_outside -min 0.0 $axil_inputs
set_output_delay {*}$axil_outside -max 10.0 $axil_outputs
set_output_delay {*}$axil_outside -min 0.0 $axil_outputs

# Scan enable, into both domains
set_input_delay {*}$clk_outside -max 10.0 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$axil_outside -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$axil_outside -min 0.0 -add_delay [get_ports scan_en]
