# Synthesis of biarritz_swi at the slow corner

set options [dict create top biarritz_swi lanes 4 threads 4 sdc constraints/func.sdc]
foreach word $argv {
    if {![regexp {^(\w+)=(.*)$} $word -> key value]} {
        error "synth.tcl: expected key=value, got '$word'"
    }
    dict set options $key $value
}
foreach key {sources out} {
    if {![dict exists $options $key]} {
        error "usage: gatesyn tools/synth.tcl sources=FILE out=DIR \[lanes=N\] \[threads=N\]"
    }
}
set out [dict get $options out]
file mkdir $out $out/reports

# Libraries
set pdk $::env(PDK_ROOT)/sky130A/libs.ref
set_thread_count [dict get $options threads]
read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $pdk/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty $pdk/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_lef $pdk/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $pdk/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $pdk/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_lef $pdk/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Cells
# The platform's list: probe cells and the low-power cells of other supplies
set_dont_use -quiet {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port
set_port_buffer sky130_fd_sc_hd__buf_4

# Sources
set sources {}
set list [open [dict get $options sources]]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne ""} { lappend sources $line }
}
close $list
read_rtl -top [dict get $options top] -parameter LANES=[dict get $options lanes] $sources

# Registers
# Registers keep their names and stored polarity, so that the equivalence
# check and sign-off pair them with the RTL register by register.
set_register_policy keep
set_keep_registers
set_reset_inputs {pix_rst_n presetn}
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Layout margin
# A derate lengthens every path between registers in the estimate, for a
# build whose layout comes out slower than the estimate says.
if {[dict exists $options derate]} {
    set_layout_estimate -figures [list derate [dict get $options derate]]
}

# Clock gates
# Instantiated gates stay anyway, but one that is always enabled needs dont_touch
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/[dict get $options top].v

# Reports
report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cells.txt
report_design_area > $out/reports/area.txt
report_checks -path_count 20 > $out/reports/paths.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_memories > $out/reports/memories.txt
report_self_check > $out/reports/self_check.txt
write_register_record $out/reports/registers.tsv
