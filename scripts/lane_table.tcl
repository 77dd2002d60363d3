if {[catch {
    foreach name {CHECK_NETLIST CHECK_SPEF CHECK_LIBS CHECK_CORNER SDC_FUNC LANE_OFFSETS} {
        if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    }
    foreach file [concat $::env(CHECK_NETLIST) $::env(CHECK_LIBS) $::env(SDC_FUNC)] {
        if {![file exists $file]} { error "no file $file" }
    }
    sta::set_thread_count 4

    # one corner in this session
    foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
    read_verilog $::env(CHECK_NETLIST)
    link_design pgen
    if {$::env(CHECK_SPEF) eq "none"} {
        set parasitics none
    } elseif {![file exists $::env(CHECK_SPEF)]} {
        error "no file $::env(CHECK_SPEF)"
    } else {
        read_spef $::env(CHECK_SPEF)
        with_output_to_variable report { report_parasitic_annotation -report_unannotated }
        if {![regexp {Found (\d+) unannotated drivers} $report]} { error "unread parasitic annotation report" }

        # a driver without parasitics counts only where its net has a load
        set missing {}
        foreach line [split $report \n] {
            if {![regexp {^\s+(\S+)$} $line -> name]} continue
            set driver [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
            if {$driver eq ""} { error "the annotation report names $name, which the netlist lacks" }
            set net [get_nets -quiet -of_objects $driver]
            if {$net eq ""} continue
            if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
                lappend missing $name
            }
        }
        if {[llength $missing]} {
            error "[llength $missing] loaded nets have no parasitics in [file tail $::env(CHECK_SPEF)], such as [lrange $missing 0 2]"
        }
        set parasitics [file tail $::env(CHECK_SPEF)]
    }
    foreach sdc $::env(SDC_FUNC) { read_sdc $sdc }
    set_propagated_clock [all_clocks]

    # the uncertainty and the output delays are set to zero, so that each check's slack is the lane's
    # offset from the clk_fwd edge, with the common clock path credited
    set lanes [get_ports {dac_i[*] dac_q[*] dac_marker}]
    if {[llength $lanes] != 29} { error "[llength $lanes] lane ports, not 29" }
    set_clock_uncertainty 0 [get_clocks clk_fwd]
    set_output_delay 0 -clock clk_fwd -max $lanes
    set_output_delay 0 -clock clk_fwd -min $lanes

    set out [open $::env(LANE_OFFSETS) w]
    puts $out "# corner $::env(CHECK_CORNER) netlist [file tail $::env(CHECK_NETLIST)] parasitics $parasitics"
    foreach lane [lsort -dictionary [lmap port $lanes { get_full_name $port }]] {
        set offsets {}
        foreach transition {rise fall} {
            foreach {side sign} {min 1 max -1} {
                set ends [find_timing_paths -${transition}_to [get_ports $lane] -path_delay $side]
                if {[llength $ends] != 1} { error "no $side path to $lane ($transition)" }
                set end [lindex $ends 0]
                if {[get_name [$end target_clk]] ne "clk_fwd"} { error "$lane is not timed against clk_fwd" }
                lappend offsets [format %.2f [expr {$sign * [sta::time_sta_ui [$end slack]]}]]
            }
        }
        puts $out "$lane [join $offsets { }]"
    }
    close $out
    puts "lane offsets at $::env(CHECK_CORNER) written to $::env(LANE_OFFSETS)"
} message]} {
    puts "FAIL lane table: $message"
    exit 1
}
