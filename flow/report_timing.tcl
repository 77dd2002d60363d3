source flow/settings/cts.tcl

# slack by corner, the clk_core tree at the slow corner and the cells;
# the figures also go to STAGE.figures for the run table
proc report_stage {stage} {
    set figures {}
    foreach corner {slow fast} {
        dict set figures setup_wns_$corner [worst_slack -max -scene $corner]
        dict set figures setup_tns_$corner [total_negative_slack -max -scene $corner]
        dict set figures hold_wns_$corner [worst_slack -min -scene $corner]
        dict set figures hold_tns_$corner [total_negative_slack -min -scene $corner]
    }

    # sinks of clk_core: register and memory clock pins, clock gates aside, late arrival of the rising edge
    set sinks [all_registers -clock_pins]
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin name] in $::memory_clock_pins} { lappend sinks $pin }
        }
    }
    set seen {}
    set arrivals {}
    foreach pin $sinks {
        set name [get_full_name $pin]
        if {[dict exists $seen $name] || [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        dict set seen $name 1
        with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
        if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            lappend arrivals [list $late [get_full_name $pin]]
        }
    }
    set arrivals [lsort -real -index 0 $arrivals]
    dict set figures clock_sinks [llength $arrivals]
    dict set figures clock_insertion [lindex $arrivals end 0]
    dict set figures clock_skew [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]
    puts [format "clk_core at SS: %d sinks, insertion %.1f to %.1f ps (%s, %s)" [llength $arrivals] \
        [lindex $arrivals 0 0] [lindex $arrivals end 0] [lindex $arrivals 0 1] [lindex $arrivals end 1]]

    # cells and area, taps and fill aside
    set cells 0
    set area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match TAPCELL* [$master getName]]
            || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    }
    dict set figures cells $cells
    dict set figures cell_area [format %.1f $area]

    set file [open $::flow_dir/$stage.figures w]
    dict for {key value} $figures {
        if {[string is double -strict $value]} { set value [format %.1f $value] }
        puts $file "$key $value"
        puts "$stage $key $value"
    }
    close $file
}
