# Every timing endpoint with negative setup slack at the slow corner, by class of the design and kind of pin:
# register data, scan and enable pins, clock gate enables, SRAM inputs and ports. Reads a saved database with
# the constraints of CLASS_SDC and the parasitics that CLASS_PARASITICS names (placement, global_route or a
# SPEF file), and writes one line an endpoint into CLASS_OUT with a summary at its end.
# A synthesized netlist (CLASS_NETLIST, with CLASS_PARASITICS none) is timed without wires.
foreach name {CLASS_DB CLASS_SDC CLASS_LIBS CLASS_PARASITICS CLASS_OUT} {
    if {![info exists ::env($name)]} { error "endpoint classes: $name is not set" }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4
foreach lib $::env(CLASS_LIBS) { read_liberty $lib }
if {[string match *.odb $::env(CLASS_DB)]} {
    read_db $::env(CLASS_DB)
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef $platform/lef/fake*.lef] { read_lef $lef }
    read_verilog $::env(CLASS_DB)
    link_design pgen
}
foreach sdc $::env(CLASS_SDC) { read_sdc $sdc }
source $platform/setRC.tcl
set parasitics $::env(CLASS_PARASITICS)
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
} elseif {$parasitics eq "global_route"} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
} elseif {$parasitics eq "none"} {
} elseif {[file exists $parasitics]} {
    read_spef $parasitics
} else {
    error "endpoint classes: CLASS_PARASITICS is placement, global_route or a SPEF file, not $parasitics"
}

# the design's classes, by the instance that owns the endpoint; the first pattern that matches wins
set classes {
    engines   {g_engine*}
    voices    {g_voice*}
    queue     {u_queue*}
    selector  {u_selector*}
    generator {u_gen*}
    output    {u_out* u_marker* u_sum*}
    registers {u_regs* u_cfg*}
    stream    {u_fifo* u_scenario* u_timebase*}
    resets    {u_rst*}
}
proc class_of {name} {
    foreach {class patterns} $::classes {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $class }
        }
    }
    return other
}
proc kind_of {pin} {
    if {[get_property $pin is_port]} { return port }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set name [get_property $pin name]
    if {[string match ICG* $master]} { return "gate $name" }
    if {[string match fake* $master]} { return sram }
    if {[string match *DFF* $master] || [string match SDF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
        return "register $name"
    }
    return "other $name"
}

set failing [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
set rows {}
foreach path_end $failing {
    set pin [get_property $path_end endpoint]
    set name [get_full_name $pin]
    set owner [expr {[get_property $pin is_port] ? "port" : [get_full_name [get_cells -of_objects $pin]]}]
    lappend rows [list [get_property $path_end slack] [get_name [get_property $path_end endpoint_clock]] \
        [class_of $owner] [kind_of $pin] $name [get_full_name [get_property $path_end startpoint]]]
}
set rows [lsort -real -index 0 $rows]

set file [open $::env(CLASS_OUT) w]
puts $file [format "# endpoints with negative setup slack, %s parasitics, %s" $parasitics $::env(CLASS_DB)]
puts $file [format "%9s  %-8s %-10s %-14s %s  <-  %s" slack clock class kind endpoint startpoint]
foreach row $rows {
    lassign $row slack clock class kind name start
    puts $file [format "%9.1f  %-8s %-10s %-14s %s  <-  %s" $slack $clock $class $kind $name $start]
}
set summary {}
foreach row $rows {
    lassign $row slack clock class kind
    set key [list $clock $class]
    if {![dict exists $summary $key]} { dict set summary $key [list 0 $slack 0.0 {}] }
    lassign [dict get $summary $key] count worst total kinds
    dict incr kinds $kind
    dict set summary $key [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}] $kinds]
}
puts $file "\n# summary: clock, class, endpoints, worst and total slack in ps, and pin kinds"
foreach key [lsort -index 1 [dict keys $summary]] {
    lassign [dict get $summary $key] count worst total kinds
    set line [format "%-8s %-10s %6d %9.1f %11.1f  %s" {*}$key $count $worst $total \
        [join [lmap {kind n} $kinds { string cat $kind " " $n }] ", "]]
    puts $file $line
    puts $line
}
puts [format "endpoints with negative setup slack: %d" [llength $rows]]
puts $file [format "# total: %d endpoints" [llength $rows]]
close $file
