# Biarritz-SWI scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
set shift_period 40.0
set crossing_bound 13.333
create_clock -name pix_clk -period $shift_period [get_ports pix_clk]
create_clock -name pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Case analysis
# Shift: every scan flop takes its scan input, every clock gate is open and
# the reset synchronizers are bypassed
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Loads and drivers
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM corners
source [file join [file dirname [file normalize [info script]]] sram_corners.sdc]

# Design rules
# The SRAM views limit address and mask pins to 0.04 ns, which no cell meets,
# and their other pins to 0.5 ns. Sign-off holds the address and mask pins to
# the design's limit instead, so the whole design gets the views' 0.5 ns.
set_max_transition 0.5 [current_design]

# Pixel stream in
set outside [at_mean_arrival pix_clk]
set pixel_inputs [get_ports {s_pix_tdata[*] s_pix_tvalid s_pix_tlast s_pix_tuser}]
set_input_delay {*}$outside -max 10.0 $pixel_inputs
set_input_delay {*}$outside -min 0.3 $pixel_inputs
set_output_delay {*}$outside -max 10.0 [get_ports s_pix_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_pix_tready]

# Row stream out
set row_outputs [get_ports {m_row_tdata[*] m_row_tvalid m_row_tlast m_row_tuser}]
set_output_delay {*}$outside -max 10.0 $row_outputs
set_output_delay {*}$outside -min 0.0 $row_outputs
set_input_delay {*}$outside -max 10.0 [get_ports m_row_tready]
set_input_delay {*}$outside -min 0.3 [get_ports m_row_tready]

# Defect stream out
set defect_outputs [get_ports {m_def_tdata[*] m_def_tvalid m_def_tlast}]
set_output_delay {*}$outside -max 10.0 $defect_outputs
set_output_delay {*}$outside -min 0.0 $defect_outputs
set_input_delay {*}$outside -max 10.0 [get_ports m_def_tready]
set_input_delay {*}$outside -min 0.3 [get_ports m_def_tready]

# APB
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.3 $apb_inputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Resets
set resets [get_ports {pix_rst_n presetn}]
# Both resets are asynchronous, and in shift they reach the clears directly
# through the bypass. The tester holds them off while it shifts, so the paths
# are bounded as in functional mode rather than timed against a clock.
set_max_delay $crossing_bound -ignore_clock_latency -from $resets
# No hold check on an asynchronous input
set_false_path -hold -from $resets

# Scan ports
# Chains 0 to 6 shift on pix_clk and chain 7 on pclk
set pix_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pix_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 10.0 $pix_scan_in
set_input_delay {*}$outside -min 0.3 $pix_scan_in
set_output_delay {*}$outside -max 10.0 $pix_scan_out
set_output_delay {*}$outside -min 0.0 $pix_scan_out
set_input_delay {*}$apb_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0.3 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[7]}]

# Clock domain crossings
# The chains never mix clocks, but paths between the domains remain through
# the clock gates' enables and the handshake logic. The clocks come from
# separate pins, so each direction is bounded as in functional mode.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks pix_clk]
# Hold has no meaning between clocks that are not timed together
set_false_path -hold -from [get_clocks pclk] -to [get_clocks pix_clk]
# The other direction, as above
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks pclk]
# Hold has no meaning between clocks that are not timed together
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks pclk]
