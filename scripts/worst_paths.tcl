# Worst paths of a routed layout, by corner and by path class

foreach name {PATHS_ODB PATHS_SPEF PATHS_LIBS PATHS_SDC PATHS_ROLE PATHS_REPORT PATHS_MODE} {
    if {![info exists ::env($name)]} {
        puts "ERROR: $name is not set"
        exit 1
    }
}
foreach file [concat $::env(PATHS_ODB) $::env(PATHS_SPEF) $::env(PATHS_LIBS) $::env(PATHS_SDC)] {
    if {![file readable $file]} {
        puts "ERROR: $file is missing"
        exit 1
    }
}

# Design and constraints
set ::SIGNOFF_ROLE $::env(PATHS_ROLE)
foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
read_db $::env(PATHS_ODB)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(PATHS_SDC) {
    source $sdc
}

set report [open $::env(PATHS_REPORT) w]
set side [expr {$::env(PATHS_ROLE) eq "fast" ? "min" : "max"}]
set check [expr {$side eq "min" ? "hold" : "setup"}]

proc cell_pins {pattern direction} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] == 0} {
        puts "ERROR: no cell matches $pattern"
        exit 1
    }
    get_pins -of_objects $cells -filter "direction == $direction"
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
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    if {$::side eq "max"} {
        set required [expr {$arrival + $slack}]
    } else {
        set required [expr {$arrival - $slack}]
    }
    format "%8.3f  %s -> %s  arrival %.3f, required %.3f  (%s)" $slack $start $end $arrival $required [stages $path 3]
}

# Five worst endpoints
puts $report "# $::env(PATHS_MODE) $check at $::env(PATHS_ROLE) corner: five worst endpoints"
puts $report "# slack (ns), startpoint -> endpoint, data arrival and required time, largest stage delays after"
puts $report "# the startpoint (pin, ns)"
set worst [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
if {[llength $worst] == 0} {
    puts "ERROR: no timed path"
    exit 1
}
foreach path [lrange $worst 0 4] {
    puts $report [path_line $path]
}

# Worst slack of each class
set srams [get_cells -quiet -filter "ref_name =~ sky130_sram_*" *]
set read_pins [get_pins -of_objects $srams -filter "direction == output"]
set write_pins [get_pins -of_objects $srams -filter "direction == input && name !~ clk*"]
set stream_inputs [get_ports {s_pix_tdata[*] s_pix_tvalid s_pix_tlast s_pix_tuser m_row_tready m_def_tready}]
set stream_outputs [get_ports {s_pix_tready m_row_tdata[*] m_row_tvalid m_row_tlast m_row_tuser m_def_tdata[*] m_def_tvalid m_def_tlast}]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set tracker_state [cell_pins {u_tracker.center* u_tracker.radius*} input]
set tracker_cells [get_cells u_tracker.*]
set scan_inputs [get_pins -of_objects [all_registers -cells] -filter "name == SCD"]

set classes [list \
    "SRAM read" [list -through $read_pins] \
    "SRAM write side" [list -to $write_pins] \
    "tracker loop across rows" [list -from $tracker_cells -to $tracker_state] \
    "stream inputs" [list -from $stream_inputs] \
    "stream outputs" [list -to $stream_outputs] \
    "APB inputs" [list -from $apb_inputs] \
    "APB outputs" [list -to $apb_outputs] \
    "crossing pclk to pix_clk" [list -from [get_clocks pclk] -to [get_clocks pix_clk]] \
    "crossing pix_clk to pclk" [list -from [get_clocks pix_clk] -to [get_clocks pclk]] \
    "scan shift" [list -to [concat $scan_inputs [get_ports scan_out*]]] \
    "all paths" {}]
puts $report ""
puts $report "# $::env(PATHS_MODE) $check at $::env(PATHS_ROLE) corner: worst slack of each class"
foreach {class selection} $classes {
    set paths [find_timing_paths -path_delay $side {*}$selection -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        puts $report [format "%-26s  untimed" $class]
        continue
    }
    set path [lindex $paths 0]
    puts $report [format "%-26s %s" $class [path_line $path]]
}
close $report
puts "worst_paths: wrote $::env(PATHS_REPORT)"
