set previous_stage [expr {$::env(FLOW_RELEASE) eq "1.0" ? "8_scan_stitch" : "8_1_spares"}]
source flow/open.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl

# before the tree clk_fwd would reach its pin at the ideal edge, so it gets the latency of its gate
# and port buffer, and the lanes are timed by their mismatch to it alone
set_clock_latency $forward_clock_latency [get_clocks clk_fwd]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
estimate_parasitics -placement

# port buffers, slew and load, and the scan enable tree, which case analysis would else leave unbuffered
buffer_ports -inputs -buffer_cell $input_buffer
buffer_ports -outputs -buffer_cell $output_buffer
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin

detailed_placement
check_placement
global_connect
check_supplies
check_power_grid -net $power_net
check_power_grid -net $ground_net
check_constraints

write_db $flow_dir/9_detail_place.odb
write_def $flow_dir/9_detail_place.def
write_verilog -remove_cells $tap_master $flow_dir/9_detail_place.v

# area and threshold voltage mix
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "placed: %d cells, %.1f um2, slvt %d (%.1f %%)" $cells $cell_area $slvt [expr {100.0 * $slvt / $cells}]]

# worst paths of each clock, with their gates after the launching register
estimate_parasitics -placement
report_tns -digits 1
set ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $report_paths -endpoint_path_count 1] {
    set drivers 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} { incr drivers }
    }
    lappend ends [list [get_property $path_end slack] [expr {$drivers - 1}] \
        [get_name [get_property $path_end endpoint_clock]] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
set ends [lsort -real -index 0 $ends]
set file [open $flow_dir/9_worst_paths.txt w]
puts $file [format "%8s %6s %-8s %s" slack gates clock "start -> end"]
foreach clock [lsort -unique [lmap end $ends { lindex $end 2 }]] {
    set worst {}
    foreach end $ends {
        if {[lindex $end 2] eq $clock} { lappend worst $end }
    }
    puts [format "worst slack %s: %.1f ps" $clock [lindex $worst 0 0]]
    foreach end [lrange $worst 0 $report_paths-1] {
        lassign $end slack gates - start finish
        puts $file [format "%8.1f %6d %-8s %s -> %s" $slack $gates $clock $start $finish]
    }
}
close $file

# congestion by a global route, kept out of the saved database
global_route -allow_congestion -verbose -congestion_report_file $flow_dir/9_congestion.rpt
