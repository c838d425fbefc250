# Proves a netlist or layout of biarritz_swi equal to its RTL; only exit 0 is a proof

set options [dict create top biarritz_swi lanes 4 threads 4 wall 3600]
foreach word $argv {
    if {![regexp {^(\w+)=(.*)$} $word -> key value]} {
        puts stderr "eqcheck.tcl: expected key=value, got '$word'"
        exit 5
    }
    dict set options $key $value
}
foreach key {sources hints out} {
    if {![dict exists $options $key]} {
        puts stderr "usage: tclsh tools/eqcheck.tcl netlist=FILE|def=FILE sources=FILE hints=DIR out=DIR\
            \[lanes=N\] \[threads=N\] \[wall=SECONDS\]"
        exit 5
    }
}
set top [dict get $options top]
set project [pwd]

# Work in the real folder: eqcheck refuses paths through a link, and wants its
# inputs one folder below the one it runs in.
set out [file normalize [dict get $options out]]
file delete -force $out
file mkdir $out/in
set out [file normalize $out]

# Libraries
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set libraries [list \
    $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
    $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]

# Reference without the scan outputs
set channel [open [dict get $options sources]]
set sources [lsearch -all -inline -not [split [string trim [read $channel]] \n] {}]
close $channel
set command [list gatesyn ref --top $top -G LANES=[dict get $options lanes] --remove-port scan_out \
    --findings $out/in/ref.findings -o $out/in/ref.v]
foreach library $libraries { lappend command --lib $library }
if {[catch {exec {*}$command {*}$sources >@stdout 2>@stderr} message]} {
    puts stderr "eqcheck.tcl: the reference was not written: $message"
    exit 5
}

# An x, an undriven net or a full or parallel case in the RTL lets any value pass
set channel [open $out/in/ref.findings]
set loose [regexp -all -line {^(x|undriven|full_case|parallel_case)\s} [read $channel]]
close $channel
set golden_x [expr {$loose ? "dont_care" : "free"}]
puts "eqcheck.tcl: $loose findings of x or free cases in the RTL, so golden_x is $golden_x"

# Netlist of a layout
if {[dict exists $options def]} {
    set platform $::env(FLOW_HOME)/platforms/sky130hd/lef
    set lefs [list $platform/sky130_fd_sc_hd.tlef $platform/sky130_fd_sc_hd_merged.lef \
        {*}[glob $project/build/kit/sky130_sram_*.lef]]
    set channel [open $out/write_netlist.tcl w]
    foreach lef $lefs { puts $channel [list read_lef $lef] }
    puts $channel [list read_def [file normalize [dict get $options def]]]
    puts $channel [list write_verilog $out/layout.v]
    close $channel
    if {[catch {exec openroad -no_splash -exit $out/write_netlist.tcl >$out/write_netlist.log 2>@1} message]} {
        puts stderr "eqcheck.tcl: no netlist from the layout: $message"
        exit 5
    }
    dict set options netlist $out/layout.v
}
if {![dict exists $options netlist]} {
    puts stderr "eqcheck.tcl: netlist= or def= is missing"
    exit 5
}

# Netlist copy without the scan outputs
set channel [open [dict get $options netlist]]
set netlist [read $channel]
close $channel
if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\)\\s*;" $netlist -> span]} {
    puts stderr "eqcheck.tcl: no module $top in [dict get $options netlist]"
    exit 5
}
set ports [lmap port [split [string range $netlist {*}$span] ,] { string trim $port }]
set kept [lsearch -all -inline -exact -not $ports scan_out]
set declaration [regsub {output\s+\[7:0\]\s+scan_out\s*;} $netlist {wire [7:0] scan_out;} netlist]
if {[llength $kept] != [llength $ports] - 1 || $declaration != 1} {
    puts stderr "eqcheck.tcl: scan_out is not an 8-bit output of $top"
    exit 5
}
set netlist [string replace $netlist {*}$span [join $kept ", "]]
set channel [open $out/in/net.v w]
puts -nonewline $channel $netlist
close $channel
file copy [file normalize [dict get $options hints]] $out/in/hints

# Job
set channel [open $project/tools/eqcheck_job.yaml]
set job [read $channel]
close $channel
set quoted [join [lmap library $libraries { string cat ' $library ' }] ", "]
set job [string map [list @TOP@ $top @LIBERTY@ $quoted @GOLDEN_X@ $golden_x \
    @THREADS@ [dict get $options threads] @WALL@ [dict get $options wall]] $job]
set channel [open $out/job.yaml w]
puts -nonewline $channel $job
close $channel

# Proof
cd $out
set status [catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} message options_out]
if {$status == 0} {
    exit 0
}
set code [dict get $options_out -errorcode]
if {[lindex $code 0] eq "CHILDSTATUS"} {
    exit [lindex $code 2]
}
puts stderr "eqcheck.tcl: eqcheck did not run: $message"
exit 5
