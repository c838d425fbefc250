# Worst setup paths by class at the slow corner, on a placed layout with
# estimated wires or on a routed one with its parasitics

foreach name {CLASSES_ODB CLASSES_LIBS CLASSES_SDC CLASSES_REPORT CLASSES_RC} {
    if {![info exists ::env($name)]} {
        puts "ERROR: $name is not set"
        exit 1
    }
}
set spef [expr {[info exists ::env(CLASSES_SPEF)] ? $::env(CLASSES_SPEF) : ""}]
foreach file [concat $::env(CLASSES_ODB) $::env(CLASSES_LIBS) $::env(CLASSES_SDC) $::env(CLASSES_RC) $spef] {
    if {![file readable $file]} {
        puts "ERROR: $file is missing"
        exit 1
    }
}

# Design, constraints and wires
foreach lib $::env(CLASSES_LIBS) {
    read_liberty $lib
}
read_db $::env(CLASSES_ODB)
set ::SIGNOFF_ROLE slow
set propagated [expr {$spef ne "" || ([info exists ::env(CLASSES_TREE)] && $::env(CLASSES_TREE))}]
if {$propagated} {
    set ::clock_tree_built 1
}
source $::env(CLASSES_SDC)
set_case_analysis 0 [get_ports {scan_en test_mode}]
source $::env(CLASSES_RC)
if {$spef ne ""} {
    read_spef $spef
    set wires "extracted"
} else {
    estimate_parasitics -placement
    set wires "estimated after placement"
}
if {$propagated} {
    append wires ", clocks propagated"
} else {
    append wires ", ideal clocks"
}

proc cells {pattern} {
    set found [get_cells -quiet $pattern]
    if {[llength $found] == 0} {
        puts "ERROR: no cell matches $pattern"
        exit 1
    }
    return $found
}

proc data_pins {pattern} {
    get_pins -of_objects [cells $pattern] -filter "direction == input && is_clock == 0"
}

# Largest stage delays of one path, in ns
proc stages {path count} {
    set arcs {}
    set previous ""
    foreach point [get_property $path points] {
        set arrival [get_property $point arrival]
        set pin [get_property [get_property $point pin] full_name]
        if {$previous ne ""} {
            lappend arcs [list [expr {$arrival - $previous}] $pin]
        }
        set previous $arrival
    }
    set largest {}
    foreach arc [lrange [lsort -real -decreasing -index 0 $arcs] 0 [expr {$count - 1}]] {
        lappend largest [format "%s %.3f" [lindex $arc 1] [lindex $arc 0]]
    }
    join $largest ", "
}

proc path_line {path} {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set points [get_property $path points]
    set arrival [get_property [lindex $points end] arrival]
    set launch [get_property [lindex $points 0] arrival]
    format "%8.3f  %s -> %s  data %.3f ns, %d pins  (%s)" $slack $start $end \
        [expr {$arrival - $launch}] [llength $points] [stages $path 3]
}

set report [open $::env(CLASSES_REPORT) w]
set corner_note "slow corner, func mode, wires $wires"

# Worst slack of each class
set srams [get_cells -filter "ref_name =~ sky130_sram_*" *]
set gates [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *]
set tracker_gates [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" u_tracker.*]
if {[llength $gates] == 0 || [llength $tracker_gates] == 0} {
    puts "ERROR: no clock gate found"
    exit 1
}
set classes [list \
    "comparator limit adders" [list -to [data_pins {u_compare.limit* u_compare.square*}]] \
    "comparator fail bits" [list -to [data_pins u_compare.cc_fail*]] \
    "stitcher" [list -to [data_pins u_stitch.*]] \
    "tracker clock-gate enables" [list -to [get_pins -of_objects $tracker_gates -filter "name == GATE"]] \
    "other clock-gate enables" [list -to [get_pins -of_objects $gates -filter "name == GATE"]] \
    "tracker loop across rows" [list -from [cells u_tracker.*] -to [data_pins {u_tracker.center* u_tracker.radius*}]] \
    "tracker" [list -to [data_pins u_tracker.*]] \
    "remap lanes" [list -to [data_pins u_remap.g_lane*]] \
    "remap" [list -to [data_pins u_remap.*]] \
    "clusterer" [list -to [data_pins u_cluster.*]] \
    "SRAM read" [list -through [get_pins -of_objects $srams -filter "direction == output"]] \
    "SRAM write side" [list -to [get_pins -of_objects $srams -filter "direction == input && name !~ clk*"]] \
    "stream inputs" [list -from [get_ports {s_pix_tdata[*] s_pix_tvalid s_pix_tlast s_pix_tuser m_row_tready m_def_tready}]] \
    "stream outputs" [list -to [get_ports {s_pix_tready m_row_tdata[*] m_row_tvalid m_row_tlast m_row_tuser m_def_tdata[*] m_def_tvalid m_def_tlast}]] \
    "APB inputs" [list -from [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]] \
    "APB outputs" [list -to [get_ports {apb_prdata[*] apb_pready apb_pslverr}]] \
    "crossing pclk to pix_clk" [list -from [get_clocks pclk] -to [get_clocks pix_clk]] \
    "crossing pix_clk to pclk" [list -from [get_clocks pix_clk] -to [get_clocks pclk]] \
    "all paths" {}]
puts $report ""
puts $report "# setup at the $corner_note: worst slack of each class"
foreach {class selection} $classes {
    set paths [find_timing_paths -path_delay max {*}$selection -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        puts $report [format "%-28s untimed" $class]
        continue
    }
    puts $report [format "%-28s %s" $class [path_line [lindex $paths 0]]]
}
puts $report ""
# Worst endpoints
puts $report "# setup at the $corner_note: ten worst endpoints"
puts $report "# slack (ns), startpoint -> endpoint, data delay from the launch, pins, largest stages (pin, ns)"
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1] {
    lappend worst [list [get_property $path slack] $path]
}
if {[llength $worst] == 0} {
    puts "ERROR: no timed path"
    exit 1
}
foreach entry [lrange [lsort -real -index 0 $worst] 0 9] {
    puts $report [path_line [lindex $entry 1]]
}
close $report
puts "path_classes: wrote $::env(CLASSES_REPORT)"
