# Stream port budgets that a functional SDC gives, against the expected ones
# Run in tclsh: tclsh scripts/revb_budgets.tcl SDC INPUT_NS OUTPUT_NS
# The SDC is read with every timing command stubbed, and each -max delay
# on a stream port is recorded.

lassign $argv sdc_file input_ns output_ns
if {$output_ns eq "" || ![file readable $sdc_file]} {
    puts "FAIL usage: revb_budgets.tcl SDC INPUT_NS OUTPUT_NS (SDC readable)"
    exit 1
}

set ::delays {}
set ::signoff_helper_read 0

proc unknown {args} {
    return {}
}
proc get_ports {patterns} {
    return $patterns
}
proc at_mean_arrival {clock} {
    return [list -clock $clock]
}
rename source real_source
proc source {file} {
    if {[file tail $file] eq "sdc.tcl" && [file tail [file dirname $file]] eq "signoff"} {
        set ::signoff_helper_read 1
        return
    }
    uplevel #0 [list real_source $file]
}
proc record {direction arguments} {
    set max [lsearch -exact $arguments -max]
    if {$max < 0} {
        return
    }
    set value [lindex $arguments [expr {$max + 1}]]
    foreach port [lindex $arguments end] {
        lappend ::delays [list $direction $port $value]
    }
}
proc set_input_delay {args} {
    record input $args
}
proc set_output_delay {args} {
    record output $args
}

source $sdc_file
if {!$::signoff_helper_read} {
    puts "FAIL $sdc_file does not read the port budget helper"
    exit 1
}

# Every stream port group must be seen, each with the expected budget
set failed 0
set seen {}
foreach delay $::delays {
    lassign $delay direction port value
    if {![regexp {^(s_pix|m_row|m_def)_} $port]} {
        continue
    }
    dict lappend seen $direction $port
    set expected [expr {$direction eq "input" ? $input_ns : $output_ns}]
    if {abs($value - $expected) > 1e-9} {
        puts "FAIL $direction $port: -max $value ns, expected $expected ns"
        incr failed
    }
}
set groups {
    input {s_pix_tdata[*] s_pix_tvalid s_pix_tlast s_pix_tuser m_row_tready m_def_tready}
    output {s_pix_tready m_row_tdata[*] m_row_tvalid m_row_tlast m_row_tuser m_def_tdata[*] m_def_tvalid m_def_tlast}
}
foreach {direction ports} $groups {
    foreach port $ports {
        if {![dict exists $seen $direction] || $port ni [dict get $seen $direction]} {
            puts "FAIL $direction $port: no -max delay"
            incr failed
        }
    }
}
if {$failed} {
    puts "FAIL $failed stream budgets of $sdc_file differ from $input_ns ns in and $output_ns ns out"
    exit 1
}
puts "PASS every stream port of $sdc_file: $input_ns ns in, $output_ns ns out"
