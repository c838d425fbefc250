# Biarritz-SWI functional mode

source /opt/signoff/sdc.tcl

# Clocks
set pix_period 13.333
set apb_period 20.0
create_clock -name pix_clk -period $pix_period [get_ports pix_clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Case analysis
# The flow reads this file through flow.sdc, which leaves scan_en and
# test_mode free, so that hold is also repaired on the scan shift paths.
set test_pins [get_ports {scan_en test_mode}]
set test_pins_free [info exists ::flow_test_pins_free]
if {!$test_pins_free} {
    # Scan shift and the reset synchronizer bypass are off in functional mode
    set_case_analysis 0 $test_pins
}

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

# Stream budgets
# Revision B's constraints set their own budgets before sourcing this file.
if {![info exists stream_input_max]} {
    set stream_input_max 5.3
}
if {![info exists stream_output_max]} {
    set stream_output_max 5.0
}

# Pixel stream in
set outside [at_mean_arrival pix_clk]
set pixel_inputs [get_ports {s_pix_tdata[*] s_pix_tvalid s_pix_tlast s_pix_tuser}]
set_input_delay {*}$outside -max $stream_input_max $pixel_inputs
set_input_delay {*}$outside -min 0.3 $pixel_inputs
set_output_delay {*}$outside -max $stream_output_max [get_ports s_pix_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_pix_tready]

# Row stream out
set row_outputs [get_ports {m_row_tdata[*] m_row_tvalid m_row_tlast m_row_tuser}]
set_output_delay {*}$outside -max $stream_output_max $row_outputs
set_output_delay {*}$outside -min 0.0 $row_outputs
set_input_delay {*}$outside -max $stream_input_max [get_ports m_row_tready]
set_input_delay {*}$outside -min 0.3 [get_ports m_row_tready]

# Defect stream out
set defect_outputs [get_ports {m_def_tdata[*] m_def_tvalid m_def_tlast}]
set_output_delay {*}$outside -max $stream_output_max $defect_outputs
set_output_delay {*}$outside -min 0.0 $defect_outputs
set_input_delay {*}$outside -max $stream_input_max [get_ports m_def_tready]
set_input_delay {*}$outside -min 0.3 [get_ports m_def_tready]

# APB
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 9.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.3 $apb_inputs
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Resets
set resets [get_ports {pix_rst_n presetn}]
# Both resets are asynchronous. Their assertion reaches flops directly and
# their release goes through two-flop synchronizers, so the paths are bounded
# to one pixel clock period instead of timed against a clock.
set_max_delay $pix_period -ignore_clock_latency -from $resets
# No hold check on an asynchronous input
set_false_path -hold -from $resets

# Scan ports
# Chains 0 to 6 shift on pix_clk and chain 7 on pclk
set pix_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pix_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max [expr {0.4 * $pix_period}] $pix_scan_in
set_input_delay {*}$outside -min [expr {0.02 * $pix_period}] $pix_scan_in
set_output_delay {*}$outside -max [expr {0.4 * $pix_period}] $pix_scan_out
set_output_delay {*}$outside -min 0.0 $pix_scan_out
set_input_delay {*}$apb_outside -max [expr {0.4 * $apb_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min [expr {0.02 * $apb_period}] [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max [expr {0.4 * $apb_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[7]}]
if {$test_pins_free} {
    set_input_delay {*}$outside -max [expr {0.4 * $pix_period}] -add_delay $test_pins
    set_input_delay {*}$outside -min [expr {0.02 * $pix_period}] -add_delay $test_pins
    set_input_delay {*}$apb_outside -max [expr {0.4 * $apb_period}] -add_delay $test_pins
    set_input_delay {*}$apb_outside -min [expr {0.02 * $apb_period}] -add_delay $test_pins
}

# Clock domain crossings
# pclk and pix_clk are asynchronous. The APB handshake crosses into
# synchronizers, and its held address and data are read only once the
# synchronized request qualifies them, so each direction is bounded to one
# pixel clock period, whatever the clock tree adds.
set_max_delay $pix_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks pix_clk]
# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks pix_clk]
# The acknowledge and read data back to the APB half, as above
set_max_delay $pix_period -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks pclk]
# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks pclk]
